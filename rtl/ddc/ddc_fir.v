// Polyphase decimate-by-4 FIR in transposed form, with the ring write port.
`default_nettype none
module ddc_fir (
    input  wire        clk,
    input  wire        rst,

    input  wire        block_start,        // a block pass starts, its inputs follow
    input  wire        stage_we,
    input  wire [5:0]  stage_slot,         // bus slot of the element
    input  wire [3:0]  stage_quarter,      // stage_slot / 16, one-hot
    input  wire [1:0]  stage_job,          // {lane, component}
    input  wire [20:0] stage_data,

    input  wire        start,              // output period m + 1 has started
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
    // for bus slot 47 come 800 STAGE_SLOTS - 1978 clocks after the first tick
    // of the pass, and the pass reads block 4m of that element 95 FRAME + 8
    // clocks after it. We keep at least 100 clocks between them.
    localparam integer STAGE_SLOTS = (95 * FRAME + 2086 + 799) / 800;
    localparam integer STAGE_ROWS = 192 * STAGE_SLOTS;
    localparam integer STAGE_ADDR_BITS = clog2(STAGE_ROWS);
    localparam integer ACC_BITS = clog2(coefficient_magnitude_sum(FIR_TAPS) + 1) + 21;
    localparam integer ACC_ROWS = 96 * 2 * SLOTS;
    localparam integer ACC_ADDR_BITS = clog2(ACC_ROWS);
    localparam integer ACC_TOP = ACC_BITS - FIR_SHIFT;   // sign bit of the rounded output

    localparam integer ELEMENT_SLOTS = 2 * SLOTS;
    localparam [ACC_ADDR_BITS-1:0] ELEMENT_ROWS = ELEMENT_SLOTS[ACC_ADDR_BITS-1:0];

    // LOCAL RESETS
    // One reset register per group of registers that sit together: the
    // staging memory with the input fetch, the pass sequencer, the partial
    // sum control and the output. Each product has one of its own.
    (* keep *) reg stage_reset, pass_reset, acc_reset, ring_reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            stage_reset <= 1'b1;
        else
            stage_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            pass_reset <= 1'b1;
        else
            pass_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            acc_reset <= 1'b1;
        else
            acc_reset <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            ring_reset <= 1'b1;
        else
            ring_reset <= 1'b0;

    // STAGING WRITES
    // Row = 192 * slot + 4 * bus slot + job, which is {3 * slot + bus slot / 16,
    // bus slot mod 16, job}. The staging slot moves on with every block pass.
    // Instead of the slot number, a bank per bus slot quarter q holds
    // 3 * ((slot + k) mod STAGE_SLOTS) + q in entry k and rotates with every
    // block pass, so that no row base is ever computed.
    (* mem2reg *) reg [4:0] row_bank [0:3][0:STAGE_SLOTS-1];
    reg [2:0] blocks_seen;          // block passes since the reset, up to 4
    integer   bank, entry;

    always @(posedge clk or posedge stage_reset)
        if (stage_reset) begin
            blocks_seen <= 3'd0;
            for (bank = 0; bank < 4; bank = bank + 1)
                for (entry = 0; entry < STAGE_SLOTS; entry = entry + 1)
                    row_bank[bank][entry] <= 5'd3 * entry[4:0] + bank[4:0];
        end else if (block_start) begin
            if (blocks_seen != 3'd4)
                blocks_seen <= blocks_seen + 3'd1;
            for (bank = 0; bank < 4; bank = bank + 1)
                for (entry = 0; entry < STAGE_SLOTS; entry = entry + 1)
                    row_bank[bank][entry] <= row_bank[bank][(entry + 1) % STAGE_SLOTS];
        end

    (* no_rw_check *) reg [20:0] stage_mem [0:STAGE_ROWS-1];
    reg                       stage_write;
    reg [STAGE_ADDR_BITS-1:0] stage_write_addr;
    reg [20:0]                stage_write_data;
    reg [4:0]                 stage_high;
    wire [10:0]               stage_row = {stage_high, stage_slot[3:0], stage_job};
    integer                   quarter;

    always @(*) begin
        stage_high = 5'd0;
        for (quarter = 0; quarter < 4; quarter = quarter + 1)
            stage_high = stage_high | ({5{stage_quarter[quarter]}} & row_bank[quarter][0]);
    end

    always @(posedge clk or posedge stage_reset)
        if (stage_reset)
            stage_write <= 1'b0;
        else
            stage_write <= stage_we;

    always @(posedge clk) begin
        stage_write_addr <= stage_row[STAGE_ADDR_BITS-1:0];
        stage_write_data <= stage_data;
        if (stage_write)
            stage_mem[stage_write_addr] <= stage_write_data;
    end

    // Validity of g[r] = f[4m + 3 - r] for a pass starting now. Block 4m + 3 - r
    // sits in the slot r passes back, whose row bases are entry
    // (STAGE_SLOTS - r) mod STAGE_SLOTS of the banks.
    reg [3:0] pending_valid;
    integer   back;
    always @(posedge clk)
        for (back = 0; back < 4; back = back + 1)
            pending_valid[back] <= (blocks_seen > back[2:0]);

    // PASS SEQUENCER
    // Frame 0 only fetches element 0's inputs. Frame f runs element f - 1
    // (element = 2 * bus slot + lane) and fetches element f. The ticks of a
    // frame are one-hot, and every strobe below leaves a register.
    (* keep *) reg  start_d;
    reg [FRAME-1:0] tick;
    reg [6:0]       frame;
    reg             frame_95, final_frame;
    reg             load_strobe;        // operand load, two clocks before a frame of frames 1 to 96
    reg             multiply_strobe;    // the same for the multiplier sequencers, one clock earlier
    reg             fetch_strobe;       // fetch start, two clocks before frames 1 to 95
    reg             ran, first_pass;
    reg [5:0]       pass_slot;

    (* keep *)
    always @(posedge clk or posedge pass_reset)
        if (pass_reset)
            start_d <= 1'b0;
        else
            start_d <= start;

    always @(posedge clk or posedge pass_reset)
        if (pass_reset) begin
            tick           <= {FRAME{1'b0}};
            frame          <= 7'd0;
            final_frame    <= 1'b0;
            load_strobe    <= 1'b0;
            multiply_strobe <= 1'b0;
            fetch_strobe   <= 1'b0;
            ran            <= 1'b0;
            first_pass     <= 1'b0;
        end else begin
            tick         <= {tick[FRAME-2:0], start_d | (tick[FRAME-1] & !final_frame)};
            if (start_d) begin
                frame       <= 7'd0;
                final_frame <= 1'b0;
            end else if (tick[FRAME-1]) begin
                frame       <= frame + 7'd1;
                final_frame <= frame_95;
            end
            load_strobe  <= tick[FRAME-3] & !final_frame;
            multiply_strobe <= tick[FRAME-4] & !final_frame;
            fetch_strobe <= tick[FRAME-3] & !final_frame & !frame_95;
            if (start) begin
                ran        <= 1'b1;
                first_pass <= !ran;
            end
        end

    always @(posedge clk) begin
        frame_95 <= (frame == 7'd95);
        if (start)
            pass_slot <= output_slot;
    end

    // INPUT FETCH
    // The fetch logic sits at the staging memory with its own copies of the
    // strobes. The row bases of the four input blocks are ready before a frame
    // starts, and a one-hot select picks one for each pair of fetch clocks.
    (* keep *) reg            fetch_start, fetch_begin;
    reg [7:0]                 fetch_tick;
    reg [3:0]                 fetch_select;
    reg                       fetch_component;
    (* mem2reg *) reg [4:0]                 fetch_high [0:3][0:2]; // row bases of g[r] for element bits 6:5 = 0, 1, 2
    reg [3:0]                 fetch_valid;
    reg [6:0]                 fetch_element;
    reg                       low_ones;               // fetch_element[4:0] all ones
    reg [2:0]                 following_high;         // bits 6:5 of the next element, one-hot
    (* mem2reg *) reg [4:0]                 following [0:3];
    (* mem2reg *) reg [4:0]                 frame_high [0:3];
    reg [4:0]                 selected_high;
    reg [STAGE_ADDR_BITS-1:0] stage_read_addr;
    wire [10:0]               fetch_row = {selected_high, fetch_element[4:0], fetch_component};
    integer                   block;

    (* keep *)
    always @(posedge clk or posedge stage_reset)
        if (stage_reset)
            fetch_start <= 1'b0;
        else
            fetch_start <= start;

    (* keep *)
    always @(posedge clk or posedge stage_reset)
        if (stage_reset)
            fetch_begin <= 1'b0;
        else
            fetch_begin <= start | fetch_strobe;

    always @(posedge clk or posedge stage_reset)
        if (stage_reset) begin
            fetch_tick   <= 8'd0;
            fetch_select <= 4'd0;
        end else begin
            fetch_tick   <= {fetch_tick[6:0], fetch_begin};
            fetch_select <= {fetch_tick[6] | fetch_tick[5], fetch_tick[4] | fetch_tick[3],
                             fetch_tick[2] | fetch_tick[1], fetch_tick[0] | fetch_begin};
        end

    always @(posedge clk) begin
        fetch_component <= fetch_begin ? 1'b0 : !fetch_component;
        if (fetch_begin)
            fetch_element <= fetch_start ? 7'd0 : fetch_element + 7'd1;
        if (fetch_start)
            fetch_valid <= pending_valid;
        low_ones       <= &fetch_element[4:0];
        following_high <= {fetch_element[6] | (fetch_element[6:5] == 2'd1 && low_ones),
                           fetch_element[6:5] == 2'd0 ? low_ones : fetch_element[6:5] == 2'd1 && !low_ones,
                           fetch_element[6:5] == 2'd0 && !low_ones};

        for (block = 0; block < 4; block = block + 1) begin
            if (fetch_start) begin
                fetch_high[block][0] <= row_bank[0][(STAGE_SLOTS - block) % STAGE_SLOTS];
                fetch_high[block][1] <= row_bank[1][(STAGE_SLOTS - block) % STAGE_SLOTS];
                fetch_high[block][2] <= row_bank[2][(STAGE_SLOTS - block) % STAGE_SLOTS];
            end
            following[block] <= ({5{following_high[0]}} & fetch_high[block][0])
                              | ({5{following_high[1]}} & fetch_high[block][1])
                              | ({5{following_high[2]}} & fetch_high[block][2]);
            if (fetch_begin)
                frame_high[block] <= fetch_start ? row_bank[0][(STAGE_SLOTS - block) % STAGE_SLOTS]
                                                 : following[block];
        end
    end

    integer choice;
    always @(*) begin
        selected_high = 5'd0;
        for (choice = 0; choice < 4; choice = choice + 1)
            selected_high = selected_high | ({5{fetch_select[choice]}} & frame_high[choice]);
    end

    always @(posedge clk)
        stage_read_addr <= fetch_row[STAGE_ADDR_BITS-1:0];

    reg [20:0] stage_read, stage_out;
    always @(posedge clk) begin
        stage_read <= stage_mem[stage_read_addr];
        stage_out  <= stage_read;
    end

    // The word of fetch tick t is in stage_out three clocks later.
    (* mem2reg *) reg [7:0] word_tick [0:2];
    always @(posedge clk or posedge stage_reset)
        if (stage_reset) begin
            word_tick[0] <= 8'd0;
            word_tick[1] <= 8'd0;
            word_tick[2] <= 8'd0;
        end else begin
            word_tick[0] <= fetch_tick;
            word_tick[1] <= word_tick[0];
            word_tick[2] <= word_tick[1];
        end

    // g[c][r] = f[4m + 3 - r] of component c, zero while block 4m + 3 - r
    // predates the reset.
    (* mem2reg *) reg [20:0] next_i [0:3];
    (* mem2reg *) reg [20:0] next_q [0:3];
    integer    target;
    always @(posedge clk)
        for (target = 0; target < 4; target = target + 1) begin
            if (word_tick[2][2 * target])
                next_i[target] <= fetch_valid[target] ? stage_out : 21'd0;
            if (word_tick[2][2 * target + 1])
                next_q[target] <= fetch_valid[target] ? stage_out : 21'd0;
        end

    // MULTIPLY
    // Every product has its own small sequencer: a copy of the load strobe, a
    // component toggle, a step count and its own column of the coefficient
    // table. 21 x 18 bits takes two MULT18X18D, the upper 18 input bits signed
    // and the lower 3 bits unsigned, weighted 8 : 1 in the adder tree. The
    // lower product runs a clock behind the upper one.
    //
    // The operand and product registers are those of the MULT18X18D. The
    // operand select and the coefficient read end in fabric registers a clock
    // ahead of them, so the sequencers start from multiply_strobe, a clock
    // before load_strobe, to keep the products on time at the adder tree.
    // Each product then passes two more registers, because the multipliers
    // can sit up to the whole die apart from the adder tree.
    wire [4*36-1:0] high_products;
    wire [4*22-1:0] low_products;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : product
            (* rom_style = "logic" *) reg [17:0] coefficient_rom [0:15];
            integer row;
            initial
                for (row = 0; row < 16; row = row + 1)
                    coefficient_rom[row] = (4 * row + r < FIR_TAPS) ? FIR_COEFFICIENTS[18*(4*row+r) +: 18] : 18'd0;

            (* keep *) reg    site_reset;

            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    site_reset <= 1'b1;
                else
                    site_reset <= 1'b0;

            // Upper product
            (* keep *) reg     load_high;
            reg                component_high;
            reg [3:0]          step_high;
            reg signed [17:0]  i_high, q_high, g_high, h_high;
            wire signed [35:0] high;
            reg signed [35:0]  high_out, high_far;

            (* keep *)
            always @(posedge clk or posedge site_reset)
                if (site_reset)
                    load_high <= 1'b0;
                else
                    load_high <= multiply_strobe;

            always @(posedge clk) begin
                if (load_high) begin
                    i_high <= next_i[r][20:3];
                    q_high <= next_q[r][20:3];
                end
                component_high <= load_high ? 1'b0 : !component_high;
                if (load_high)
                    step_high <= 4'd0;
                else if (component_high)
                    step_high <= step_high + 4'd1;
                g_high <= component_high ? q_high : i_high;
                h_high <= coefficient_rom[step_high];
            end

            mult18_pipe upper_multiplier (
                .clk     (clk),
                .a       (g_high),
                .b       (h_high),
                .product (high)
            );

            always @(posedge clk) begin
                high_out <= high;
                high_far <= high_out;
            end

            // Lower product
            (* keep *) reg     load_low_early;
            reg                load_low;
            reg                component_low;
            reg [3:0]          step_low;
            reg [2:0]          i_low, q_low;
            reg signed [3:0]   g_low;
            reg signed [17:0]  h_low;
            wire signed [35:0] low;
            reg signed [21:0]  low_out, low_far;

            (* keep *)
            always @(posedge clk or posedge site_reset)
                if (site_reset)
                    load_low_early <= 1'b0;
                else
                    load_low_early <= multiply_strobe;

            always @(posedge clk or posedge site_reset)
                if (site_reset)
                    load_low <= 1'b0;
                else
                    load_low <= load_low_early;

            always @(posedge clk) begin
                if (load_low) begin
                    i_low <= next_i[r][2:0];
                    q_low <= next_q[r][2:0];
                end
                component_low <= load_low ? 1'b0 : !component_low;
                if (load_low)
                    step_low <= 4'd0;
                else if (component_low)
                    step_low <= step_low + 4'd1;
                g_low <= {1'b0, component_low ? q_low : i_low};
                h_low <= coefficient_rom[step_low];
            end

            mult18_pipe lower_multiplier (
                .clk     (clk),
                .a       ({{14{g_low[3]}}, g_low}),
                .b       (h_low),
                .product (low)
            );

            always @(posedge clk) begin
                low_out <= low[21:0];
                low_far <= low_out;
            end

            assign high_products[36*r +: 36] = high_far;
            assign low_products[22*r +: 22] = low_far;

            wire unused_low = &{1'b0, low[35:22]};
        end
    endgenerate

    // ADDER TREE
    reg signed [36:0] high_a, high_b;
    reg signed [22:0] low_a, low_b;
    reg signed [37:0] high_sum, high_sum_d;
    reg signed [23:0] low_sum;
    reg signed [43:0] dot;
    always @(posedge clk) begin
        high_a     <= $signed(high_products[35:0]) + $signed(high_products[71:36]);
        high_b     <= $signed(high_products[107:72]) + $signed(high_products[143:108]);

        high_sum   <= high_a + high_b;
        low_a      <= $signed(low_products[21:0]) + $signed(low_products[43:22]);
        low_b      <= $signed(low_products[65:44]) + $signed(low_products[87:66]);

        high_sum_d <= high_sum;
        low_sum    <= low_a + low_b;

        dot        <= {{3{high_sum_d[37]}}, high_sum_d, 3'd0} + {{20{low_sum[23]}}, low_sum};
    end

    // PARTIAL SUM CONTROL
    // Rows: (element * SLOTS + slot) * 2 + component. Step u of output m uses
    // slot (base + u) mod SLOTS, and the base moves on by one every pass. The
    // slots of a pass are queued at its start and rotate once per step, so
    // that the address needs one add. Because STEPS = SLOTS + 1, the list of
    // the next pass is this one rotated by one with its first entry dropped,
    // which needs no arithmetic either. The ticks of a frame are one-hot here
    // as well, so that no flag needs an enable decoded from two others.
    (* keep *) reg          acc_start, acc_load;
    reg                     acc_queue_load;
    reg                     acc_first_pass;
    (* mem2reg *) reg [3:0]               start_slots [0:STEPS-1];
    (* mem2reg *) reg [3:0]               slot_queue [0:STEPS-1];
    reg [2*STEPS-1:0]       mac_tick;
    reg                     mac, first_step, last_step;
    reg                     acc_component, queue_enable;
    reg [6:0]               mac_element;
    reg [ACC_ADDR_BITS-1:0] acc_base;
    integer                 step;

    (* keep *)
    always @(posedge clk or posedge acc_reset)
        if (acc_reset)
            acc_start <= 1'b0;
        else
            acc_start <= start;

    (* keep *)
    always @(posedge clk or posedge acc_reset)
        if (acc_reset)
            acc_load <= 1'b0;
        else
            acc_load <= load_strobe;

    always @(posedge clk or posedge acc_reset)
        if (acc_reset) begin
            acc_queue_load <= 1'b0;
            mac_tick       <= {(2 * STEPS){1'b0}};
            mac            <= 1'b0;
            first_step     <= 1'b0;
            last_step      <= 1'b0;
            queue_enable   <= 1'b0;
        end else begin
            acc_queue_load <= acc_start;
            mac_tick       <= {mac_tick[2*STEPS-2:0], acc_load};
            mac            <= acc_load | (mac & !mac_tick[2*STEPS-1]);
            first_step     <= acc_load | mac_tick[0];
            last_step      <= mac_tick[2*STEPS-3] | mac_tick[2*STEPS-2];
            queue_enable   <= acc_start | (!acc_load & mac & !acc_component);
        end

    integer queue_entry;
    always @(posedge clk or posedge acc_reset)
        if (acc_reset)
            for (queue_entry = 0; queue_entry < STEPS; queue_entry = queue_entry + 1)
                start_slots[queue_entry] <= (queue_entry < SLOTS) ? queue_entry[3:0] : 4'd0;
        else if (acc_queue_load)
            for (queue_entry = 0; queue_entry < STEPS; queue_entry = queue_entry + 1)
                start_slots[queue_entry] <= start_slots[(queue_entry < STEPS - 1) ? queue_entry + 1 : 1];

    always @(posedge clk) begin
        if (acc_start)
            acc_first_pass <= first_pass;
        for (step = 0; step < STEPS; step = step + 1)
            if (queue_enable)
                slot_queue[step] <= acc_queue_load ? start_slots[step] : slot_queue[(step + 1) % STEPS];
        acc_component <= acc_load ? 1'b0 : !acc_component;
        if (acc_start) begin
            mac_element <= 7'h7f;
            acc_base    <= {ACC_ADDR_BITS{1'b0}} - ELEMENT_ROWS;
        end else if (acc_load) begin
            mac_element <= mac_element + 7'd1;
            acc_base    <= acc_base + ELEMENT_ROWS;
        end
    end

    // Control travels with the step. Index k is the step k + 1 clocks on.
    localparam integer DEPTH = 9;
    reg [DEPTH-1:0]               reads_pipe, writes_pipe, output_pipe;
    reg [8*DEPTH-1:0]             tag_pipe;     // {element, component} per clock
    reg [ACC_ADDR_BITS*DEPTH-1:0] addr_pipe;
    wire [ACC_ADDR_BITS-1:0]      read_addr = addr_pipe[ACC_ADDR_BITS-1:0];
    wire [ACC_ADDR_BITS-1:0]      write_addr = addr_pipe[ACC_ADDR_BITS*DEPTH-1 -: ACC_ADDR_BITS];
    always @(posedge clk or posedge acc_reset)
        if (acc_reset) begin
            reads_pipe  <= {DEPTH{1'b0}};
            writes_pipe <= {DEPTH{1'b0}};
            output_pipe <= {DEPTH{1'b0}};
        end else begin
            reads_pipe  <= {reads_pipe[DEPTH-2:0], mac & !last_step & !acc_first_pass};
            writes_pipe <= {writes_pipe[DEPTH-2:0], mac & !first_step};
            output_pipe <= {output_pipe[DEPTH-2:0], mac & first_step};
        end

    always @(posedge clk) begin
        tag_pipe  <= {tag_pipe[8*DEPTH-9:0], mac_element, acc_component};
        addr_pipe <= {addr_pipe[ACC_ADDR_BITS*(DEPTH-1)-1:0],
                      acc_base + {{(ACC_ADDR_BITS-5){1'b0}}, slot_queue[0], acc_component}};
    end

    // PARTIAL SUMS
    (* no_rw_check *) reg [ACC_BITS-1:0] acc_mem [0:ACC_ROWS-1];
    reg [ACC_BITS-1:0] acc_read, acc_out;
    always @(posedge clk) begin
        acc_read <= acc_mem[read_addr];
        acc_out  <= acc_read;
    end

    // The read word is three clocks behind the step, the dot product eight.
    reg [5*ACC_BITS-1:0] acc_delay;
    always @(posedge clk)
        acc_delay <= {acc_delay[4*ACC_BITS-1:0], acc_out};

    reg signed [ACC_BITS-1:0] acc_next;
    always @(posedge clk)
        acc_next <= dot[ACC_BITS-1:0] + (reads_pipe[DEPTH-2] ? acc_delay[5*ACC_BITS-1 -: ACC_BITS] : {ACC_BITS{1'b0}});

    always @(posedge clk)
        if (writes_pipe[DEPTH-1])
            acc_mem[write_addr] <= acc_next;

    // OUTPUT ROUNDING
    reg signed [ACC_TOP:0]   rounded;
    reg                      rounded_valid;
    reg [7:0]                rounded_tag;
    wire signed [ACC_BITS:0] acc_round = {acc_next[ACC_BITS-1], acc_next} + (1 <<< (FIR_SHIFT - 1));
    always @(posedge clk) begin
        rounded     <= acc_round[ACC_BITS:FIR_SHIFT];
        rounded_tag <= tag_pipe[8*DEPTH-1 -: 8];
    end

    always @(posedge clk or posedge ring_reset)
        if (ring_reset)
            rounded_valid <= 1'b0;
        else
            rounded_valid <= output_pipe[DEPTH-1];

    // Saturation is found in one clock and applied in the next.
    reg [17:0] checked;
    reg        over, under;
    reg        checked_i, checked_lane0_q, checked_last;
    reg [5:0]  checked_element;
    always @(posedge clk) begin
        checked         <= rounded[17:0];
        over            <= !rounded[ACC_TOP] && (|rounded[ACC_TOP-1:17]);
        under           <= rounded[ACC_TOP] && !(&rounded[ACC_TOP-1:17]);
        checked_element <= rounded_tag[7:2];
    end

    always @(posedge clk or posedge ring_reset)
        if (ring_reset) begin
            checked_i       <= 1'b0;
            checked_lane0_q <= 1'b0;
            checked_last    <= 1'b0;
        end else begin
            checked_i       <= rounded_valid && !rounded_tag[0];
            checked_lane0_q <= rounded_valid && rounded_tag[0] && !rounded_tag[1];
            checked_last    <= rounded_valid && rounded_tag[0] && rounded_tag[1];
        end

    reg [17:0] word;
    reg        word_saturated;
    reg        word_i, word_lane0_q, word_last;
    reg [5:0]  word_element;
    always @(posedge clk) begin
        word           <= over ? 18'h1ffff : under ? 18'h20000 : checked;
        word_saturated <= over | under;
        word_element   <= checked_element;
    end

    always @(posedge clk or posedge ring_reset)
        if (ring_reset) begin
            word_i       <= 1'b0;
            word_lane0_q <= 1'b0;
            word_last    <= 1'b0;
        end else begin
            word_i       <= checked_i;
            word_lane0_q <= checked_lane0_q;
            word_last    <= checked_last;
        end

    // RING WRITE
    // I comes one clock before Q, and lane 0 one element ahead of lane 1. The
    // saturations of an element are added up while its last word is checked.
    reg [17:0] held_i;
    reg        held_i_saturated;
    reg [35:0] held_lane0;
    reg [1:0]  held_lane0_saturated;
    reg [2:0]  word_saturations;
    always @(posedge clk) begin
        if (word_i) begin
            held_i           <= word;
            held_i_saturated <= word_saturated;
        end
        if (word_lane0_q) begin
            held_lane0           <= {held_i, word};
            held_lane0_saturated <= {held_i_saturated, word_saturated};
        end
        word_saturations <= checked_last ? {1'b0, held_lane0_saturated[1]} + {2'b0, held_lane0_saturated[0]}
                                           + {2'b0, word_saturated} + {2'b0, over | under}
                                         : 3'd0;
    end

    always @(posedge clk)
        if (word_last) begin
            ring_element <= word_element;
            ring_slot    <= pass_slot;
            ring_data0   <= held_lane0;
            ring_data1   <= {held_i, word};
        end

    // The count follows the event by one clock, and its sum is formed in the
    // clock of the event so that the saturation select comes from a register.
    // The ports take rst itself, so that they are low from the moment it is
    // asserted.
    reg [32:0] count_sum;
    reg        count_update;
    always @(posedge clk or posedge rst)
        if (rst) begin
            ring_we          <= 1'b0;
            saturation_event <= 1'b0;
            count_update     <= 1'b0;
            saturation_count <= 32'd0;
        end else begin
            ring_we          <= word_last;
            saturation_event <= word_last && (word_saturations != 3'd0);
            count_update     <= word_last;
            if (count_update)
                saturation_count <= count_sum[32] ? 32'hffffffff : count_sum[31:0];
        end

    always @(posedge clk)
        count_sum <= {1'b0, saturation_count} + {30'd0, word_saturations};

    wire unused = &{1'b0, dot[43:41], reads_pipe[DEPTH-1], acc_round[FIR_SHIFT-1:0], stage_row[10],
                    fetch_row[10], stage_slot[5:4]};

endmodule
`default_nettype wire
