// Header copy derotation
module plhd_copy_derotator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         search_abort,
    input  wire         lane_valid,
    input  wire [22:0]  lane_tags,
    input  wire [3:0]   lane_mask,
    input  wire [31:0]  lane_phase,
    input  wire [63:0]  read_data,
    output wire [1:0]   next_copy,
    output wire         next_odd,
    output reg          u_valid,
    output reg  [22:0]  u_tags,
    output reg  [3:0]   u_mask,
    output wire [119:0] u_data
);

reg        table_valid;
reg [22:0] table_tags;
reg [3:0]  table_mask;
reg        product_valid;
reg [22:0] product_tags;
reg [3:0]  product_mask;

// First quadrant of round(127 sin(2 pi a / 256))
function [6:0] quarter_sine;
    input [6:0] index;
    begin
        case (index)
            7'd0: quarter_sine = 7'd0;
            7'd1: quarter_sine = 7'd3;
            7'd2: quarter_sine = 7'd6;
            7'd3: quarter_sine = 7'd9;
            7'd4: quarter_sine = 7'd12;
            7'd5: quarter_sine = 7'd16;
            7'd6: quarter_sine = 7'd19;
            7'd7: quarter_sine = 7'd22;
            7'd8: quarter_sine = 7'd25;
            7'd9: quarter_sine = 7'd28;
            7'd10: quarter_sine = 7'd31;
            7'd11: quarter_sine = 7'd34;
            7'd12: quarter_sine = 7'd37;
            7'd13: quarter_sine = 7'd40;
            7'd14: quarter_sine = 7'd43;
            7'd15: quarter_sine = 7'd46;
            7'd16: quarter_sine = 7'd49;
            7'd17: quarter_sine = 7'd51;
            7'd18: quarter_sine = 7'd54;
            7'd19: quarter_sine = 7'd57;
            7'd20: quarter_sine = 7'd60;
            7'd21: quarter_sine = 7'd63;
            7'd22: quarter_sine = 7'd65;
            7'd23: quarter_sine = 7'd68;
            7'd24: quarter_sine = 7'd71;
            7'd25: quarter_sine = 7'd73;
            7'd26: quarter_sine = 7'd76;
            7'd27: quarter_sine = 7'd78;
            7'd28: quarter_sine = 7'd81;
            7'd29: quarter_sine = 7'd83;
            7'd30: quarter_sine = 7'd85;
            7'd31: quarter_sine = 7'd88;
            7'd32: quarter_sine = 7'd90;
            7'd33: quarter_sine = 7'd92;
            7'd34: quarter_sine = 7'd94;
            7'd35: quarter_sine = 7'd96;
            7'd36: quarter_sine = 7'd98;
            7'd37: quarter_sine = 7'd100;
            7'd38: quarter_sine = 7'd102;
            7'd39: quarter_sine = 7'd104;
            7'd40: quarter_sine = 7'd106;
            7'd41: quarter_sine = 7'd107;
            7'd42: quarter_sine = 7'd109;
            7'd43: quarter_sine = 7'd111;
            7'd44: quarter_sine = 7'd112;
            7'd45: quarter_sine = 7'd113;
            7'd46: quarter_sine = 7'd115;
            7'd47: quarter_sine = 7'd116;
            7'd48: quarter_sine = 7'd117;
            7'd49: quarter_sine = 7'd118;
            7'd50: quarter_sine = 7'd120;
            7'd51: quarter_sine = 7'd121;
            7'd52: quarter_sine = 7'd122;
            7'd53: quarter_sine = 7'd122;
            7'd54: quarter_sine = 7'd123;
            7'd55: quarter_sine = 7'd124;
            7'd56: quarter_sine = 7'd125;
            7'd57: quarter_sine = 7'd125;
            7'd58: quarter_sine = 7'd126;
            7'd59: quarter_sine = 7'd126;
            7'd60: quarter_sine = 7'd126;
            7'd61: quarter_sine = 7'd127;
            7'd62: quarter_sine = 7'd127;
            7'd63: quarter_sine = 7'd127;
            7'd64: quarter_sine = 7'd127;
            default: quarter_sine = 7'd0;
        endcase
    end
endfunction

// Add two words and a carry by ripple carry
// The sums after the products have room in their cycle, and a ripple adder takes about half the
// cells of the prefix adder that the flow makes of a plain sum.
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

// Look up the table for each lane, multiply, then sum
always @(posedge clk) begin
    if (!rst_n)
        table_valid <= 1'b0;
    else
        table_valid <= lane_valid & ~search_abort;
end

always @(posedge clk) begin
    table_tags <= lane_tags;
    table_mask <= lane_mask;
end

always @(posedge clk) begin
    if (!rst_n)
        product_valid <= 1'b0;
    else
        product_valid <= table_valid & ~search_abort;
end

always @(posedge clk) begin
    product_tags <= table_tags;
    product_mask <= table_mask;
end

assign next_copy = product_tags[10:9];
assign next_odd = product_tags[15];

always @(posedge clk) begin
    if (!rst_n)
        u_valid <= 1'b0;
    else
        u_valid <= product_valid & ~search_abort;
end

always @(posedge clk) begin
    u_tags <= product_tags;
    u_mask <= product_mask;
end

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        wire        [7:0]  angle;
        wire        [6:0]  sine_index;
        wire        [6:0]  cosine_index;
        wire        [6:0]  sine_size;
        wire        [6:0]  cosine_size;
        reg  signed [7:0]  sine;
        reg  signed [7:0]  cosine;
        wire signed [7:0]  symbol_i;
        wire signed [7:0]  symbol_q;
        reg  signed [15:0] i_cosine;
        reg  signed [15:0] q_sine;
        reg  signed [15:0] q_cosine;
        reg  signed [15:0] i_sine;
        wire        [15:0] rotated_i;
        wire        [15:0] rotated_q;
        wire        [8:0]  part_i;
        wire        [8:0]  part_q;
        wire               odd_m;
        wire        [15:0] sum;
        wire        [15:0] difference;
        reg         [8:0]  pair_x;
        reg         [8:0]  pair_y;
        reg         [5:0]  low_i;
        reg         [5:0]  low_q;

        // Fold the angle into the first quadrant
        assign angle = lane_phase[8*lane +: 8];
        assign sine_index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
        assign cosine_index = angle[6] ? {1'b0, angle[5:0]} : 7'd64 - {1'b0, angle[5:0]};
        assign sine_size = quarter_sine(sine_index);
        assign cosine_size = quarter_sine(cosine_index);

        always @(posedge clk) begin
            sine <= angle[7] ? 8'd0 - {1'b0, sine_size} : {1'b0, sine_size};
            cosine <= (angle[7] ^ angle[6]) ? 8'd0 - {1'b0, cosine_size} : {1'b0, cosine_size};
        end

        // Multiply by cos - j sin, then sum and drop 7 bits
        // The sums stay within 16 bits, so bits 15:7 hold the 9-bit result.
        assign symbol_i = read_data[16*lane +: 8];
        assign symbol_q = read_data[16*lane+8 +: 8];

        always @(posedge clk) begin
            i_cosine <= symbol_i * cosine;
            q_sine <= symbol_q * sine;
            q_cosine <= symbol_q * cosine;
            i_sine <= symbol_i * sine;
        end

        assign rotated_i = ripple_add(i_cosine, q_sine, 1'b0);
        assign rotated_q = ripple_add(q_cosine, ~i_sine, 1'b1);
        assign part_i = rotated_i[15:7];
        assign part_q = rotated_q[15:7];

        // Pair the parts for the weighting, u_q + u_i first for odd m and u_q - u_i first for even m
        // Both sums stay within 9 bits, as |u_i| + |u_q| <= 255 over every symbol and table entry.
        assign odd_m = product_tags[15+2*lane];
        assign sum = ripple_add({7'd0, part_q}, {7'd0, part_i}, 1'b0);
        assign difference = ripple_add({7'd0, part_q}, {7'd0, ~part_i}, 1'b1);

        always @(posedge clk) begin
            pair_x <= odd_m ? sum[8:0] : difference[8:0];
            pair_y <= odd_m ? difference[8:0] : sum[8:0];
            low_i <= part_i[5:0];
            low_q <= part_q[5:0];
        end

        assign u_data[30*lane +: 30] = {low_q, low_i, pair_y, pair_x};
    end
endgenerate

endmodule
