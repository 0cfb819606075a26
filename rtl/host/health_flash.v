// Temperature, PLL B losses, flash update registers, page buffer and reboot.
`default_nettype none
module health_flash #(
    parameter integer TEMPERATURE_PERIOD_LOG2 = 27,
    parameter integer POLL_INTERVAL_LOG2      = 10,
    parameter integer TIMEOUT_LOG2            = 29,
    parameter integer REBOOT_DELAY_LOG2       = 16
) (
    input  wire        clk,
    input  wire        rst,

    // every access from the control engine, so that any other one disarms the reboot
    input  wire        access_start,
    input  wire        access_selected,         // a register entry, which this unit answers at its own addresses
    input  wire        access_write,
    input  wire [31:0] access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg  [7:0]  access_status,
    output reg  [31:0] access_rdata,

    input  wire        pll_b_locked,            // synchronized
    output reg         dtr_start,
    input  wire [7:0]  dtr_out,                 // DTROUT7 to DTROUT0, synchronized

    output wire        flash_sck,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output reg         programn_drive           // 1 pulls PROGRAMN low
);

    // ADDRESSES

    localparam [5:0] INDEX_TEMPERATURE     = 6'h00;
    localparam [5:0] INDEX_TEMPERATURE_MAX = 6'h01;
    localparam [5:0] INDEX_PLL_B_LOSSES    = 6'h02;
    localparam [5:0] INDEX_FLASH_COMMAND   = 6'h20;
    localparam [5:0] INDEX_FLASH_STATUS    = 6'h21;
    localparam [5:0] INDEX_FLASH_ID        = 6'h22;
    localparam [5:0] INDEX_FLASH_REFUSALS  = 6'h23;
    localparam [5:0] INDEX_REBOOT          = 6'h28;

    localparam [7:0] STATUS_DONE     = 8'd0;
    localparam [7:0] STATUS_BUSY     = 8'd1;
    localparam [7:0] STATUS_UNMAPPED = 8'd2;
    localparam [7:0] STATUS_REFUSED  = 8'd3;
    localparam [7:0] STATUS_RANGE    = 8'd4;

    localparam [31:0] UNMAPPED_DATA = 32'hDEADBEEF;
    localparam [31:0] REBOOT_KEY    = 32'h424F4F54;
    localparam integer WAIT_LOG2    = 24;

    // TEMPERATURE
    // The cell is started at clock 256 of every period for 64 clocks. A
    // reading is taken once DTROUT7 is high and the code has held for 16
    // clocks. The DTR outputs are not related to clk_dsp, so the bits of one
    // code can pass their synchronizers in different clocks.

    reg  [TEMPERATURE_PERIOD_LOG2 - 1:0] period_count;
    reg  [7:0] dtr_synced;                      // taken in once more, so no logic sits on the port
    reg  [7:0] dtr_previous;
    reg  [3:0] dtr_stable;
    reg        dtr_waiting;
    reg        temperature_valid;
    reg        temperature_timeout;
    reg  [7:0] temperature_readings;
    reg  [5:0] temperature_code;
    reg  [5:0] temperature_max;

    wire pulse_window = period_count[TEMPERATURE_PERIOD_LOG2 - 1:6] == 4;
    wire pulse_end    = pulse_window && period_count[5:0] == 6'd63;
    // 2^24 clocks after STARTPULSE rises, the first count with both bits set
    wire wait_expired = period_count[WAIT_LOG2] && period_count[8];

    always @(posedge clk or posedge rst)
        if (rst) begin
            period_count         <= {TEMPERATURE_PERIOD_LOG2{1'b0}};
            dtr_start            <= 1'b0;
            dtr_synced           <= 8'd0;
            dtr_previous         <= 8'd0;
            dtr_stable           <= 4'd0;
            dtr_waiting          <= 1'b0;
            temperature_valid    <= 1'b0;
            temperature_timeout  <= 1'b0;
            temperature_readings <= 8'd0;
            temperature_code     <= 6'd0;
            temperature_max      <= 6'd0;
        end else begin
            period_count <= period_count + 1'b1;
            dtr_start    <= pulse_window;
            dtr_synced   <= dtr_out;
            dtr_previous <= dtr_synced;

            if (dtr_synced != dtr_previous || !dtr_synced[7])
                dtr_stable <= 4'd0;
            else if (dtr_stable != 4'd15)
                dtr_stable <= dtr_stable + 1'b1;

            if (pulse_end)
                dtr_waiting <= 1'b1;

            if (dtr_waiting && dtr_stable == 4'd15) begin
                dtr_waiting          <= 1'b0;
                temperature_valid    <= 1'b1;
                temperature_timeout  <= 1'b0;
                temperature_readings <= temperature_readings + 1'b1;
                temperature_code     <= dtr_synced[5:0];
                if (!temperature_valid || dtr_synced[5:0] > temperature_max)
                    temperature_max <= dtr_synced[5:0];
            end else if (dtr_waiting && wait_expired) begin
                dtr_waiting         <= 1'b0;
                temperature_timeout <= 1'b1;
            end
        end

    // PLL B LOSSES

    reg        pll_b_previous;
    reg [31:0] pll_b_losses;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pll_b_previous <= 1'b0;
            pll_b_losses   <= 32'd0;
        end else begin
            pll_b_previous <= pll_b_locked;
            if (pll_b_previous && !pll_b_locked)
                pll_b_losses <= pll_b_losses + 1'b1;
        end

    // PAGE BUFFER
    // One block RAM. The register port uses it only while no flash command
    // runs and the flash controller only while one does.

    wire        flash_busy;
    wire [5:0]  flash_buffer_address;
    wire        flash_buffer_write;
    wire [31:0] flash_buffer_wdata;
    reg  [5:0]  page_address;
    reg         page_write;
    reg  [31:0] page_wdata;
    reg  [31:0] page_read;
    reg  [31:0] page_rdata;                     // EBR read data, registered once more

    (* ram_style = "block" *) reg [31:0] page [0:63];

    integer word;
    initial
        for (word = 0; word < 64; word = word + 1)
            page[word] = 32'd0;

    wire [5:0]  buffer_address = flash_busy ? flash_buffer_address : page_address;
    wire        buffer_write   = flash_busy ? flash_buffer_write : page_write;
    wire [31:0] buffer_wdata   = flash_busy ? flash_buffer_wdata : page_wdata;

    always @(posedge clk) begin
        if (buffer_write)
            page[buffer_address] <= buffer_wdata;
        page_read  <= page[buffer_address];
        page_rdata <= page_read;
    end

    // FLASH CONTROLLER

    reg         flash_start;
    reg  [2:0]  flash_command;
    reg  [23:0] flash_address;
    wire        flash_done;
    wire [2:0]  flash_result;
    wire [7:0]  flash_status;
    wire [23:0] flash_id;

    flash_controller #(
        .POLL_INTERVAL_LOG2(POLL_INTERVAL_LOG2),
        .TIMEOUT_LOG2      (TIMEOUT_LOG2)
    ) controller (
        .clk           (clk),
        .rst           (rst),
        .start         (flash_start),
        .command       (flash_command),
        .address       (flash_address),
        .busy          (flash_busy),
        .done          (flash_done),
        .result        (flash_result),
        .flash_status  (flash_status),
        .flash_id      (flash_id),
        .buffer_address(flash_buffer_address),
        .buffer_write  (flash_buffer_write),
        .buffer_wdata  (flash_buffer_wdata),
        .buffer_rdata  (page_rdata),
        .sck           (flash_sck),
        .cs_n          (flash_cs_n),
        .mosi          (flash_mosi),
        .miso          (flash_miso)
    );

    // ACCESS PORT ENTRY
    // Registered before use, because the control engine is placed away from
    // this unit. The access runs one clock behind the port.

    reg        port_start;
    reg        port_selected;
    reg        port_write;
    reg [31:0] port_address;
    reg [31:0] port_wdata;

    always @(posedge clk or posedge rst)
        if (rst)
            port_start <= 1'b0;
        else
            port_start <= access_start;

    wire port_own = port_address[31:4] == 28'h0000008 || port_address[31:4] == 28'h000000A
                    || port_address[31:6] == 26'h0000008;

    // The other units that answer the access port load identical registers,
    // and synthesis merges them into one set unless each is kept.
    (* keep *)
    always @(posedge clk) begin
        port_selected <= access_selected;
        port_write    <= access_write;
        port_address  <= access_address;
        port_wdata    <= access_wdata;
    end

    // ACCESS SEQUENCE

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DECODE  = 3'd1;
    localparam [2:0] STATE_EXECUTE = 3'd2;
    localparam [2:0] STATE_PAGE    = 3'd3;      // page buffer read under way
    localparam [2:0] STATE_CHECK   = 3'd4;      // status read of a reboot step

    reg [2:0]  state;
    reg        request_write;
    reg [31:0] request_address;
    reg [31:0] request_data;
    reg        health_space;
    reg        flash_space;
    reg        page_space;
    reg [5:0]  index;
    reg [1:0]  page_wait;

    reg [31:0] command_word;
    reg [31:0] protect_refusals;
    reg        reboot_armed;
    reg        reboot_pending;
    reg [REBOOT_DELAY_LOG2:0] reboot_count;

    wire [7:0]  write_code      = request_data[31:24];
    wire [23:0] write_address   = request_data[23:0];
    wire        code_known      = write_code >= 8'd1 && write_code <= 8'd5;
    wire        write_changes   = write_code == 8'd2 || write_code == 8'd3;
    wire        misaligned      = (write_code == 8'd2 && write_address[7:0] != 8'd0)
                               || (write_code == 8'd3 && write_address[15:0] != 16'd0);
    wire        golden          = write_address[23:22] == 2'b00;
    wire        flash_held      = flash_busy || reboot_pending;

    reg [31:0] register_word;
    reg        register_mapped;
    always @* begin
        register_word   = 32'd0;
        register_mapped = 1'b1;
        case (index)
            INDEX_TEMPERATURE:
                register_word = {temperature_valid, temperature_timeout, 6'd0, temperature_readings, 10'd0, temperature_code};
            INDEX_TEMPERATURE_MAX:
                register_word = {temperature_valid, 25'd0, temperature_max};
            INDEX_PLL_B_LOSSES:
                register_word = pll_b_losses;
            INDEX_FLASH_COMMAND:
                register_word = command_word;
            INDEX_FLASH_STATUS:
                register_word = {flash_busy, 4'd0, flash_result, 16'd0, flash_status};
            INDEX_FLASH_ID:
                register_word = {8'd0, flash_id};
            INDEX_FLASH_REFUSALS:
                register_word = protect_refusals;
            INDEX_REBOOT:
                register_word = {30'd0, reboot_pending, reboot_armed};
            default:
                register_mapped = 1'b0;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= STATE_IDLE;
            request_write    <= 1'b0;
            request_address  <= 32'd0;
            request_data     <= 32'd0;
            health_space     <= 1'b0;
            flash_space      <= 1'b0;
            page_space       <= 1'b0;
            index            <= 6'd0;
            page_wait        <= 2'd0;
            page_address     <= 6'd0;
            page_write       <= 1'b0;
            page_wdata       <= 32'd0;
            access_done      <= 1'b0;
            access_status    <= 8'd0;
            access_rdata     <= 32'd0;
            flash_start      <= 1'b0;
            flash_command    <= 3'd0;
            flash_address    <= 24'd0;
            command_word     <= 32'd0;
            protect_refusals <= 32'd0;
            reboot_armed     <= 1'b0;
            reboot_pending   <= 1'b0;
            reboot_count     <= {(REBOOT_DELAY_LOG2 + 1){1'b0}};
            programn_drive   <= 1'b0;
        end else begin
            access_done <= 1'b0;
            page_write  <= 1'b0;
            flash_start <= 1'b0;

            // PROGRAMN follows the accepted reboot after a delay long
            // enough for its reply to leave
            if (reboot_pending && !reboot_count[REBOOT_DELAY_LOG2])
                reboot_count <= reboot_count + 1'b1;
            if (reboot_count[REBOOT_DELAY_LOG2])
                programn_drive <= 1'b1;

            case (state)
                STATE_IDLE:
                    if (port_start) begin
                        request_write   <= port_write;
                        request_address <= port_address;
                        request_data    <= port_wdata;
                        if (port_selected && port_own)
                            state <= STATE_DECODE;
                        else
                            reboot_armed <= 1'b0;
                    end

                STATE_DECODE: begin
                    health_space <= request_address[31:4] == 28'h0000008;
                    flash_space  <= request_address[31:4] == 28'h000000A;
                    page_space   <= request_address[31:6] == 26'h0000008;
                    index        <= request_address[5:0];
                    page_address <= request_address[5:0];
                    state        <= STATE_EXECUTE;
                end

                STATE_EXECUTE: begin
                    access_status <= STATUS_DONE;
                    access_rdata  <= 32'd0;
                    state         <= STATE_IDLE;
                    access_done   <= 1'b1;
                    if (!(flash_space && index == INDEX_REBOOT && request_write))
                        reboot_armed <= 1'b0;

                    if (page_space) begin
                        if (flash_held) begin
                            access_status <= STATUS_BUSY;
                        end else if (request_write) begin
                            page_write <= 1'b1;
                            page_wdata <= request_data;
                        end else begin
                            access_done <= 1'b0;
                            page_wait   <= 2'd0;
                            state       <= STATE_PAGE;
                        end
                    end else if (!register_mapped || !(health_space || flash_space)) begin
                        access_status <= STATUS_UNMAPPED;
                        access_rdata  <= request_write ? 32'd0 : UNMAPPED_DATA;
                    end else if (!request_write) begin
                        access_rdata <= register_word;
                    end else if (flash_space && index == INDEX_FLASH_COMMAND) begin
                        if (flash_held)
                            access_status <= STATUS_BUSY;
                        else if (!code_known || misaligned)
                            access_status <= STATUS_RANGE;
                        else if (write_changes && golden) begin
                            access_status    <= STATUS_REFUSED;
                            protect_refusals <= protect_refusals + 1'b1;
                        end else begin
                            command_word  <= request_data;
                            flash_start   <= 1'b1;
                            flash_command <= write_code[2:0];
                            flash_address <= write_address;
                        end
                    end else if (flash_space && index == INDEX_REBOOT) begin
                        if (reboot_pending)
                            access_status <= STATUS_BUSY;
                        else if (request_data == REBOOT_KEY)
                            reboot_armed <= 1'b1;
                        else if (request_data == ~REBOOT_KEY) begin
                            reboot_armed <= 1'b0;
                            if (!reboot_armed)
                                access_status <= STATUS_REFUSED;
                            else if (flash_busy)
                                access_status <= STATUS_BUSY;
                            else begin
                                // The flash must not be in a program or erase
                                // when the device reads its configuration
                                access_done   <= 1'b0;
                                flash_start   <= 1'b1;
                                flash_command <= 3'd4;
                                state         <= STATE_CHECK;
                            end
                        end else begin
                            reboot_armed  <= 1'b0;
                            access_status <= STATUS_RANGE;
                        end
                    end else begin
                        access_status <= STATUS_UNMAPPED;
                    end
                end

                STATE_PAGE: begin
                    page_wait <= page_wait + 1'b1;
                    if (page_wait == 2'd2) begin
                        access_rdata <= page_rdata;
                        access_done  <= 1'b1;
                        state        <= STATE_IDLE;
                    end
                end

                default:
                    if (flash_done) begin
                        access_done <= 1'b1;
                        state       <= STATE_IDLE;
                        if (flash_status[0])
                            access_status <= STATUS_BUSY;
                        else
                            reboot_pending <= 1'b1;
                    end
            endcase
        end

endmodule
`default_nettype wire
