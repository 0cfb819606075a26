// Two-clock test design with one crossing of every kind the crossing check knows.
`default_nettype none
module crossing_pair (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       reset_n,
    input  wire       pps_in,
    input  wire [3:0] spare,
    output reg  [3:0] led
);

    // RESETS

    wire rst_a;
    wire rst_b;

    reset_sync reset_a (.clk(clk_a), .rst_in(~reset_n), .rst_out(rst_a));
    reset_sync reset_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

    // SOURCE SIDE

    reg [3:0] count;
    reg [3:0] gray;
    reg [3:0] held;
    reg       event_pulse;
    reg [3:0] table_address;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) begin
            count         <= 4'd0;
            gray          <= 4'd0;
            held          <= 4'd0;
            event_pulse   <= 1'b0;
            table_address <= 4'd0;
        end else begin
            count         <= count + {3'd0, spare[0]};
            gray          <= count ^ (count >> 1);
            event_pulse   <= spare[1] && !event_pulse;
            table_address <= table_address + 4'd1;
            if (spare[1] && !event_pulse)
                held <= spare;
        end

    reg [3:0] notes [0:15];
    always @(posedge clk_a)
        notes[table_address] <= spare ^ count;

    reg [17:0] block [0:511];
    reg [8:0]  block_address;
    always @(posedge clk_a) begin
        block_address <= block_address + 9'd1;
        block[block_address] <= {count, held, gray, spare, spare, 2'b01};
    end

    // FLAGGED RESET
    // A clk_b reset asserted by the clk_a reset or a clk_a flag, the shape of the receive reset

    reg quiet;                          // stands for the stopped-RXC flag
    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            quiet <= 1'b0;
        else
            quiet <= spare[2];

`ifdef PLANT_RESET_SOURCE
    // a further clk_a register into the same synchronizer
    reg extra_reset;
    always @(posedge clk_a)
        extra_reset <= spare[3];
    wire quiet_reset_in = rst_a | quiet | extra_reset;
`else
    wire quiet_reset_in = rst_a | quiet;
`endif

    wire rst_quiet;
    reset_sync reset_quiet (.clk(clk_b), .rst_in(quiet_reset_in), .rst_out(rst_quiet));

    // DESTINATION SIDE

    wire [3:0] gray_synced;
    wire       pps_synced;
    wire       held_strobe;

`ifdef PLANT_LOGIC
    // a gate between the Gray register and its synchronizer
    wire [3:0] gray_sent = gray ^ {3'd0, event_pulse};
`else
    wire [3:0] gray_sent = gray;
`endif

    sync_bit #(.WIDTH(4)) gray_sync (.clk(clk_b), .rst(rst_b), .in(gray_sent), .out(gray_synced));
    sync_bit pps_sync (.clk(clk_b), .rst(rst_b), .in(pps_in), .out(pps_synced));

    pulse_sync held_sync (
        .source_clk  (clk_a),
        .source_rst  (rst_a),
        .source_pulse(event_pulse),
        .dest_clk    (clk_b),
        .dest_rst    (rst_b),
        .dest_pulse  (held_strobe)
    );

    reg [3:0]  captured;
    reg [3:0]  note;
    reg [3:0]  read_address;
    reg [8:0]  block_read;
    reg [17:0] block_word;
    reg [17:0] block_out;

    always @(posedge clk_b) begin
        if (held_strobe)
            captured <= held;
        read_address <= read_address + 4'd1;
        note         <= notes[read_address];
        block_read   <= block_read + 9'd1;
        block_word   <= block[block_read];
        block_out    <= block_word;
    end

    reg [3:0] quiet_count;
    always @(posedge clk_b or posedge rst_quiet)
        if (rst_quiet)
            quiet_count <= 4'd0;
        else
            quiet_count <= quiet_count + 4'd1;

`ifdef PLANT_UNLISTED
    // a source register read straight into destination logic
    wire [3:0] direct = count;
`else
    wire [3:0] direct = 4'd0;
`endif

    always @(posedge clk_b or posedge rst_b)
        if (rst_b)
            led <= 4'd0;
        else
            led <= gray_synced ^ captured ^ note ^ direct ^ {3'd0, pps_synced} ^ block_out[17:14] ^ block_out[3:0] ^
                   quiet_count;

endmodule
`default_nettype wire
