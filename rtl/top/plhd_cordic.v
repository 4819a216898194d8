// Frequency estimator
module plhd_cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        search_abort,
    input  wire        in_valid,
    input  wire [1:0]  in_slice,
    input  wire        in_half_turn,
    input  wire [22:0] in_x,
    input  wire [22:0] in_y,
    input  wire [63:0] cfg_center,
    output reg         est_valid,
    output reg  [23:0] est
);

localparam [23:0] ANGLE_BASE = 24'hB8F8E3;

wire [10:0]  valid_bus;
wire [21:0]  slice_bus;
wire [10:0]  half_bus;
wire [252:0] x_bus;
wire [252:0] y_bus;
wire [219:0] turn_bus;

reg         tail_valid;
reg  [1:0]  tail_slice;
reg  [23:0] tail_angle;
reg         last_valid;
reg  [1:0]  last_slice;
reg  [23:0] last_angle;
reg  [23:0] head_sum;
wire [19:0] head_turns;
wire [19:0] tail_turns;
wire [19:0] last_turns;
wire [15:0] center;
integer     step;

// Twice the angle of step i, atan(2^-i) / (2 pi) * 2^24 rounded
function [23:0] double_angle;
    input integer index;
    begin
        case (index)
            0: double_angle = 24'h400000;
            1: double_angle = 24'h25C80A;
            2: double_angle = 24'h13F670;
            3: double_angle = 24'h0A2224;
            4: double_angle = 24'h05161A;
            5: double_angle = 24'h028BB0;
            6: double_angle = 24'h0145EC;
            7: double_angle = 24'h00A2F8;
            8: double_angle = 24'h00517C;
            9: double_angle = 24'h0028BE;
            10: double_angle = 24'h001460;
            11: double_angle = 24'h000A30;
            12: double_angle = 24'h000518;
            13: double_angle = 24'h00028C;
            14: double_angle = 24'h000146;
            15: double_angle = 24'h0000A2;
            16: double_angle = 24'h000052;
            17: double_angle = 24'h000028;
            18: double_angle = 24'h000014;
            default: double_angle = 24'h00000A;
        endcase
    end
endfunction

assign valid_bus[0] = in_valid;
assign slice_bus[1:0] = in_slice;
assign half_bus[0] = in_half_turn;
assign x_bus[22:0] = in_x;
assign y_bus[22:0] = in_y;
assign turn_bus[19:0] = 20'd0;

// Width of y entering step i, from |y| <= 1.647 * 2^19.5 * 2^-(i-1) + 2i + 2 and one spare bit
// x never decreases and stays below 2^21, so it is kept in 22 bits.
function integer y_width;
    input integer index;
    integer bound;
    integer bits;
    begin
        if (index < 2) begin
            y_width = 23;
        end else begin
            bound = (1221026 >> (index - 1)) + 2 * index + 3;
            bits = 0;
            while ((1 << bits) <= bound)
                bits = bits + 1;
            y_width = (bits + 2 > 23) ? 23 : bits + 2;
        end
    end
endfunction

// Add b to a, or subtract it, as one adder with a carry in
function [22:0] add_or_subtract;
    input [22:0] a;
    input [22:0] b;
    input        subtract;
    reg   [23:0] total;
    begin
        total = {a, 1'b1} + {b ^ {23{subtract}}, subtract};
        add_or_subtract = total[23:1];
    end
endfunction

// Keep the low bits of a value known to fit them, sign-extended
function [22:0] narrow;
    input [22:0]  value;
    input integer width;
    integer       bit_index;
    begin
        narrow = value;
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1)
            if (bit_index >= width)
                narrow[bit_index] = value[width-1];
    end
endfunction

// Rotate towards the x axis, two steps a cycle
// Each stage keeps only the step directions. The angle is summed from them at the end, which
// keeps the angle adders off the x and y paths.
genvar stage;
generate
    for (stage = 0; stage < 10; stage = stage + 1) begin : g_stage
        localparam integer FIRST_WIDTH = y_width(2*stage+1);
        localparam integer SECOND_WIDTH = y_width(2*stage+2);
        wire [22:0] x0;
        wire [22:0] y0;
        wire [22:0] x0_shifted;
        wire [22:0] y0_shifted;
        wire        up0;
        wire [22:0] x1;
        wire [22:0] y1;
        wire [22:0] x1_shifted;
        wire [22:0] y1_shifted;
        wire        up1;
        wire [22:0] x2;
        wire [22:0] y2;
        reg         valid;
        reg  [1:0]  slice;
        reg         half;
        reg  [22:0] x;
        reg  [22:0] y;
        reg  [19:0] turns;

        assign x0 = x_bus[23*stage +: 23];
        assign y0 = y_bus[23*stage +: 23];

        // Step 2s adds y to x when y is not negative
        assign up0 = ~y0[22];
        assign x0_shifted = $signed(x0) >>> (2*stage);
        assign y0_shifted = $signed(y0) >>> (2*stage);
        assign x1 = narrow(add_or_subtract(x0, y0_shifted, ~up0), 22);
        assign y1 = narrow(add_or_subtract(y0, x0_shifted, up0), FIRST_WIDTH);

        // Step 2s+1
        assign up1 = ~y1[22];
        assign x1_shifted = $signed(x1) >>> (2*stage+1);
        assign y1_shifted = $signed(y1) >>> (2*stage+1);
        assign x2 = narrow(add_or_subtract(x1, y1_shifted, ~up1), 22);
        assign y2 = narrow(add_or_subtract(y1, x1_shifted, up1), SECOND_WIDTH);

        always @(posedge clk) begin
            if (!rst_n)
                valid <= 1'b0;
            else
                valid <= valid_bus[stage] & ~search_abort;
        end

        always @(posedge clk) begin
            slice <= slice_bus[2*stage +: 2];
            half <= half_bus[stage];
            x <= x2;
            y <= y2;
            turns <= turn_bus[20*stage +: 20] | ({18'd0, up1, up0} << (2*stage));
        end

        assign valid_bus[stage+1] = valid;
        assign slice_bus[2*stage+2 +: 2] = slice;
        assign half_bus[stage+1] = half;
        assign x_bus[23*stage+23 +: 23] = x;
        assign y_bus[23*stage+23 +: 23] = y;
        assign turn_bus[20*stage+20 +: 20] = turns;
    end
endgenerate

// Sum the angle of the first 16 steps
// z = half turn - sum A(i) + sum 2 A(i) over the steps that added, modulo 2^24.
assign head_turns = turn_bus[179:160];

always @(*) begin
    head_sum = ANGLE_BASE + {half_bus[8], 23'd0};
    for (step = 0; step < 16; step = step + 1)
        head_sum = head_sum + (head_turns[step] ? double_angle(step) : 24'd0);
end

always @(posedge clk) begin
    if (!rst_n)
        tail_valid <= 1'b0;
    else
        tail_valid <= valid_bus[8] & ~search_abort;
end

always @(posedge clk) begin
    tail_slice <= slice_bus[17:16];
    tail_angle <= head_sum;
end

// Add steps 16 and 17
assign tail_turns = turn_bus[199:180];

always @(posedge clk) begin
    if (!rst_n)
        last_valid <= 1'b0;
    else
        last_valid <= tail_valid & ~search_abort;
end

always @(posedge clk) begin
    last_slice <= tail_slice;
    last_angle <= tail_angle + (tail_turns[16] ? double_angle(16) : 24'd0) + (tail_turns[17] ? double_angle(17) : 24'd0);
end

// Add steps 18 and 19 and the band center of the slice
assign last_turns = turn_bus[219:200];
assign center = cfg_center[16*last_slice +: 16];

always @(posedge clk) begin
    if (!rst_n)
        est_valid <= 1'b0;
    else
        est_valid <= last_valid & ~search_abort;
end

always @(posedge clk) begin
    est <= last_angle + (last_turns[18] ? double_angle(18) : 24'd0) + (last_turns[19] ? double_angle(19) : 24'd0) + {center, 8'd0};
end

endmodule
