// Mixer and block integrators for one component of one half of the element bus.
`default_nettype none
// Kept as a module of its own so that yosys does not merge the flag
// registers of the four lanes, whose multipliers can sit far apart.
(* keep_hierarchy *)
module ddc_lane #(
    parameter integer JOB = 0                // combine job, 2 * lane + component
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [15:0]        sample,        // raw buffer output register
    input  wire signed [17:0] lo,            // LO value of the sample
    input  wire               sample_valid,  // flags are aligned with sample and lo
    input  wire               first,
    input  wire               last,
    output reg  [74:0]        block          // {sum3[26:0], sum2[24:0], sum1[22:0]} in the job's clock, else zero
);

    localparam integer TURN = 7 + 2 * JOB;   // the job's clock, counted like the pipe index

    // LOCAL RESET
    (* keep *) reg lane_reset;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            lane_reset <= 1'b1;
        else
            lane_reset <= 1'b0;

    // FLAGS
    // Index k is the flag k + 1 clocks after the input. The clears are kept
    // inverted in registers of their own, because they drive the synchronous
    // resets of a whole word and an inverter LUT would sit in front of them.
    reg [2:0]      valid_pipe;
    reg [6:0]      first_pipe;
    reg [TURN-1:0] last_pipe;
    reg            mix_clear, block_clear;
    always @(posedge clk or posedge lane_reset)
        if (lane_reset) begin
            valid_pipe  <= 3'd0;
            first_pipe  <= 7'd0;
            last_pipe   <= {TURN{1'b0}};
            mix_clear   <= 1'b1;
            block_clear <= 1'b1;
        end else begin
            valid_pipe  <= {valid_pipe[1:0], sample_valid};
            first_pipe  <= {first_pipe[5:0], first};
            last_pipe   <= {last_pipe[TURN-2:0], last};
            mix_clear   <= !valid_pipe[2];
            block_clear <= !last_pipe[TURN-1];
        end

    // MIXER
    // The lane's own copies of the sample and the LO value feed the operand
    // registers inside the MULT18X18D.
    reg signed [15:0] x;
    reg signed [17:0] lo_copy;
    always @(posedge clk) begin
        x       <= sample;
        lo_copy <= lo;
    end

    wire signed [35:0] product;

    mult18_pipe multiplier (
        .clk     (clk),
        .a       ({{2{x[15]}}, x}),
        .b       (lo_copy),
        .product (product)
    );

    reg signed [33:0] product_out;
    always @(posedge clk)
        product_out <= product[33:0];

    // Round half up by 14 bits. The result always fits 19 bits.
    wire signed [34:0] rounded = {product_out[33], product_out} + 35'sd8192;

    reg signed [18:0] mix;
    always @(posedge clk)
        mix <= mix_clear ? 19'sd0 : rounded[32:14];

    // BLOCK INTEGRATORS
    // Each block of ten samples starts from zero, so the sums stay below 2^26.
    reg signed [22:0] sum1;
    reg signed [24:0] sum2;
    reg signed [26:0] sum3;

    wire signed [22:0] next1 = first_pipe[4] ? {{4{mix[18]}}, mix} : sum1 + {{4{mix[18]}}, mix};
    wire signed [24:0] next2 = first_pipe[5] ? {{2{sum1[22]}}, sum1} : sum2 + {{2{sum1[22]}}, sum1};
    wire signed [26:0] next3 = first_pipe[6] ? {{2{sum2[24]}}, sum2} : sum3 + {{2{sum2[24]}}, sum2};

    always @(posedge clk) begin
        sum1 <= next1;
        sum2 <= next2;
        sum3 <= next3;
    end

    // BLOCK RESULT
    // A block ends every ten clocks, so each hold stays stable until its job's clock.
    reg signed [22:0] hold1;
    reg signed [24:0] hold2;
    reg signed [26:0] hold3;
    always @(posedge clk) begin
        if (last_pipe[4])
            hold1 <= next1;
        if (last_pipe[5])
            hold2 <= next2;
        if (last_pipe[6])
            hold3 <= next3;
    end

    always @(posedge clk)
        block <= block_clear ? 75'd0 : {hold3, hold2, hold1};

    wire unused = &{1'b0, rounded[34:33], rounded[13:0], product[35:34]};

endmodule
`default_nettype wire
