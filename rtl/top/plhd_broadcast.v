// Broadcast pipeline to the slices

module plhd_broadcast (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         sym_valid,
    input  wire [15:0]  sym_data,
    input  wire         win_valid,
    input  wire [9:0]   win_pos,
    input  wire         win_first,
    input  wire         win_last,
    input  wire [15:0]  cfg_center0,
    input  wire [15:0]  cfg_center1,
    input  wire [15:0]  cfg_center2,
    input  wire [15:0]  cfg_center3,
    input  wire         bist_cmd_valid,
    input  wire         bist_cmd_write,
    input  wire         bist_cmd_compare,
    input  wire         bist_cmd_background,
    input  wire         bist_cmd_invert,
    input  wire [7:0]   bist_cmd_addr,
    input  wire         bist_clear,
    output wire [3:0]   slice_reset_n,
    output wire [3:0]   slice_sym_valid,
    output wire [31:0]  slice_sym_i,
    output wire [31:0]  slice_sym_q,
    output wire [3:0]   slice_win_valid,
    output wire [39:0]  slice_win_pos,
    output wire [3:0]   slice_win_first,
    output wire [3:0]   slice_win_last,
    output wire [63:0]  slice_center,
    output wire [3:0]   slice_bist_cmd_valid,
    output wire [3:0]   slice_bist_cmd_write,
    output wire [3:0]   slice_bist_cmd_compare,
    output wire [3:0]   slice_bist_cmd_background,
    output wire [3:0]   slice_bist_cmd_invert,
    output wire [31:0]  slice_bist_cmd_addr,
    output wire [3:0]   slice_bist_clear,
    output wire         history_bist_cmd_valid,
    output wire         history_bist_cmd_write,
    output wire         history_bist_cmd_compare,
    output wire         history_bist_cmd_background,
    output wire         history_bist_cmd_invert,
    output wire [7:0]   history_bist_cmd_addr,
    output wire         history_bist_clear
);

    // Per slice: {center, BIST command, last, first, position, tag valid,
    // symbol, symbol valid, reset}. Every copy starts with its own center, so
    // no bit of one copy repeats the bit below it and width reduction in
    // synthesis cannot fold the copies.
    localparam WIDTH = 61;

    reg [4*WIDTH-1:0] stage1_slice;
    reg [13:0]        stage1_history;
    reg [4*WIDTH-1:0] stage2_slice;
    reg [13:0]        stage2_history;

    wire [13:0] bist_command = {bist_clear, bist_cmd_addr, bist_cmd_invert, bist_cmd_background, bist_cmd_compare, bist_cmd_write, bist_cmd_valid};
    wire [44:0] common = {bist_command, win_last, win_first, win_pos, win_valid, sym_data, sym_valid, reset_n};

    // Give each slice and the history their own copy of both stages, so that
    // the stages can be placed along the route to each destination. The keep
    // attribute stops synthesis from merging the copies.

    // Stage 1
    (* keep *)
    always @(posedge clk) begin
        stage1_slice <= {cfg_center3, common, cfg_center2, common, cfg_center1, common, cfg_center0, common};
        stage1_history <= bist_command;
    end

    // Stage 2
    (* keep *)
    always @(posedge clk) begin
        stage2_slice <= stage1_slice;
        stage2_history <= stage1_history;
    end

    // Split the buses per slice
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice_bus
            assign slice_reset_n[s] = stage2_slice[WIDTH*s];
            assign slice_sym_valid[s] = stage2_slice[WIDTH*s+1];
            assign slice_sym_i[8*s+7:8*s] = stage2_slice[WIDTH*s+9:WIDTH*s+2];
            assign slice_sym_q[8*s+7:8*s] = stage2_slice[WIDTH*s+17:WIDTH*s+10];
            assign slice_win_valid[s] = stage2_slice[WIDTH*s+18];
            assign slice_win_pos[10*s+9:10*s] = stage2_slice[WIDTH*s+28:WIDTH*s+19];
            assign slice_win_first[s] = stage2_slice[WIDTH*s+29];
            assign slice_win_last[s] = stage2_slice[WIDTH*s+30];
            assign slice_bist_cmd_valid[s] = stage2_slice[WIDTH*s+31];
            assign slice_bist_cmd_write[s] = stage2_slice[WIDTH*s+32];
            assign slice_bist_cmd_compare[s] = stage2_slice[WIDTH*s+33];
            assign slice_bist_cmd_background[s] = stage2_slice[WIDTH*s+34];
            assign slice_bist_cmd_invert[s] = stage2_slice[WIDTH*s+35];
            assign slice_bist_cmd_addr[8*s+7:8*s] = stage2_slice[WIDTH*s+43:WIDTH*s+36];
            assign slice_bist_clear[s] = stage2_slice[WIDTH*s+44];
            assign slice_center[16*s+15:16*s] = stage2_slice[WIDTH*s+60:WIDTH*s+45];
        end
    endgenerate

    assign history_bist_cmd_valid = stage2_history[0];
    assign history_bist_cmd_write = stage2_history[1];
    assign history_bist_cmd_compare = stage2_history[2];
    assign history_bist_cmd_background = stage2_history[3];
    assign history_bist_cmd_invert = stage2_history[4];
    assign history_bist_cmd_addr = stage2_history[12:5];
    assign history_bist_clear = stage2_history[13];

endmodule
