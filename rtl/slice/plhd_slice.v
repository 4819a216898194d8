// Frequency slice of the header detector
module plhd_slice #(
    parameter NUM_LAGS = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire        win_valid,
    input  wire [9:0]  win_pos,
    input  wire        win_first,
    input  wire        win_last,
    input  wire [15:0] cfg_center,
    output wire        acc_valid,
    output wire [9:0]  acc_pos,
    output wire [23:0] acc_energy,
    output wire [19:0] acc_sum_i,
    output wire [19:0] acc_sum_q,
    input  wire        bist_cmd_valid,
    input  wire        bist_cmd_write,
    input  wire        bist_cmd_compare,
    input  wire        bist_cmd_background,
    input  wire        bist_cmd_invert,
    input  wire [7:0]  bist_cmd_addr,
    input  wire        bist_clear,
    output wire [3:0]  bist_pass,
    input  wire        test_scan_mode,
    input  wire        test_bist_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

// Stages from the input register to the bank read
localparam TAG_DELAY = 8;

wire        reset_n;
wire        symbol_valid;
wire [7:0]  symbol_i;
wire [7:0]  symbol_q;
wire        position_valid;
wire [9:0]  position;
wire        first_pass;
wire        last_pass;
wire [15:0] center;
wire        cmd_valid;
wire        cmd_write;
wire        cmd_compare;
wire        cmd_background;
wire        cmd_invert;
wire [7:0]  cmd_addr;
wire        cmd_clear;

wire              derotated_valid;
wire signed [8:0] derotated_i;
wire signed [8:0] derotated_q;

wire                   product_valid;
wire [10*NUM_LAGS-1:0] product_re;
wire [10*NUM_LAGS-1:0] product_im;

wire [15*NUM_LAGS-1:0] sof_re;
wire [15*NUM_LAGS-1:0] sof_im;
wire signed [14:0]     pls_re;
wire signed [14:0]     pls_im;

wire        [23:0] energy;
wire signed [11:0] lag1_sum_i;
wire signed [11:0] lag1_sum_q;

plhd_slice_input u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sym_valid           (sym_valid),
    .sym_i               (sym_i),
    .sym_q               (sym_q),
    .win_valid           (win_valid),
    .win_pos             (win_pos),
    .win_first           (win_first),
    .win_last            (win_last),
    .cfg_center          (cfg_center),
    .bist_cmd_valid      (bist_cmd_valid),
    .bist_cmd_write      (bist_cmd_write),
    .bist_cmd_compare    (bist_cmd_compare),
    .bist_cmd_background (bist_cmd_background),
    .bist_cmd_invert     (bist_cmd_invert),
    .bist_cmd_addr       (bist_cmd_addr),
    .bist_clear          (bist_clear),
    .reset_n             (reset_n),
    .symbol_valid        (symbol_valid),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .position_valid      (position_valid),
    .position            (position),
    .first_pass          (first_pass),
    .last_pass           (last_pass),
    .center              (center),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_compare         (cmd_compare),
    .cmd_background      (cmd_background),
    .cmd_invert          (cmd_invert),
    .cmd_addr            (cmd_addr),
    .cmd_clear           (cmd_clear)
);

plhd_derotator u_derotator (
    .clk       (clk),
    .rst_n     (reset_n),
    .valid_in  (symbol_valid),
    .sym_i     (symbol_i),
    .sym_q     (symbol_q),
    .center    (center),
    .valid_out (derotated_valid),
    .z_i       (derotated_i),
    .z_q       (derotated_q)
);

plhd_lag_products #(
    .NUM_LAGS (NUM_LAGS)
) u_products (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_scan_mode (test_scan_mode),
    .valid_in       (derotated_valid),
    .z_i            (derotated_i),
    .z_q            (derotated_q),
    .valid_out      (product_valid),
    .product_re     (product_re),
    .product_im     (product_im)
);

plhd_correlator #(
    .NUM_LAGS (NUM_LAGS)
) u_correlator (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_scan_mode (test_scan_mode),
    .valid_in       (product_valid),
    .product_re     (product_re),
    .product_im     (product_im),
    .sof_re         (sof_re),
    .sof_im         (sof_im),
    .pls_re         (pls_re),
    .pls_im         (pls_im)
);

plhd_metric #(
    .NUM_LAGS (NUM_LAGS)
) u_metric (
    .clk        (clk),
    .sof_re     (sof_re),
    .sof_im     (sof_im),
    .pls_re     (pls_re),
    .pls_im     (pls_im),
    .energy     (energy),
    .lag1_sum_i (lag1_sum_i),
    .lag1_sum_q (lag1_sum_q)
);

// Carry the window tag alongside the datapath
reg [TAG_DELAY-1:0] tag_valid;
reg [10*TAG_DELAY-1:0] tag_position;
reg [TAG_DELAY-1:0] tag_first;
reg [TAG_DELAY-1:0] tag_last;

always @(posedge clk) begin
    if (!reset_n)
        tag_valid <= {TAG_DELAY{1'b0}};
    else
        tag_valid <= {tag_valid[TAG_DELAY-2:0], position_valid};
end

always @(posedge clk) begin
    tag_position <= {tag_position[10*TAG_DELAY-11:0], position};
    tag_first <= {tag_first[TAG_DELAY-2:0], first_pass};
    tag_last <= {tag_last[TAG_DELAY-2:0], last_pass};
end

plhd_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_scan_mode (test_scan_mode),
    .test_bist_mode (test_bist_mode),
    .read_valid     (tag_valid[TAG_DELAY-1]),
    .read_position  (tag_position[10*TAG_DELAY-1 -: 10]),
    .read_first     (tag_first[TAG_DELAY-1]),
    .read_last      (tag_last[TAG_DELAY-1]),
    .energy         (energy),
    .lag1_sum_i     (lag1_sum_i),
    .lag1_sum_q     (lag1_sum_q),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_compare    (cmd_compare),
    .cmd_background (cmd_background),
    .cmd_invert     (cmd_invert),
    .cmd_addr       (cmd_addr),
    .cmd_clear      (cmd_clear),
    .acc_valid      (acc_valid),
    .acc_pos        (acc_pos),
    .acc_energy     (acc_energy),
    .acc_sum_i      (acc_sum_i),
    .acc_sum_q      (acc_sum_q),
    .bist_pass      (bist_pass)
);

// Chains are stitched after synthesis
assign scan_out = 4'b0000;

endmodule
