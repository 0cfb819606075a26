// SDR SDRAM controller with in-order full-page bursts, bank overlap and internal refresh.
`default_nettype none
module sdram_controller #(
    parameter integer CLOCK_PS       = 10417,    // clk_dsp period
    parameter integer CAS_LATENCY    = 2,
    parameter integer TRCD_NS        = 20,
    parameter integer TRP_NS         = 20,
    parameter integer TRAS_NS        = 44,
    parameter integer TRC_NS         = 66,
    parameter integer TRRD_NS        = 15,
    parameter integer TWR_NS         = 15,
    parameter integer TRFC_NS        = 66,
    parameter integer TMRD_CLOCKS    = 2,
    parameter integer REFRESH_NS     = 7812,     // 64 ms over 8,192 rows
    parameter integer POWER_UP_NS    = 100000,
    parameter integer INIT_REFRESHES = 8,
    parameter integer CAPTURE_CLOCKS = CAS_LATENCY + 1  // edges from a READ leaving the pad register to its first word's capture
) (
    input  wire        clk,
    input  wire        rst,
    output wire        init_done,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire        cmd_write,
    input  wire [1:0]  cmd_bank,
    input  wire [12:0] cmd_row,
    input  wire [8:0]  cmd_column,
    input  wire [9:0]  cmd_length,
    output wire        write_next,
    input  wire [15:0] write_data,
    output wire        read_valid,
    output wire [15:0] read_data,
    output wire        cmd_done,

    output reg  [31:0] refresh_count,
    output reg  [15:0] refresh_gap_max,
    output reg  [15:0] write_wait_max,

    output wire        pad_cke,
    output wire        pad_cs_n,
    output wire        pad_ras_n,
    output wire        pad_cas_n,
    output wire        pad_we_n,
    output wire [1:0]  pad_ba,
    output wire [12:0] pad_a,
    output wire [1:0]  pad_dqm,
    output wire [15:0] pad_dq_out,
    output wire        pad_dq_oe,
    input  wire [15:0] pad_dq_in
);

    // CLOCKS FROM THE PART'S FIGURES

    function integer clocks_of;
        input integer nanoseconds;
        begin
            clocks_of = (nanoseconds * 1000 + CLOCK_PS - 1) / CLOCK_PS;
            if (clocks_of < 1)
                clocks_of = 1;
        end
    endfunction

    localparam integer TRCD_CLOCKS     = clocks_of(TRCD_NS);
    localparam integer TRP_CLOCKS      = clocks_of(TRP_NS);
    localparam integer TRAS_CLOCKS     = clocks_of(TRAS_NS);
    localparam integer TRC_CLOCKS      = clocks_of(TRC_NS);
    localparam integer TRRD_CLOCKS     = clocks_of(TRRD_NS);
    localparam integer TWR_CLOCKS      = clocks_of(TWR_NS);
    localparam integer TRFC_CLOCKS     = clocks_of(TRFC_NS);
    localparam integer POWER_UP_CLOCKS = clocks_of(POWER_UP_NS);
    localparam integer REFRESH_CLOCKS  = REFRESH_NS * 1000 / CLOCK_PS;   // rounded down
    localparam integer CKE_LOW_CLOCKS  = 16;

    // counter loads: a timer loaded with N - 1 lets the next command through N clocks later
    localparam integer TRCD_LOAD = TRCD_CLOCKS - 1;
    localparam integer TRP_LOAD  = TRP_CLOCKS - 1;
    localparam integer TRAS_LOAD = TRAS_CLOCKS - 1;
    localparam integer TRC_LOAD  = TRC_CLOCKS - 1;
    localparam integer TRRD_LOAD = TRRD_CLOCKS - 1;
    localparam integer TRFC_LOAD = TRFC_CLOCKS - 1;
    localparam integer TMRD_LOAD = TMRD_CLOCKS - 1;
    localparam integer CKE_LOAD  = CKE_LOW_CLOCKS - 1;
    localparam integer TWR_LOAD  = (TWR_CLOCKS > 1) ? TWR_CLOCKS - 2 : 0;    // counted from the stop, one clock after the last word
    localparam integer REFRESH_LOAD = REFRESH_CLOCKS - 1;

    // A write may start this many clocks after a read burst is stopped. CL + 2 keeps the part's
    // read data off the bus before the pads drive, and CAPTURE_CLOCKS + 2 keeps cmd_done in order.
    localparam integer READ_TO_WRITE = (CAPTURE_CLOCKS > CAS_LATENCY ? CAPTURE_CLOCKS : CAS_LATENCY) + 2;

    // The next row is opened only this close to the end of the running burst, which bounds how long
    // a refresh that falls due just after an ACTIVATE waits.
    localparam integer ACTIVATE_LEAD = TRCD_CLOCKS + 6;
    localparam integer NEAR_END      = ACTIVATE_LEAD + 1;
    localparam integer TURNAROUND    = READ_TO_WRITE - 1;

    // Clocks from a read slot's issue register to read_valid: two delay stages, the pad register,
    // the I/O cell register, the capture edges and the read_data register.
    localparam integer READ_RETURN = CAPTURE_CLOCKS + 5;

    // burst type sequential, full page, CAS latency, write bursts as programmed
    localparam [12:0] MODE_REGISTER = {6'b000000, CAS_LATENCY[2:0], 1'b0, 3'b111};

    localparam [3:0] CMD_INHIBIT   = 4'b1111;     // {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_STOP      = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam [2:0] INIT_CKE_LOW  = 3'd0;
    localparam [2:0] INIT_WAIT     = 3'd1;
    localparam [2:0] INIT_REFRESH  = 3'd2;
    localparam [2:0] INIT_MODE     = 3'd3;
    localparam [2:0] RUNNING       = 3'd4;

    // POWER-UP SEQUENCE

    reg  [2:0]  init_state;
    reg  [15:0] init_count;
    reg  [4:0]  init_refreshes_left;
    reg         cke;

    wire running = (init_state == RUNNING);
    wire init_step = !running && (init_count == 16'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            init_state          <= INIT_CKE_LOW;
            init_count          <= CKE_LOAD[15:0];
            init_refreshes_left <= INIT_REFRESHES[4:0];
            cke                 <= 1'b0;
        end else if (!running) begin
            if (init_count != 16'd0)
                init_count <= init_count - 16'd1;
            else
                case (init_state)
                    INIT_CKE_LOW: begin
                        cke        <= 1'b1;
                        init_state <= INIT_WAIT;
                        init_count <= POWER_UP_CLOCKS[15:0];
                    end
                    INIT_WAIT: begin
                        init_state <= INIT_REFRESH;
                        init_count <= TRP_LOAD[15:0];
                    end
                    INIT_REFRESH:
                        if (init_refreshes_left != 5'd0) begin
                            init_refreshes_left <= init_refreshes_left - 5'd1;
                            init_count          <= TRFC_LOAD[15:0];
                        end else begin
                            init_state <= INIT_MODE;
                            init_count <= TMRD_LOAD[15:0];
                        end
                    default:
                        init_state <= RUNNING;
                endcase
        end

    reg [3:0] init_command;

    always @(*) begin
        init_command = cke ? CMD_NOP : CMD_INHIBIT;
        if (init_step)
            case (init_state)
                INIT_WAIT:    init_command = CMD_PRECHARGE;
                INIT_REFRESH: init_command = (init_refreshes_left != 5'd0) ? CMD_REFRESH : CMD_MODE;
                default:      ;
            endcase
    end

    // COMMAND SLOT
    // One accepted command waits here until its row is opened.

    reg        next_valid;
    reg        next_write;
    reg [1:0]  next_bank;
    reg [12:0] next_row;
    reg [8:0]  next_column;
    reg [9:0]  next_length;

    assign cmd_ready = running && !next_valid;

    // OPENED COMMAND
    // Its row is open and it waits for tRCD and for the running burst to end.

    reg        active_valid;
    reg        active_write;
    reg [1:0]  active_bank;
    reg [8:0]  active_column;
    reg [9:0]  active_length;
    reg [5:0]  active_wait;

    // RUNNING BURST

    reg        in_burst;            // this clock is a data slot after the first
    reg        burst_write;
    reg [1:0]  burst_bank;
    reg [9:0]  burst_left;          // data slots left, this one included
    reg        stop_due;            // this clock ends the burst, by the next READ or WRITE or by BURST TERMINATE
    reg        burst_near_end;      // idle, or within ACTIVATE_LEAD slots of the end
    reg [3:0]  turnaround;          // clocks until a WRITE may start

    // BANKS

    reg [3:0]  bank_open;
    reg [3:0]  bank_closing;        // open, burst done, PRECHARGE pending
    reg [5:0]  activate_wait [0:3]; // tRC from ACTIVATE, tRP from PRECHARGE
    reg [5:0]  precharge_wait [0:3];// tRAS from ACTIVATE, tWR from the last write word
    reg [5:0]  rrd_wait;
    reg [5:0]  rfc_wait;

    // REFRESH SCHEDULE
    // Refreshes fall due on a fixed grid and are owed until issued, so a late one never delays the next.

    reg [11:0] refresh_timer;
    reg [2:0]  refresh_owed;

    // DECISIONS

    wire write_blocked = (turnaround != 4'd0) || (stop_due && !burst_write);
    wire start_transfer = running && active_valid && (active_wait == 6'd0) && !in_burst
                          && !(active_write && write_blocked);
    wire burst_stop = stop_due && !start_transfer;
    wire slot_free = running && !start_transfer && !stop_due;

    reg [3:0] precharge_ready;
    reg [3:0] activate_ready;
    integer i;

    always @(*)
        for (i = 0; i < 4; i = i + 1) begin
            precharge_ready[i] = bank_closing[i] && (precharge_wait[i] == 6'd0);
            activate_ready[i]  = !bank_open[i] && (activate_wait[i] == 6'd0);
        end

    reg [1:0] precharge_bank;

    always @(*)
        casez (precharge_ready)
            4'b???1: precharge_bank = 2'd0;
            4'b??10: precharge_bank = 2'd1;
            4'b?100: precharge_bank = 2'd2;
            default: precharge_bank = 2'd3;
        endcase

    wire do_precharge = slot_free && (precharge_ready != 4'd0);

    // An activate and a refresh both need !active_valid, in which case
    // start_transfer is low, so they take the slot without it. This keeps the
    // burst start decision out of their cone.
    wire slot_free_unopened = running && !stop_due;

    wire do_activate = slot_free_unopened && (precharge_ready == 4'd0) && next_valid && !active_valid
                       && (refresh_owed == 3'd0) && (rfc_wait == 6'd0) && (rrd_wait == 6'd0)
                       && activate_ready[next_bank] && burst_near_end;

    wire do_refresh = slot_free_unopened && (precharge_ready == 4'd0) && (refresh_owed != 3'd0)
                      && !in_burst && !active_valid && (rfc_wait == 6'd0) && (bank_open == 4'd0)
                      && (activate_ready == 4'b1111);

    wire data_slot = start_transfer || in_burst;
    wire slot_write = start_transfer ? active_write : burst_write;
    wire slot_last = start_transfer ? (active_length == 10'd1) : (burst_left == 10'd1);

    // SCHEDULER STATE

    integer b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            next_valid   <= 1'b0;
            active_valid <= 1'b0;
            active_wait  <= 6'd0;
            in_burst       <= 1'b0;
            stop_due       <= 1'b0;
            burst_near_end <= 1'b1;
            turnaround   <= 4'd0;
            bank_open    <= 4'd0;
            bank_closing <= 4'd0;
            rrd_wait     <= 6'd0;
            rfc_wait     <= 6'd0;
            for (b = 0; b < 4; b = b + 1) begin
                activate_wait[b]  <= 6'd0;
                precharge_wait[b] <= 6'd0;
            end
        end else begin

            // command slot
            if (cmd_valid && cmd_ready)
                next_valid <= 1'b1;
            else if (do_activate)
                next_valid <= 1'b0;

            // opened command
            if (do_activate) begin
                active_valid <= 1'b1;
                active_wait  <= TRCD_LOAD[5:0];
            end else begin
                if (start_transfer)
                    active_valid <= 1'b0;
                if (active_wait != 6'd0)
                    active_wait <= active_wait - 6'd1;
            end

            // burst
            if (start_transfer) begin
                in_burst       <= (active_length != 10'd1);
                stop_due       <= (active_length == 10'd1);
                burst_left     <= active_length - 10'd1;
                burst_near_end <= (active_length <= NEAR_END[9:0]);
            end else if (in_burst) begin
                in_burst       <= (burst_left != 10'd1);
                stop_due       <= (burst_left == 10'd1);
                burst_left     <= burst_left - 10'd1;
                burst_near_end <= (burst_left <= NEAR_END[9:0]);
            end else begin
                stop_due       <= 1'b0;
                burst_near_end <= 1'b1;
            end

            if (stop_due && !burst_write)
                turnaround <= TURNAROUND[3:0];
            else if (turnaround != 4'd0)
                turnaround <= turnaround - 4'd1;

            // bank timers
            for (b = 0; b < 4; b = b + 1) begin
                if (activate_wait[b] != 6'd0)
                    activate_wait[b] <= activate_wait[b] - 6'd1;
                if (precharge_wait[b] != 6'd0)
                    precharge_wait[b] <= precharge_wait[b] - 6'd1;
            end

            if (do_activate) begin
                bank_open[next_bank]      <= 1'b1;
                activate_wait[next_bank]  <= TRC_LOAD[5:0];
                precharge_wait[next_bank] <= TRAS_LOAD[5:0];
            end

            if (stop_due) begin
                bank_closing[burst_bank] <= 1'b1;
                if (burst_write && (precharge_wait[burst_bank] <= TWR_LOAD[5:0]))
                    precharge_wait[burst_bank] <= TWR_LOAD[5:0];
            end

            if (do_precharge) begin
                bank_open[precharge_bank]    <= 1'b0;
                bank_closing[precharge_bank] <= 1'b0;
                if (activate_wait[precharge_bank] <= TRP_LOAD[5:0])
                    activate_wait[precharge_bank] <= TRP_LOAD[5:0];
            end

            if (do_activate)
                rrd_wait <= TRRD_LOAD[5:0];
            else if (rrd_wait != 6'd0)
                rrd_wait <= rrd_wait - 6'd1;

            if (do_refresh)
                rfc_wait <= TRFC_LOAD[5:0];
            else if (rfc_wait != 6'd0)
                rfc_wait <= rfc_wait - 6'd1;
        end

    // The row is reset, because the address pins carry it between commands
    always @(posedge clk or posedge rst)
        if (rst)
            next_row <= 13'd0;
        else if (cmd_valid && cmd_ready)
            next_row <= cmd_row;

    // command fields, no reset
    always @(posedge clk) begin
        if (cmd_valid && cmd_ready) begin
            next_write  <= cmd_write;
            next_bank   <= cmd_bank;
            next_column <= cmd_column;
            next_length <= cmd_length;
        end

        if (do_activate) begin
            active_write  <= next_write;
            active_bank   <= next_bank;
            active_column <= next_column;
            active_length <= next_length;
        end

        if (start_transfer) begin
            burst_write <= active_write;
            burst_bank  <= active_bank;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            refresh_timer <= REFRESH_LOAD[11:0];
            refresh_owed  <= 3'd0;
        end else if (running) begin
            if (refresh_timer == 12'd0)
                refresh_timer <= REFRESH_LOAD[11:0];
            else
                refresh_timer <= refresh_timer - 12'd1;

            if ((refresh_timer == 12'd0) && !do_refresh && (refresh_owed != 3'd7))
                refresh_owed <= refresh_owed + 3'd1;
            else if ((refresh_timer != 12'd0) && do_refresh)
                refresh_owed <= refresh_owed - 3'd1;
        end

    // ISSUE REGISTER

    reg [3:0]  issue_command;
    reg [1:0]  issue_bank;
    reg [12:0] issue_address;
    reg        issue_cke;
    reg        issue_dqm;
    reg        issue_write;         // write data slot
    reg        issue_write_last;
    reg        issue_read;          // read data slot
    reg        issue_read_last;

    reg [3:0]  command;
    reg [1:0]  command_bank;
    reg [12:0] command_address;

    always @(*) begin
        command      = CMD_NOP;
        command_bank = 2'd0;
        if (!running)
            command = init_command;
        else if (start_transfer) begin
            command      = active_write ? CMD_WRITE : CMD_READ;
            command_bank = active_bank;
        end else if (burst_stop)
            command = CMD_STOP;
        else if (do_precharge) begin
            command      = CMD_PRECHARGE;
            command_bank = precharge_bank;
        end else if (do_activate) begin
            command      = CMD_ACTIVE;
            command_bank = next_bank;
        end else if (do_refresh)
            command = CMD_REFRESH;
    end

    // The address is chosen without the command decision, because NOP, STOP
    // and REFRESH ignore it. A READ or WRITE can only start with an opened
    // command, and an ACTIVE only without one. A10 stays low whenever a
    // PRECHARGE may be due, which keeps that precharge to a single bank.
    always @(*)
        if (!running)
            command_address = (init_state == INIT_WAIT) ? 13'h0400 : MODE_REGISTER;  // A10 for PRECHARGE ALL
        else if (active_valid)
            command_address = {4'b0000, active_column};
        else
            command_address = {next_row[12:11], next_row[10] && (precharge_ready == 4'd0), next_row[9:0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            issue_command    <= CMD_INHIBIT;
            issue_cke        <= 1'b0;
            issue_dqm        <= 1'b1;
            issue_write      <= 1'b0;
            issue_write_last <= 1'b0;
            issue_read       <= 1'b0;
            issue_read_last  <= 1'b0;
        end else begin
            issue_command    <= command;
            issue_cke        <= cke;
            issue_dqm        <= !running;
            issue_write      <= data_slot && slot_write;
            issue_write_last <= data_slot && slot_write && slot_last;
            issue_read       <= data_slot && !slot_write;
            issue_read_last  <= data_slot && !slot_write && slot_last;
        end

    always @(posedge clk) begin
        issue_bank    <= command_bank;
        issue_address <= command_address;
    end

    assign write_next = issue_write;
    assign init_done  = running;

    // COMMAND DELAY
    // Commands wait two clocks here, so that a WRITE meets the data that write_next asked for.

    reg [3:0]  delay_command [0:1];
    reg [1:0]  delay_bank [0:1];
    reg [12:0] delay_address [0:1];
    reg [1:0]  delay_cke;
    reg [1:0]  delay_dqm;
    reg [1:0]  delay_oe;
    reg [1:0]  delay_write_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            delay_command[0] <= CMD_INHIBIT;
            delay_command[1] <= CMD_INHIBIT;
            delay_cke        <= 2'b00;
            delay_dqm        <= 2'b11;
            delay_oe         <= 2'b00;
            delay_write_last <= 2'b00;
        end else begin
            delay_command[0] <= issue_command;
            delay_command[1] <= delay_command[0];
            delay_cke        <= {delay_cke[0], issue_cke};
            delay_dqm        <= {delay_dqm[0], issue_dqm};
            delay_oe         <= {delay_oe[0], issue_write};
            delay_write_last <= {delay_write_last[0], issue_write_last};
        end

    always @(posedge clk) begin
        delay_bank[0]    <= issue_bank;
        delay_bank[1]    <= delay_bank[0];
        delay_address[0] <= issue_address;
        delay_address[1] <= delay_address[0];
    end

    // PAD SIDE

    reg [3:0]  pad_command;
    reg [1:0]  pad_bank;
    reg [12:0] pad_address;
    reg        pad_cke_reg;
    reg        pad_dqm_reg;
    reg        pad_oe_reg;
    reg [15:0] pad_data;
    reg        write_done;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pad_command <= CMD_INHIBIT;
            pad_cke_reg <= 1'b0;
            pad_dqm_reg <= 1'b1;
            pad_oe_reg  <= 1'b0;
            write_done  <= 1'b0;
        end else begin
            pad_command <= delay_command[1];
            pad_cke_reg <= delay_cke[1];
            pad_dqm_reg <= delay_dqm[1];
            pad_oe_reg  <= delay_oe[1];
            write_done  <= delay_write_last[1];
        end

    always @(posedge clk) begin
        pad_bank    <= delay_bank[1];
        pad_address <= delay_address[1];
        pad_data    <= write_data;
    end

    assign {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} = pad_command;
    assign pad_cke    = pad_cke_reg;
    assign pad_ba     = pad_bank;
    assign pad_a      = pad_address;
    assign pad_dqm    = {2{pad_dqm_reg}};
    assign pad_dq_out = pad_data;
    assign pad_dq_oe  = pad_oe_reg;

    // READ RETURN

    reg [READ_RETURN-1:0] read_slots;
    reg [READ_RETURN-1:0] read_lasts;
    reg [15:0]            read_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_slots <= {READ_RETURN{1'b0}};
            read_lasts <= {READ_RETURN{1'b0}};
        end else begin
            read_slots <= {read_slots[READ_RETURN-2:0], issue_read};
            read_lasts <= {read_lasts[READ_RETURN-2:0], issue_read_last};
        end

    always @(posedge clk)
        read_word <= pad_dq_in;

    assign read_valid = read_slots[READ_RETURN-1];
    assign read_data  = read_word;
    assign cmd_done   = read_lasts[READ_RETURN-1] || write_done;

    // COUNTERS

    reg [15:0] refresh_gap;
    reg        refresh_seen;
    reg [15:0] write_wait;
    reg        refresh_issued;

    always @(posedge clk or posedge rst)
        if (rst)
            refresh_issued <= 1'b0;
        else
            refresh_issued <= (command == CMD_REFRESH);

    always @(posedge clk or posedge rst)
        if (rst) begin
            refresh_count   <= 32'd0;
            refresh_gap_max <= 16'd0;
            refresh_gap     <= 16'd0;
            refresh_seen    <= 1'b0;
            write_wait_max  <= 16'd0;
            write_wait      <= 16'd0;
        end else begin
            if (refresh_issued) begin
                refresh_count <= refresh_count + 32'd1;
                refresh_seen  <= 1'b1;
                refresh_gap   <= 16'd1;
                if (refresh_seen && (refresh_gap > refresh_gap_max))
                    refresh_gap_max <= refresh_gap;
            end else if (refresh_gap != 16'hFFFF)
                refresh_gap <= refresh_gap + 16'd1;

            if (cmd_valid && cmd_write) begin
                if (cmd_ready) begin
                    write_wait <= 16'd0;
                    if (write_wait > write_wait_max)
                        write_wait_max <= write_wait;
                end else if (write_wait != 16'hFFFF)
                    write_wait <= write_wait + 16'd1;
            end
        end

endmodule
`default_nettype wire
