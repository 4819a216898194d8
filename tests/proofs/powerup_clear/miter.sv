// Power-up clear miter
module miter (
    input  wire        clk_rises,
    input  wire        pclk_rises,
    input  wire        rst_n,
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
    input  wire [19:0] bist_pass
);
    // Let clk, apb_pclk or both rise at every second step
    // A step in which neither clock rises changes no register, so such steps are left out.
    reg rise_step = 1'b0;
    always @($global_clock)
        rise_step <= !rise_step;

    wire clk = rise_step & clk_rises;
    wire apb_pclk = rise_step & pclk_rises;

    always @(*)
        if (rise_step)
            assume (clk_rises | pclk_rises);

    // Take 2 to 12 clk edges in every apb_pclk cycle, counting one on its closing edge
    // This holds for every clk period from a half to a twelfth of apb_pclk's, at any phase and with any jitter
    // within those bounds. The first cycle after the start may hold fewer. The control lets clk run as slowly as
    // apb_pclk.
`ifdef SAME_FREQUENCY
    localparam [3:0] FEWEST = 4'd1;
`else
    localparam [3:0] FEWEST = 4'd2;
`endif
    localparam [3:0] MOST = 4'd12;

    reg  [3:0] clk_edges = 4'd0;
    reg        pclk_started = 1'b0;
    wire [3:0] clk_edges_now = clk_edges + clk;

    always @(*) begin
        assume (clk_edges_now <= MOST);
        if (apb_pclk && pclk_started)
            assume (clk_edges_now >= FEWEST);
    end

    always @($global_clock) begin
        if (apb_pclk) begin
            clk_edges <= 4'd0;
            pclk_started <= 1'b1;
        end else begin
            clk_edges <= clk_edges_now;
        end
    end

    // Compare both copies
    wire [349:0] compared;
    wire [349:0] compared_mutant;
    wire         difference;
    wire         commit_request;
    wire [4:0]   both_reset_history;
    wire         apb_reset_n;

    pair u_pair (
        .in_clk(clk), .in_rst_n(rst_n), .in_apb_pclk(apb_pclk), .in_apb_presetn(apb_presetn),
        .in_apb_psel(apb_psel), .in_apb_penable(apb_penable), .in_apb_pwrite(apb_pwrite),
        .in_apb_paddr(apb_paddr), .in_apb_pwdata(apb_pwdata), .in_symbol_count(symbol_count),
        .in_search_count(search_count), .in_last_est(last_est), .in_last_rpt(last_rpt),
        .in_bist_running(bist_running), .in_bist_done(bist_done), .in_bist_pass(bist_pass),
        .gold_compared(compared), .gate_compared(compared_mutant), .trigger(difference),
        .\gold_u_config_sync.request (commit_request), .\gold_u_status_sync.both_reset_history (both_reset_history),
        .\gold_u_apb_reset.u_sync.second_stage (apb_reset_n));

    always @(*)
        assert (compared == compared_mutant);

    // Check that every register agrees as well, which lets the induction close
    // From a random start this is only assumed at the start, so that both copies begin in the same state.
`ifdef RANDOM_START
    initial
        assume (!difference);
`else
    always @(*)
        assert (!difference);
`endif

    // Reach a power-up clear at the fifth apb_pclk edge after a commit request rose
    // Under the clock rule this is the closest that the two can come, one edge after the acknowledge has dropped
    // the request. The copy of the clear below reads the original's registers.
`ifdef REACH
    wire core_reset_seen = compared[349];
    wire powerup_clear = !apb_reset_n & core_reset_seen & (&both_reset_history);
    reg  powerup_clear_before = 1'b0;
    reg  commit_request_before = 1'b0;
    reg  [3:0] edges_since_request = 4'd15;

    always @($global_clock) begin
        powerup_clear_before <= powerup_clear;
        commit_request_before <= commit_request;
        if (commit_request && !commit_request_before)
            edges_since_request <= 4'd0;
        else if (apb_pclk && edges_since_request != 4'd15)
            edges_since_request <= edges_since_request + 4'd1;
    end

    always @(*)
        cover (apb_pclk && powerup_clear_before && edges_since_request == 4'd4);
`endif
endmodule
