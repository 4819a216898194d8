// PLS decoder
module plhd_fht (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          search_abort,
    input  wire          test_scan_mode,
    input  wire          start,
    input  wire [959:0]  totals,
    output reg  [6:0]    code,
    output reg  [11:0]   margin
);

reg          running;
reg  [3:0]   step;

wire [67:0]  column_next;
reg          column_valid;
reg  [3:0]   column_step;
reg  [67:0]  columns;

wire [75:0]  output_next;
reg          output_valid;
reg  [3:0]   output_step;
reg  [75:0]  outputs;

wire [99:0]  key_next;
reg          key_valid;
reg  [99:0]  keys;

reg          pair_valid;
reg  [99:0]  pairs;
wire         first_over_second;
wire         third_over_fourth;

reg          merge_valid;
reg  [24:0]  merge_top;
reg  [24:0]  merge_second;
wire [24:0]  pair_a_top;
wire [24:0]  pair_a_second;
wire [24:0]  pair_b_top;
wire [24:0]  pair_b_second;

wire         best_clk;
wire         code_clk;
reg  [24:0]  best;
reg  [24:0]  runner;
reg          finish;
wire [17:0]  gap;

// Step through {s, v} = 0..15, each step giving four outputs of the 64-point transform
// The totals already hold the transform over the chunk index bits 3:2 (s). A step sums the four
// quads (chunk index bits 1:0) under the signs of v, then the four lanes under all four sign
// patterns, which gives outputs 16 s + 4 v + 0..3. Output u is F_h(t) with h = u[0], t = u >> 1.
always @(posedge clk) begin
    if (!rst_n)
        running <= 1'b0;
    else if (search_abort)
        running <= 1'b0;
    else if (start)
        running <= 1'b1;
    else if (step == 4'd15)
        running <= 1'b0;
end

always @(posedge clk) begin
    if (start)
        step <= 4'd0;
    else if (running)
        step <= step + 4'd1;
end

// Sum the quads of each lane, a negated entry entering as its complement plus one
// For v > 0 exactly two of the four quads are negated. The sums stay within 4 * 13520, so 17 bits.
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_column
        wire [16:0] term0;
        wire [16:0] term1;
        wire [16:0] term2;
        wire [16:0] term3;

        assign term0 = quad_entry(totals[239:0], step[3:2], lane);
        assign term1 = quad_entry(totals[479:240], step[3:2], lane) ^ {17{step[0]}};
        assign term2 = quad_entry(totals[719:480], step[3:2], lane) ^ {17{step[1]}};
        assign term3 = quad_entry(totals[959:720], step[3:2], lane) ^ {17{step[0] ^ step[1]}};
        assign column_next[17*lane +: 17] = term0 + term1 + term2 + term3 + {15'd0, (step[1:0] != 2'd0), 1'b0};
    end
endgenerate

// Entry (s, l) of a quad, sign-extended
function [16:0] quad_entry;
    input [239:0] quad;
    input [1:0]   sign_row;
    input integer entry_lane;
    reg   [14:0]  value;
    begin
        case (sign_row)
            2'd0: value = quad[15*entry_lane +: 15];
            2'd1: value = quad[15*(4+entry_lane) +: 15];
            2'd2: value = quad[15*(8+entry_lane) +: 15];
            default: value = quad[15*(12+entry_lane) +: 15];
        endcase
        quad_entry = {{2{value[14]}}, value};
    end
endfunction

always @(posedge clk) begin
    if (!rst_n)
        column_valid <= 1'b0;
    else
        column_valid <= running & ~search_abort;
end

always @(posedge clk) begin
    columns <= column_next;
    column_step <= step;
end

// Add two words and a carry by ripple carry
// The lane sums and magnitudes have room in their cycle, and a ripple adder takes about half the
// cells of the prefix adder that the flow makes of a plain sum.
function [19:0] ripple_add;
    input [19:0] a;
    input [19:0] b;
    input        carry_in;
    reg          carry;
    integer      bit_index;
    begin
        carry = carry_in;
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
            ripple_add[bit_index] = a[bit_index] ^ b[bit_index] ^ carry;
            carry = (a[bit_index] & b[bit_index]) | (carry & (a[bit_index] ^ b[bit_index]));
        end
    end
endfunction

// Sum the lanes under the four sign patterns, within 19 bits
// Each negated lane enters as its complement, with its one as the carry into its adder.
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_output
        wire [19:0] term0;
        wire [19:0] term1;
        wire [19:0] term2;
        wire [19:0] term3;
        wire [19:0] low_pair;
        wire [19:0] high_pair;
        wire [19:0] total;

        assign term0 = {{3{columns[16]}}, columns[16:0]};
        assign term1 = {{3{columns[33]}}, columns[33:17]} ^ {20{lane % 2 == 1}};
        assign term2 = {{3{columns[50]}}, columns[50:34]} ^ {20{lane / 2 == 1}};
        assign term3 = {{3{columns[67]}}, columns[67:51]} ^ {20{(lane % 2) != (lane / 2)}};
        assign low_pair = ripple_add(term0, term1, lane % 2 == 1);
        assign high_pair = ripple_add(term2, term3, lane / 2 == 1);
        assign total = ripple_add(low_pair, high_pair, (lane % 2) != (lane / 2));
        assign output_next[19*lane +: 19] = total[18:0];
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        output_valid <= 1'b0;
    else
        output_valid <= column_valid & ~search_abort;
end

always @(posedge clk) begin
    outputs <= output_next;
    output_step <= column_step;
end

// Key each output by magnitude, then lower h, then lower t
// A key is {sign, |F|, not h, not t}. |F| stays below 2^18 and every key differs, so the largest
// is the decision.
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_key
        wire [18:0] value;
        wire [19:0] size;
        wire        hypothesis;
        wire        high;

        assign value = outputs[19*lane +: 19];
        assign size = ripple_add({1'b0, value ^ {19{value[18]}}}, 20'd0, value[18]);
        assign hypothesis = (lane % 2 == 1);
        assign high = (lane / 2 == 1);
        assign key_next[25*lane +: 25] = {value[18], size[17:0], ~hypothesis, ~output_step, ~high};
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        key_valid <= 1'b0;
    else
        key_valid <= output_valid & ~search_abort;
end

always @(posedge clk) begin
    keys <= key_next;
end

// Order each pair of candidates
assign first_over_second = key_above(keys[24:0], keys[49:25]);
assign third_over_fourth = key_above(keys[74:50], keys[99:75]);

always @(posedge clk) begin
    if (!rst_n)
        pair_valid <= 1'b0;
    else
        pair_valid <= key_valid & ~search_abort;
end

always @(posedge clk) begin
    pairs[24:0] <= first_over_second ? keys[24:0] : keys[49:25];
    pairs[49:25] <= first_over_second ? keys[49:25] : keys[24:0];
    pairs[74:50] <= third_over_fourth ? keys[74:50] : keys[99:75];
    pairs[99:75] <= third_over_fourth ? keys[99:75] : keys[74:50];
end

// Merge the two ordered pairs into the top two
assign pair_a_top = pairs[24:0];
assign pair_a_second = pairs[49:25];
assign pair_b_top = pairs[74:50];
assign pair_b_second = pairs[99:75];

always @(posedge clk) begin
    if (!rst_n)
        merge_valid <= 1'b0;
    else
        merge_valid <= pair_valid & ~search_abort;
end

always @(posedge clk) begin
    if (key_above(pair_a_top, pair_b_top)) begin
        merge_top <= pair_a_top;
        merge_second <= key_above(pair_a_second, pair_b_top) ? pair_a_second : pair_b_top;
    end else begin
        merge_top <= pair_b_top;
        merge_second <= key_above(pair_a_top, pair_b_second) ? pair_a_top : pair_b_second;
    end
end

function key_above;
    input [24:0] left;
    input [24:0] right;
    begin
        key_above = (left[23:0] > right[23:0]);
    end
endfunction

// Keep the top two over all steps
plhd_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (start | merge_valid),
    .test_enable (test_scan_mode),
    .gated_clk   (best_clk)
);

always @(posedge best_clk) begin
    if (start) begin
        best <= 25'd0;
        runner <= 25'd0;
    end else begin
        if (key_above(merge_top, best)) begin
            best <= merge_top;
            runner <= key_above(best, merge_second) ? best : merge_second;
        end else begin
            runner <= key_above(runner, merge_top) ? runner : merge_top;
        end
    end
end

// Decode the winner once the last step has merged
// The key's low bits are not t = {s, v, high} and b1 is t[0]. The gap stays below 2^18, so the
// margin never reaches its limit of 4095.
always @(posedge clk) begin
    if (!rst_n)
        finish <= 1'b0;
    else
        finish <= merge_valid & ~pair_valid & ~search_abort;
end

assign gap = best[23:6] - runner[23:6];

plhd_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (test_scan_mode),
    .gated_clk   (code_clk)
);

always @(posedge code_clk) begin
    code <= {~best[0], ~best[1], ~best[2], ~best[3], ~best[4], best[24], ~best[5]};
    margin <= gap[17:6];
end

endmodule
