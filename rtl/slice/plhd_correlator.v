// Header correlators
module plhd_correlator #(
    parameter NUM_LAGS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_scan_mode,
    input  wire                   valid_in,
    input  wire [10*NUM_LAGS-1:0] product_re,
    input  wire [10*NUM_LAGS-1:0] product_im,
    output wire [15*NUM_LAGS-1:0] sof_re,
    output wire [15*NUM_LAGS-1:0] sof_im,
    output wire signed [14:0]     pls_re,
    output wire signed [14:0]     pls_im
);

// Start of frame, first symbol in the top bit
localparam [25:0] SOF = 26'h18D2E82;

// PLS scrambling bits, first bit in the top bit
localparam [63:0] SCRAMBLING = 64'b0111000110011101100000111100100101010011010000100010110111111010;

// Taps count back from the current product, which is header symbol 90
localparam LAG1_DEPTH = 88;
localparam LATE_TAP = 64;
localparam FILL_DEPTH = 89;

// Phase of known header symbol m in quarter turns, s(m) = (1 + j) j^r
function [1:0] sof_phase;
    input integer m;
    begin
        sof_phase = {SOF[26-m], 1'b0} + ((m % 2 == 0) ? 2'd1 : 2'd0);
    end
endfunction

// Rotation of each SOF term of lag k, conj(c_k(m)) = j^r
function [63:0] sof_rotations;
    input integer k;
    integer t;
    begin
        sof_rotations = 64'd0;
        for (t = 0; t < 26 - k; t = t + 1)
            sof_rotations[2*t +: 2] = sof_phase(t + 1) - sof_phase(k + 1 + t);
    end
endfunction

// Rotation of each PLS pair term, conj(p_i) = -j or +j
function [63:0] pair_rotations;
    input [63:0] bits;
    integer i;
    begin
        pair_rotations = 64'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (bits[63-2*i] ^ bits[62-2*i])
                pair_rotations[2*i +: 2] = 2'd1;
            else
                pair_rotations[2*i +: 2] = 2'd3;
        end
    end
endfunction

wire                      lag1_clk;
reg  [10*LAG1_DEPTH-1:0]  lag1_re;
reg  [10*LAG1_DEPTH-1:0]  lag1_im;
wire                      fill_clk;
reg  [FILL_DEPTH:1]       filled;

// Shift the lag 1 products on valid symbols only
plhd_clock_gate u_lag1_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_scan_mode),
    .gated_clk   (lag1_clk)
);

always @(posedge lag1_clk) begin
    lag1_re <= {lag1_re[10*LAG1_DEPTH-11:0], product_re[9:0]};
    lag1_im <= {lag1_im[10*LAG1_DEPTH-11:0], product_im[9:0]};
end

// Count valid symbols since reset in thermometer code
// The product lines have no reset, so the tap j of lag k is used only once bit j + k
// is set, which is when its product belongs to symbols taken after the reset.
plhd_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (valid_in | ~rst_n),
    .test_enable (test_scan_mode),
    .gated_clk   (fill_clk)
);

always @(posedge fill_clk) begin
    if (!rst_n)
        filled <= {FILL_DEPTH{1'b0}};
    else
        filled <= {filled[FILL_DEPTH-1:1], 1'b1};
end

// Correlate each lag with the start of frame
genvar k;
genvar t;
generate
    for (k = 1; k <= NUM_LAGS; k = k + 1) begin : sof
        localparam TERMS = 26 - k;
        wire [10*TERMS-1:0] tap_re;
        wire [10*TERMS-1:0] tap_im;
        wire [TERMS-1:0]    tap_mask;
        wire signed [14:0]  sum_re;
        wire signed [14:0]  sum_im;

        if (k == 1) begin : early
            for (t = 0; t < TERMS; t = t + 1) begin : tap
                localparam J = 89 - k - t;
                assign tap_re[10*t +: 10] = lag1_re[10*J-1 -: 10];
                assign tap_im[10*t +: 10] = lag1_im[10*J-1 -: 10];
                assign tap_mask[t] = filled[J+k];
            end
        end else begin : late
            wire        line_clk;
            reg  [10*(TERMS-1)-1:0] line_re;
            reg  [10*(TERMS-1)-1:0] line_im;

            plhd_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (valid_in),
                .test_enable (test_scan_mode),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line_re <= {line_re[10*(TERMS-1)-11:0], product_re[10*k-1 -: 10]};
                line_im <= {line_im[10*(TERMS-1)-11:0], product_im[10*k-1 -: 10]};
            end

            for (t = 0; t < TERMS; t = t + 1) begin : tap
                localparam J = 89 - k - t;
                if (J == LATE_TAP) begin : current
                    assign tap_re[10*t +: 10] = product_re[10*k-1 -: 10];
                    assign tap_im[10*t +: 10] = product_im[10*k-1 -: 10];
                end else begin : delayed
                    assign tap_re[10*t +: 10] = line_re[10*(J-LATE_TAP)-1 -: 10];
                    assign tap_im[10*t +: 10] = line_im[10*(J-LATE_TAP)-1 -: 10];
                end
                assign tap_mask[t] = filled[J+k];
            end
        end

        plhd_correlation_sum #(
            .TERMS     (TERMS),
            .ROTATIONS (sof_rotations(k))
        ) u_sum (
            .clk       (clk),
            .term_re   (tap_re),
            .term_im   (tap_im),
            .term_mask (tap_mask),
            .sum_re    (sum_re),
            .sum_im    (sum_im)
        );

        assign sof_re[15*k-1 -: 15] = sum_re;
        assign sof_im[15*k-1 -: 15] = sum_im;
    end
endgenerate

// Correlate the lag 1 products with the PLS pairs
wire [319:0]  pair_re;
wire [319:0]  pair_im;
wire [31:0]    pair_mask;

generate
    for (t = 0; t < 32; t = t + 1) begin : pair
        localparam J = 62 - 2 * t;
        if (J == 0) begin : current
            assign pair_re[10*t +: 10] = product_re[9:0];
            assign pair_im[10*t +: 10] = product_im[9:0];
        end else begin : delayed
            assign pair_re[10*t +: 10] = lag1_re[10*J-1 -: 10];
            assign pair_im[10*t +: 10] = lag1_im[10*J-1 -: 10];
        end
        assign pair_mask[t] = filled[J+1];
    end
endgenerate

plhd_correlation_sum #(
    .TERMS     (32),
    .ROTATIONS (pair_rotations(SCRAMBLING))
) u_pls_sum (
    .clk       (clk),
    .term_re   (pair_re),
    .term_im   (pair_im),
    .term_mask (pair_mask),
    .sum_re    (pls_re),
    .sum_im    (pls_im)
);

endmodule
