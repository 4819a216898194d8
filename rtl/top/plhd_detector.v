// Top datapath
module plhd_detector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire [15:0] sym_data,
    input  wire        search_abort,
    input  wire        history_origin,
    input  wire [19:0] cfg_period,
    input  wire [23:0] cfg_threshold,
    input  wire [15:0] cfg_center0,
    input  wire [15:0] cfg_center1,
    input  wire [15:0] cfg_center2,
    input  wire [15:0] cfg_center3,
    input  wire [3:0]  acc_valid,
    input  wire [9:0]  acc_pos0,
    input  wire [9:0]  acc_pos1,
    input  wire [9:0]  acc_pos2,
    input  wire [9:0]  acc_pos3,
    input  wire [23:0] acc_energy0,
    input  wire [23:0] acc_energy1,
    input  wire [23:0] acc_energy2,
    input  wire [23:0] acc_energy3,
    input  wire [19:0] acc_sum_i0,
    input  wire [19:0] acc_sum_i1,
    input  wire [19:0] acc_sum_i2,
    input  wire [19:0] acc_sum_i3,
    input  wire [19:0] acc_sum_q0,
    input  wire [19:0] acc_sum_q1,
    input  wire [19:0] acc_sum_q2,
    input  wire [19:0] acc_sum_q3,
    output wire        est_valid,
    output wire [23:0] est_data,
    output wire        rpt_valid,
    output wire [63:0] rpt_data,
    output wire [31:0] symbol_count,
    output wire [31:0] search_count,
    output wire [23:0] last_est,
    output wire [63:0] last_rpt,
    input  wire        test_scan_mode,
    input  wire        test_bist_mode,
    input  wire        bist_cmd_valid,
    input  wire        bist_cmd_write,
    input  wire        bist_cmd_compare,
    input  wire        bist_cmd_background,
    input  wire        bist_cmd_invert,
    input  wire [7:0]  bist_cmd_addr,
    input  wire        bist_clear,
    output wire [3:0]  hist_bist_pass
);

wire [12:0]  history_depth;
wire         read_slot;
wire         read_valid;
wire [9:0]   read_word;
wire [63:0]  read_data;

wire         word_valid;
wire [9:0]   word_pos;
wire [95:0]  word_energy;
wire [79:0]  word_sum_i;
wire [79:0]  word_sum_q;

wire         detect_valid;
wire [1:0]   detect_slice;
wire         detect_half_turn;
wire [22:0]  detect_x;
wire [22:0]  detect_y;
wire         job_valid;
wire         job_detected;
wire [9:0]   job_pos;
wire [1:0]   job_slice;
wire [23:0]  job_energy;
wire [11:0]  job_symbol;

wire         estimate_valid;
wire [23:0]  estimate;

wire         lane_valid;
wire         lane_pls;
wire [1:0]   lane_copy;
wire         lane_first;
wire         lane_last;
wire         lane_opening;
wire         lane_final;
wire [7:0]   lane_position;
wire [3:0]   lane_mask;
wire [7:0]   lane_signs;
wire [31:0]  lane_phase;

wire [1:0]   next_copy;
wire         next_odd;
wire         u_valid;
wire [22:0]  u_tags;
wire [3:0]   u_mask;
wire [119:0] u_data;

wire         totals_ready;
wire [959:0] totals;
wire [6:0]   fht_code;
wire [11:0]  fht_margin;

wire         report_load;
wire         report_detected;
wire [9:0]   report_pos;
wire [1:0]   report_slice;
wire [23:0]  report_energy;
wire [2:0]   report_copies;

wire         history_bist_mode;

// Keep the history collars in function during scan
assign history_bist_mode = test_bist_mode & ~test_scan_mode;

plhd_history u_history (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sym_valid           (sym_valid),
    .sym_data            (sym_data),
    .history_origin      (history_origin),
    .symbol_count        (symbol_count),
    .history_depth       (history_depth),
    .read_slot           (read_slot),
    .read_valid          (read_valid),
    .read_word           (read_word),
    .read_data           (read_data),
    .test_scan_mode      (test_scan_mode),
    .test_bist_mode      (history_bist_mode),
    .bist_cmd_valid      (bist_cmd_valid),
    .bist_cmd_write      (bist_cmd_write),
    .bist_cmd_compare    (bist_cmd_compare),
    .bist_cmd_background (bist_cmd_background),
    .bist_cmd_invert     (bist_cmd_invert),
    .bist_cmd_addr       (bist_cmd_addr),
    .bist_clear          (bist_clear),
    .bist_pass           (hist_bist_pass)
);

// The slices run in step, so slice 0 gives the valid and position of every word
plhd_return u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .acc_valid   (acc_valid[0]),
    .acc_pos     (acc_pos0),
    .acc_energy  ({acc_energy3, acc_energy2, acc_energy1, acc_energy0}),
    .acc_sum_i   ({acc_sum_i3, acc_sum_i2, acc_sum_i1, acc_sum_i0}),
    .acc_sum_q   ({acc_sum_q3, acc_sum_q2, acc_sum_q1, acc_sum_q0}),
    .word_valid  (word_valid),
    .word_pos    (word_pos),
    .word_energy (word_energy),
    .word_sum_i  (word_sum_i),
    .word_sum_q  (word_sum_q)
);

plhd_picker u_picker (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_valid        (sym_valid),
    .search_abort     (search_abort),
    .test_scan_mode   (test_scan_mode),
    .cfg_threshold    (cfg_threshold),
    .word_valid       (word_valid),
    .word_pos         (word_pos),
    .word_energy      (word_energy),
    .word_sum_i       (word_sum_i),
    .word_sum_q       (word_sum_q),
    .detect_valid     (detect_valid),
    .detect_slice     (detect_slice),
    .detect_half_turn (detect_half_turn),
    .detect_x         (detect_x),
    .detect_y         (detect_y),
    .job_valid        (job_valid),
    .job_detected     (job_detected),
    .job_pos          (job_pos),
    .job_slice        (job_slice),
    .job_energy       (job_energy),
    .job_symbol       (job_symbol)
);

plhd_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_abort (search_abort),
    .in_valid     (detect_valid),
    .in_slice     (detect_slice),
    .in_half_turn (detect_half_turn),
    .in_x         (detect_x),
    .in_y         (detect_y),
    .cfg_center   ({cfg_center3, cfg_center2, cfg_center1, cfg_center0}),
    .est_valid    (estimate_valid),
    .est          (estimate)
);

plhd_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .search_abort    (search_abort),
    .test_scan_mode  (test_scan_mode),
    .sym_valid       (sym_valid),
    .symbol_count    (symbol_count[11:0]),
    .history_depth   (history_depth),
    .cfg_period      (cfg_period),
    .job_valid       (job_valid),
    .job_detected    (job_detected),
    .job_pos         (job_pos),
    .job_slice       (job_slice),
    .job_energy      (job_energy),
    .job_symbol      (job_symbol),
    .est_valid       (estimate_valid),
    .est             (estimate),
    .read_slot       (read_slot),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .lane_valid      (lane_valid),
    .lane_pls        (lane_pls),
    .lane_copy       (lane_copy),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_opening    (lane_opening),
    .lane_final      (lane_final),
    .lane_position   (lane_position),
    .lane_mask       (lane_mask),
    .lane_signs      (lane_signs),
    .lane_phase      (lane_phase),
    .report_load     (report_load),
    .report_detected (report_detected),
    .report_pos      (report_pos),
    .report_slice    (report_slice),
    .report_energy   (report_energy),
    .report_copies   (report_copies)
);

plhd_copy_derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_abort (search_abort),
    .lane_valid   (lane_valid),
    .lane_tags    ({lane_signs, lane_final, lane_opening, lane_last, lane_first, lane_copy, lane_pls, lane_position}),
    .lane_mask    (lane_mask),
    .lane_phase   (lane_phase),
    .read_data    (read_data),
    .next_copy    (next_copy),
    .next_odd     (next_odd),
    .u_valid      (u_valid),
    .u_tags       (u_tags),
    .u_mask       (u_mask),
    .u_data       (u_data)
);

plhd_soft_combiner u_soft (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_abort   (search_abort),
    .test_scan_mode (test_scan_mode),
    .next_copy      (next_copy),
    .next_odd       (next_odd),
    .u_valid        (u_valid),
    .u_tags         (u_tags),
    .u_mask         (u_mask),
    .u_data         (u_data),
    .totals_ready   (totals_ready),
    .totals         (totals)
);

plhd_fht u_fht (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_abort   (search_abort),
    .test_scan_mode (test_scan_mode),
    .start          (totals_ready),
    .totals         (totals),
    .code           (fht_code),
    .margin         (fht_margin)
);

plhd_report u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .search_abort    (search_abort),
    .test_scan_mode  (test_scan_mode),
    .est_in_valid    (estimate_valid),
    .est_in          (estimate),
    .report_load     (report_load),
    .report_detected (report_detected),
    .report_pos      (report_pos),
    .report_slice    (report_slice),
    .report_energy   (report_energy),
    .report_copies   (report_copies),
    .fht_code        (fht_code),
    .fht_margin      (fht_margin),
    .est_valid       (est_valid),
    .est_data        (est_data),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .search_count    (search_count)
);

assign last_est = est_data;
assign last_rpt = rpt_data;

endmodule
