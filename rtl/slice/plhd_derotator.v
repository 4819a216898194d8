// Carrier derotation
module plhd_derotator (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              valid_in,
    input  wire signed [7:0] sym_i,
    input  wire signed [7:0] sym_q,
    input  wire       [15:0] center,
    output reg               valid_out,
    output reg  signed [8:0] z_i,
    output reg  signed [8:0] z_q
);

reg        [15:0] phase;
wire       [15:0] next_phase;
reg  signed [7:0] phase_cos;
reg  signed [7:0] phase_sin;

reg               product_valid;
reg signed [15:0] i_cos;
reg signed [15:0] q_sin;
reg signed [15:0] q_cos;
reg signed [15:0] i_sin;
wire signed [16:0] rotated_i;
wire signed [16:0] rotated_q;

// round(127 sin(2 pi a / 256))
function signed [7:0] sine;
    input [7:0] angle;
    begin
        case (angle)
            8'd0: sine = 8'sd0;
            8'd1: sine = 8'sd3;
            8'd2: sine = 8'sd6;
            8'd3: sine = 8'sd9;
            8'd4: sine = 8'sd12;
            8'd5: sine = 8'sd16;
            8'd6: sine = 8'sd19;
            8'd7: sine = 8'sd22;
            8'd8: sine = 8'sd25;
            8'd9: sine = 8'sd28;
            8'd10: sine = 8'sd31;
            8'd11: sine = 8'sd34;
            8'd12: sine = 8'sd37;
            8'd13: sine = 8'sd40;
            8'd14: sine = 8'sd43;
            8'd15: sine = 8'sd46;
            8'd16: sine = 8'sd49;
            8'd17: sine = 8'sd51;
            8'd18: sine = 8'sd54;
            8'd19: sine = 8'sd57;
            8'd20: sine = 8'sd60;
            8'd21: sine = 8'sd63;
            8'd22: sine = 8'sd65;
            8'd23: sine = 8'sd68;
            8'd24: sine = 8'sd71;
            8'd25: sine = 8'sd73;
            8'd26: sine = 8'sd76;
            8'd27: sine = 8'sd78;
            8'd28: sine = 8'sd81;
            8'd29: sine = 8'sd83;
            8'd30: sine = 8'sd85;
            8'd31: sine = 8'sd88;
            8'd32: sine = 8'sd90;
            8'd33: sine = 8'sd92;
            8'd34: sine = 8'sd94;
            8'd35: sine = 8'sd96;
            8'd36: sine = 8'sd98;
            8'd37: sine = 8'sd100;
            8'd38: sine = 8'sd102;
            8'd39: sine = 8'sd104;
            8'd40: sine = 8'sd106;
            8'd41: sine = 8'sd107;
            8'd42: sine = 8'sd109;
            8'd43: sine = 8'sd111;
            8'd44: sine = 8'sd112;
            8'd45: sine = 8'sd113;
            8'd46: sine = 8'sd115;
            8'd47: sine = 8'sd116;
            8'd48: sine = 8'sd117;
            8'd49: sine = 8'sd118;
            8'd50: sine = 8'sd120;
            8'd51: sine = 8'sd121;
            8'd52: sine = 8'sd122;
            8'd53: sine = 8'sd122;
            8'd54: sine = 8'sd123;
            8'd55: sine = 8'sd124;
            8'd56: sine = 8'sd125;
            8'd57: sine = 8'sd125;
            8'd58: sine = 8'sd126;
            8'd59: sine = 8'sd126;
            8'd60: sine = 8'sd126;
            8'd61: sine = 8'sd127;
            8'd62: sine = 8'sd127;
            8'd63: sine = 8'sd127;
            8'd64: sine = 8'sd127;
            8'd65: sine = 8'sd127;
            8'd66: sine = 8'sd127;
            8'd67: sine = 8'sd127;
            8'd68: sine = 8'sd126;
            8'd69: sine = 8'sd126;
            8'd70: sine = 8'sd126;
            8'd71: sine = 8'sd125;
            8'd72: sine = 8'sd125;
            8'd73: sine = 8'sd124;
            8'd74: sine = 8'sd123;
            8'd75: sine = 8'sd122;
            8'd76: sine = 8'sd122;
            8'd77: sine = 8'sd121;
            8'd78: sine = 8'sd120;
            8'd79: sine = 8'sd118;
            8'd80: sine = 8'sd117;
            8'd81: sine = 8'sd116;
            8'd82: sine = 8'sd115;
            8'd83: sine = 8'sd113;
            8'd84: sine = 8'sd112;
            8'd85: sine = 8'sd111;
            8'd86: sine = 8'sd109;
            8'd87: sine = 8'sd107;
            8'd88: sine = 8'sd106;
            8'd89: sine = 8'sd104;
            8'd90: sine = 8'sd102;
            8'd91: sine = 8'sd100;
            8'd92: sine = 8'sd98;
            8'd93: sine = 8'sd96;
            8'd94: sine = 8'sd94;
            8'd95: sine = 8'sd92;
            8'd96: sine = 8'sd90;
            8'd97: sine = 8'sd88;
            8'd98: sine = 8'sd85;
            8'd99: sine = 8'sd83;
            8'd100: sine = 8'sd81;
            8'd101: sine = 8'sd78;
            8'd102: sine = 8'sd76;
            8'd103: sine = 8'sd73;
            8'd104: sine = 8'sd71;
            8'd105: sine = 8'sd68;
            8'd106: sine = 8'sd65;
            8'd107: sine = 8'sd63;
            8'd108: sine = 8'sd60;
            8'd109: sine = 8'sd57;
            8'd110: sine = 8'sd54;
            8'd111: sine = 8'sd51;
            8'd112: sine = 8'sd49;
            8'd113: sine = 8'sd46;
            8'd114: sine = 8'sd43;
            8'd115: sine = 8'sd40;
            8'd116: sine = 8'sd37;
            8'd117: sine = 8'sd34;
            8'd118: sine = 8'sd31;
            8'd119: sine = 8'sd28;
            8'd120: sine = 8'sd25;
            8'd121: sine = 8'sd22;
            8'd122: sine = 8'sd19;
            8'd123: sine = 8'sd16;
            8'd124: sine = 8'sd12;
            8'd125: sine = 8'sd9;
            8'd126: sine = 8'sd6;
            8'd127: sine = 8'sd3;
            8'd128: sine = 8'sd0;
            8'd129: sine = -8'sd3;
            8'd130: sine = -8'sd6;
            8'd131: sine = -8'sd9;
            8'd132: sine = -8'sd12;
            8'd133: sine = -8'sd16;
            8'd134: sine = -8'sd19;
            8'd135: sine = -8'sd22;
            8'd136: sine = -8'sd25;
            8'd137: sine = -8'sd28;
            8'd138: sine = -8'sd31;
            8'd139: sine = -8'sd34;
            8'd140: sine = -8'sd37;
            8'd141: sine = -8'sd40;
            8'd142: sine = -8'sd43;
            8'd143: sine = -8'sd46;
            8'd144: sine = -8'sd49;
            8'd145: sine = -8'sd51;
            8'd146: sine = -8'sd54;
            8'd147: sine = -8'sd57;
            8'd148: sine = -8'sd60;
            8'd149: sine = -8'sd63;
            8'd150: sine = -8'sd65;
            8'd151: sine = -8'sd68;
            8'd152: sine = -8'sd71;
            8'd153: sine = -8'sd73;
            8'd154: sine = -8'sd76;
            8'd155: sine = -8'sd78;
            8'd156: sine = -8'sd81;
            8'd157: sine = -8'sd83;
            8'd158: sine = -8'sd85;
            8'd159: sine = -8'sd88;
            8'd160: sine = -8'sd90;
            8'd161: sine = -8'sd92;
            8'd162: sine = -8'sd94;
            8'd163: sine = -8'sd96;
            8'd164: sine = -8'sd98;
            8'd165: sine = -8'sd100;
            8'd166: sine = -8'sd102;
            8'd167: sine = -8'sd104;
            8'd168: sine = -8'sd106;
            8'd169: sine = -8'sd107;
            8'd170: sine = -8'sd109;
            8'd171: sine = -8'sd111;
            8'd172: sine = -8'sd112;
            8'd173: sine = -8'sd113;
            8'd174: sine = -8'sd115;
            8'd175: sine = -8'sd116;
            8'd176: sine = -8'sd117;
            8'd177: sine = -8'sd118;
            8'd178: sine = -8'sd120;
            8'd179: sine = -8'sd121;
            8'd180: sine = -8'sd122;
            8'd181: sine = -8'sd122;
            8'd182: sine = -8'sd123;
            8'd183: sine = -8'sd124;
            8'd184: sine = -8'sd125;
            8'd185: sine = -8'sd125;
            8'd186: sine = -8'sd126;
            8'd187: sine = -8'sd126;
            8'd188: sine = -8'sd126;
            8'd189: sine = -8'sd127;
            8'd190: sine = -8'sd127;
            8'd191: sine = -8'sd127;
            8'd192: sine = -8'sd127;
            8'd193: sine = -8'sd127;
            8'd194: sine = -8'sd127;
            8'd195: sine = -8'sd127;
            8'd196: sine = -8'sd126;
            8'd197: sine = -8'sd126;
            8'd198: sine = -8'sd126;
            8'd199: sine = -8'sd125;
            8'd200: sine = -8'sd125;
            8'd201: sine = -8'sd124;
            8'd202: sine = -8'sd123;
            8'd203: sine = -8'sd122;
            8'd204: sine = -8'sd122;
            8'd205: sine = -8'sd121;
            8'd206: sine = -8'sd120;
            8'd207: sine = -8'sd118;
            8'd208: sine = -8'sd117;
            8'd209: sine = -8'sd116;
            8'd210: sine = -8'sd115;
            8'd211: sine = -8'sd113;
            8'd212: sine = -8'sd112;
            8'd213: sine = -8'sd111;
            8'd214: sine = -8'sd109;
            8'd215: sine = -8'sd107;
            8'd216: sine = -8'sd106;
            8'd217: sine = -8'sd104;
            8'd218: sine = -8'sd102;
            8'd219: sine = -8'sd100;
            8'd220: sine = -8'sd98;
            8'd221: sine = -8'sd96;
            8'd222: sine = -8'sd94;
            8'd223: sine = -8'sd92;
            8'd224: sine = -8'sd90;
            8'd225: sine = -8'sd88;
            8'd226: sine = -8'sd85;
            8'd227: sine = -8'sd83;
            8'd228: sine = -8'sd81;
            8'd229: sine = -8'sd78;
            8'd230: sine = -8'sd76;
            8'd231: sine = -8'sd73;
            8'd232: sine = -8'sd71;
            8'd233: sine = -8'sd68;
            8'd234: sine = -8'sd65;
            8'd235: sine = -8'sd63;
            8'd236: sine = -8'sd60;
            8'd237: sine = -8'sd57;
            8'd238: sine = -8'sd54;
            8'd239: sine = -8'sd51;
            8'd240: sine = -8'sd49;
            8'd241: sine = -8'sd46;
            8'd242: sine = -8'sd43;
            8'd243: sine = -8'sd40;
            8'd244: sine = -8'sd37;
            8'd245: sine = -8'sd34;
            8'd246: sine = -8'sd31;
            8'd247: sine = -8'sd28;
            8'd248: sine = -8'sd25;
            8'd249: sine = -8'sd22;
            8'd250: sine = -8'sd19;
            8'd251: sine = -8'sd16;
            8'd252: sine = -8'sd12;
            8'd253: sine = -8'sd9;
            8'd254: sine = -8'sd6;
            8'd255: sine = -8'sd3;
            default: sine = 8'sd0;
        endcase
    end
endfunction

// Step the oscillator on every valid symbol
// The table is looked up for the next phase, so cosine and sine are ready in a
// register when the next symbol arrives.
assign next_phase = phase + center;

always @(posedge clk) begin
    if (!rst_n) begin
        phase <= 16'd0;
        phase_cos <= 8'sd127;
        phase_sin <= 8'sd0;
    end else if (valid_in) begin
        phase <= next_phase;
        phase_cos <= sine(next_phase[15:8] + 8'd64);
        phase_sin <= sine(next_phase[15:8]);
    end
end

// Multiply by cosine and sine
always @(posedge clk) begin
    if (!rst_n)
        product_valid <= 1'b0;
    else
        product_valid <= valid_in;
end

always @(posedge clk) begin
    i_cos <= sym_i * phase_cos;
    q_sin <= sym_q * phase_sin;
    q_cos <= sym_q * phase_cos;
    i_sin <= sym_i * phase_sin;
end

// Rotate by the conjugate phase
assign rotated_i = i_cos + q_sin;
assign rotated_q = q_cos - i_sin;

always @(posedge clk) begin
    if (!rst_n)
        valid_out <= 1'b0;
    else
        valid_out <= product_valid;
end

always @(posedge clk) begin
    z_i <= rotated_i[15:7];
    z_q <= rotated_q[15:7];
end

endmodule
