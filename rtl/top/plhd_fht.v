// PLS decoder
module plhd_fht (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         search_abort,
    input  wire         start,
    input  wire [959:0] lambda,
    output reg  [6:0]   code,
    output reg  [11:0]  margin
);

reg          running;
reg  [3:0]   walsh_index;

reg          partial_valid;
reg  [3:0]   partial_index;
wire [271:0] partial_next;
reg  [271:0] partial;

reg          half_valid;
reg  [3:0]   half_index;
wire [75:0]  half_next;
reg  [75:0]  half;

reg          full_valid;
reg  [3:0]   full_index;
reg  [19:0]  even_low;
reg  [19:0]  even_high;
reg  [19:0]  odd_low;
reg  [19:0]  odd_high;

reg          output_valid;
reg  [3:0]   output_index;
reg  [83:0]  outputs;

reg          key_valid;
wire [107:0] key_next;
reg  [107:0] keys;

reg          pair_valid;
reg  [107:0] pairs;
wire         first_over_second;
wire         third_over_fourth;

reg          merge_valid;
reg  [26:0]  merge_top;
reg  [26:0]  merge_second;
wire [26:0]  pair_a_top;
wire [26:0]  pair_a_second;
wire [26:0]  pair_b_top;
wire [26:0]  pair_b_second;

reg  [26:0]  best;
reg  [26:0]  runner;
reg          finish;
wire [20:0]  gap;

// Step through t = 0..15, each step giving t and t + 16 of both hypotheses
always @(posedge clk) begin
    if (!rst_n)
        running <= 1'b0;
    else if (search_abort)
        running <= 1'b0;
    else if (start)
        running <= 1'b1;
    else if (walsh_index == 4'd15)
        running <= 1'b0;
end

always @(posedge clk) begin
    if (start)
        walsh_index <= 4'd0;
    else if (running)
        walsh_index <= walsh_index + 4'd1;
end

// Sum the 16 inputs of each quarter transform in groups of four
// The quarters take the even soft bits 0..30 and 32..62 and the odd soft bits 1..31 and 33..63.
// An input with odd parity of i & t enters as its complement, and the missing ones are added later.
genvar tree;
genvar group;
generate
    for (tree = 0; tree < 4; tree = tree + 1) begin : g_tree
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire [16:0] term0;
            wire [16:0] term1;
            wire [16:0] term2;
            wire [16:0] term3;

            assign term0 = fht_term(lambda, tree, 4*group, walsh_index);
            assign term1 = fht_term(lambda, tree, 4*group+1, walsh_index);
            assign term2 = fht_term(lambda, tree, 4*group+2, walsh_index);
            assign term3 = fht_term(lambda, tree, 4*group+3, walsh_index);
            assign partial_next[68*tree+17*group +: 17] = term0 + term1 + term2 + term3;
        end
    end
endgenerate

// Input i of a quarter transform at step t, sign-extended and complemented when negative
function [16:0] fht_term;
    input [959:0] values;
    input integer quarter;
    input integer item;
    input [3:0]   step;
    reg   [14:0]  value;
    reg           negative;
    begin
        value = values[15*(2*item + 32*(quarter/2) + (quarter%2)) +: 15];
        negative = ^(item[3:0] & step);
        fht_term = {{2{value[14]}}, value} ^ {17{negative}};
    end
endfunction

always @(posedge clk) begin
    if (!rst_n)
        partial_valid <= 1'b0;
    else
        partial_valid <= running & ~search_abort;
end

always @(posedge clk) begin
    partial <= partial_next;
    partial_index <= walsh_index;
end

// Finish each quarter transform
// For t > 0, eight of the sixteen inputs were complemented, so 8 is added back.
generate
    for (tree = 0; tree < 4; tree = tree + 1) begin : g_half
        wire [18:0] group0;
        wire [18:0] group1;
        wire [18:0] group2;
        wire [18:0] group3;

        assign group0 = {{2{partial[68*tree+16]}}, partial[68*tree +: 17]};
        assign group1 = {{2{partial[68*tree+33]}}, partial[68*tree+17 +: 17]};
        assign group2 = {{2{partial[68*tree+50]}}, partial[68*tree+34 +: 17]};
        assign group3 = {{2{partial[68*tree+67]}}, partial[68*tree+51 +: 17]};
        assign half_next[19*tree +: 19] = group0 + group1 + group2 + group3 + ((partial_index != 4'd0) ? 19'd8 : 19'd0);
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        half_valid <= 1'b0;
    else
        half_valid <= partial_valid & ~search_abort;
end

always @(posedge clk) begin
    half <= half_next;
    half_index <= partial_index;
end

// Join the quarters into the two 32-point transforms at t and t + 16
always @(posedge clk) begin
    if (!rst_n)
        full_valid <= 1'b0;
    else
        full_valid <= half_valid & ~search_abort;
end

always @(posedge clk) begin
    even_low <= {half[18], half[18:0]} + {half[56], half[56:38]};
    even_high <= {half[18], half[18:0]} - {half[56], half[56:38]};
    odd_low <= {half[37], half[37:19]} + {half[75], half[75:57]};
    odd_high <= {half[37], half[37:19]} - {half[75], half[75:57]};
    full_index <= half_index;
end

// Form F(h, t) = A(t) +- B(t) for both hypotheses of b7
always @(posedge clk) begin
    if (!rst_n)
        output_valid <= 1'b0;
    else
        output_valid <= full_valid & ~search_abort;
end

always @(posedge clk) begin
    outputs[20:0] <= {even_low[19], even_low} + {odd_low[19], odd_low};
    outputs[41:21] <= {even_low[19], even_low} - {odd_low[19], odd_low};
    outputs[62:42] <= {even_high[19], even_high} + {odd_high[19], odd_high};
    outputs[83:63] <= {even_high[19], even_high} - {odd_high[19], odd_high};
    output_index <= full_index;
end

// Key each output by magnitude, then lower h, then lower t
// A key is {sign, |F|, not h, not t}. Every key differs, so the largest is the decision.
generate
    for (group = 0; group < 4; group = group + 1) begin : g_key
        wire [20:0] value;
        wire [20:0] size;
        wire        hypothesis;
        wire        high;

        assign value = outputs[21*group +: 21];
        assign size = value[20] ? 21'd0 - value : value;
        assign hypothesis = ((group % 2) == 1);
        assign high = ((group / 2) == 1);
        assign key_next[27*group +: 27] = {value[20], size[19:0], ~hypothesis, ~high, ~output_index};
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
assign first_over_second = (keys[25:0] > keys[52:27]);
assign third_over_fourth = (keys[79:54] > keys[106:81]);

always @(posedge clk) begin
    if (!rst_n)
        pair_valid <= 1'b0;
    else
        pair_valid <= key_valid & ~search_abort;
end

always @(posedge clk) begin
    pairs[26:0] <= first_over_second ? keys[26:0] : keys[53:27];
    pairs[53:27] <= first_over_second ? keys[53:27] : keys[26:0];
    pairs[80:54] <= third_over_fourth ? keys[80:54] : keys[107:81];
    pairs[107:81] <= third_over_fourth ? keys[107:81] : keys[80:54];
end

// Merge the two ordered pairs into the top two
assign pair_a_top = pairs[26:0];
assign pair_a_second = pairs[53:27];
assign pair_b_top = pairs[80:54];
assign pair_b_second = pairs[107:81];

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
    input [26:0] left;
    input [26:0] right;
    begin
        key_above = (left[25:0] > right[25:0]);
    end
endfunction

// Keep the top two over all steps
always @(posedge clk) begin
    if (start) begin
        best <= 27'd0;
        runner <= 27'd0;
    end else if (merge_valid) begin
        if (key_above(merge_top, best)) begin
            best <= merge_top;
            runner <= key_above(best, merge_second) ? best : merge_second;
        end else begin
            runner <= key_above(runner, merge_top) ? runner : merge_top;
        end
    end
end

// Decode the winner once the last step has merged
always @(posedge clk) begin
    if (!rst_n)
        finish <= 1'b0;
    else
        finish <= merge_valid & ~pair_valid & ~search_abort;
end

assign gap = {1'b0, best[25:6]} - {1'b0, runner[25:6]};

always @(posedge clk) begin
    if (finish) begin
        code <= {~best[0], ~best[1], ~best[2], ~best[3], ~best[4], best[26], ~best[5]};
        margin <= (gap[20:18] != 3'd0) ? 12'hFFF : gap[17:6];
    end
end

endmodule
