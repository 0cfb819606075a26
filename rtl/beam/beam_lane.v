// One beamformer lane, from element delay to complex multiply-accumulate.
`default_nettype none
module beam_lane #(
    parameter integer CENTER = 17,      // sector center in units of half the output rate
    parameter integer LANE   = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        beam_start,
    input  wire [5:0]  beam_tag,
    input  wire [31:0] step,            // 2^-24 output samples per element
    input  wire [35:0] step_change,     // second difference, zero until near-field focusing
    input  wire [7:0]  lag_base,        // M - t_int, signed
    input  wire [5:0]  slot_base,       // (k - 2) mod 64

    output reg  [2:0]  ring_block,
    output reg  [8:0]  ring_address,
    input  wire [35:0] ring_word,       // three clocks after ring_address

    output reg         lag_clamped,
    output reg         sum_valid,
    output reg  [5:0]  sum_tag,
    output reg  [42:0] sum_i,
    output reg  [42:0] sum_q
);

    localparam integer EXTRA = CENTER - 17;     // 0, 2, 4 or 6 times tau on top of 17 tau

    // BEAM SETTINGS
    // Lag base and slot base only change between output periods, so a new beam may
    // latch them while the last elements of the previous beam are still in flight.
    reg signed [35:0] step_hold;
    reg        [35:0] change_hold;
    reg        [35:0] lane_start;
    reg signed [7:0]  lag_base_hold;
    reg        [5:0]  slot_base_hold;
    reg        [5:0]  tag_hold;

    wire [35:0] step_wide = {{4{step[31]}}, step};

    always @(posedge clk)
        if (beam_start) begin
            step_hold      <= step_wide;
            change_hold    <= step_change;
            lane_start     <= (LANE == 0) ? 36'd0 - (step_wide << 5) - (step_wide << 4) : 36'd0;
            lag_base_hold  <= lag_base;
            slot_base_hold <= slot_base;
            tag_hold       <= beam_tag;
        end

    // ELEMENT ISSUE
    reg       issue;
    reg [5:0] element;

    always @(posedge clk or posedge rst)
        if (rst) begin
            issue   <= 1'b0;
            element <= 6'd0;
        end else if (beam_start) begin
            issue   <= 1'b1;
            element <= 6'd0;
        end else if (issue) begin
            issue   <= element != 6'd47;
            element <= element + 6'd1;
        end

    // The tag of a beam stays put from its last element until the next beam's last element
    always @(posedge clk)
        if (issue && element == 6'd47)
            sum_tag <= tag_hold;

    // STAGE 1: SECOND-ORDER DELAY ACCUMULATOR
    reg [35:0] tau;
    reg [35:0] tau_step;

    always @(posedge clk)
        if (issue) begin
            if (element == 6'd0) begin
                tau      <= lane_start;
                tau_step <= step_hold;
            end else begin
                tau      <= tau + tau_step;
                tau_step <= tau_step + change_hold;
            end
        end

    // CONTROL PIPELINE
    reg [11:1] valid;
    reg [5:0]  element_1, element_2, element_3, element_4;
    reg [11:1] first;
    reg [11:1] last;

    always @(posedge clk or posedge rst)
        if (rst)
            valid <= 11'd0;
        else
            valid <= {valid[10:1], issue};

    always @(posedge clk) begin
        element_1 <= element;
        element_2 <= element_1;
        element_3 <= element_2;
        element_4 <= element_3;
        first     <= {first[10:1], element == 6'd0};
        last      <= {last[10:1], element == 6'd47};
    end

    // STAGE 2: WHOLE DELAY AND PHASE PARTIAL SUMS
    // floor((tau + 2^23) / 2^24) only needs the bits from 23 up
    wire [12:0] tau_rounded = {tau[35], tau[35:24]} + {12'd0, tau[23]};
    wire [24:0] tau_low = tau[24:0];
    reg  signed [12:0] delay_2;
    reg  [24:0] phase_a_2;
    reg  [24:0] phase_b_2;

    always @(posedge clk) begin
        delay_2   <= tau_rounded;
        phase_a_2 <= (tau_low << 4) + tau_low;
        phase_b_2 <= (((EXTRA & 2) != 0) ? (tau_low << 1) : 25'd0)
                   + (((EXTRA & 4) != 0) ? (tau_low << 2) : 25'd0);
    end

    // STAGE 3: RING LAG AND PHASE PRODUCT
    wire [24:0] phase_sum = phase_a_2 + phase_b_2;
    reg signed [13:0] lag_3;
    reg        [12:0] phase_3;              // bits 24 to 12 of tau * CENTER

    always @(posedge clk) begin
        lag_3   <= {{6{lag_base_hold[7]}}, lag_base_hold} + {delay_2[12], delay_2};
        phase_3 <= phase_sum[24:12];
    end

    // STAGE 4: LAG CLAMP AND PHASE ROUNDING
    reg [5:0]  lag_4;
    reg        clamped_4;
    reg [11:0] phase_4;

    always @(posedge clk) begin
        if (lag_3 < 0) begin
            lag_4     <= 6'd0;
            clamped_4 <= 1'b1;
        end else if (lag_3 > 62) begin
            lag_4     <= 6'd62;
            clamped_4 <= 1'b1;
        end else begin
            lag_4     <= lag_3[5:0];
            clamped_4 <= 1'b0;
        end
        phase_4 <= phase_3[12:1] + {11'd0, phase_3[0]};
    end

    // STAGE 5: RING AND TABLE ADDRESSES
    reg [9:0] table_address_a;
    reg [9:0] table_address_b;
    reg [1:0] quadrant_5, quadrant_6, quadrant_7;
    reg       peak_5, peak_6, peak_7;

    always @(posedge clk) begin
        ring_block      <= element_4[5:3];
        ring_address    <= {element_4[2:0], slot_base_hold - lag_4};
        table_address_a <= phase_4[9:0];
        table_address_b <= 10'd0 - phase_4[9:0];
        peak_5          <= phase_4[9:0] == 10'd0;
        quadrant_5      <= phase_4[11:10];
        peak_6          <= peak_5;
        quadrant_6      <= quadrant_5;
        peak_7          <= peak_6;
        quadrant_7      <= quadrant_6;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            lag_clamped <= 1'b0;
        else
            lag_clamped <= valid[4] && clamped_4;

    // STAGES 6 AND 7: EBR READ AND OUTPUT REGISTER
    wire [17:0] table_low;
    wire [17:0] table_high_read;

    quarter_wave_table weights (
        .clk       (clk),
        .address_a (table_address_a),
        .address_b (table_address_b),
        .data_a    (table_low),
        .data_b    (table_high_read)
    );

    // STAGE 8: WEIGHT FOLDING
    // The table stops at 1023, so an offset of zero takes the peak for the high word.
    wire signed [17:0] low  = table_low;
    wire signed [17:0] high = peak_7 ? 18'sd131071 : table_high_read;
    reg  signed [17:0] cosine;
    reg  signed [17:0] sine;

    always @(posedge clk)
        case (quadrant_7)
            2'd0: begin cosine <= high;  sine <= low;   end
            2'd1: begin cosine <= -low;  sine <= high;  end
            2'd2: begin cosine <= -high; sine <= -low;  end
            default: begin cosine <= low; sine <= -high; end
        endcase

    // STAGES 9 AND 10: PRODUCTS
    // The operand and product registers sit inside the MULT18X18D, so the routes into and
    // out of the DSP row each get a clock of their own and the multiply has the third.
    wire signed [35:0] product_ic, product_qs, product_qc, product_is;

    mult18_pipe multiplier_ic (
        .clk     (clk),
        .a       (ring_word[35:18]),
        .b       (cosine),
        .product (product_ic)
    );

    mult18_pipe multiplier_qs (
        .clk     (clk),
        .a       (ring_word[17:0]),
        .b       (sine),
        .product (product_qs)
    );

    mult18_pipe multiplier_qc (
        .clk     (clk),
        .a       (ring_word[17:0]),
        .b       (cosine),
        .product (product_qc)
    );

    mult18_pipe multiplier_is (
        .clk     (clk),
        .a       (ring_word[35:18]),
        .b       (sine),
        .product (product_is)
    );

    // STAGE 11: COMPLEX PRODUCT WITH THE CONJUGATE WEIGHT
    reg signed [36:0] term_i;
    reg signed [36:0] term_q;

    always @(posedge clk) begin
        term_i <= product_ic + product_qs;
        term_q <= product_qc - product_is;
    end

    // STAGE 12: LANE SUM
    always @(posedge clk)
        if (valid[11]) begin
            sum_i <= (first[11] ? 43'sd0 : sum_i) + {{6{term_i[36]}}, term_i};
            sum_q <= (first[11] ? 43'sd0 : sum_q) + {{6{term_q[36]}}, term_q};
        end

    always @(posedge clk or posedge rst)
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= valid[11] && last[11];

endmodule
`default_nettype wire
