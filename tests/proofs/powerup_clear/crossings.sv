// APB side and clock crossings
module crossings (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        apb_pclk,
    input  wire        apb_presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [7:0]  apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [31:0] symbol_count,
    input  wire [31:0] search_count,
    input  wire [23:0] last_est,
    input  wire [63:0] last_rpt,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [19:0] bist_pass,
    output wire [349:0] compared
);
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        core_reset_seen;
    wire        core_in_reset;
    wire        apb_configured;
    wire [31:0] apb_symbol_count;
    wire [31:0] apb_search_count;
    wire [23:0] apb_last_est;
    wire [63:0] apb_last_rpt;
    wire        apb_bist_running;
    wire        apb_bist_done;
    wire [19:0] apb_bist_pass;
    wire        commit_busy;
    wire        commit_load;
    wire        configured;
    wire        cfg_enable;
    wire [19:0] cfg_period;
    wire [19:0] cfg_window;
    wire [6:0]  cfg_passes;
    wire [23:0] cfg_threshold;
    wire [15:0] cfg_center0;
    wire [15:0] cfg_center1;
    wire [15:0] cfg_center2;
    wire [15:0] cfg_center3;
    wire        core_reset_n;
    wire        apb_reset_n;
    wire        powerup_clear;
    wire        commit;
    wire        staged_enable;
    wire [19:0] staged_period;
    wire [19:0] staged_window;
    wire [6:0]  staged_passes;
    wire [23:0] staged_threshold;
    wire [15:0] staged_center0;
    wire [15:0] staged_center1;
    wire [15:0] staged_center2;
    wire [15:0] staged_center3;

    // Connect as in plhd
    plhd_reset_sync u_core_reset (.clk(clk), .reset_in_n(rst_n), .reset_n(core_reset_n));

    plhd_reset_sync #(.STAGES(0)) u_apb_reset (.clk(apb_pclk), .reset_in_n(apb_presetn), .reset_n(apb_reset_n));

    plhd_apb_regs u_apb_regs (
        .pclk(apb_pclk), .reset_n(apb_reset_n), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
        .paddr(apb_paddr), .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr),
        .staged_enable(staged_enable), .staged_period(staged_period), .staged_window(staged_window),
        .staged_passes(staged_passes), .staged_threshold(staged_threshold), .staged_center0(staged_center0),
        .staged_center1(staged_center1), .staged_center2(staged_center2), .staged_center3(staged_center3),
        .commit(commit), .commit_busy(commit_busy), .core_in_reset(core_in_reset),
        .core_reset_seen(core_reset_seen), .configured(apb_configured), .symbol_count(apb_symbol_count),
        .search_count(apb_search_count), .last_est(apb_last_est), .last_rpt(apb_last_rpt),
        .bist_running(apb_bist_running), .bist_done(apb_bist_done), .bist_pass(apb_bist_pass));

    plhd_config_sync u_config_sync (
        .pclk(apb_pclk), .powerup_clear(powerup_clear), .commit(commit), .staged_enable(staged_enable),
        .staged_period(staged_period), .staged_window(staged_window), .staged_passes(staged_passes),
        .staged_threshold(staged_threshold), .staged_center0(staged_center0), .staged_center1(staged_center1),
        .staged_center2(staged_center2), .staged_center3(staged_center3), .commit_busy(commit_busy),
        .clk(clk), .rst_n(core_reset_n), .load(commit_load), .configured(configured), .cfg_enable(cfg_enable),
        .cfg_period(cfg_period), .cfg_window(cfg_window), .cfg_passes(cfg_passes),
        .cfg_threshold(cfg_threshold), .cfg_center0(cfg_center0), .cfg_center1(cfg_center1),
        .cfg_center2(cfg_center2), .cfg_center3(cfg_center3));

    plhd_status_sync u_status_sync (
        .clk(clk), .rst_n(core_reset_n), .configured(configured), .symbol_count(symbol_count),
        .search_count(search_count), .last_est(last_est), .last_rpt(last_rpt), .bist_running(bist_running),
        .bist_done(bist_done), .bist_pass(bist_pass), .pclk(apb_pclk), .apb_reset_n(apb_reset_n),
        .core_reset_seen(core_reset_seen), .powerup_clear(powerup_clear), .core_in_reset(core_in_reset),
        .apb_configured(apb_configured), .apb_symbol_count(apb_symbol_count),
        .apb_search_count(apb_search_count), .apb_last_est(apb_last_est), .apb_last_rpt(apb_last_rpt),
        .apb_bist_running(apb_bist_running), .apb_bist_done(apb_bist_done), .apb_bist_pass(apb_bist_pass));

    // Gather what leaves the two crossings, and the APB pins
    assign compared = {
        core_reset_seen, core_in_reset, apb_configured, apb_symbol_count, apb_search_count, apb_last_est,
        apb_last_rpt, apb_bist_running, apb_bist_done, apb_bist_pass, commit_busy, commit_load, configured,
        cfg_enable, cfg_period, cfg_window, cfg_passes, cfg_threshold, cfg_center0, cfg_center1, cfg_center2,
        cfg_center3, apb_prdata, apb_pready, apb_pslverr};
endmodule
