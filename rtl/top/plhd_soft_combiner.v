// Soft-bit combiner
module plhd_soft_combiner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         search_abort,
    input  wire [1:0]   next_copy,
    input  wire         u_valid,
    input  wire [22:0]  u_tags,
    input  wire [3:0]   u_mask,
    input  wire [71:0]  u_data,
    output reg          lambda_ready,
    output wire [959:0] lambda
);

wire [7:0]  u_position;
wire        u_pls;
wire [1:0]  u_copy;
wire        u_first;
wire        u_last;
wire        u_opening;
wire        u_final;
wire [7:0]  u_signs;

reg         sof_valid;
reg  [1:0]  sof_copy;
reg         sof_first;
reg         sof_last;
reg  [11:0] sof_sum_i;
reg  [11:0] sof_sum_q;
wire [79:0] sof_terms_i;
wire [79:0] sof_terms_q;
wire [7:0]  sof_negate_i;
wire [7:0]  sof_negate_q;
wire [3:0]  sof_carry_i;
wire [3:0]  sof_carry_q;
reg  [14:0] weight_sum_i;
reg  [14:0] weight_sum_q;
wire [14:0] weight_next_i;
wire [14:0] weight_next_q;
reg  [39:0] weight_i;
reg  [39:0] weight_q;
reg  [9:0]  copy_weight_i;
reg  [9:0]  copy_weight_q;

wire [7:0]  lane_negate;
reg         product_valid;
reg  [7:0]  product_position;
reg  [7:0]  product_negate;
reg  [3:0]  product_mask;
reg         product_opening;
reg         product_final;

reg         soft_valid;
reg  [7:0]  soft_position;
reg  [7:0]  soft_negate;
reg  [3:0]  soft_mask;
reg         soft_opening;
reg         soft_final;
wire [95:0] soft_data;

wire [51:0] soft_bits;
wire [3:0]  route_enable;
wire [63:0] route_row;
wire [51:0] route_value;
reg         bit_valid;
reg         bit_opening;
reg         bit_final;

integer     copy;

assign u_position = u_tags[7:0];
assign u_pls = u_tags[8];
assign u_copy = u_tags[10:9];
assign u_first = u_tags[11];
assign u_last = u_tags[12];
assign u_opening = u_tags[13];
assign u_final = u_tags[14];
assign u_signs = u_tags[22:15];

// Weight each SOF symbol by the conjugate of its known value
// With s = sign (1+j) for odd m and sign (-1+j) for even m, each part of u conj(s) is +-u_i +-u_q.
// All eight terms of a word go into one sum, a negated term as its complement plus a carry.
genvar part;
generate
    for (part = 0; part < 4; part = part + 1) begin : g_sof
        wire [9:0] wide_i;
        wire [9:0] wide_q;
        wire       odd_m;
        wire       sign;
        wire [3:0] negate;

        assign wide_i = {u_data[18*part+8], u_data[18*part +: 9]};
        assign wide_q = {u_data[18*part+17], u_data[18*part+9 +: 9]};
        assign odd_m = u_signs[2*part];
        assign sign = u_signs[2*part+1];

        // Signs of u_i and u_q in the real part, then in the imaginary part
        assign negate[0] = u_mask[part] & (sign ^ ~odd_m);
        assign negate[1] = u_mask[part] & sign;
        assign negate[2] = u_mask[part] & ~sign;
        assign negate[3] = u_mask[part] & (sign ^ ~odd_m);

        assign sof_terms_i[20*part +: 20] = u_mask[part] ? {wide_q ^ {10{negate[1]}}, wide_i ^ {10{negate[0]}}} : 20'd0;
        assign sof_terms_q[20*part +: 20] = u_mask[part] ? {wide_q ^ {10{negate[3]}}, wide_i ^ {10{negate[2]}}} : 20'd0;
        assign sof_negate_i[2*part +: 2] = negate[1:0];
        assign sof_negate_q[2*part +: 2] = negate[3:2];
    end
endgenerate

assign sof_carry_i = count8(sof_negate_i);
assign sof_carry_q = count8(sof_negate_q);

always @(posedge clk) begin
    if (!rst_n)
        sof_valid <= 1'b0;
    else
        sof_valid <= u_valid & ~u_pls & ~search_abort;
end

always @(posedge clk) begin
    sof_copy <= u_copy;
    sof_first <= u_first;
    sof_last <= u_last;
    sof_sum_i <= sum8(sof_terms_i) + {8'd0, sof_carry_i};
    sof_sum_q <= sum8(sof_terms_q) + {8'd0, sof_carry_q};
end

// Sum eight 10-bit signed terms
function [11:0] sum8;
    input [79:0] terms;
    integer      item;
    begin
        sum8 = 12'd0;
        for (item = 0; item < 8; item = item + 1)
            sum8 = sum8 + {{2{terms[10*item+9]}}, terms[10*item +: 10]};
    end
endfunction

// Count the set bits of an 8-bit vector
function [3:0] count8;
    input [7:0] bits;
    integer     item;
    begin
        count8 = 4'd0;
        for (item = 0; item < 8; item = item + 1)
            count8 = count8 + {3'd0, bits[item]};
    end
endfunction

// Sum the copy's SOF weight and keep w >>> 5 for its PLS symbols
assign weight_next_i = (sof_first ? 15'd0 : weight_sum_i) + {{3{sof_sum_i[11]}}, sof_sum_i};
assign weight_next_q = (sof_first ? 15'd0 : weight_sum_q) + {{3{sof_sum_q[11]}}, sof_sum_q};

always @(posedge clk) begin
    if (sof_valid) begin
        weight_sum_i <= weight_next_i;
        weight_sum_q <= weight_next_q;
    end
end

always @(posedge clk) begin
    for (copy = 0; copy < 4; copy = copy + 1) begin
        if (sof_valid && sof_last && sof_copy == copy[1:0]) begin
            weight_i[10*copy +: 10] <= weight_next_i[14:5];
            weight_q[10*copy +: 10] <= weight_next_q[14:5];
        end
    end
end

// Select the weight of the next word's copy a cycle ahead, off the multiplier path
always @(posedge clk) begin
    copy_weight_i <= weight_i[10*next_copy +: 10];
    copy_weight_q <= weight_q[10*next_copy +: 10];
end

// Remove the phase of each PLS symbol with the copy's weight
// v = (u conj(w')) >>> 6 stays within 18 bits before the shift.
generate
    for (part = 0; part < 4; part = part + 1) begin : g_soft
        wire signed [8:0]  symbol_i;
        wire signed [8:0]  symbol_q;
        wire signed [9:0]  factor_i;
        wire signed [9:0]  factor_q;
        reg  signed [18:0] i_by_i;
        reg  signed [18:0] q_by_q;
        reg  signed [18:0] q_by_i;
        reg  signed [18:0] i_by_q;
        wire        [18:0] product_i;
        wire        [18:0] product_q;
        reg         [11:0] value_i;
        reg         [11:0] value_q;

        assign symbol_i = u_data[18*part +: 9];
        assign symbol_q = u_data[18*part+9 +: 9];
        assign factor_i = copy_weight_i;
        assign factor_q = copy_weight_q;

        always @(posedge clk) begin
            i_by_i <= symbol_i * factor_i;
            q_by_q <= symbol_q * factor_q;
            q_by_i <= symbol_q * factor_i;
            i_by_q <= symbol_i * factor_q;
        end

        assign product_i = i_by_i + q_by_q;
        assign product_q = q_by_i - i_by_q;

        always @(posedge clk) begin
            value_i <= product_i[17:6];
            value_q <= product_q[17:6];
        end

        assign soft_data[24*part +: 24] = {value_q, value_i};
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        product_valid <= 1'b0;
    else
        product_valid <= u_valid & u_pls & ~search_abort;
end

// Signs of the soft-bit terms
// Odd m gives v_i + v_q and even m gives v_q - v_i, then the scrambling bit sets the sign.
generate
    for (part = 0; part < 4; part = part + 1) begin : g_sign
        assign lane_negate[2*part+1] = u_signs[2*part+1];
        assign lane_negate[2*part] = u_signs[2*part+1] ^ ~u_signs[2*part];
    end
endgenerate

always @(posedge clk) begin
    product_position <= u_position;
    product_negate <= lane_negate;
    product_mask <= u_mask;
    product_opening <= u_opening;
    product_final <= u_final;
end

always @(posedge clk) begin
    if (!rst_n)
        soft_valid <= 1'b0;
    else
        soft_valid <= product_valid & ~search_abort;
end

always @(posedge clk) begin
    soft_position <= product_position;
    soft_negate <= product_negate;
    soft_mask <= product_mask;
    soft_opening <= product_opening;
    soft_final <= product_final;
end

// Form the descrambled soft bit
generate
    for (part = 0; part < 4; part = part + 1) begin : g_bit
        wire        negate_q;
        wire        negate_i;
        wire [12:0] term_i;
        wire [12:0] term_q;

        assign negate_q = soft_negate[2*part+1];
        assign negate_i = soft_negate[2*part];
        assign term_i = {soft_data[24*part+11], soft_data[24*part +: 12]} ^ {13{negate_i}};
        assign term_q = {soft_data[24*part+23], soft_data[24*part+12 +: 12]} ^ {13{negate_q}};
        assign soft_bits[13*part +: 13] = term_i + term_q + {12'd0, negate_i} + {12'd0, negate_q};
    end
endgenerate

// Route each soft bit to the bank of its k mod 4
genvar bank;
genvar entry;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_route
        wire [1:0] source;
        wire [7:0] index;
        reg        enable;
        reg [15:0] row;
        reg [12:0] value;

        assign source = bank - soft_position[1:0];
        assign index = soft_position + {6'd0, source};

        always @(posedge clk) begin
            if (!rst_n)
                enable <= 1'b0;
            else
                enable <= soft_valid & soft_mask[source] & ~search_abort;
        end

        always @(posedge clk) begin
            row <= 16'd1 << index[5:2];
            value <= soft_bits[13*source +: 13];
        end

        assign route_enable[bank] = enable;
        assign route_row[16*bank +: 16] = row;
        assign route_value[13*bank +: 13] = value;
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        bit_valid <= 1'b0;
    else
        bit_valid <= soft_valid & ~search_abort;
end

always @(posedge clk) begin
    bit_opening <= soft_opening;
    bit_final <= soft_final;
end

// Accumulate over the copies, one bank per k mod 4
// The first admitted copy writes its soft bits, which clears what the last job left.
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        wire        enable;
        wire [15:0] row;
        wire [12:0] soft_bit;
        reg  [239:0] selected;
        reg  [14:0] old_value;
        wire [14:0] new_value;
        integer     scan;
        integer     width;

        assign enable = route_enable[bank];
        assign row = route_row[16*bank +: 16];
        assign soft_bit = route_value[13*bank +: 13];

        // Read the addressed total through a one-hot AND-OR selection, ORed as a balanced tree
        always @(*) begin
            for (scan = 0; scan < 16; scan = scan + 1)
                selected[15*scan +: 15] = lambda[15*(4*scan+bank) +: 15] & {15{row[scan]}};
            for (width = 8; width >= 1; width = width / 2)
                for (scan = 0; scan < width; scan = scan + 1)
                    selected[15*scan +: 15] = selected[15*scan +: 15] | selected[15*(scan+width) +: 15];
            old_value = selected[14:0];
        end

        assign new_value = (bit_opening ? 15'd0 : old_value) + {{2{soft_bit[12]}}, soft_bit};

        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            reg [14:0] total;

            always @(posedge clk) begin
                if (enable && row[entry])
                    total <= new_value;
            end

            assign lambda[15*(4*entry+bank) +: 15] = total;
        end
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n)
        lambda_ready <= 1'b0;
    else
        lambda_ready <= bit_valid & bit_final & ~search_abort;
end

endmodule
