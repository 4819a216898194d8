// Soft-bit combiner
module plhd_soft_combiner (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          search_abort,
    input  wire          test_scan_mode,
    input  wire [1:0]    next_copy,
    input  wire          next_odd,
    input  wire          u_valid,
    input  wire [22:0]   u_tags,
    input  wire [3:0]    u_mask,
    input  wire [119:0]  u_data,
    output reg           totals_ready,
    output wire [959:0]  totals
);

wire [7:0]   u_position;
wire         u_pls;
wire [1:0]   u_copy;
wire         u_first;
wire         u_last;
wire         u_opening;
wire         u_final;
wire [7:0]   u_signs;

wire [43:0]  sof_terms_i;
wire [43:0]  sof_terms_q;
wire [3:0]   sof_negate_i;
wire [3:0]   sof_negate_q;
wire [2:0]   sof_carry_i;
wire [2:0]   sof_carry_q;
reg          sof_valid;
reg  [1:0]   sof_copy;
reg          sof_first;
reg          sof_last;
reg  [10:0]  sof_sum_i;
reg  [10:0]  sof_sum_q;
wire         sum_clk;
reg  [13:0]  weight_sum_i;
reg  [13:0]  weight_sum_q;
wire [13:0]  weight_base_i;
wire [13:0]  weight_base_q;
wire [15:0]  weight_wide_i;
wire [15:0]  weight_wide_q;
wire [13:0]  weight_next_i;
wire [13:0]  weight_next_q;
wire [35:0]  weight_i;
wire [35:0]  weight_q;
wire [8:0]   chosen_i;
wire [8:0]   chosen_q;
wire [8:0]   chosen_minus_q;
reg  [8:0]   factor_i;
reg  [17:0]  factor_q;
reg  [5:0]   factor_low_i;
reg  [5:0]   factor_low_q;

reg          product_valid;
reg  [7:0]   product_position;
reg  [3:0]   product_odd;
reg  [3:0]   product_negate;
reg          product_opening;
reg          product_final;
wire [43:0]  soft_bits;

wire         previous_clk;
reg  [32:0]  previous;
wire [87:0]  window;
wire [1:0]   shift;
wire         chunk_keep;
reg  [43:0]  chunk_next;
reg          chunk_valid;
reg  [43:0]  chunk;
reg  [1:0]   chunk_high;
reg          chunk_clear;
reg          chunk_final;

wire         ring_clk;
reg  [239:0] ring0;
reg  [239:0] ring1;
reg  [239:0] ring2;
reg  [239:0] ring3;
wire [239:0] ring_next;

integer      lane_index;

assign u_position = u_tags[7:0];
assign u_pls = u_tags[8];
assign u_copy = u_tags[10:9];
assign u_first = u_tags[11];
assign u_last = u_tags[12];
assign u_opening = u_tags[13];
assign u_final = u_tags[14];
assign u_signs = u_tags[22:15];

// Add two words and a carry by ripple carry
// The weight, soft-bit and ring sums have room in their cycle, and a ripple adder takes about
// half the cells of the prefix adder that the flow makes of a plain sum.
function [15:0] ripple_add;
    input [15:0] a;
    input [15:0] b;
    input        carry_in;
    reg          carry;
    integer      bit_index;
    begin
        carry = carry_in;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            ripple_add[bit_index] = a[bit_index] ^ b[bit_index] ^ carry;
            carry = (a[bit_index] & b[bit_index]) | (carry & (a[bit_index] ^ b[bit_index]));
        end
    end
endfunction

// Weight each SOF symbol by the conjugate of its known value
// With the pair (X, Y) of a lane, u conj(s) is sign (X + jY) for odd m and sign (X - jY) for even m.
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_sof
        wire [10:0] pair_x;
        wire [10:0] pair_y;
        wire        odd_m;
        wire        known;

        assign pair_x = {{2{u_data[30*lane+8]}}, u_data[30*lane +: 9]};
        assign pair_y = {{2{u_data[30*lane+17]}}, u_data[30*lane+9 +: 9]};
        assign odd_m = u_signs[2*lane];
        assign known = u_signs[2*lane+1];

        assign sof_negate_i[lane] = u_mask[lane] & known;
        assign sof_negate_q[lane] = u_mask[lane] & (known ^ ~odd_m);
        assign sof_terms_i[11*lane +: 11] = u_mask[lane] ? pair_x ^ {11{known}} : 11'd0;
        assign sof_terms_q[11*lane +: 11] = u_mask[lane] ? pair_y ^ {11{known ^ ~odd_m}} : 11'd0;
    end
endgenerate

assign sof_carry_i = {2'd0, sof_negate_i[0]} + {2'd0, sof_negate_i[1]} + {2'd0, sof_negate_i[2]} + {2'd0, sof_negate_i[3]};
assign sof_carry_q = {2'd0, sof_negate_q[0]} + {2'd0, sof_negate_q[1]} + {2'd0, sof_negate_q[2]} + {2'd0, sof_negate_q[3]};

always @(posedge clk) begin
    if (!rst_n)
        sof_valid <= 1'b0;
    else
        sof_valid <= u_valid & ~u_pls & ~search_abort;
end

// Sum the four lanes, each within 255, so 11 bits hold the word's sum
always @(posedge clk) begin
    sof_copy <= u_copy;
    sof_first <= u_first;
    sof_last <= u_last;
    sof_sum_i <= sof_terms_i[10:0] + sof_terms_i[21:11] + sof_terms_i[32:22] + sof_terms_i[43:33] + {8'd0, sof_carry_i};
    sof_sum_q <= sof_terms_q[10:0] + sof_terms_q[21:11] + sof_terms_q[32:22] + sof_terms_q[43:33] + {8'd0, sof_carry_q};
end

// Sum the copy's SOF weight and keep w >>> 5 for its PLS symbols
// The 26 terms are each within 255, so w stays within 14 bits and w >>> 5 within 9.
assign weight_base_i = sof_first ? 14'd0 : weight_sum_i;
assign weight_base_q = sof_first ? 14'd0 : weight_sum_q;
assign weight_wide_i = ripple_add({{2{weight_base_i[13]}}, weight_base_i}, {{5{sof_sum_i[10]}}, sof_sum_i}, 1'b0);
assign weight_wide_q = ripple_add({{2{weight_base_q[13]}}, weight_base_q}, {{5{sof_sum_q[10]}}, sof_sum_q}, 1'b0);
assign weight_next_i = weight_wide_i[13:0];
assign weight_next_q = weight_wide_q[13:0];

plhd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sof_valid),
    .test_enable (test_scan_mode),
    .gated_clk   (sum_clk)
);

always @(posedge sum_clk) begin
    weight_sum_i <= weight_next_i;
    weight_sum_q <= weight_next_q;
end

genvar copy;
generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_weight
        wire       weight_clk;
        reg  [8:0] copy_i;
        reg  [8:0] copy_q;

        plhd_clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (sof_valid & sof_last & (sof_copy == copy)),
            .test_enable (test_scan_mode),
            .gated_clk   (weight_clk)
        );

        always @(posedge weight_clk) begin
            copy_i <= weight_next_i[13:5];
            copy_q <= weight_next_q[13:5];
        end

        assign weight_i[9*copy +: 9] = copy_i;
        assign weight_q[9*copy +: 9] = copy_q;
    end
endgenerate

// Select the factors of the next word a cycle ahead, off the multiplier path
// Lanes 0 and 2 hold m of one parity and lanes 1 and 3 the other. The Y factor is w_q for odd m
// and -w_q for even m.
assign chosen_i = weight_i[9*next_copy +: 9];
assign chosen_q = weight_q[9*next_copy +: 9];
assign chosen_minus_q = 9'd0 - chosen_q;

always @(posedge clk) begin
    factor_i <= chosen_i;
    factor_q[8:0] <= next_odd ? chosen_q : chosen_minus_q;
    factor_q[17:9] <= next_odd ? chosen_minus_q : chosen_q;
    factor_low_i <= chosen_i[5:0];
    factor_low_q <= chosen_q[5:0];
end

// Multiply each PLS pair by the copy's weight, P = w_i X + f_q Y
// P is kept as 32 high + low, splitting X and Y at bit 5, so that each product is half as deep.
// The real part's low six bits are formed beside it for the rounding of the two parts.
always @(posedge clk) begin
    if (!rst_n)
        product_valid <= 1'b0;
    else
        product_valid <= u_valid & u_pls & ~search_abort;
end

always @(posedge clk) begin
    product_position <= u_position;
    product_odd <= {u_signs[6], u_signs[4], u_signs[2], u_signs[0]};
    product_negate <= {u_signs[7], u_signs[5], u_signs[3], u_signs[1]};
    product_opening <= u_opening;
    product_final <= u_final;
end

generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_product
        wire        [8:0]  pair_x;
        wire        [8:0]  pair_y;
        wire        [5:0]  low_i;
        wire        [5:0]  low_q;
        wire signed [8:0]  weight_x;
        wire signed [8:0]  weight_y;
        wire signed [5:0]  x_low;
        wire signed [5:0]  y_low;
        wire signed [3:0]  x_high;
        wire signed [3:0]  y_high;
        reg         [14:0] low_sum;
        reg         [12:0] high_sum;
        reg         [5:0]  real_low;
        wire        [10:0] half_high;
        wire        [10:0] low_part;
        wire        [5:0]  p_low;
        wire               carry_mid;
        wire               below;
        wire        [6:0]  low_total;
        wire               odd_m;
        wire               negate;
        wire        [1:0]  round_up;
        wire        [10:0] adjust;
        wire        [15:0] partial;
        wire        [15:0] total;

        assign pair_x = u_data[30*lane +: 9];
        assign pair_y = u_data[30*lane+9 +: 9];
        assign low_i = u_data[30*lane+18 +: 6];
        assign low_q = u_data[30*lane+24 +: 6];
        assign weight_x = factor_i;
        assign weight_y = factor_q[9*(lane%2) +: 9];
        assign x_low = {1'b0, pair_x[4:0]};
        assign y_low = {1'b0, pair_y[4:0]};
        assign x_high = pair_x[8:5];
        assign y_high = pair_y[8:5];

        // Low sum within 2 * 208 * 31 and high sum within 2 * 208 * 8
        always @(posedge clk) begin
            low_sum <= weight_x * x_low + weight_y * y_low;
            high_sum <= weight_x * x_high + weight_y * y_high;
            real_low <= low_i * factor_low_i + low_q * factor_low_q;
        end

        // Form the soft bit from floor(P / 64) = (high >>> 1) + (low >>> 6) + (high[0] & low[5])
        // |P| <= sqrt(2) |u| |w'| <= sqrt(2) * 182 * 210, so the soft bit stays within 845 and 11 bits.
        // Odd m takes floor(re / 64) + floor(im / 64), one less than floor(P / 64) when the low parts
        // carry, and even m takes floor(im / 64) - floor(re / 64), one more when they borrow.
        // The scrambling bit then negates the sum, folded into the same adder.
        assign half_high = high_sum[11:1];
        assign low_part = {{2{low_sum[14]}}, low_sum[14:6]};
        assign p_low = {low_sum[5] ^ high_sum[0], low_sum[4:0]};
        assign carry_mid = low_sum[5] & high_sum[0];
        assign below = (p_low < real_low);
        assign low_total = {1'b0, p_low} + {1'b0, real_low};
        assign odd_m = product_odd[lane];
        assign negate = product_negate[lane];
        assign round_up = {1'b0, carry_mid} + {1'b0, ~(odd_m & below)} + {1'b0, ~odd_m & low_total[6]};
        assign adjust = negate ? {9'd0, ~round_up} : {9'd0, round_up} - 11'd1;
        assign partial = ripple_add({5'd0, half_high ^ {11{negate}}}, {5'd0, low_part ^ {11{negate}}}, 1'b0);
        assign total = ripple_add(partial, {5'd0, adjust}, 1'b0);
        assign soft_bits[11*lane +: 11] = total[10:0];
    end
endgenerate

// Realign the soft bits into chunks of k = 4a to 4a + 3
// Lane l holds k = position + l, so with r = position mod 4, chunk lane c takes lane c - r of this
// word when c >= r and lane c + 4 - r of the previous word otherwise. Each PLS step starts a copy,
// and its first word completes a chunk only when r = 0, so no state crosses between copies.
plhd_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_scan_mode),
    .gated_clk   (previous_clk)
);

always @(posedge previous_clk) begin
    previous <= soft_bits[43:11];
end

assign window = {soft_bits, previous, 11'd0};
assign shift = product_position[1:0];

always @(*) begin
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
        chunk_next[11*lane_index +: 11] = window[11*(lane_index+4) - 11*shift +: 11];
end

// A word completes chunk a = position >>> 2, kept for a = 0 to 15
assign chunk_keep = product_valid & (product_position[7:6] == 2'd0);

always @(posedge clk) begin
    if (!rst_n)
        chunk_valid <= 1'b0;
    else
        chunk_valid <= chunk_keep & ~search_abort;
end

always @(posedge clk) begin
    chunk <= chunk_next;
    chunk_high <= product_position[5:4];
    chunk_clear <= product_opening & (product_position[5:4] == 2'd0);
    chunk_final <= product_final;
end

// Accumulate each chunk into the ring, transformed over the chunk index bits 3:2
// The ring holds one quad per value of a mod 4 and turns once per chunk, so its head is the quad
// of the chunk in hand. Entry (s, l) of a quad sums (-1)^popcount(a[3:2] & s) times soft bit 4a + l
// over the chunks, within 4 * 4 * 845, so 15 bits. The first admitted copy writes its first turn
// wherever the ring stands, and every copy turns it a whole number of times, so a job aborted part
// way needs no repair.
genvar sign_row;
generate
    for (sign_row = 0; sign_row < 4; sign_row = sign_row + 1) begin : g_row
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_entry
            wire        negate;
            wire [14:0] base;
            wire [14:0] addend;
            wire [15:0] entry;

            assign negate = ^(chunk_high & sign_row);
            assign base = chunk_clear ? 15'd0 : ring0[15*(4*sign_row+lane) +: 15];
            assign addend = {{4{chunk[11*lane+10]}}, chunk[11*lane +: 11]} ^ {15{negate}};
            assign entry = ripple_add({1'b0, base}, {1'b0, addend}, negate);
            assign ring_next[15*(4*sign_row+lane) +: 15] = entry[14:0];
        end
    end
endgenerate

plhd_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (chunk_valid),
    .test_enable (test_scan_mode),
    .gated_clk   (ring_clk)
);

always @(posedge ring_clk) begin
    ring0 <= ring1;
    ring1 <= ring2;
    ring2 <= ring3;
    ring3 <= ring_next;
end

assign totals = {ring3, ring2, ring1, ring0};

always @(posedge clk) begin
    if (!rst_n)
        totals_ready <= 1'b0;
    else
        totals_ready <= chunk_valid & chunk_final & ~search_abort;
end

endmodule
