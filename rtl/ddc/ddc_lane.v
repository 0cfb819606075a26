// Mixer and block integrators for one half of the element bus.
`default_nettype none
module ddc_lane (
    input  wire               clk,
    input  wire               rst,
    input  wire [15:0]        sample,        // raw buffer EBR output
    input  wire signed [17:0] lo_cos,
    input  wire signed [17:0] lo_neg_sin,
    input  wire               step,          // flags below are aligned with lo_cos
    input  wire               sample_valid,
    input  wire               first,
    input  wire               last,
    output reg  [74:0]        block_i,       // {sum3[26:0], sum2[24:0], sum1[22:0]}
    output reg  [74:0]        block_q,
    output wire               block_ending,  // high three clocks before block_done
    output reg                block_done
);

    // FLAGS
    reg [2:0] valid_pipe;
    reg [5:0] first_pipe, last_pipe;    // index 0 is stage 3
    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_pipe <= 3'd0;
            first_pipe <= 6'd0;
            last_pipe  <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], step & sample_valid};
            first_pipe <= {first_pipe[4:0], step & first};
            last_pipe  <= {last_pipe[4:0], step & last};
        end

    // MIXER
    // The multiplier has a register of its own on each side, so that the
    // MULT18X18D can be placed away from the EBR and the adders.
    reg signed [15:0] x, x_multiplier;
    reg signed [17:0] cos_multiplier, sin_multiplier;
    always @(posedge clk) begin
        x              <= sample;
        x_multiplier   <= x;
        cos_multiplier <= lo_cos;
        sin_multiplier <= lo_neg_sin;
    end

    reg signed [33:0] product_i, product_q, product_i_out, product_q_out;
    always @(posedge clk) begin
        product_i     <= x_multiplier * cos_multiplier;
        product_q     <= x_multiplier * sin_multiplier;
        product_i_out <= product_i;
        product_q_out <= product_q;
    end

    // Round half up by 14 bits. The result always fits 19 bits.
    wire signed [34:0] rounded_i = {product_i_out[33], product_i_out} + 35'sd8192;
    wire signed [34:0] rounded_q = {product_q_out[33], product_q_out} + 35'sd8192;

    reg signed [18:0] mix_i, mix_q;
    always @(posedge clk) begin
        mix_i <= valid_pipe[2] ? rounded_i[32:14] : 19'sd0;
        mix_q <= valid_pipe[2] ? rounded_q[32:14] : 19'sd0;
    end

    // BLOCK INTEGRATORS
    // Each block of ten samples starts from zero, so the sums stay below 2^26.
    reg signed [22:0] sum1_i, sum1_q;
    reg signed [24:0] sum2_i, sum2_q;
    reg signed [26:0] sum3_i, sum3_q;

    wire signed [22:0] next1_i = first_pipe[3] ? {{4{mix_i[18]}}, mix_i} : sum1_i + {{4{mix_i[18]}}, mix_i};
    wire signed [22:0] next1_q = first_pipe[3] ? {{4{mix_q[18]}}, mix_q} : sum1_q + {{4{mix_q[18]}}, mix_q};
    wire signed [24:0] next2_i = first_pipe[4] ? {{2{sum1_i[22]}}, sum1_i} : sum2_i + {{2{sum1_i[22]}}, sum1_i};
    wire signed [24:0] next2_q = first_pipe[4] ? {{2{sum1_q[22]}}, sum1_q} : sum2_q + {{2{sum1_q[22]}}, sum1_q};
    wire signed [26:0] next3_i = first_pipe[5] ? {{2{sum2_i[24]}}, sum2_i} : sum3_i + {{2{sum2_i[24]}}, sum2_i};
    wire signed [26:0] next3_q = first_pipe[5] ? {{2{sum2_q[24]}}, sum2_q} : sum3_q + {{2{sum2_q[24]}}, sum2_q};

    always @(posedge clk) begin
        sum1_i <= next1_i;
        sum1_q <= next1_q;
        sum2_i <= next2_i;
        sum2_q <= next2_q;
        sum3_i <= next3_i;
        sum3_q <= next3_q;
    end

    // BLOCK RESULT
    // A block ends every ten clocks, so each hold stays stable until the result is taken.
    reg signed [22:0] hold1_i, hold1_q;
    reg signed [24:0] hold2_i, hold2_q;
    always @(posedge clk) begin
        if (last_pipe[3]) begin
            hold1_i <= next1_i;
            hold1_q <= next1_q;
        end
        if (last_pipe[4]) begin
            hold2_i <= next2_i;
            hold2_q <= next2_q;
        end
        if (last_pipe[5]) begin
            block_i <= {next3_i, hold2_i, hold1_i};
            block_q <= {next3_q, hold2_q, hold1_q};
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            block_done <= 1'b0;
        else
            block_done <= last_pipe[5];

    assign block_ending = last_pipe[3];

    wire unused = &{1'b0, first_pipe[2:0], last_pipe[2:0], rounded_i[34:33], rounded_i[13:0],
                    rounded_q[34:33], rounded_q[13:0]};

endmodule
`default_nettype wire
