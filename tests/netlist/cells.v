// Simulation models of the ECP5 cells that Yosys gives only as black boxes, and of its pad.
`default_nettype none

// BLOCK RAM

// Rows are 18 bits as in the INITVAL words. A narrow port addresses a field of a 9-bit byte,
// the 36-bit port pairs rows 2a and 2a + 1, and the 18-bit and 36-bit ports take their byte
// enables on the low address pins, as Yosys maps them.
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

    localparam [20479:0] INITIAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    reg [17:0] rows [0:1023];
    reg [17:0] latch_a;
    reg [17:0] latch_b;
    reg [17:0] output_a;
    reg [17:0] output_b;

    integer index;
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD model: mixed port widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
        for (index = 0; index < 1024; index = index + 1)
            rows[index] = INITIAL[20 * index +: 18];
        latch_a  = 18'd0;
        latch_b  = 18'd0;
        output_a = 18'd0;
        output_b = 18'd0;
    end

    function [2:0] decode(input [39:0] text);
        decode = {text[16], text[8], text[0]};
    endfunction

    // ROW AND FIELD OF AN ADDRESS

    function [9:0] row_of(input integer width, input [13:0] address);
        row_of = (width == 36) ? {address[13:5], 1'b0} : address[13:4];
    endfunction

    function [4:0] offset_of(input integer width, input [13:0] address);
        case (width)
            9:       offset_of = 5'd9 * address[3];
            4:       offset_of = 5'd9 * address[3] + 5'd4 * address[2];
            2:       offset_of = 5'd9 * address[3] + 5'd2 * address[2:1];
            1:       offset_of = 5'd9 * address[3] + address[2:0];
            default: offset_of = 5'd0;
        endcase
    endfunction

    function [17:0] field_mask(input integer width, input [13:0] address);
        case (width)
            18:      field_mask = {{9{address[1]}}, {9{address[0]}}};
            9:       field_mask = 18'h1ff << offset_of(width, address);
            4:       field_mask = 18'h00f << offset_of(width, address);
            2:       field_mask = 18'h003 << offset_of(width, address);
            1:       field_mask = 18'h001 << offset_of(width, address);
            default: field_mask = 18'd0;
        endcase
    endfunction

    function [17:0] read_field(input integer width, input [13:0] address, input [17:0] row);
        read_field = (width == 18) ? row : (row >> offset_of(width, address)) & ((18'd1 << width) - 18'd1);
    endfunction

    // PORT A

    wire write_a = CEA && WEA && select_a;
    wire [9:0] row_a = row_of(DATA_WIDTH_A, address_a);

    always @(posedge clock_a) begin
        if (write_a) begin
            if (DATA_WIDTH_A == 36) begin
                rows[row_a]     <= (rows[row_a] & ~{{9{address_a[1]}}, {9{address_a[0]}}}) |
                                   (data_a & {{9{address_a[1]}}, {9{address_a[0]}}});
                rows[row_a + 1] <= (rows[row_a + 1] & ~{{9{address_a[3]}}, {9{address_a[2]}}}) |
                                   (data_b & {{9{address_a[3]}}, {9{address_a[2]}}});
            end else
                rows[row_a] <= (rows[row_a] & ~field_mask(DATA_WIDTH_A, address_a)) |
                               ((data_a << offset_of(DATA_WIDTH_A, address_a)) & field_mask(DATA_WIDTH_A, address_a));
        end
    end

    // PORT B

    wire write_b = CEB && WEB && select_b && !WIDE;
    wire [9:0] row_b = row_of(DATA_WIDTH_B, address_b);

    always @(posedge clock_b)
        if (write_b)
            rows[row_b] <= (rows[row_b] & ~field_mask(DATA_WIDTH_B, address_b)) |
                           ((data_b << offset_of(DATA_WIDTH_B, address_b)) & field_mask(DATA_WIDTH_B, address_b));

    // READ LATCHES AND OUTPUT REGISTERS
    // The 36-bit read goes through port B's clock, enable and reset onto both outputs.

    wire reset_a = WIDE ? RSTB : RSTA;
    wire reset_b = RSTB;
    wire read_clock_a = WIDE ? clock_b : clock_a;
    wire read_enable_a = WIDE ? CEB && select_b : CEA && select_a;
    wire output_enable_a = WIDE ? OCEB : OCEA;
    wire write_seen_a = WIDE ? 1'b0 : write_a;
    wire [17:0] new_a = WIDE ? 18'd0 : read_field(DATA_WIDTH_A, address_a, data_a << offset_of(DATA_WIDTH_A, address_a));
    wire [17:0] stored_a = WIDE ? rows[row_b] : read_field(DATA_WIDTH_A, address_a, rows[row_a]);
    wire [17:0] stored_b = WIDE ? rows[row_b + 1] : read_field(DATA_WIDTH_B, address_b, rows[row_b]);
    wire [17:0] new_b = read_field(DATA_WIDTH_B, address_b, data_b << offset_of(DATA_WIDTH_B, address_b));
    wire read_enable_b = CEB && select_b;

    generate
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge read_clock_a or posedge reset_a)
                if (reset_a) begin
                    latch_a  <= 18'd0;
                    output_a <= 18'd0;
                end else begin
                    if (read_enable_a)
                        latch_a <= next_latch(write_seen_a, WRITEMODE_A, latch_a, stored_a, new_a);
                    if (output_enable_a)
                        output_a <= latch_a;
                end

            always @(posedge clock_b or posedge reset_b)
                if (reset_b) begin
                    latch_b  <= 18'd0;
                    output_b <= 18'd0;
                end else begin
                    if (read_enable_b)
                        latch_b <= next_latch(write_b, WRITEMODE_B, latch_b, stored_b, new_b);
                    if (OCEB)
                        output_b <= latch_b;
                end
        end else begin : synchronous
            always @(posedge read_clock_a)
                if (reset_a) begin
                    latch_a  <= 18'd0;
                    output_a <= 18'd0;
                end else begin
                    if (read_enable_a)
                        latch_a <= next_latch(write_seen_a, WRITEMODE_A, latch_a, stored_a, new_a);
                    if (output_enable_a)
                        output_a <= latch_a;
                end

            always @(posedge clock_b)
                if (reset_b) begin
                    latch_b  <= 18'd0;
                    output_b <= 18'd0;
                end else begin
                    if (read_enable_b)
                        latch_b <= next_latch(write_b, WRITEMODE_B, latch_b, stored_b, new_b);
                    if (OCEB)
                        output_b <= latch_b;
                end
        end
    endgenerate

    function [17:0] next_latch(input write, input [127:0] mode, input [17:0] held, input [17:0] stored, input [17:0] written);
        if (!write)
            next_latch = stored;
        else if (mode == "WRITETHROUGH")
            next_latch = written;
        else if (mode == "READBEFOREWRITE")
            next_latch = stored;
        else
            next_latch = held;
    endfunction

    wire [17:0] out_a = (REGMODE_A == "OUTREG" || (WIDE && REGMODE_B == "OUTREG")) ? output_a : latch_a;
    wire [17:0] out_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule

// MULTIPLIER

// Registers on CLK0 only, which is all the image uses. A register on another clock stops the run.
module MULT18X18D (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    initial
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
            (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0") || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
            MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC")
            $fatal(1, "MULT18X18D model: setting not modelled");

    // INPUT REGISTERS

    reg [17:0] a_reg = 18'd0;
    reg [17:0] b_reg = 18'd0;
    reg        signed_a_reg = 1'b0;
    reg        signed_b_reg = 1'b0;

    always @(posedge CLK0)
        if (RST0) begin
            a_reg <= 18'd0;
            b_reg <= 18'd0;
            signed_a_reg <= 1'b0;
            signed_b_reg <= 1'b0;
        end else if (CE0) begin
            a_reg <= a;
            b_reg <= b;
            signed_a_reg <= SIGNEDA;
            signed_b_reg <= SIGNEDB;
        end

    wire [17:0] a_used = (REG_INPUTA_CLK == "NONE") ? a : a_reg;
    wire [17:0] b_used = (REG_INPUTB_CLK == "NONE") ? b : b_reg;
    wire        a_signed = (REG_INPUTA_CLK == "NONE") ? SIGNEDA : signed_a_reg;
    wire        b_signed = (REG_INPUTB_CLK == "NONE") ? SIGNEDB : signed_b_reg;

    // PRODUCT

    wire [35:0] a_wide = {{18{a_signed & a_used[17]}}, a_used};
    wire [35:0] b_wide = {{18{b_signed & b_used[17]}}, b_used};
    wire [35:0] product = a_wide * b_wide;

    reg [35:0] pipeline_reg = 36'd0;
    always @(posedge CLK0)
        if (RST0)
            pipeline_reg <= 36'd0;
        else if (CE0)
            pipeline_reg <= product;

    wire [35:0] piped = (REG_PIPELINE_CLK == "NONE") ? product : pipeline_reg;

    reg [35:0] output_reg = 36'd0;
    always @(posedge CLK0)
        if (RST0)
            output_reg <= 36'd0;
        else if (CE0)
            output_reg <= piped;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = (REG_OUTPUT_CLK == "NONE") ? piped : output_reg;

endmodule

// PLL

// The harness drives the PLL outputs on its own time wheel, so this stand-in passes them through
// by name. The divider settings pick the PLL, and the phase settings are not simulated.
module EHXPLLL (
    input  wire CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output wire CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

    parameter integer CLKI_DIV = 1;
    parameter integer CLKFB_DIV = 1;
    parameter integer CLKOP_DIV = 8;
    parameter integer CLKOS_DIV = 8;
    parameter integer CLKOS2_DIV = 8;
    parameter integer CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter integer CLKOP_CPHASE = 0;
    parameter integer CLKOS_CPHASE = 0;
    parameter integer CLKOS2_CPHASE = 0;
    parameter integer CLKOS3_CPHASE = 0;
    parameter integer CLKOP_FPHASE = 0;
    parameter integer CLKOS_FPHASE = 0;
    parameter integer CLKOS2_FPHASE = 0;
    parameter integer CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter integer CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter integer CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    assign CLKOS2   = 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    generate
        if (CLKI_DIV == 1 && CLKFB_DIV == 4 && CLKOP_DIV == 6) begin : pll_a
            assign CLKOP = tb_top.sim_clk_dsp;
            assign CLKOS = tb_top.sim_sdram_clk_shifted;
            assign LOCK  = tb_top.sim_pll_a_locked;
        end else if (CLKI_DIV == 1 && CLKFB_DIV == 5 && CLKOP_DIV == 5) begin : pll_b
            assign CLKOP = tb_top.sim_eth_tx_clk;
            assign CLKOS = tb_top.sim_eth_txc_clk;
            assign LOCK  = tb_top.sim_pll_b_locked;
        end else begin : unknown
            assign CLKOP = 1'b0;
            assign CLKOS = 1'b0;
            assign LOCK  = 1'b0;
            initial $fatal(1, "EHXPLLL stand-in: no harness clock for these divider settings");
        end
    endgenerate

endmodule

// EDGE CLOCK, DIVIDER AND DELAY

// STOP is taken on a falling edge, so the edge clock stops and starts without a runt pulse.
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stopped = 1'b1;

    always @(negedge ECLKI or posedge STOP)
        if (STOP)
            stopped <= 1'b1;
        else
            stopped <= 1'b0;

    assign ECLKO = ECLKI & ~stopped;

endmodule

module CLKDIVF (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    initial
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF model: only DIV 2.0 is modelled");

    reg phase = 1'b0;

    always @(posedge CLKI or posedge RST)
        if (RST)
            phase <= 1'b0;
        else
            phase <= ~phase;

    assign CDIVX = phase;

endmodule

// The taps add no delay, as in the RTL model of the link pads.
module DELAYF (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    parameter DEL_MODE = "USER_DEFINED";
    parameter integer DEL_VALUE = 0;

    assign Z     = A;
    assign CFLAG = 1'b0;

endmodule

// DDR INPUT AND OUTPUT REGISTERS

// Four bits per SCLK cycle, bit 0 the earliest. The word is taken at the ECLK edge on which SCLK
// falls and leaves on the next rising edge of SCLK.
module IDDRX2F (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    parameter GSR = "ENABLED";

    reg       rise_bit;
    reg       fall_bit;
    reg [3:0] shift;
    reg [3:0] word;

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            shift    <= 4'd0;
            word     <= 4'd0;
        end else begin
            rise_bit <= D;
            shift    <= {fall_bit, rise_bit, shift[3:2]};
            if (SCLK)
                word <= shift;
        end

    always @(negedge ECLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= word;

endmodule

// The bits taken at a rising edge and at the falling edge after it leave together at the next
// rising edge.
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    parameter GSR = "ENABLED";

    reg rise_bit;
    reg fall_bit;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_bit <= 1'b0;
            Q0       <= 1'b0;
            Q1       <= 1'b0;
        end else begin
            rise_bit <= D;
            Q0       <= rise_bit;
            Q1       <= fall_bit;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

endmodule

// D0 leaves in the high half and D1 in the low half of the cycle after they are taken.
module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    parameter GSR = "ENABLED";

    reg first;
    reg second;
    reg second_held;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            second_held <= 1'b0;
        else
            second_held <= second;

    assign Q = SCLK ? first : second_held;

endmodule

// PAD

// Replaces Yosys's model, whose test of T against z Verilator cannot build at the top level.
module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

`default_nettype wire
