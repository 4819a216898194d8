// PL header detector

module plhd (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_tvalid,
    input  wire [15:0] sym_tdata,
    output wire        est_tvalid,
    output wire [23:0] est_tdata,
    output wire        rpt_tvalid,
    output wire [63:0] rpt_tdata,
    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [7:0]  apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        tap_tck,
    input  wire        tap_tms,
    input  wire        tap_tdi,
    input  wire        tap_trst_n,
    output wire        tap_tdo,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // Resets
    wire core_reset_n;
    wire apb_reset_n;

    // Test modes
    wire test_scan_mode;
    wire test_bist_mode;

    // Configuration
    wire        commit;
    wire        commit_busy;
    wire        commit_load;
    wire        configured;
    wire        staged_enable;
    wire [19:0] staged_period;
    wire [19:0] staged_window;
    wire [6:0]  staged_passes;
    wire [23:0] staged_threshold;
    wire [15:0] staged_center0;
    wire [15:0] staged_center1;
    wire [15:0] staged_center2;
    wire [15:0] staged_center3;
    wire        cfg_enable;
    wire [19:0] cfg_period;
    wire [19:0] cfg_window;
    wire [6:0]  cfg_passes;
    wire [23:0] cfg_threshold;
    wire [15:0] cfg_center0;
    wire [15:0] cfg_center1;
    wire [15:0] cfg_center2;
    wire [15:0] cfg_center3;

    // Status
    wire        core_in_reset;
    wire        core_reset_seen;
    wire        powerup_clear;
    wire [31:0] symbol_count;
    wire [31:0] search_count;
    wire [23:0] last_est;
    wire [63:0] last_rpt;
    wire        apb_configured;
    wire [31:0] apb_symbol_count;
    wire [31:0] apb_search_count;
    wire [23:0] apb_last_est;
    wire [63:0] apb_last_rpt;
    wire        apb_bist_running;
    wire        apb_bist_done;
    wire [19:0] apb_bist_pass;

    // Search
    wire        sym_valid;
    wire [15:0] sym_data;
    wire        win_valid;
    wire [9:0]  win_pos;
    wire        win_first;
    wire        win_last;
    wire        search_abort;
    wire        history_origin;
    wire        acc_discard;

    // BIST
    wire        bist_request;
    wire        bist_ack;
    wire        bist_running;
    wire        bist_done;
    wire [19:0] bist_pass;
    wire        bist_hold;
    wire        bist_cmd_valid;
    wire        bist_cmd_write;
    wire        bist_cmd_compare;
    wire        bist_cmd_background;
    wire        bist_cmd_invert;
    wire [7:0]  bist_cmd_addr;
    wire        bist_clear;
    wire [3:0]  hist_bist_pass;
    wire        hist_bist_cmd_valid;
    wire        hist_bist_cmd_write;
    wire        hist_bist_cmd_compare;
    wire        hist_bist_cmd_background;
    wire        hist_bist_cmd_invert;
    wire [7:0]  hist_bist_cmd_addr;
    wire        hist_bist_clear;

    // Slice pins
    wire [3:0]  slice_reset_n;
    wire [3:0]  slice_sym_valid;
    wire [31:0] slice_sym_i;
    wire [31:0] slice_sym_q;
    wire [3:0]  slice_win_valid;
    wire [39:0] slice_win_pos;
    wire [3:0]  slice_win_first;
    wire [3:0]  slice_win_last;
    wire [63:0] slice_center;
    wire [3:0]  slice_bist_cmd_valid;
    wire [3:0]  slice_bist_cmd_write;
    wire [3:0]  slice_bist_cmd_compare;
    wire [3:0]  slice_bist_cmd_background;
    wire [3:0]  slice_bist_cmd_invert;
    wire [31:0] slice_bist_cmd_addr;
    wire [3:0]  slice_bist_clear;
    wire [15:0] slice_bist_pass;
    wire [3:0]  acc_valid;
    wire [3:0]  acc_valid_kept;
    wire [9:0]  acc_pos0;
    wire [9:0]  acc_pos1;
    wire [9:0]  acc_pos2;
    wire [9:0]  acc_pos3;
    wire [23:0] acc_energy0;
    wire [23:0] acc_energy1;
    wire [23:0] acc_energy2;
    wire [23:0] acc_energy3;
    wire [19:0] acc_sum_i0;
    wire [19:0] acc_sum_i1;
    wire [19:0] acc_sum_i2;
    wire [19:0] acc_sum_i3;
    wire [19:0] acc_sum_q0;
    wire [19:0] acc_sum_q1;
    wire [19:0] acc_sum_q2;
    wire [19:0] acc_sum_q3;

    // Reset synchronizers
    plhd_reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .reset_n    (core_reset_n)
    );

    // The APB logic takes the synchronizer output directly, so that it stops
    // answering within two cycles of apb_presetn falling.
    plhd_reset_sync #(
        .STAGES (0)
    ) u_apb_reset (
        .clk        (apb_pclk),
        .reset_in_n (apb_presetn),
        .reset_n    (apb_reset_n)
    );

    // Test access port
    plhd_tap u_tap (
        .tck          (tap_tck),
        .trst_n       (tap_trst_n),
        .tms          (tap_tms),
        .tdi          (tap_tdi),
        .tdo          (tap_tdo),
        .scan_mode    (test_scan_mode),
        .bist_mode    (test_bist_mode),
        .bist_request (bist_request),
        .bist_ack     (bist_ack),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_pass    (bist_pass)
    );

    // Register file
    plhd_apb_regs u_apb_regs (
        .pclk             (apb_pclk),
        .reset_n          (apb_reset_n),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .staged_enable    (staged_enable),
        .staged_period    (staged_period),
        .staged_window    (staged_window),
        .staged_passes    (staged_passes),
        .staged_threshold (staged_threshold),
        .staged_center0   (staged_center0),
        .staged_center1   (staged_center1),
        .staged_center2   (staged_center2),
        .staged_center3   (staged_center3),
        .commit           (commit),
        .commit_busy      (commit_busy),
        .core_in_reset    (core_in_reset),
        .core_reset_seen  (core_reset_seen),
        .configured       (apb_configured),
        .symbol_count     (apb_symbol_count),
        .search_count     (apb_search_count),
        .last_est         (apb_last_est),
        .last_rpt         (apb_last_rpt),
        .bist_running     (apb_bist_running),
        .bist_done        (apb_bist_done),
        .bist_pass        (apb_bist_pass)
    );

    // Commit crossing
    plhd_config_sync u_config_sync (
        .pclk             (apb_pclk),
        .powerup_clear    (powerup_clear),
        .commit           (commit),
        .staged_enable    (staged_enable),
        .staged_period    (staged_period),
        .staged_window    (staged_window),
        .staged_passes    (staged_passes),
        .staged_threshold (staged_threshold),
        .staged_center0   (staged_center0),
        .staged_center1   (staged_center1),
        .staged_center2   (staged_center2),
        .staged_center3   (staged_center3),
        .commit_busy      (commit_busy),
        .clk              (clk),
        .rst_n            (core_reset_n),
        .load             (commit_load),
        .configured       (configured),
        .cfg_enable       (cfg_enable),
        .cfg_period       (cfg_period),
        .cfg_window       (cfg_window),
        .cfg_passes       (cfg_passes),
        .cfg_threshold    (cfg_threshold),
        .cfg_center0      (cfg_center0),
        .cfg_center1      (cfg_center1),
        .cfg_center2      (cfg_center2),
        .cfg_center3      (cfg_center3)
    );

    // Status crossing
    plhd_status_sync u_status_sync (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .configured       (configured),
        .symbol_count     (symbol_count),
        .search_count     (search_count),
        .last_est         (last_est),
        .last_rpt         (last_rpt),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .pclk             (apb_pclk),
        .apb_reset_n      (apb_reset_n),
        .core_reset_seen  (core_reset_seen),
        .powerup_clear    (powerup_clear),
        .core_in_reset    (core_in_reset),
        .apb_configured   (apb_configured),
        .apb_symbol_count (apb_symbol_count),
        .apb_search_count (apb_search_count),
        .apb_last_est     (apb_last_est),
        .apb_last_rpt     (apb_last_rpt),
        .apb_bist_running (apb_bist_running),
        .apb_bist_done    (apb_bist_done),
        .apb_bist_pass    (apb_bist_pass)
    );

    // Input register and window tag
    plhd_search_ctrl u_search_ctrl (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .sym_tvalid     (sym_tvalid),
        .sym_tdata      (sym_tdata),
        .cfg_enable     (cfg_enable),
        .cfg_period     (cfg_period),
        .cfg_window     (cfg_window),
        .cfg_passes     (cfg_passes),
        .commit_load    (commit_load),
        .bist_hold      (bist_hold),
        .sym_valid      (sym_valid),
        .sym_data       (sym_data),
        .win_valid      (win_valid),
        .win_pos        (win_pos),
        .win_first      (win_first),
        .win_last       (win_last),
        .search_abort   (search_abort),
        .history_origin (history_origin),
        .acc_discard    (acc_discard)
    );

    // March controller
    plhd_bist_ctrl u_bist_ctrl (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .bist_request   (bist_request),
        .bist_mode      (test_bist_mode),
        .bist_ack       (bist_ack),
        .running        (bist_running),
        .done           (bist_done),
        .pass           (bist_pass),
        .bist_hold      (bist_hold),
        .cmd_valid      (bist_cmd_valid),
        .cmd_write      (bist_cmd_write),
        .cmd_compare    (bist_cmd_compare),
        .cmd_background (bist_cmd_background),
        .cmd_invert     (bist_cmd_invert),
        .cmd_addr       (bist_cmd_addr),
        .clear          (bist_clear),
        .slice_pass     (slice_bist_pass),
        .history_pass   (hist_bist_pass)
    );

    // Spine pipeline to the slices and the history collars
    plhd_broadcast u_broadcast (
        .clk                         (clk),
        .reset_n                     (core_reset_n),
        .sym_valid                   (sym_valid),
        .sym_data                    (sym_data),
        .win_valid                   (win_valid),
        .win_pos                     (win_pos),
        .win_first                   (win_first),
        .win_last                    (win_last),
        .cfg_center0                 (cfg_center0),
        .cfg_center1                 (cfg_center1),
        .cfg_center2                 (cfg_center2),
        .cfg_center3                 (cfg_center3),
        .bist_cmd_valid              (bist_cmd_valid),
        .bist_cmd_write              (bist_cmd_write),
        .bist_cmd_compare            (bist_cmd_compare),
        .bist_cmd_background         (bist_cmd_background),
        .bist_cmd_invert             (bist_cmd_invert),
        .bist_cmd_addr               (bist_cmd_addr),
        .bist_clear                  (bist_clear),
        .slice_reset_n               (slice_reset_n),
        .slice_sym_valid             (slice_sym_valid),
        .slice_sym_i                 (slice_sym_i),
        .slice_sym_q                 (slice_sym_q),
        .slice_win_valid             (slice_win_valid),
        .slice_win_pos               (slice_win_pos),
        .slice_win_first             (slice_win_first),
        .slice_win_last              (slice_win_last),
        .slice_center                (slice_center),
        .slice_bist_cmd_valid        (slice_bist_cmd_valid),
        .slice_bist_cmd_write        (slice_bist_cmd_write),
        .slice_bist_cmd_compare      (slice_bist_cmd_compare),
        .slice_bist_cmd_background   (slice_bist_cmd_background),
        .slice_bist_cmd_invert       (slice_bist_cmd_invert),
        .slice_bist_cmd_addr         (slice_bist_cmd_addr),
        .slice_bist_clear            (slice_bist_clear),
        .history_bist_cmd_valid      (hist_bist_cmd_valid),
        .history_bist_cmd_write      (hist_bist_cmd_write),
        .history_bist_cmd_compare    (hist_bist_cmd_compare),
        .history_bist_cmd_background (hist_bist_cmd_background),
        .history_bist_cmd_invert     (hist_bist_cmd_invert),
        .history_bist_cmd_addr       (hist_bist_cmd_addr),
        .history_bist_clear          (hist_bist_clear)
    );

    // Drop the words of an aborted search that are still leaving the slices
    assign acc_valid_kept = acc_valid & ~{4{acc_discard}};

    // Detector
    plhd_detector u_detector (
        .clk                 (clk),
        .rst_n               (core_reset_n),
        .sym_valid           (sym_valid),
        .sym_data            (sym_data),
        .search_abort        (search_abort),
        .history_origin      (history_origin),
        .cfg_period          (cfg_period),
        .cfg_threshold       (cfg_threshold),
        .cfg_center0         (cfg_center0),
        .cfg_center1         (cfg_center1),
        .cfg_center2         (cfg_center2),
        .cfg_center3         (cfg_center3),
        .acc_valid           (acc_valid_kept),
        .acc_pos0            (acc_pos0),
        .acc_pos1            (acc_pos1),
        .acc_pos2            (acc_pos2),
        .acc_pos3            (acc_pos3),
        .acc_energy0         (acc_energy0),
        .acc_energy1         (acc_energy1),
        .acc_energy2         (acc_energy2),
        .acc_energy3         (acc_energy3),
        .acc_sum_i0          (acc_sum_i0),
        .acc_sum_i1          (acc_sum_i1),
        .acc_sum_i2          (acc_sum_i2),
        .acc_sum_i3          (acc_sum_i3),
        .acc_sum_q0          (acc_sum_q0),
        .acc_sum_q1          (acc_sum_q1),
        .acc_sum_q2          (acc_sum_q2),
        .acc_sum_q3          (acc_sum_q3),
        .est_valid           (est_tvalid),
        .est_data            (est_tdata),
        .rpt_valid           (rpt_tvalid),
        .rpt_data            (rpt_tdata),
        .symbol_count        (symbol_count),
        .search_count        (search_count),
        .last_est            (last_est),
        .last_rpt            (last_rpt),
        .test_scan_mode      (test_scan_mode),
        .test_bist_mode      (test_bist_mode),
        .bist_cmd_valid      (hist_bist_cmd_valid),
        .bist_cmd_write      (hist_bist_cmd_write),
        .bist_cmd_compare    (hist_bist_cmd_compare),
        .bist_cmd_background (hist_bist_cmd_background),
        .bist_cmd_invert     (hist_bist_cmd_invert),
        .bist_cmd_addr       (hist_bist_cmd_addr),
        .bist_clear          (hist_bist_clear),
        .hist_bist_pass      (hist_bist_pass)
    );

    // Slices
    plhd_slice u_slice0 (
        .clk                 (clk),
        .rst_n               (slice_reset_n[0]),
        .sym_valid           (slice_sym_valid[0]),
        .sym_i               (slice_sym_i[7:0]),
        .sym_q               (slice_sym_q[7:0]),
        .win_valid           (slice_win_valid[0]),
        .win_pos             (slice_win_pos[9:0]),
        .win_first           (slice_win_first[0]),
        .win_last            (slice_win_last[0]),
        .cfg_center          (slice_center[15:0]),
        .acc_valid           (acc_valid[0]),
        .acc_pos             (acc_pos0),
        .acc_energy          (acc_energy0),
        .acc_sum_i           (acc_sum_i0),
        .acc_sum_q           (acc_sum_q0),
        .bist_cmd_valid      (slice_bist_cmd_valid[0]),
        .bist_cmd_write      (slice_bist_cmd_write[0]),
        .bist_cmd_compare    (slice_bist_cmd_compare[0]),
        .bist_cmd_background (slice_bist_cmd_background[0]),
        .bist_cmd_invert     (slice_bist_cmd_invert[0]),
        .bist_cmd_addr       (slice_bist_cmd_addr[7:0]),
        .bist_clear          (slice_bist_clear[0]),
        .bist_pass           (slice_bist_pass[3:0]),
        .test_scan_mode      (test_scan_mode),
        .test_bist_mode      (test_bist_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[3:0]),
        .scan_out            (scan_out[3:0])
    );

    plhd_slice u_slice1 (
        .clk                 (clk),
        .rst_n               (slice_reset_n[1]),
        .sym_valid           (slice_sym_valid[1]),
        .sym_i               (slice_sym_i[15:8]),
        .sym_q               (slice_sym_q[15:8]),
        .win_valid           (slice_win_valid[1]),
        .win_pos             (slice_win_pos[19:10]),
        .win_first           (slice_win_first[1]),
        .win_last            (slice_win_last[1]),
        .cfg_center          (slice_center[31:16]),
        .acc_valid           (acc_valid[1]),
        .acc_pos             (acc_pos1),
        .acc_energy          (acc_energy1),
        .acc_sum_i           (acc_sum_i1),
        .acc_sum_q           (acc_sum_q1),
        .bist_cmd_valid      (slice_bist_cmd_valid[1]),
        .bist_cmd_write      (slice_bist_cmd_write[1]),
        .bist_cmd_compare    (slice_bist_cmd_compare[1]),
        .bist_cmd_background (slice_bist_cmd_background[1]),
        .bist_cmd_invert     (slice_bist_cmd_invert[1]),
        .bist_cmd_addr       (slice_bist_cmd_addr[15:8]),
        .bist_clear          (slice_bist_clear[1]),
        .bist_pass           (slice_bist_pass[7:4]),
        .test_scan_mode      (test_scan_mode),
        .test_bist_mode      (test_bist_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[7:4]),
        .scan_out            (scan_out[7:4])
    );

    plhd_slice u_slice2 (
        .clk                 (clk),
        .rst_n               (slice_reset_n[2]),
        .sym_valid           (slice_sym_valid[2]),
        .sym_i               (slice_sym_i[23:16]),
        .sym_q               (slice_sym_q[23:16]),
        .win_valid           (slice_win_valid[2]),
        .win_pos             (slice_win_pos[29:20]),
        .win_first           (slice_win_first[2]),
        .win_last            (slice_win_last[2]),
        .cfg_center          (slice_center[47:32]),
        .acc_valid           (acc_valid[2]),
        .acc_pos             (acc_pos2),
        .acc_energy          (acc_energy2),
        .acc_sum_i           (acc_sum_i2),
        .acc_sum_q           (acc_sum_q2),
        .bist_cmd_valid      (slice_bist_cmd_valid[2]),
        .bist_cmd_write      (slice_bist_cmd_write[2]),
        .bist_cmd_compare    (slice_bist_cmd_compare[2]),
        .bist_cmd_background (slice_bist_cmd_background[2]),
        .bist_cmd_invert     (slice_bist_cmd_invert[2]),
        .bist_cmd_addr       (slice_bist_cmd_addr[23:16]),
        .bist_clear          (slice_bist_clear[2]),
        .bist_pass           (slice_bist_pass[11:8]),
        .test_scan_mode      (test_scan_mode),
        .test_bist_mode      (test_bist_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[11:8]),
        .scan_out            (scan_out[11:8])
    );

    plhd_slice u_slice3 (
        .clk                 (clk),
        .rst_n               (slice_reset_n[3]),
        .sym_valid           (slice_sym_valid[3]),
        .sym_i               (slice_sym_i[31:24]),
        .sym_q               (slice_sym_q[31:24]),
        .win_valid           (slice_win_valid[3]),
        .win_pos             (slice_win_pos[39:30]),
        .win_first           (slice_win_first[3]),
        .win_last            (slice_win_last[3]),
        .cfg_center          (slice_center[63:48]),
        .acc_valid           (acc_valid[3]),
        .acc_pos             (acc_pos3),
        .acc_energy          (acc_energy3),
        .acc_sum_i           (acc_sum_i3),
        .acc_sum_q           (acc_sum_q3),
        .bist_cmd_valid      (slice_bist_cmd_valid[3]),
        .bist_cmd_write      (slice_bist_cmd_write[3]),
        .bist_cmd_compare    (slice_bist_cmd_compare[3]),
        .bist_cmd_background (slice_bist_cmd_background[3]),
        .bist_cmd_invert     (slice_bist_cmd_invert[3]),
        .bist_cmd_addr       (slice_bist_cmd_addr[31:24]),
        .bist_clear          (slice_bist_clear[3]),
        .bist_pass           (slice_bist_pass[15:12]),
        .test_scan_mode      (test_scan_mode),
        .test_bist_mode      (test_bist_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[15:12]),
        .scan_out            (scan_out[15:12])
    );

    // The top's own chains are stitched by the flow
    assign scan_out[19:16] = 4'b0000;

endmodule
