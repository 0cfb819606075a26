// Sector mixer and decimating filter for all 96 elements of the bus.
`default_nettype none
module sector_ddc #(
    parameter integer K = 17                // sector center k/80 of the sample rate: 17, 19, 21, 23
) (
    input  wire        clk,                 // clk_dsp
    input  wire        rst,
    input  wire        bus_valid,
    input  wire [5:0]  bus_slot,            // 0..47
    input  wire [15:0] bus_data0,           // element bus_slot
    input  wire [15:0] bus_data1,           // element 48 + bus_slot
    input  wire [11:0] bus_sample_mod,      // n mod 2560 of the sample carried
    output wire        ring_we,
    output wire [5:0]  ring_element,        // element within lane, 0..47 (lane 1 element = 48 + this)
    output wire [5:0]  ring_slot,           // m mod 64 of the output y[m] written
    output wire [35:0] ring_data0,          // {I[17:0], Q[17:0]} of lane 0 element
    output wire [35:0] ring_data1,          // lane 1 element
    output wire        saturation_event,    // one or more DDC output saturations this clock
    output wire [31:0] saturation_count
);

    `include "lo_tables.vh"

    localparam [18*80-1:0] LO_COS = (K == 17) ? LO_COS_17 : (K == 19) ? LO_COS_19 :
                                    (K == 21) ? LO_COS_21 : LO_COS_23;
    localparam [18*80-1:0] LO_NEG_SIN = (K == 17) ? LO_NEG_SIN_17 : (K == 19) ? LO_NEG_SIN_19 :
                                        (K == 21) ? LO_NEG_SIN_21 : LO_NEG_SIN_23;

    // BUS CAPTURE
    reg        bus_valid_q;
    reg [5:0]  bus_slot_q;
    reg [15:0] bus_data0_q, bus_data1_q;
    reg [11:0] sample_mod_q;

    always @(posedge clk or posedge rst)
        if (rst)
            bus_valid_q <= 1'b0;
        else
            bus_valid_q <= bus_valid;

    always @(posedge clk) begin
        bus_slot_q   <= bus_slot;
        bus_data0_q  <= bus_data0;
        bus_data1_q  <= bus_data1;
        sample_mod_q <= bus_sample_mod;
    end

    wire burst_start = bus_valid_q && (bus_slot_q == 6'd0);

    // RAW SAMPLE BUFFERS
    // Sixteen sample periods per lane at {n mod 16, slot}. A block is read for
    // up to six periods after its last sample arrives.
    (* no_rw_check *) reg [15:0] raw0 [0:1023];
    (* no_rw_check *) reg [15:0] raw1 [0:1023];
    wire [9:0] raw_write_addr = {sample_mod_q[3:0], bus_slot_q};

    always @(posedge clk)
        if (bus_valid_q) begin
            raw0[raw_write_addr] <= bus_data0_q;
            raw1[raw_write_addr] <= bus_data1_q;
        end

    // PERIOD DECODE
    // n mod 80 = 16 * (floor(n / 16) mod 5) + n mod 16, and 16 = 1 mod 5.
    // At an output period start n = 40k, so k = floor(13 * (n / 8) / 64).
    reg        started;
    reg        decode1, decode2;
    reg        was_started1, was_started2;
    reg [4:0]  digit_sum1;
    reg [3:0]  low1, low2;
    reg [8:0]  eighths1;
    reg [6:0]  phase80;
    reg [12:0] times13;

    function [2:0] mod5(input [4:0] value);
        if (value >= 5'd20)
            mod5 = value[2:0] - 3'd4;
        else if (value >= 5'd15)
            mod5 = value[2:0] + 3'd1;
        else if (value >= 5'd10)
            mod5 = value[2:0] - 3'd2;
        else if (value >= 5'd5)
            mod5 = value[2:0] + 3'd3;
        else
            mod5 = value[2:0];
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            started <= 1'b0;
            decode1 <= 1'b0;
            decode2 <= 1'b0;
        end else begin
            if (burst_start)
                started <= 1'b1;
            decode1 <= burst_start;
            decode2 <= decode1;
        end

    always @(posedge clk) begin
        was_started1 <= started;
        digit_sum1   <= {1'b0, sample_mod_q[11:8]} + {1'b0, sample_mod_q[7:4]};
        low1         <= sample_mod_q[3:0];
        eighths1     <= sample_mod_q[11:3];

        was_started2 <= was_started1;
        low2         <= low1;
        phase80      <= {mod5(digit_sum1), low1};
        times13      <= {1'b0, eighths1, 3'd0} + {2'b0, eighths1, 2'd0} + {4'b0, eighths1};
    end

    reg block_end;
    always @(*)
        case (phase80)
            7'd9, 7'd19, 7'd29, 7'd39, 7'd49, 7'd59, 7'd69, 7'd79: block_end = 1'b1;
            default: block_end = 1'b0;
        endcase

    wire block_start  = decode2 && block_end;
    wire output_start = decode2 && was_started2 && (phase80 == 7'd0 || phase80 == 7'd40);

    // BLOCK SEQUENCER
    // At n mod 10 = 9 the block of samples n - 9 .. n is run for every element,
    // ten clocks per element and both lanes together.
    reg        block_active;
    reg        block_first, block_ran;
    reg [5:0]  block_element;
    reg [3:0]  block_sample;
    reg [3:0]  block_base16;
    reg [6:0]  block_base80;
    reg [15:0] period_valid;

    wire       block_last = (block_sample == 4'd9);

    always @(posedge clk or posedge rst)
        if (rst) begin
            block_active  <= 1'b0;
            block_ran     <= 1'b0;
            block_first   <= 1'b0;
            block_element <= 6'd0;
            block_sample  <= 4'd0;
            period_valid  <= 16'd0;
        end else begin
            if (burst_start)
                period_valid[sample_mod_q[3:0]] <= 1'b1;
            if (block_start) begin
                block_active  <= 1'b1;
                block_ran     <= 1'b1;
                block_first   <= !block_ran;
                block_element <= 6'd0;
                block_sample  <= 4'd0;
            end else if (block_active) begin
                block_sample <= block_last ? 4'd0 : block_sample + 4'd1;
                if (block_last) begin
                    block_element <= block_element + 6'd1;
                    if (block_element == 6'd47)
                        block_active <= 1'b0;
                end
            end
        end

    always @(posedge clk)
        if (block_start) begin
            block_base16 <= low2 - 4'd9;
            block_base80 <= phase80 - 7'd9;
        end

    wire [3:0] read_period = block_base16 + block_sample;
    wire [9:0] raw_read_addr = {read_period, block_element};

    // RAW READ AND LO TABLES
    // The tables are kept in logic because an EBR costs more than the 80-entry decode.
    (* rom_style = "logic" *) reg [17:0] lo_cos_rom [0:79];
    (* rom_style = "logic" *) reg [17:0] lo_neg_sin_rom [0:79];
    integer entry;
    initial
        for (entry = 0; entry < 80; entry = entry + 1) begin
            lo_cos_rom[entry]     = LO_COS[18*entry +: 18];
            lo_neg_sin_rom[entry] = LO_NEG_SIN[18*entry +: 18];
        end

    reg [15:0]        raw0_read, raw1_read;
    reg [6:0]         lo_index;
    reg signed [17:0] lo_cos, lo_neg_sin;
    reg               step1, step2;
    reg               sample_valid1, first1, last1, sample_valid2, first2, last2;
    reg [5:0]         element1, element2, element3, element4, element5, element6;

    always @(posedge clk) begin
        raw0_read <= raw0[raw_read_addr];
        raw1_read <= raw1[raw_read_addr];
        lo_index  <= block_base80 + {3'd0, block_sample};
        lo_cos     <= lo_cos_rom[lo_index];
        lo_neg_sin <= lo_neg_sin_rom[lo_index];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
        end else begin
            step1 <= block_active;
            step2 <= step1;
        end

    always @(posedge clk) begin
        sample_valid1 <= period_valid[read_period];
        first1        <= (block_sample == 4'd0);
        last1         <= block_last;
        element1      <= block_element;
        sample_valid2 <= sample_valid1;
        first2        <= first1;
        last2         <= last1;
        element2      <= element1;
        element3      <= element2;
        element4      <= element3;
        element5      <= element4;
        element6      <= element5;
    end

    // LANES
    wire [74:0] lane0_i, lane0_q, lane1_i, lane1_q;
    wire        lane0_ending, lane0_done, lane1_ending, lane1_done;

    ddc_lane lane0 (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw0_read),
        .lo_cos       (lo_cos),
        .lo_neg_sin   (lo_neg_sin),
        .step         (step2),
        .sample_valid (sample_valid2),
        .first        (first2),
        .last         (last2),
        .block_i      (lane0_i),
        .block_q      (lane0_q),
        .block_ending (lane0_ending),
        .block_done   (lane0_done)
    );

    ddc_lane lane1 (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw1_read),
        .lo_cos       (lo_cos),
        .lo_neg_sin   (lo_neg_sin),
        .step         (step2),
        .sample_valid (sample_valid2),
        .first        (first2),
        .last         (last2),
        .block_i      (lane1_i),
        .block_q      (lane1_q),
        .block_ending (lane1_ending),
        .block_done   (lane1_done)
    );

    // COMBINE
    wire        stage_we, stage_component;
    wire [6:0]  stage_element;
    wire [20:0] stage_data;

    ddc_combine combine (
        .clk             (clk),
        .rst             (rst),
        .prefetch        (lane0_ending),
        .element         (element6),
        .first_pass      (block_first),
        .lane0_i         (lane0_i),
        .lane0_q         (lane0_q),
        .lane1_i         (lane1_i),
        .lane1_q         (lane1_q),
        .stage_we        (stage_we),
        .stage_element   (stage_element),
        .stage_component (stage_component),
        .stage_data      (stage_data)
    );

    // FIR
    ddc_fir fir (
        .clk              (clk),
        .rst              (rst),
        .block_start      (block_start),
        .stage_we         (stage_we),
        .stage_element    (stage_element),
        .stage_component  (stage_component),
        .stage_data       (stage_data),
        .start            (output_start),
        .output_slot      (times13[11:6] - 6'd1),
        .ring_we          (ring_we),
        .ring_element     (ring_element),
        .ring_slot        (ring_slot),
        .ring_data0       (ring_data0),
        .ring_data1       (ring_data1),
        .saturation_event (saturation_event),
        .saturation_count (saturation_count)
    );

    wire unused = &{1'b0, lane0_done, lane1_ending, lane1_done, times13[12], times13[5:0]};

endmodule
`default_nettype wire
