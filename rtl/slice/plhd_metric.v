// Detection metric
module plhd_metric #(
    parameter NUM_LAGS = 4
) (
    input  wire                   clk,
    input  wire [15*NUM_LAGS-1:0] sof_re,
    input  wire [15*NUM_LAGS-1:0] sof_im,
    input  wire signed [14:0]     pls_re,
    input  wire signed [14:0]     pls_im,
    output reg         [23:0]     energy,
    output reg  signed [11:0]     lag1_sum_i,
    output reg  signed [11:0]     lag1_sum_q
);

integer k;

// Form both candidate sums, S + P and S - P

wire signed [14:0] lag1_re = sof_re[14:0];
wire signed [14:0] lag1_im = sof_im[14:0];
reg  signed [17:0] plus_re;
reg  signed [17:0] plus_im;
reg  signed [17:0] minus_re;
reg  signed [17:0] minus_im;
reg  signed [14:0] lag_term_re;
reg  signed [14:0] lag_term_im;

always @(*) begin
    plus_re = pls_re;
    plus_im = pls_im;
    minus_re = -pls_re;
    minus_im = -pls_im;
    for (k = 0; k < NUM_LAGS; k = k + 1) begin
        lag_term_re = sof_re[15*k +: 15];
        lag_term_im = sof_im[15*k +: 15];
        plus_re = plus_re + lag_term_re;
        plus_im = plus_im + lag_term_im;
        minus_re = minus_re + lag_term_re;
        minus_im = minus_im + lag_term_im;
    end
end

// Split Re(P conj(C1)) into byte products, a = 256 high + low with the low byte unsigned
wire signed [6:0] pls_re_high = pls_re[14:8];
wire signed [8:0] pls_re_low = {1'b0, pls_re[7:0]};
wire signed [6:0] pls_im_high = pls_im[14:8];
wire signed [8:0] pls_im_low = {1'b0, pls_im[7:0]};
wire signed [6:0] lag1_re_high = lag1_re[14:8];
wire signed [8:0] lag1_re_low = {1'b0, lag1_re[7:0]};
wire signed [6:0] lag1_im_high = lag1_im[14:8];
wire signed [8:0] lag1_im_low = {1'b0, lag1_im[7:0]};

reg signed [17:0] stage1_plus_re;
reg signed [17:0] stage1_plus_im;
reg signed [17:0] stage1_minus_re;
reg signed [17:0] stage1_minus_im;
reg signed [13:0] re_high;
reg        [15:0] re_low;
reg signed [15:0] re_cross_a;
reg signed [15:0] re_cross_b;
reg signed [13:0] im_high;
reg        [15:0] im_low;
reg signed [15:0] im_cross_a;
reg signed [15:0] im_cross_b;
reg signed [11:0] stage1_lag1_i;
reg signed [11:0] stage1_lag1_q;

always @(posedge clk) begin
    stage1_plus_re <= plus_re;
    stage1_plus_im <= plus_im;
    stage1_minus_re <= minus_re;
    stage1_minus_im <= minus_im;
    re_high <= pls_re_high * lag1_re_high;
    re_low <= pls_re[7:0] * lag1_re[7:0];
    re_cross_a <= pls_re_high * lag1_re_low;
    re_cross_b <= pls_re_low * lag1_re_high;
    im_high <= pls_im_high * lag1_im_high;
    im_low <= pls_im[7:0] * lag1_im[7:0];
    im_cross_a <= pls_im_high * lag1_im_low;
    im_cross_b <= pls_im_low * lag1_im_high;
    stage1_lag1_i <= lag1_re[14:3];
    stage1_lag1_q <= lag1_im[14:3];
end

// Choose the pair sign from the sign of Re(P conj(C1))

wire signed [29:0] re_outer = {re_high, re_low};
wire signed [29:0] im_outer = {im_high, im_low};
wire signed [23:0] re_cross_a_shifted = {re_cross_a, 8'd0};
wire signed [23:0] re_cross_b_shifted = {re_cross_b, 8'd0};
wire signed [23:0] im_cross_a_shifted = {im_cross_a, 8'd0};
wire signed [23:0] im_cross_b_shifted = {im_cross_b, 8'd0};
wire signed [31:0] pair_dot = re_outer + im_outer + re_cross_a_shifted + re_cross_b_shifted
                            + im_cross_a_shifted + im_cross_b_shifted;

reg               stage2_pair_positive;
reg signed [17:0] stage2_plus_re;
reg signed [17:0] stage2_plus_im;
reg signed [17:0] stage2_minus_re;
reg signed [17:0] stage2_minus_im;
reg signed [11:0] stage2_lag1_i;
reg signed [11:0] stage2_lag1_q;

always @(posedge clk) begin
    stage2_pair_positive <= ~pair_dot[31];
    stage2_plus_re <= stage1_plus_re;
    stage2_plus_im <= stage1_plus_im;
    stage2_minus_re <= stage1_minus_re;
    stage2_minus_im <= stage1_minus_im;
    stage2_lag1_i <= stage1_lag1_i;
    stage2_lag1_q <= stage1_lag1_q;
end

// Square the chosen sum in 9-bit pieces, T = 512 top + bottom

wire signed [17:0] total_re = stage2_pair_positive ? stage2_plus_re : stage2_minus_re;
wire signed [17:0] total_im = stage2_pair_positive ? stage2_plus_im : stage2_minus_im;

wire signed [8:0] re_top = total_re[17:9];
wire signed [9:0] re_bottom = {1'b0, total_re[8:0]};
wire signed [8:0] im_top = total_im[17:9];
wire signed [9:0] im_bottom = {1'b0, total_im[8:0]};

reg        [16:0] re_top_square;
reg        [17:0] re_bottom_square;
reg signed [18:0] re_middle;
reg        [16:0] im_top_square;
reg        [17:0] im_bottom_square;
reg signed [18:0] im_middle;
reg signed [11:0] stage3_lag1_i;
reg signed [11:0] stage3_lag1_q;

always @(posedge clk) begin
    re_top_square <= re_top * re_top;
    re_bottom_square <= total_re[8:0] * total_re[8:0];
    re_middle <= re_top * re_bottom;
    im_top_square <= im_top * im_top;
    im_bottom_square <= total_im[8:0] * total_im[8:0];
    im_middle <= im_top * im_bottom;
    stage3_lag1_i <= stage2_lag1_i;
    stage3_lag1_q <= stage2_lag1_q;
end

// Add the pieces, T^2 = 2^18 top^2 + 2^10 top bottom + bottom^2, then scale and saturate

wire signed [35:0] re_outer_square = {1'b0, re_top_square, re_bottom_square};
wire signed [35:0] im_outer_square = {1'b0, im_top_square, im_bottom_square};
wire signed [28:0] re_middle_shifted = {re_middle, 10'd0};
wire signed [28:0] im_middle_shifted = {im_middle, 10'd0};
wire signed [36:0] square_sum = re_outer_square + im_outer_square + re_middle_shifted + im_middle_shifted;

always @(posedge clk) begin
    if (square_sum[36:34] != 3'd0)
        energy <= 24'hFFFFFF;
    else
        energy <= square_sum[33:10];
    lag1_sum_i <= stage3_lag1_i;
    lag1_sum_q <= stage3_lag1_q;
end

endmodule
