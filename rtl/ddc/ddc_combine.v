// CIC block combine with its partial-sum memory, and the FIR input rounding.
`default_nettype none
module ddc_combine (
    input  wire        clk,
    input  wire        rst,
    input  wire        prefetch,         // two clocks before the lane sums are taken
    input  wire [5:0]  element,          // valid with prefetch
    input  wire        first_pass,       // partial sums read as zero
    input  wire [74:0] lane0_i,
    input  wire [74:0] lane0_q,
    input  wire [74:0] lane1_i,
    input  wire [74:0] lane1_q,
    output reg         stage_we,
    output reg  [6:0]  stage_element,    // 2 * bus slot + lane
    output reg         stage_component,
    output reg  [20:0] stage_data
);

    // Each block job is one lane and component. Its two partial sums (P1 for
    // the next CIC output, P2 for the one after) sit in consecutive rows.

    // PARTIAL SUM READS
    reg [2:0] read_count;
    reg       reading;
    reg [5:0] read_element;
    always @(posedge clk or posedge rst)
        if (rst) begin
            reading    <= 1'b0;
            read_count <= 3'd0;
        end else if (prefetch) begin
            reading    <= 1'b1;
            read_count <= 3'd0;
        end else if (reading) begin
            read_count <= read_count + 3'd1;
            if (read_count == 3'd7)
                reading <= 1'b0;
        end

    always @(posedge clk)
        if (prefetch)
            read_element <= element;

    (* no_rw_check *) reg [28:0] partial_mem [0:511];
    reg [28:0] partial_read, partial_out;
    wire [8:0] read_addr = {read_count[2], read_element, read_count[1:0]};
    always @(posedge clk) begin
        partial_read <= partial_mem[read_addr];
        partial_out  <= partial_read;
    end

    // JOB SEQUENCE
    // A job's P1 is in partial_out two clocks after its read, P2 one clock later.
    reg [1:0] read_valid;
    reg [3:0]  read_job;     // two clocks of job numbers
    reg [11:0] read_tag;     // and of elements
    always @(posedge clk or posedge rst)
        if (rst)
            read_valid <= 2'd0;
        else
            read_valid <= {read_valid[0], reading & read_count[0]};

    always @(posedge clk) begin
        read_job <= {read_job[1:0], read_count[2:1]};
        read_tag <= {read_tag[5:0], read_element};
    end

    reg [28:0] partial1;
    always @(posedge clk)
        partial1 <= partial_out;

    // The job inputs are taken when P2 of the job is in partial_out.
    wire       job_start = read_valid[1];
    wire [1:0] job = read_job[3:2];
    wire [5:0] job_element = read_tag[11:6];

    reg [74:0] job_sums;
    always @(*)
        case (job)
            2'd0:    job_sums = lane0_i;
            2'd1:    job_sums = lane0_q;
            2'd2:    job_sums = lane1_i;
            default: job_sums = lane1_q;
        endcase

    // JOB INPUTS
    reg               valid_in;
    reg        [1:0]  job_in;
    reg        [5:0]  element_in;
    reg signed [31:0] sum1, sum2, sum3, p1, p2;
    always @(posedge clk or posedge rst)
        if (rst)
            valid_in <= 1'b0;
        else
            valid_in <= job_start;

    always @(posedge clk) begin
        job_in     <= job;
        element_in <= job_element;
        sum1       <= {{9{job_sums[22]}}, job_sums[22:0]};
        sum2       <= {{7{job_sums[47]}}, job_sums[47:23]};
        sum3       <= {{5{job_sums[74]}}, job_sums[74:48]};
        p1         <= first_pass ? 32'sd0 : {{3{partial1[28]}}, partial1};
        p2         <= first_pass ? 32'sd0 : {{3{partial_out[28]}}, partial_out};
    end

    // COMBINE
    // c = sum3 + P1, P1' = P2 - 2 sum3 + 10 sum2 + 55 sum1, P2' = sum3 - 10 sum2 + 45 sum1.
    reg               valid_a, valid_b, valid_c;
    reg        [1:0]  job_a, job_b, job_c;
    reg        [5:0]  element_a, element_b, element_c;
    reg signed [31:0] cic_a, sum3_a, p2_a, ten_sum2_a, sum1_x55_a, sum1_x10_a;
    reg signed [31:0] round_b, p2_b, t1_b, t2_b, ten_sum2_b;
    reg signed [31:0] p1_next_c, p2_next_c;
    reg signed [20:0] fir_input_c;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
        end else begin
            valid_a <= valid_in;
            valid_b <= valid_a;
            valid_c <= valid_b;
        end

    always @(posedge clk) begin
        job_a        <= job_in;
        element_a    <= element_in;
        cic_a        <= sum3 + p1;
        sum3_a       <= sum3;
        p2_a         <= p2;
        ten_sum2_a   <= (sum2 <<< 3) + (sum2 <<< 1);
        sum1_x55_a   <= (sum1 <<< 6) - (sum1 <<< 3) - sum1;
        sum1_x10_a   <= (sum1 <<< 3) + (sum1 <<< 1);

        job_b        <= job_a;
        element_b    <= element_a;
        round_b      <= (cic_a + 32'sd128) >>> 8;
        p2_b         <= p2_a;
        t1_b         <= sum1_x55_a + ten_sum2_a - (sum3_a <<< 1);
        t2_b         <= sum1_x55_a - sum1_x10_a + sum3_a;
        ten_sum2_b   <= ten_sum2_a;

        job_c        <= job_b;
        element_c    <= element_b;
        p1_next_c    <= p2_b + t1_b;
        p2_next_c    <= t2_b - ten_sum2_b;
        fir_input_c  <= saturate21(round_b);
    end

    function [20:0] saturate21(input [31:0] value);
        if (value[31] && !(&value[30:20]))
            saturate21 = 21'h100000;
        else if (!value[31] && (|value[30:20]))
            saturate21 = 21'h0fffff;
        else
            saturate21 = value[20:0];
    endfunction

    // PARTIAL SUM WRITES
    reg        write_second;
    reg [28:0] p2_hold;
    reg [7:0]  write_tag;
    reg        write_enable;
    reg [8:0]  write_addr;
    reg [28:0] write_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_enable <= 1'b0;
            write_second <= 1'b0;
        end else begin
            write_enable <= valid_c | write_second;
            write_second <= valid_c;
        end

    always @(posedge clk) begin
        if (valid_c) begin
            write_addr <= {job_c[1], element_c, job_c[0], 1'b0};
            write_data <= p1_next_c[28:0];
            p2_hold    <= p2_next_c[28:0];
            write_tag  <= {job_c, element_c};
        end else begin
            write_addr <= {write_tag[7], write_tag[5:0], write_tag[6], 1'b1};
            write_data <= p2_hold;
        end
        if (write_enable)
            partial_mem[write_addr] <= write_data;
    end

    // STAGING WRITE
    always @(posedge clk or posedge rst)
        if (rst)
            stage_we <= 1'b0;
        else
            stage_we <= valid_c;

    always @(posedge clk) begin
        stage_element   <= {element_c, job_c[1]};
        stage_component <= job_c[0];
        stage_data      <= fir_input_c;
    end

    wire unused = &{1'b0, p1_next_c[31:29], p2_next_c[31:29]};

endmodule
`default_nettype wire
