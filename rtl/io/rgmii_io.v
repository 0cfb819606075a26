// RGMII pad cells: DDR capture on RXC and DDR launch on the transmit clocks.
`default_nettype none
module rgmii_io (
    input  wire       pad_rxc,
    input  wire       pad_rx_ctl,
    input  wire [3:0] pad_rxd,
    output wire       pad_txc,
    output wire       pad_tx_ctl,
    output wire [3:0] pad_txd,

    output wire       rx_clk,           // eth_rx_clk
    input  wire       rx_reset,
    output wire [7:0] rx_data,          // bits 3:0 from the rising edge, 7:4 from the falling edge
    output wire       rx_dv,
    output wire       rx_er,

    input  wire       tx_clk,           // eth_tx_clk
    input  wire       txc_clk,          // eth_txc_clk, 90 degrees after tx_clk
    input  wire       tx_reset,
    input  wire [7:0] tx_data,          // bits 3:0 in the first half of the cycle, 7:4 in the second
    input  wire       tx_en,
    input  wire       tx_er
);

    wire [4:0] rise_bits;
    wire [4:0] fall_bits;

    assign rx_clk  = pad_rxc;
    assign rx_data = {fall_bits[3:0], rise_bits[3:0]};
    assign rx_dv   = rise_bits[4];
    assign rx_er   = rise_bits[4] ^ fall_bits[4];

    wire [4:0] launch_rise = {tx_en, tx_data[3:0]};
    wire [4:0] launch_fall = {tx_en ^ tx_er, tx_data[7:4]};
    wire [4:0] launch_pads;

    assign pad_txd    = launch_pads[3:0];
    assign pad_tx_ctl = launch_pads[4];

    // TRANSMIT CLOCK

    ddr_clock_out txc_forward (
        .clk  (txc_clk),
        .reset(tx_reset),
        .pad  (pad_txc)
    );

`ifdef SYNTHESIS

    // DDR REGISTERS

    wire [4:0] receive_pads = {pad_rx_ctl, pad_rxd};

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : lane
            IDDRX1F capture (
                .D   (receive_pads[bit_index]),
                .SCLK(pad_rxc),
                .RST (rx_reset),
                .Q0  (rise_bits[bit_index]),
                .Q1  (fall_bits[bit_index])
            );

            ODDRX1F launch (
                .SCLK(tx_clk),
                .RST (tx_reset),
                .D0  (launch_rise[bit_index]),
                .D1  (launch_fall[bit_index]),
                .Q   (launch_pads[bit_index])
            );
        end
    endgenerate

`else

    // DDR REGISTER MODELS

    // Same timing as the primitives: the bits taken at a rising edge and at the falling edge after it
    // come out together at the next rising edge, and a launched pair leaves over the next clock cycle.
    wire [4:0] receive_pads = {pad_rx_ctl, pad_rxd};

    reg [4:0] sampled_rise;
    reg [4:0] sampled_fall;
    reg [4:0] rise_output;
    reg [4:0] fall_output;

    always @(posedge pad_rxc or posedge rx_reset)
        if (rx_reset) begin
            sampled_rise <= 5'd0;
            rise_output  <= 5'd0;
            fall_output  <= 5'd0;
        end else begin
            sampled_rise <= receive_pads;
            rise_output  <= sampled_rise;
            fall_output  <= sampled_fall;
        end

    always @(negedge pad_rxc or posedge rx_reset)
        if (rx_reset)
            sampled_fall <= 5'd0;
        else
            sampled_fall <= receive_pads;

    assign rise_bits = rise_output;
    assign fall_bits = fall_output;

    reg [4:0] launch_first;
    reg [4:0] launch_second;
    reg [4:0] launch_second_held;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset) begin
            launch_first  <= 5'd0;
            launch_second <= 5'd0;
        end else begin
            launch_first  <= launch_rise;
            launch_second <= launch_fall;
        end

    always @(negedge tx_clk or posedge tx_reset)
        if (tx_reset)
            launch_second_held <= 5'd0;
        else
            launch_second_held <= launch_second;

    assign launch_pads = tx_clk ? launch_first : launch_second_held;

`endif

endmodule
`default_nettype wire
