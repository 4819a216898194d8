// Slice input miter in the top's context
module miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_request,
    input  wire        bist_mode,
    input  wire [15:0] slice_pass,
    input  wire [3:0]  history_pass,
    input  wire        sym_valid,
    input  wire [15:0] sym_data,
    input  wire        win_valid,
    input  wire [9:0]  win_pos,
    input  wire        win_first,
    input  wire        win_last,
    input  wire [15:0] cfg_center0,
    input  wire [15:0] cfg_center1,
    input  wire [15:0] cfg_center2,
    input  wire [15:0] cfg_center3
);
    wire core_reset_n;
    wire bist_ack, bist_running, bist_done, bist_hold;
    wire [19:0] bist_pass;
    wire bist_cmd_valid, bist_cmd_write, bist_cmd_compare, bist_cmd_background, bist_cmd_invert, bist_clear;
    wire [7:0] bist_cmd_addr;

    wire [3:0]  slice_reset_n, slice_sym_valid, slice_win_valid, slice_win_first, slice_win_last;
    wire [31:0] slice_sym_i, slice_sym_q, slice_bist_cmd_addr;
    wire [39:0] slice_win_pos;
    wire [63:0] slice_center;
    wire [3:0]  slice_bist_cmd_valid, slice_bist_cmd_write, slice_bist_cmd_compare;
    wire [3:0]  slice_bist_cmd_background, slice_bist_cmd_invert, slice_bist_clear;
    wire        hist_valid, hist_write, hist_compare, hist_background, hist_invert, hist_clear;
    wire [7:0]  hist_addr;

    // Drive slice 0's pins from the top's reset, march controller and broadcast
    plhd_reset_sync u_core_reset (.clk(clk), .reset_in_n(rst_n), .reset_n(core_reset_n));

    plhd_bist_ctrl u_bist_ctrl (
        .clk(clk), .rst_n(core_reset_n), .bist_request(bist_request), .bist_mode(bist_mode),
        .bist_ack(bist_ack), .running(bist_running), .done(bist_done), .pass(bist_pass), .bist_hold(bist_hold),
        .cmd_valid(bist_cmd_valid), .cmd_write(bist_cmd_write), .cmd_compare(bist_cmd_compare),
        .cmd_background(bist_cmd_background), .cmd_invert(bist_cmd_invert), .cmd_addr(bist_cmd_addr),
        .clear(bist_clear), .slice_pass(slice_pass), .history_pass(history_pass));

    plhd_broadcast u_broadcast (
        .clk(clk), .reset_n(core_reset_n), .sym_valid(sym_valid), .sym_data(sym_data),
        .win_valid(win_valid), .win_pos(win_pos), .win_first(win_first), .win_last(win_last),
        .cfg_center0(cfg_center0), .cfg_center1(cfg_center1), .cfg_center2(cfg_center2), .cfg_center3(cfg_center3),
        .bist_cmd_valid(bist_cmd_valid), .bist_cmd_write(bist_cmd_write), .bist_cmd_compare(bist_cmd_compare),
        .bist_cmd_background(bist_cmd_background), .bist_cmd_invert(bist_cmd_invert),
        .bist_cmd_addr(bist_cmd_addr), .bist_clear(bist_clear),
        .slice_reset_n(slice_reset_n), .slice_sym_valid(slice_sym_valid), .slice_sym_i(slice_sym_i),
        .slice_sym_q(slice_sym_q), .slice_win_valid(slice_win_valid), .slice_win_pos(slice_win_pos),
        .slice_win_first(slice_win_first), .slice_win_last(slice_win_last), .slice_center(slice_center),
        .slice_bist_cmd_valid(slice_bist_cmd_valid), .slice_bist_cmd_write(slice_bist_cmd_write),
        .slice_bist_cmd_compare(slice_bist_cmd_compare), .slice_bist_cmd_background(slice_bist_cmd_background),
        .slice_bist_cmd_invert(slice_bist_cmd_invert), .slice_bist_cmd_addr(slice_bist_cmd_addr),
        .slice_bist_clear(slice_bist_clear),
        .history_bist_cmd_valid(hist_valid), .history_bist_cmd_write(hist_write),
        .history_bist_cmd_compare(hist_compare), .history_bist_cmd_background(hist_background),
        .history_bist_cmd_invert(hist_invert), .history_bist_cmd_addr(hist_addr), .history_bist_clear(hist_clear));

    // Compare both copies on slice 0's bus
    wire [82:0] out_a, out_b;

    plhd_slice_input original (
        .clk(clk), .rst_n(slice_reset_n[0]), .sym_valid(slice_sym_valid[0]), .sym_i(slice_sym_i[7:0]),
        .sym_q(slice_sym_q[7:0]), .win_valid(slice_win_valid[0]), .win_pos(slice_win_pos[9:0]),
        .win_first(slice_win_first[0]), .win_last(slice_win_last[0]), .cfg_center(slice_center[15:0]),
        .bist_cmd_valid(slice_bist_cmd_valid[0]), .bist_cmd_write(slice_bist_cmd_write[0]),
        .bist_cmd_compare(slice_bist_cmd_compare[0]), .bist_cmd_background(slice_bist_cmd_background[0]),
        .bist_cmd_invert(slice_bist_cmd_invert[0]), .bist_cmd_addr(slice_bist_cmd_addr[7:0]),
        .bist_clear(slice_bist_clear[0]),
        .reset_n(out_a[0]), .symbol_valid(out_a[1]), .symbol_i(out_a[9:2]), .symbol_q(out_a[17:10]),
        .position_valid(out_a[18]), .position(out_a[28:19]), .first_pass(out_a[29]), .last_pass(out_a[30]),
        .center(out_a[46:31]), .cmd_valid(out_a[47]), .cmd_write(out_a[48]), .cmd_compare(out_a[49]),
        .cmd_background(out_a[50]), .cmd_invert(out_a[51]), .cmd_addr(out_a[59:52]), .cmd_clear(out_a[60]));

    plhd_slice_input_mutant mutant (
        .clk(clk), .rst_n(slice_reset_n[0]), .sym_valid(slice_sym_valid[0]), .sym_i(slice_sym_i[7:0]),
        .sym_q(slice_sym_q[7:0]), .win_valid(slice_win_valid[0]), .win_pos(slice_win_pos[9:0]),
        .win_first(slice_win_first[0]), .win_last(slice_win_last[0]), .cfg_center(slice_center[15:0]),
        .bist_cmd_valid(slice_bist_cmd_valid[0]), .bist_cmd_write(slice_bist_cmd_write[0]),
        .bist_cmd_compare(slice_bist_cmd_compare[0]), .bist_cmd_background(slice_bist_cmd_background[0]),
        .bist_cmd_invert(slice_bist_cmd_invert[0]), .bist_cmd_addr(slice_bist_cmd_addr[7:0]),
        .bist_clear(slice_bist_clear[0]),
        .reset_n(out_b[0]), .symbol_valid(out_b[1]), .symbol_i(out_b[9:2]), .symbol_q(out_b[17:10]),
        .position_valid(out_b[18]), .position(out_b[28:19]), .first_pass(out_b[29]), .last_pass(out_b[30]),
        .center(out_b[46:31]), .cmd_valid(out_b[47]), .cmd_write(out_b[48]), .cmd_compare(out_b[49]),
        .cmd_background(out_b[50]), .cmd_invert(out_b[51]), .cmd_addr(out_b[59:52]), .cmd_clear(out_b[60]));

    assign out_a[82:61] = 22'd0;
    assign out_b[82:61] = 22'd0;

    // Wait five cycles from any start, so that the reset and broadcast stages hold values from the free inputs
    reg [2:0] age = 3'd0;
    always @(posedge clk)
        if (age != 3'd5)
            age <= age + 3'd1;

    always @(*)
        if (age == 3'd5)
            assert (out_a == out_b);
endmodule
