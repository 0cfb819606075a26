// Polyphase decimate-by-4 FIR in transposed form, with the ring write port.
`default_nettype none
module ddc_fir (
    input  wire        clk,
    input  wire        rst,

    input  wire        block_start,        // a block pass starts, its inputs follow
    input  wire        stage_we,
    input  wire [6:0]  stage_element,      // 2 * bus slot + lane
    input  wire        stage_component,
    input  wire [20:0] stage_data,

    input  wire        start,              // first clock of output period m + 1
    input  wire [5:0]  output_slot,        // m mod 64, valid with start

    output reg         ring_we,
    output reg  [5:0]  ring_element,
    output reg  [5:0]  ring_slot,
    output reg  [35:0] ring_data0,
    output reg  [35:0] ring_data1,
    output reg         saturation_event,
    output reg  [31:0] saturation_count
);

    `include "fir_coefficients.vh"

    function integer clog2(input integer value);
        integer remaining;
        begin
            clog2 = 0;
            for (remaining = value - 1; remaining > 0; remaining = remaining >> 1)
                clog2 = clog2 + 1;
        end
    endfunction

    function integer coefficient_magnitude_sum(input integer taps);
        integer tap;
        reg [17:0] word, magnitude;
        begin
            coefficient_magnitude_sum = 0;
            for (tap = 0; tap < taps; tap = tap + 1) begin
                word = FIR_COEFFICIENTS[18*tap +: 18];
                magnitude = word[17] ? 18'd0 - word : word;
                coefficient_magnitude_sum = coefficient_magnitude_sum + {14'd0, magnitude};
            end
        end
    endfunction

    // SIZES
    // Output m takes h[4u + r] * f[4(m - u) + 3 - r] over u < STEPS. Every pass
    // adds one block of four inputs into the STEPS outputs it feeds, so each
    // element keeps STEPS - 1 unfinished sums.
    localparam integer STEPS = (FIR_TAPS + 3) / 4;
    localparam integer SLOTS = (STEPS > 1) ? STEPS - 1 : 1;
    localparam integer FRAME = (2 * STEPS > 14) ? 2 * STEPS : 14;

    // Block 4m + STAGE_SLOTS reuses the staging slot of block 4m. Its writes
    // for bus slot 47 come 800 STAGE_SLOTS - 1982 clocks after the pass
    // starts, and the pass fetches block 4m of that element 95 FRAME + 13
    // clocks after it starts. We keep at least 100 clocks between them.
    localparam integer STAGE_SLOTS = (95 * FRAME + 2095 + 799) / 800;
    localparam integer STAGE_ROWS = 96 * 2 * STAGE_SLOTS;
    localparam integer STAGE_ADDR_BITS = clog2(STAGE_ROWS);
    localparam integer ACC_BITS = clog2(coefficient_magnitude_sum(FIR_TAPS) + 1) + 21;
    localparam integer ACC_ROWS = 96 * 2 * SLOTS;
    localparam integer ACC_ADDR_BITS = clog2(ACC_ROWS);
    localparam [18*(FIR_TAPS+4)-1:0] PADDED = {72'd0, FIR_COEFFICIENTS};
    localparam integer ACC_TOP = ACC_BITS - FIR_SHIFT;   // sign bit of the rounded output

    localparam integer ELEMENT_SLOTS = 2 * SLOTS;
    localparam integer STEP_TICKS = 2 * STEPS;
    localparam integer STAGE_ELEMENT_ROWS = 2 * STAGE_SLOTS;
    localparam [3:0] LAST_SLOT = SLOTS[3:0] - 4'd1;
    localparam [3:0] LAST_STEP = STEPS[3:0] - 4'd1;
    localparam [5:0] MAC_TICKS = STEP_TICKS[5:0];
    localparam [5:0] LAST_TICK = FRAME[5:0] - 6'd1;
    localparam [2:0] LAST_STAGE_SLOT = STAGE_SLOTS[2:0] - 3'd1;
    localparam [ACC_ADDR_BITS-1:0] ELEMENT_ROWS = ELEMENT_SLOTS[ACC_ADDR_BITS-1:0];
    localparam [STAGE_ADDR_BITS-1:0] STAGE_STRIDE = STAGE_ELEMENT_ROWS[STAGE_ADDR_BITS-1:0];

    // element * STAGE_STRIDE as shifted adds, so that no multiplier is inferred
    function [STAGE_ADDR_BITS-1:0] stage_row(input [6:0] element);
        integer bit_index;
        begin
            stage_row = {STAGE_ADDR_BITS{1'b0}};
            for (bit_index = 0; bit_index < STAGE_ADDR_BITS; bit_index = bit_index + 1)
                if (STAGE_STRIDE[bit_index])
                    stage_row = stage_row + ({{(STAGE_ADDR_BITS-7){1'b0}}, element} << bit_index);
        end
    endfunction

    // STAGING SLOTS
    // One slot per block, STAGE_SLOTS blocks deep. A slot counts only once a
    // block pass after the reset has started on it.
    reg [2:0]             write_slot;
    reg [STAGE_SLOTS-1:0] slot_valid;
    wire [2:0]            next_write_slot = (write_slot == LAST_STAGE_SLOT) ? 3'd0 : write_slot + 3'd1;
    always @(posedge clk or posedge rst)
        if (rst) begin
            write_slot <= 3'd0;
            slot_valid <= {STAGE_SLOTS{1'b0}};
        end else if (block_start) begin
            write_slot <= next_write_slot;
            slot_valid[next_write_slot] <= 1'b1;
        end

    // PASS SEQUENCER
    // Frame 0 only fetches element 0's inputs. Frame f runs element f - 1
    // (element = 2 * bus slot + lane) and fetches element f.
    reg                      active;
    reg                      first_pass, ran;
    reg [6:0]                frame;
    reg [5:0]                tick;
    reg [5:0]                pass_slot;
    reg [3:0]                base_slot, next_base_slot, step_slot;
    reg [11:0]               input_slot;     // staging slots of g[3] .. g[0]
    reg [3:0]                input_valid;
    reg [STAGE_ADDR_BITS-1:0] stage_base;
    reg [ACC_ADDR_BITS-1:0]  acc_base;

    wire frame_end = (tick == LAST_TICK);
    wire last_frame = (frame == 7'd96);

    function [2:0] slot_back(input [2:0] slot, input [1:0] back);
        reg [3:0] difference;
        begin
            difference = {1'b0, slot} - {2'b0, back};
            slot_back = difference[3] ? difference[2:0] + STAGE_SLOTS[2:0] : difference[2:0];
        end
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            active         <= 1'b0;
            ran            <= 1'b0;
            first_pass     <= 1'b0;
            frame          <= 7'd0;
            tick           <= 6'd0;
            next_base_slot <= 4'd0;
        end else if (start) begin
            active         <= 1'b1;
            ran            <= 1'b1;
            first_pass     <= !ran;
            frame          <= 7'd0;
            tick           <= 6'd0;
            next_base_slot <= (next_base_slot == LAST_SLOT) ? 4'd0 : next_base_slot + 4'd1;
        end else if (active) begin
            tick <= frame_end ? 6'd0 : tick + 6'd1;
            if (frame_end) begin
                frame <= frame + 7'd1;
                if (last_frame)
                    active <= 1'b0;
            end
        end

    always @(posedge clk) begin
        if (start) begin
            pass_slot      <= output_slot;
            base_slot      <= next_base_slot;
            input_slot     <= {slot_back(write_slot, 2'd3), slot_back(write_slot, 2'd2),
                               slot_back(write_slot, 2'd1), write_slot};
            input_valid[0] <= slot_valid[write_slot];
            input_valid[1] <= slot_valid[slot_back(write_slot, 2'd1)];
            input_valid[2] <= slot_valid[slot_back(write_slot, 2'd2)];
            input_valid[3] <= slot_valid[slot_back(write_slot, 2'd3)];
            stage_base     <= {STAGE_ADDR_BITS{1'b0}};
            acc_base       <= {ACC_ADDR_BITS{1'b0}};
            step_slot      <= next_base_slot;
        end else if (active) begin
            if (frame_end) begin
                stage_base <= stage_base + STAGE_STRIDE;
                if (frame != 7'd0)
                    acc_base <= acc_base + ELEMENT_ROWS;
                step_slot <= base_slot;
            end else if (tick[0])
                step_slot <= (step_slot == LAST_SLOT) ? 4'd0 : step_slot + 4'd1;
        end
    end

    // STEP DECODE
    wire [3:0] step = tick[4:1];
    wire       component = tick[0];
    wire       fetch = active && !last_frame && (tick < 6'd8);
    wire       mac = active && (frame != 7'd0) && (tick < MAC_TICKS);
    wire [6:0] element = frame - 7'd1;

    // INPUT STAGING
    // Row = (element * STAGE_SLOTS + slot) * 2 + component.
    (* no_rw_check *) reg [20:0] stage_mem [0:STAGE_ROWS-1];
    reg [20:0]                stage_read, stage_out;
    reg [STAGE_ADDR_BITS-1:0] stage_read_addr, stage_write_addr;
    reg                       stage_write;
    reg [20:0]                stage_write_data;
    reg [2:0]  fetch_slot;
    always @(*)
        case (tick[2:1])
            2'd0:    fetch_slot = input_slot[2:0];
            2'd1:    fetch_slot = input_slot[5:3];
            2'd2:    fetch_slot = input_slot[8:6];
            default: fetch_slot = input_slot[11:9];
        endcase

    always @(posedge clk) begin
        stage_read_addr  <= stage_base + {{(STAGE_ADDR_BITS-4){1'b0}}, fetch_slot, tick[0]};
        stage_write_addr <= stage_row(stage_element) + {{(STAGE_ADDR_BITS-4){1'b0}}, write_slot, stage_component};
        stage_write_data <= stage_data;
        if (stage_write)
            stage_mem[stage_write_addr] <= stage_write_data;
        stage_read <= stage_mem[stage_read_addr];
        stage_out  <= stage_read;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            stage_write <= 1'b0;
        else
            stage_write <= stage_we;

    reg       fetch_valid1, fetch_valid2, fetch_valid3;
    reg [2:0] fetch_tag1, fetch_tag2, fetch_tag3;       // {input, component}
    reg       fetch_keep1, fetch_keep2, fetch_keep3;
    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_valid1 <= 1'b0;
            fetch_valid2 <= 1'b0;
            fetch_valid3 <= 1'b0;
        end else begin
            fetch_valid1 <= fetch;
            fetch_valid2 <= fetch_valid1;
            fetch_valid3 <= fetch_valid2;
        end

    always @(posedge clk) begin
        fetch_tag1  <= tick[2:0];
        fetch_keep1 <= input_valid[tick[2:1]];
        fetch_tag2  <= fetch_tag1;
        fetch_keep2 <= fetch_keep1;
        fetch_tag3  <= fetch_tag2;
        fetch_keep3 <= fetch_keep2;
    end

    // g[c][r] = f[4m + 3 - r] of component c
    reg [167:0] next_input, input_word;     // word 4c + r in bits 21(4c + r) + 20 .. 21(4c + r)
    wire [2:0] fetch_word = {fetch_tag3[0], fetch_tag3[2:1]};
    integer word_index;
    always @(posedge clk) begin
        for (word_index = 0; word_index < 8; word_index = word_index + 1)
            if (fetch_valid3 && {29'd0, fetch_word} == word_index)
                next_input[21*word_index +: 21] <= fetch_keep3 ? stage_out : 21'd0;
        if (active && frame_end)
            input_word <= next_input;
    end

    // MULTIPLY
    // 21 x 18 bits takes two MULT18X18D: the upper 18 input bits signed and the
    // lower 3 bits unsigned, weighted 8 : 1 in the adder tree.
    (* rom_style = "logic" *) reg [71:0] coefficient_rom [0:STEPS-1];    // h[4u + 3] .. h[4u]
    integer row;
    initial
        for (row = 0; row < STEPS; row = row + 1)
            coefficient_rom[row] = PADDED[72*row +: 72];

    reg  [3:0]  step_low;
    wire [71:0] coefficients = coefficient_rom[step];
    wire [71:0] coefficients_low = coefficient_rom[step_low];
    wire [83:0] g = component ? input_word[167:84] : input_word[83:0];
    wire [20:0] g0 = g[20:0];
    wire [20:0] g1 = g[41:21];
    wire [20:0] g2 = g[62:42];
    wire [20:0] g3 = g[83:63];

    reg signed [17:0] g0_high, g1_high, g2_high, g3_high;
    reg signed [3:0]  g0_low, g1_low, g2_low, g3_low;
    reg signed [17:0] h0, h1, h2, h3;
    always @(posedge clk) begin
        g0_high <= g0[20:3];
        g1_high <= g1[20:3];
        g2_high <= g2[20:3];
        g3_high <= g3[20:3];
        g0_low  <= {1'b0, g0[2:0]};
        g1_low  <= {1'b0, g1[2:0]};
        g2_low  <= {1'b0, g2[2:0]};
        g3_low  <= {1'b0, g3[2:0]};
        step_low <= step;
        h0      <= coefficients[17:0];
        h1      <= coefficients[35:18];
        h2      <= coefficients[53:36];
        h3      <= coefficients[71:54];
    end

    // The lower product runs a clock behind the upper one and reads its own
    // copy of the table, so that every multiplier input register drives one
    // MULT18X18D only.
    reg signed [17:0] h0_low, h1_low, h2_low, h3_low;
    reg signed [3:0]  g0_low_d, g1_low_d, g2_low_d, g3_low_d;
    reg signed [35:0] high0, high1, high2, high3, high0_out, high1_out, high2_out, high3_out;
    reg signed [21:0] low0, low1, low2, low3, low0_out, low1_out, low2_out, low3_out;
    always @(posedge clk) begin
        high0     <= g0_high * h0;
        high1     <= g1_high * h1;
        high2     <= g2_high * h2;
        high3     <= g3_high * h3;
        h0_low    <= coefficients_low[17:0];
        h1_low    <= coefficients_low[35:18];
        h2_low    <= coefficients_low[53:36];
        h3_low    <= coefficients_low[71:54];
        g0_low_d  <= g0_low;
        g1_low_d  <= g1_low;
        g2_low_d  <= g2_low;
        g3_low_d  <= g3_low;

        high0_out <= high0;
        high1_out <= high1;
        high2_out <= high2;
        high3_out <= high3;
        low0      <= g0_low_d * h0_low;
        low1      <= g1_low_d * h1_low;
        low2      <= g2_low_d * h2_low;
        low3      <= g3_low_d * h3_low;

        low0_out  <= low0;
        low1_out  <= low1;
        low2_out  <= low2;
        low3_out  <= low3;
    end

    // ADDER TREE
    reg signed [36:0] high_a, high_b;
    reg signed [22:0] low_a, low_b;
    reg signed [37:0] high_sum, high_sum_d;
    reg signed [23:0] low_sum;
    reg signed [43:0] dot;
    always @(posedge clk) begin
        high_a     <= high0_out + high1_out;
        high_b     <= high2_out + high3_out;

        high_sum   <= high_a + high_b;
        low_a      <= low0_out + low1_out;
        low_b      <= low2_out + low3_out;

        high_sum_d <= high_sum;
        low_sum    <= low_a + low_b;

        dot        <= {{3{high_sum_d[37]}}, high_sum_d, 3'd0} + {{20{low_sum[23]}}, low_sum};
    end

    // PARTIAL SUMS
    // Rows: (element * SLOTS + slot) * 2 + component. Step u of output m uses
    // slot (base + u) mod SLOTS, and the base moves on by one every pass.
    (* no_rw_check *) reg [ACC_BITS-1:0] acc_mem [0:ACC_ROWS-1];
    reg [ACC_BITS-1:0] acc_read, acc_out;
    wire [ACC_ADDR_BITS-1:0] acc_addr = acc_base + {{(ACC_ADDR_BITS-5){1'b0}}, step_slot, component};

    wire step_reads  = mac && (step != LAST_STEP) && !first_pass;
    wire step_writes = mac && (step != 4'd0);
    wire step_output = mac && (step == 4'd0);

    // Control travels with the step. Index k is the step k + 1 clocks on.
    localparam integer DEPTH = 8;
    reg [DEPTH-1:0]               reads_pipe, writes_pipe, output_pipe;
    reg [8*DEPTH-1:0]             tag_pipe;     // {element, component} per clock
    reg [ACC_ADDR_BITS*DEPTH-1:0] addr_pipe;
    wire [ACC_ADDR_BITS-1:0]      read_addr = addr_pipe[ACC_ADDR_BITS-1:0];
    wire [ACC_ADDR_BITS-1:0]      write_addr = addr_pipe[ACC_ADDR_BITS*DEPTH-1 -: ACC_ADDR_BITS];
    always @(posedge clk or posedge rst)
        if (rst) begin
            reads_pipe  <= {DEPTH{1'b0}};
            writes_pipe <= {DEPTH{1'b0}};
            output_pipe <= {DEPTH{1'b0}};
        end else begin
            reads_pipe  <= {reads_pipe[DEPTH-2:0], step_reads};
            writes_pipe <= {writes_pipe[DEPTH-2:0], step_writes};
            output_pipe <= {output_pipe[DEPTH-2:0], step_output};
        end

    always @(posedge clk) begin
        tag_pipe  <= {tag_pipe[8*DEPTH-9:0], element, component};
        addr_pipe <= {addr_pipe[ACC_ADDR_BITS*(DEPTH-1)-1:0], acc_addr};
    end

    always @(posedge clk) begin
        acc_read <= acc_mem[read_addr];
        acc_out  <= acc_read;
    end

    // The read word is three clocks behind the step, the dot product seven.
    reg [4*ACC_BITS-1:0] acc_delay;
    always @(posedge clk)
        acc_delay <= {acc_delay[3*ACC_BITS-1:0], acc_out};

    reg signed [ACC_BITS-1:0] acc_next;
    always @(posedge clk)
        acc_next <= dot[ACC_BITS-1:0] + (reads_pipe[6] ? acc_delay[4*ACC_BITS-1 -: ACC_BITS] : {ACC_BITS{1'b0}});

    always @(posedge clk)
        if (writes_pipe[7])
            acc_mem[write_addr] <= acc_next;

    // OUTPUT ROUNDING
    reg signed [ACC_TOP:0]            rounded;
    reg                               rounded_valid;
    reg [7:0]                         rounded_tag;
    wire signed [ACC_BITS:0] acc_round = {acc_next[ACC_BITS-1], acc_next} + (1 <<< (FIR_SHIFT - 1));
    always @(posedge clk) begin
        rounded     <= acc_round[ACC_BITS:FIR_SHIFT];
        rounded_tag <= tag_pipe[8*DEPTH-1 -: 8];
    end

    always @(posedge clk or posedge rst)
        if (rst)
            rounded_valid <= 1'b0;
        else
            rounded_valid <= output_pipe[7];

    wire over  = !rounded[ACC_TOP] && (|rounded[ACC_TOP-1:17]);
    wire under = rounded[ACC_TOP] && !(&rounded[ACC_TOP-1:17]);

    reg [17:0] word;
    reg        word_saturated, word_valid;
    reg [7:0]  word_tag;
    always @(posedge clk) begin
        word           <= over ? 18'h1ffff : under ? 18'h20000 : rounded[17:0];
        word_saturated <= over | under;
        word_tag       <= rounded_tag;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= rounded_valid;

    // RING WRITE
    // I comes one clock before Q, and lane 0 one element ahead of lane 1.
    reg [17:0] held_i;
    reg        held_i_saturated;
    reg [35:0] held_lane0;
    reg [1:0]  held_lane0_saturated;
    always @(posedge clk)
        if (word_valid) begin
            if (!word_tag[0]) begin
                held_i           <= word;
                held_i_saturated <= word_saturated;
            end else if (!word_tag[1]) begin
                held_lane0           <= {held_i, word};
                held_lane0_saturated <= {held_i_saturated, word_saturated};
            end
        end

    wire       element_done = word_valid && word_tag[0] && word_tag[1];
    wire [2:0] saturated = {1'b0, held_lane0_saturated[1]} + {2'b0, held_lane0_saturated[0]}
                         + {2'b0, held_i_saturated} + {2'b0, word_saturated};

    always @(posedge clk)
        if (element_done) begin
            ring_element <= word_tag[7:2];
            ring_slot    <= pass_slot;
            ring_data0   <= held_lane0;
            ring_data1   <= {held_i, word};
        end

    // The count follows the event by one clock.
    reg  [2:0]  pending;
    wire [32:0] count_sum = {1'b0, saturation_count} + {30'd0, pending};
    always @(posedge clk or posedge rst)
        if (rst) begin
            ring_we          <= 1'b0;
            saturation_event <= 1'b0;
            pending          <= 3'd0;
            saturation_count <= 32'd0;
        end else begin
            ring_we          <= element_done;
            saturation_event <= element_done && (saturated != 3'd0);
            pending          <= element_done ? saturated : 3'd0;
            saturation_count <= count_sum[32] ? 32'hffffffff : count_sum[31:0];
        end

    wire unused = &{1'b0, dot[43:41], reads_pipe[7], acc_round[FIR_SHIFT-1:0]};

endmodule
`default_nettype wire
