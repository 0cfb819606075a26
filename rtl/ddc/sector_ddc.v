// Sector mixer and decimating filter for all 96 elements of the bus.
`default_nettype none
// The four sectors see the same bus, so yosys would merge their capture and
// control registers into one set that drives all four across the die. The
// sector is kept as a module of its own to prevent that.
(* keep_hierarchy *)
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

    // BUS CAPTURE
    // The period decode and each raw buffer write port take their own copy of
    // the bus, so that no capture register drives sinks far apart.
    (* keep *) reg        bus_valid_q;
    (* keep *) reg [5:0]  bus_slot_q;
    reg [11:0] sample_mod_q;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            bus_valid_q <= 1'b0;
        else
            bus_valid_q <= bus_valid;

    (* keep *)
    always @(posedge clk) begin
        bus_slot_q   <= bus_slot;
        sample_mod_q <= bus_sample_mod;
    end

    // RAW SAMPLE BUFFERS
    // Sixteen sample periods per lane at {n mod 16, slot}. A block is read for
    // up to six periods after its last sample arrives.
    (* no_rw_check *) reg [15:0] raw0 [0:1023];
    (* no_rw_check *) reg [15:0] raw1 [0:1023];
    (* keep *) reg        raw0_we, raw1_we;
    (* keep *) reg [9:0]  raw0_write_addr, raw1_write_addr;
    reg [15:0] raw0_write_data, raw1_write_data;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            raw0_we <= 1'b0;
        else
            raw0_we <= bus_valid;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            raw1_we <= 1'b0;
        else
            raw1_we <= bus_valid;

    (* keep *)
    always @(posedge clk)
        raw0_write_addr <= {bus_sample_mod[3:0], bus_slot};

    (* keep *)
    always @(posedge clk)
        raw1_write_addr <= {bus_sample_mod[3:0], bus_slot};

    always @(posedge clk) begin
        raw0_write_data <= bus_data0;
        raw1_write_data <= bus_data1;
        if (raw0_we)
            raw0[raw0_write_addr] <= raw0_write_data;
        if (raw1_we)
            raw1[raw1_write_addr] <= raw1_write_data;
    end

    // LOCAL RESET
    // The capture registers above take rst itself, so that a beat in the
    // first clock after the release is taken. Every other register takes a
    // reset register of its own group, which follows rst one clock later, so
    // that the clk_dsp reset net reaches a few registers per unit instead of
    // every control register.
    (* keep *) reg control_reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            control_reset <= 1'b1;
        else
            control_reset <= 1'b0;

    // PERIOD DECODE
    // With h = floor(n / 16) mod 5 and l = n mod 16, n mod 80 = 16 h + l,
    // n mod 10 = (6 h + l) mod 10 and n mod 5 = (h + l) mod 5, because 16 = 1
    // mod 5. At an output period start n = 40k, so k = floor(13 * (n / 8) / 64).
    // h is kept one-hot and each flag is an OR of five terms, which holds
    // every stage to two LUT levels.
    reg        burst2, burst3, burst4;
    reg        seen, earlier3, earlier4;
    reg [4:0]  upper_hot2, middle_hot2;     // (n / 256) mod 5 and (n / 16 mod 16) mod 5, one-hot
    reg [4:0]  high_hot3;                   // h, one-hot
    reg [4:0]  block_match3, output_match3; // per h, whether l makes n mod 10 = 9 or n mod 40 = 0
    reg [3:0]  low2, low3, low4;            // l
    reg [2:0]  high4;
    reg [8:0]  eighths2, eighths3;
    reg [11:0] times12_3;
    reg [12:0] times13_4;
    reg        block_phase4, output_phase4;
    reg [6:0]  base80_5;
    (* mem2reg *) reg [3:0]  low_copies4 [0:9];           // l once per entry of the list below
    (* mem2reg *) reg [3:0]  period_list5 [0:9];          // (n - 9 + k) mod 16
    reg        block_start5, output_start5;
    reg [5:0]  output_slot5;

    // The small tables are ORs of equalities. A chain of comparisons would
    // become a priority mux, which yosys turns into sync resets with cones of
    // their own.
    function [4:0] nibble_mod5(input [3:0] value);
        integer candidate;
        begin
            nibble_mod5 = 5'd0;
            for (candidate = 0; candidate < 16; candidate = candidate + 1)
                nibble_mod5 = nibble_mod5 | ({4'd0, value == candidate[3:0]} << (candidate % 5));
        end
    endfunction

    function [4:0] low_match(input [3:0] low, input block);
        integer high, candidate;
        begin
            low_match = 5'd0;
            for (high = 0; high < 5; high = high + 1)
                for (candidate = 0; candidate < 16; candidate = candidate + 1)
                    if (block ? (6 * high + candidate) % 10 == 9 : candidate % 8 == 0 && (high + candidate) % 5 == 0)
                        low_match = low_match | ({4'd0, low == candidate[3:0]} << high);
        end
    endfunction

    function [3:0] period_after(input [3:0] low, input [3:0] steps);
        integer   candidate;
        reg [3:0] period;
        begin
            period_after = 4'd0;
            for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
                period = candidate[3:0] + steps;
                period_after = period_after | ({4{low == candidate[3:0]}} & period);
            end
        end
    endfunction

    // Whether two one-hot residues add up to target mod 5.
    function pair_sum(input [4:0] first_hot, input [4:0] second_hot, input integer target);
        integer first;
        begin
            pair_sum = 1'b0;
            for (first = 0; first < 5; first = first + 1)
                pair_sum = pair_sum | (first_hot[first] & second_hot[(target + 5 - first) % 5]);
        end
    endfunction

    always @(posedge clk or posedge control_reset)
        if (control_reset) begin
            burst2        <= 1'b0;
            burst3        <= 1'b0;
            burst4        <= 1'b0;
            seen          <= 1'b0;
            earlier3      <= 1'b0;
            earlier4      <= 1'b0;
            block_start5  <= 1'b0;
            output_start5 <= 1'b0;
        end else begin
            burst2        <= bus_valid_q && (bus_slot_q == 6'd0);
            burst3        <= burst2;
            burst4        <= burst3;
            if (burst2)
                seen <= 1'b1;
            earlier3      <= seen;
            earlier4      <= earlier3;
            block_start5  <= burst4 && block_phase4;
            output_start5 <= burst4 && earlier4 && output_phase4;
        end

    integer residue, step;
    always @(posedge clk) begin
        upper_hot2    <= nibble_mod5(sample_mod_q[11:8]);
        middle_hot2   <= nibble_mod5(sample_mod_q[7:4]);
        low2          <= sample_mod_q[3:0];
        eighths2      <= sample_mod_q[11:3];

        for (residue = 0; residue < 5; residue = residue + 1)
            high_hot3[residue] <= pair_sum(upper_hot2, middle_hot2, residue);
        block_match3  <= low_match(low2, 1'b1);
        output_match3 <= low_match(low2, 1'b0);
        low3          <= low2;
        eighths3      <= eighths2;
        times12_3     <= {eighths2, 3'd0} + {1'b0, eighths2, 2'd0};

        block_phase4  <= |(high_hot3 & block_match3);
        output_phase4 <= |(high_hot3 & output_match3);
        high4         <= {high_hot3[4], high_hot3[3] | high_hot3[2], high_hot3[3] | high_hot3[1]};
        low4          <= low3;
        times13_4     <= {1'b0, times12_3} + {4'd0, eighths3};

        base80_5      <= {high4, low4} - 7'd9;
        output_slot5  <= times13_4[11:6] - 6'd1;
        for (step = 0; step < 10; step = step + 1)
            period_list5[step] <= period_after(low_copies4[step], step[3:0] + 4'd7);
    end

    // Each entry of the period list has its own copy of l, because abc9
    // otherwise builds some entries from others and chains them three deep.
    integer entry_copy;
    (* keep *)
    always @(posedge clk)
        for (entry_copy = 0; entry_copy < 10; entry_copy = entry_copy + 1)
            low_copies4[entry_copy] <= low3;

    // A raw sample counts only if its period's burst came after the reset.
    // Bursts arrive in order, so the ones since the reset are counted (up to
    // ten) and the first valid sample of a block follows from the count.
    reg [3:0] periods_seen;
    reg [9:0] valid_mask5;          // samples 10 - periods_seen .. 9

    always @(posedge clk or posedge control_reset)
        if (control_reset)
            periods_seen <= 4'd0;
        else if (burst2 && periods_seen != 4'd10)
            periods_seen <= periods_seen + 4'd1;

    always @(posedge clk)
        valid_mask5 <= ~(10'h3ff >> periods_seen);

    // BLOCK SEQUENCER
    // At n mod 10 = 9 the block of samples n - 9 .. n is run for every element,
    // ten clocks per element and both lanes together.
    reg        block_active, block_last, element_last;
    reg        block_first, block_ran;
    reg [5:0]  block_element;
    reg [3:0]  block_sample;
    (* mem2reg *) reg [3:0]  block_periods [0:9]; // n mod 16 of the samples, entry 0 the current one
    reg [6:0]  block_base80;
    reg [9:0]  sample_mask;         // bit 0 belongs to the current sample
    integer    sample;

    always @(posedge clk or posedge control_reset)
        if (control_reset) begin
            block_active  <= 1'b0;
            block_last    <= 1'b0;
            element_last  <= 1'b0;
            block_ran     <= 1'b0;
            block_first   <= 1'b0;
            block_element <= 6'd0;
            block_sample  <= 4'd0;
        end else if (block_start5) begin
            block_active  <= 1'b1;
            block_last    <= 1'b0;
            element_last  <= 1'b0;
            block_ran     <= 1'b1;
            block_first   <= !block_ran;
            block_element <= 6'd0;
            block_sample  <= 4'd0;
        end else if (block_active) begin
            block_sample <= block_last ? 4'd0 : block_sample + 4'd1;
            block_last   <= (block_sample == 4'd8);
            if (block_last) begin
                block_element <= block_element + 6'd1;
                element_last  <= (block_element == 6'd46);
                if (element_last)
                    block_active <= 1'b0;
            end
        end

    // The sample periods and validity of a block rotate with the sample count.
    always @(posedge clk) begin
        if (block_start5)
            block_base80 <= base80_5;
        sample_mask <= block_start5 ? valid_mask5 : {sample_mask[0], sample_mask[9:1]};
        for (sample = 0; sample < 10; sample = sample + 1)
            block_periods[sample] <= block_start5 ? period_list5[sample] : block_periods[(sample + 1) % 10];
    end

    // RAW READ ADDRESSES AND FLAGS
    // Each raw buffer gets its own address register.
    reg [3:0] read_period1;
    reg [5:0] element1;
    reg       step1, step2, step3, sample_valid1, sample_valid2, sample_valid3;
    reg       first1, first2, first3, last1, last2, last3;
    (* keep *) reg [9:0] raw0_read_addr, raw1_read_addr;

    always @(posedge clk or posedge control_reset)
        if (control_reset) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
            step3 <= 1'b0;
        end else begin
            step1 <= block_active;
            step2 <= step1;
            step3 <= step2;
        end

    always @(posedge clk) begin
        read_period1  <= block_periods[0];
        element1      <= block_element;
        sample_valid1 <= sample_mask[0];
        first1        <= (block_sample == 4'd0);
        last1         <= block_last;

        sample_valid2 <= sample_valid1;
        first2        <= first1;
        last2         <= last1;

        sample_valid3 <= sample_valid2;
        first3        <= first2;
        last3         <= last2;
    end

    (* keep *)
    always @(posedge clk)
        raw0_read_addr <= {read_period1, element1};

    (* keep *)
    always @(posedge clk)
        raw1_read_addr <= {read_period1, element1};

    // RAW READ AND LO TABLES
    // Each raw buffer output has one register of its own, so that it sits at
    // the EBR however far apart the lanes' multipliers are.
    reg [15:0] raw0_read, raw1_read, raw0_out, raw1_out;
    reg [6:0]  lo_index1;
    wire [35:0] lo4;
    reg        lane_valid4, lane_first4, lane_last4;

    always @(posedge clk) begin
        raw0_read <= raw0[raw0_read_addr];
        raw1_read <= raw1[raw1_read_addr];
        raw0_out  <= raw0_read;
        raw1_out  <= raw1_read;
        lo_index1 <= block_base80 + {3'd0, block_sample};
    end

    ddc_lo_table #(.K(K)) lo_table (
        .clk   (clk),
        .index (lo_index1),
        .lo    (lo4)
    );

    always @(posedge clk or posedge control_reset)
        if (control_reset) begin
            lane_valid4 <= 1'b0;
            lane_first4 <= 1'b0;
            lane_last4  <= 1'b0;
        end else begin
            lane_valid4 <= step3 & sample_valid3;
            lane_first4 <= step3 & first3;
            lane_last4  <= step3 & last3;
        end

    // LANES
    // One lane per half of the bus and component. Each drives its block sums
    // only in its own job's clock, so the combine step takes an OR of all four.
    wire [74:0] lane0_i, lane0_q, lane1_i, lane1_q;

    ddc_lane #(.JOB(0)) lane0_i_path (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw0_out),
        .lo           (lo4[35:18]),
        .sample_valid (lane_valid4),
        .first        (lane_first4),
        .last         (lane_last4),
        .block        (lane0_i)
    );

    ddc_lane #(.JOB(1)) lane0_q_path (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw0_out),
        .lo           (lo4[17:0]),
        .sample_valid (lane_valid4),
        .first        (lane_first4),
        .last         (lane_last4),
        .block        (lane0_q)
    );

    ddc_lane #(.JOB(2)) lane1_i_path (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw1_out),
        .lo           (lo4[35:18]),
        .sample_valid (lane_valid4),
        .first        (lane_first4),
        .last         (lane_last4),
        .block        (lane1_i)
    );

    ddc_lane #(.JOB(3)) lane1_q_path (
        .clk          (clk),
        .rst          (rst),
        .sample       (raw1_out),
        .lo           (lo4[17:0]),
        .sample_valid (lane_valid4),
        .first        (lane_first4),
        .last         (lane_last4),
        .block        (lane1_q)
    );

    // COMBINE
    // The partial sums of an element are read from eight clocks after its
    // tenth sample, which is when the lanes start to hand over their sums.
    reg [4:0] prefetch_pipe;         // lane_last4 five to nine clocks on
    (* mem2reg *) reg [5:0] element_pipe [0:7];    // element1 two to nine clocks on
    integer   stage;

    always @(posedge clk or posedge control_reset)
        if (control_reset)
            prefetch_pipe <= 5'd0;
        else
            prefetch_pipe <= {prefetch_pipe[3:0], lane_last4};

    always @(posedge clk) begin
        element_pipe[0] <= element1;
        for (stage = 1; stage < 8; stage = stage + 1)
            element_pipe[stage] <= element_pipe[stage - 1];
    end

    wire        stage_we;
    wire [5:0]  stage_slot;
    wire [3:0]  stage_quarter;
    wire [1:0]  stage_job;
    wire [20:0] stage_data;

    ddc_combine combine (
        .clk        (clk),
        .rst        (rst),
        .prefetch   (prefetch_pipe[4]),
        .element    (element_pipe[7]),
        .first_pass (block_first),
        .lane0_i    (lane0_i),
        .lane0_q    (lane0_q),
        .lane1_i    (lane1_i),
        .lane1_q    (lane1_q),
        .stage_we   (stage_we),
        .stage_slot    (stage_slot),
        .stage_quarter (stage_quarter),
        .stage_job     (stage_job),
        .stage_data (stage_data)
    );

    // FIR
    ddc_fir fir (
        .clk              (clk),
        .rst              (rst),
        .block_start      (block_start5),
        .stage_we         (stage_we),
        .stage_slot       (stage_slot),
        .stage_quarter    (stage_quarter),
        .stage_job        (stage_job),
        .stage_data       (stage_data),
        .start            (output_start5),
        .output_slot      (output_slot5),
        .ring_we          (ring_we),
        .ring_element     (ring_element),
        .ring_slot        (ring_slot),
        .ring_data0       (ring_data0),
        .ring_data1       (ring_data1),
        .saturation_event (saturation_event),
        .saturation_count (saturation_count)
    );

    wire unused = &{1'b0, times13_4[12], times13_4[5:0]};

endmodule

// LO tables of one sector, read in three clocks.
// The tables are kept in logic because an EBR costs more than the 80-entry
// decode. A 7-input table takes up to eight LUT levels, so they are read as
// five 16-entry parts, each cleared by a register unless it holds the index,
// and then an OR of the five. The module is kept on its own so that abc9 maps
// it against its own two-level OR: in the sector, where adders set a longer
// target, it chains the many outputs of the same four inputs three deep.
(* keep_hierarchy *)
module ddc_lo_table #(
    parameter integer K = 17
) (
    input  wire        clk,
    input  wire [6:0]  index,           // n mod 80
    output reg  [35:0] lo               // {cos, -sin} of index, three clocks later
);

    `include "lo_tables.vh"

    localparam [18*80-1:0] LO_COS = (K == 17) ? LO_COS_17 : (K == 19) ? LO_COS_19 :
                                    (K == 21) ? LO_COS_21 : LO_COS_23;
    localparam [18*80-1:0] LO_NEG_SIN = (K == 17) ? LO_NEG_SIN_17 : (K == 19) ? LO_NEG_SIN_19 :
                                        (K == 21) ? LO_NEG_SIN_21 : LO_NEG_SIN_23;

    reg [3:0] low;
    reg [4:0] part_clear;
    (* mem2reg *) reg [35:0] parts [0:4];       // {cos, -sin} of index mod 16 in each part
    integer   part;

    always @(posedge clk) begin
        low <= index[3:0];
        for (part = 0; part < 5; part = part + 1)
            part_clear[part] <= (index[6:4] != part[2:0]);
    end

    genvar table_part;
    generate
        for (table_part = 0; table_part < 5; table_part = table_part + 1) begin : part_table
            (* rom_style = "logic" *) reg [35:0] entries [0:15];
            integer entry;
            initial
                for (entry = 0; entry < 16; entry = entry + 1)
                    entries[entry] = {LO_COS[18*(16*table_part+entry) +: 18],
                                      LO_NEG_SIN[18*(16*table_part+entry) +: 18]};

            always @(posedge clk)
                parts[table_part] <= part_clear[table_part] ? 36'd0 : entries[low];
        end
    endgenerate

    always @(posedge clk)
        lo <= parts[0] | parts[1] | parts[2] | parts[3] | parts[4];

endmodule
`default_nettype wire
