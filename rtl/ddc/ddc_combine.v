// CIC block combine with its partial-sum memory, and the FIR input rounding.
`default_nettype none
module ddc_combine (
    input  wire        clk,
    input  wire        rst,
    input  wire        prefetch,         // the partial sums of element are read from the next clock
    input  wire [5:0]  element,          // valid with prefetch
    input  wire        first_pass,       // partial sums read as zero
    input  wire [74:0] lane0_i,          // lane block sums, zero outside their job's clock
    input  wire [74:0] lane0_q,
    input  wire [74:0] lane1_i,
    input  wire [74:0] lane1_q,
    output reg         stage_we,
    output reg  [5:0]  stage_slot,       // bus slot of the element
    output reg  [3:0]  stage_quarter,    // bus slot / 16, one-hot
    output reg  [1:0]  stage_job,        // {lane, component}
    output reg  [20:0] stage_data
);

    // Each block job is one lane and component. Its two partial sums (P1 for
    // the next CIC output, P2 for the one after) sit in consecutive rows.

    // LOCAL RESET
    (* keep *) reg combine_reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            combine_reset <= 1'b1;
        else
            combine_reset <= 1'b0;

    // PARTIAL SUM READS
    reg [2:0] read_count;
    reg       reading;
    reg [5:0] read_element;
    always @(posedge clk or posedge combine_reset)
        if (combine_reset) begin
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
    reg [28:0] partial_read, partial_out, partial1;
    wire [8:0] read_addr = {read_count[2], read_element, read_count[1:0]};
    always @(posedge clk) begin
        partial_read <= partial_mem[read_addr];
        partial_out  <= partial_read;
        partial1     <= partial_out;
    end

    // JOB SEQUENCE
    // A job's P1 is in partial1 when its P2 is in partial_out, and the lane
    // hands over the job's sums in the same clock.
    reg [1:0]  read_valid;
    reg [3:0]  read_job;     // two clocks of job numbers
    reg [11:0] read_tag;     // and of elements
    always @(posedge clk or posedge combine_reset)
        if (combine_reset)
            read_valid <= 2'd0;
        else
            read_valid <= {read_valid[0], reading & read_count[0]};

    always @(posedge clk) begin
        read_job <= {read_job[1:0], read_count[2:1]};
        read_tag <= {read_tag[5:0], read_element};
    end

    // JOB INPUTS
    reg               valid_in;
    reg        [1:0]  job_in;
    reg        [5:0]  element_in;
    reg        [74:0] sums_in;
    reg signed [31:0] p1, p2;
    always @(posedge clk or posedge combine_reset)
        if (combine_reset)
            valid_in <= 1'b0;
        else
            valid_in <= read_valid[1];

    always @(posedge clk) begin
        job_in     <= read_job[3:2];
        element_in <= read_tag[11:6];
        sums_in    <= lane0_i | lane0_q | lane1_i | lane1_q;
        p1         <= first_pass ? 32'sd0 : {{3{partial1[28]}}, partial1};
        p2         <= first_pass ? 32'sd0 : {{3{partial_out[28]}}, partial_out};
    end

    wire signed [31:0] sum1 = {{9{sums_in[22]}}, sums_in[22:0]};
    wire signed [31:0] sum2 = {{7{sums_in[47]}}, sums_in[47:23]};
    wire signed [31:0] sum3 = {{5{sums_in[74]}}, sums_in[74:48]};

    // COMBINE
    // c = sum3 + P1, P1' = P2 - 2 sum3 + 10 sum2 + 55 sum1, P2' = sum3 - 10 sum2 + 45 sum1,
    // one two-input add per term and stage.
    reg               valid_a, valid_b, valid_c, valid_d;
    reg        [1:0]  job_a, job_b, job_c, job_d;
    reg        [5:0]  element_a, element_b, element_c, element_d;
    reg signed [31:0] cic_a, sum1_a, sum3_a, p2_a, sum1_x9_a, sum2_x10_a;
    reg signed [31:0] round_b, sum1_x55_b, sum1_x45_b, p2_part_b, sum3_part_b, sum2_x10_b;
    reg signed [31:0] t1_c, t2_c, sum1_x55_c;
    reg        [20:0] round_c;
    reg               over_c, under_c;
    reg signed [31:0] p1_next_d, p2_next_d;
    reg        [20:0] fir_input_d;

    always @(posedge clk or posedge combine_reset)
        if (combine_reset) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
        end else begin
            valid_a <= valid_in;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
        end

    always @(posedge clk) begin
        job_a        <= job_in;
        element_a    <= element_in;
        cic_a        <= sum3 + p1;
        sum1_a       <= sum1;
        sum3_a       <= sum3;
        p2_a         <= p2;
        sum1_x9_a    <= (sum1 <<< 3) + sum1;
        sum2_x10_a   <= (sum2 <<< 3) + (sum2 <<< 1);

        job_b        <= job_a;
        element_b    <= element_a;
        round_b      <= (cic_a + 32'sd128) >>> 8;
        sum1_x55_b   <= (sum1_a <<< 6) - sum1_x9_a;
        sum1_x45_b   <= (sum1_x9_a <<< 2) + sum1_x9_a;
        p2_part_b    <= p2_a - (sum3_a <<< 1);
        sum3_part_b  <= sum3_a - sum2_x10_a;
        sum2_x10_b   <= sum2_x10_a;

        job_c        <= job_b;
        element_c    <= element_b;
        t1_c         <= p2_part_b + sum2_x10_b;
        t2_c         <= sum3_part_b + sum1_x45_b;
        sum1_x55_c   <= sum1_x55_b;
        round_c      <= round_b[20:0];
        over_c       <= !round_b[31] && (|round_b[30:20]);
        under_c      <= round_b[31] && !(&round_b[30:20]);

        job_d        <= job_c;
        element_d    <= element_c;
        p1_next_d    <= t1_c + sum1_x55_c;
        p2_next_d    <= t2_c;
        fir_input_d  <= over_c ? 21'h0fffff : under_c ? 21'h100000 : round_c;
    end

    // PARTIAL SUM WRITES
    reg        write_second;
    reg [28:0] p2_hold;
    reg [7:0]  write_tag;
    reg        write_enable;
    reg [8:0]  write_addr;
    reg [28:0] write_data;

    always @(posedge clk or posedge combine_reset)
        if (combine_reset) begin
            write_enable <= 1'b0;
            write_second <= 1'b0;
        end else begin
            write_enable <= valid_d | write_second;
            write_second <= valid_d;
        end

    always @(posedge clk) begin
        if (valid_d) begin
            write_addr <= {job_d[1], element_d, job_d[0], 1'b0};
            write_data <= p1_next_d[28:0];
            p2_hold    <= p2_next_d[28:0];
            write_tag  <= {job_d, element_d};
        end else begin
            write_addr <= {write_tag[7], write_tag[5:0], write_tag[6], 1'b1};
            write_data <= p2_hold;
        end
        if (write_enable)
            partial_mem[write_addr] <= write_data;
    end

    // STAGING WRITE
    always @(posedge clk or posedge combine_reset)
        if (combine_reset)
            stage_we <= 1'b0;
        else
            stage_we <= valid_d;

    always @(posedge clk) begin
        stage_slot    <= element_d;
        stage_quarter <= 4'd1 << element_d[5:4];
        stage_job  <= job_d;
        stage_data <= fir_input_d;
    end

    wire unused = &{1'b0, p1_next_d[31:29], p2_next_d[31:29]};

endmodule
`default_nettype wire
