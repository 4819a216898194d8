// PLHD top-level testbench

`timescale 1ns/1ps

module plhd_tb;

  localparam real APB_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real CORE_LEAD_NS = 0.05;
  localparam real APB_LEAD_NS = 0.2;

  localparam int SYMBOL_LINES = 1 << 18;
  localparam int ESTIMATE_LINES = 256;
  localparam int REPORT_LINES = 256;
  localparam int LOG_LENGTH = 64;
  localparam int ERROR_PRINTS = 40;
  localparam int APB_WAIT_LIMIT = 64;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PERIOD = 8'h04;
  localparam logic [7:0] WINDOW = 8'h08;
  localparam logic [7:0] PASSES = 8'h0C;
  localparam logic [7:0] THRESHOLD = 8'h10;
  localparam logic [7:0] CENTER0 = 8'h14;
  localparam logic [7:0] STATUS = 8'h24;
  localparam logic [7:0] SEARCHES = 8'h28;
  localparam logic [7:0] LAST_EST = 8'h2C;
  localparam logic [7:0] LAST_RPT_LO = 8'h30;
  localparam logic [7:0] LAST_RPT_HI = 8'h34;
  localparam logic [7:0] SYMBOLS = 8'h38;
  localparam logic [7:0] BIST = 8'h3C;
  localparam logic [7:0] ID = 8'h40;

  localparam logic [31:0] STATUS_CONFIGURED = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_ERROR = 32'h8;

  localparam logic [31:0] ID_VALUE = 32'h504C_4844;
  localparam logic [31:0] IDCODE_VALUE = 32'h1024_0001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_TESTMODE = 4'h2;
  localparam logic [3:0] IR_BISTCTRL = 4'h3;
  localparam logic [3:0] IR_BISTSTAT = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [19:0] ALL_PASS = 20'hF_FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_tvalid = 1'b0;
  logic [15:0] sym_tdata = 16'h0;
  wire est_tvalid;
  wire [23:0] est_tdata;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = 8'h0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b1;
  wire tap_tdo;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire [19:0] scan_out;

  plhd dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_tvalid(sym_tvalid),
    .sym_tdata(sym_tdata),
    .est_tvalid(est_tvalid),
    .est_tdata(est_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_trst_n(tap_trst_n),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures and progress
  string test_name = "none";
  int errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINTS)
      $display("BENCH FAIL %s: %s", test_name, message);
    if (errors == ERROR_PRINTS)
      $display("bench: %s: further failures are counted only", test_name);
  endfunction

  function automatic void note(input string message);
    $display("bench: %s: %s", test_name, message);
  endfunction

  // Core clock, sampled just before each rising edge and driven at each falling edge.
  // cycle is the index of the coming rising edge while sampling and of the last one while driving.
  real clk_period_ns = 0.909;
  real clk_delay_ns = 0.0;
  bit clk_running = 1'b1;
  int cycle = 0;
  event core_pre;
  event core_fall;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    forever begin
      #(clk_period_ns / 2.0 - CORE_LEAD_NS);
      if (clk_running) begin
        cycle = cycle + 1;
        core_sample();
        -> core_pre;
      end
      #(CORE_LEAD_NS);
      if (clk_running)
        clk = 1'b1;
      #(clk_period_ns / 2.0);
      if (clk == 1'b1) begin
        clk = 1'b0;
        core_drive();
        -> core_fall;
      end

      // Stretch one low phase when asked, which moves every later edge against apb_pclk
      if (clk_delay_ns > 0.0) begin
        #(clk_delay_ns);
        clk_delay_ns = 0.0;
      end
    end
  end

  // APB clock, offset from the core clock
  event apb_pre;
  event apb_fall;

  initial begin
    #(1.234);
    forever begin
      #(APB_PERIOD_NS / 2.0 - APB_LEAD_NS);
      apb_sample();
      -> apb_pre;
      #(APB_LEAD_NS);
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      -> apb_fall;
    end
  end

  // Case files written by the reference model
  localparam int SEGMENTS = 8;
  localparam int EVENT_RESET = 0;
  localparam int EVENT_COMMIT = 1;
  localparam int EVENT_BIST = 2;

  logic [31:0] case_config [0:9*SEGMENTS-1];
  logic [31:0] case_segments [0:SEGMENTS-1];
  logic [31:0] case_detections [0:ESTIMATE_LINES-1];
  logic [31:0] case_counts [0:4];
  int case_lines = 0;
  int case_end = 0;
  int case_segment_count = 0;
  int case_first_valid = 0;
  int case_last_valid = 0;
  int case_valid_count = 0;
  string case_name = "";

  // Symbol sources
  logic [19:0] case_symbols [0:SYMBOL_LINES-1];
  bit stream_on = 1'b0;
  int stream_index = 0;
  int stream_stop = 0;
  int stream_resume = 0;
  int stream_base = 0;
  int fill_start = 0;
  int fill_count = 0;
  logic [15:0] fill_data = 16'h0;
  bit fill_pattern = 1'b0;
  int fill_length = 0;
  logic [15:0] pattern_data = 16'h1D0F;
  logic [15:0] idle_data = 16'hACE1;

  function automatic void core_drive();
    logic [19:0] line;
    if (stream_on) begin
      line = case_symbols[stream_index];
      if (stream_index == stream_resume)
        stream_base = cycle + 1 - stream_index;
      sym_tvalid = line[16];
      sym_tdata = line[15:0];
      stream_index = stream_index + 1;
      if (stream_index >= stream_stop)
        stream_on = 1'b0;
    end else if (fill_count > 0 && cycle + 1 >= fill_start) begin
      sym_tvalid = 1'b1;
      sym_tdata = fill_data;
      if (fill_pattern) begin
        // Send zeros as the first 128 symbols of every 1,024 and pseudo-random data as the others
        pattern_data = {pattern_data[14:0], pattern_data[15] ^ pattern_data[13] ^ pattern_data[12] ^ pattern_data[10]};
        sym_tdata = ((fill_length - fill_count) % 1024 < 128) ? 16'h0 : pattern_data;
      end
      fill_count = fill_count - 1;
    end else begin
      // Drive changing data in idle cycles, which must be ignored
      idle_data = {idle_data[14:0], idle_data[15] ^ idle_data[13] ^ idle_data[12] ^ idle_data[10]};
      sym_tvalid = 1'b0;
      sym_tdata = idle_data;
    end
  endfunction

  // Expected and observed core outputs
  typedef enum int {OUTPUT_NONE, OUTPUT_CASE, OUTPUT_LOG} output_mode_t;

  output_mode_t output_mode = OUTPUT_NONE;
  logic [55:0] case_estimates [0:ESTIMATE_LINES-1];
  logic [63:0] case_reports [0:REPORT_LINES-1];
  logic [31:0] case_report_cycles [0:REPORT_LINES-1];
  int case_estimate_count = 0;
  int case_report_count = 0;
  int estimates_seen = 0;
  int reports_seen = 0;
  int worst_latency = -1;
  int estimate_log_cycle [0:LOG_LENGTH-1];
  logic [23:0] estimate_log [0:LOG_LENGTH-1];
  int report_log_cycle [0:LOG_LENGTH-1];
  logic [63:0] report_log [0:LOG_LENGTH-1];
  int estimate_log_count = 0;
  int report_log_count = 0;

  // Core reset as sampled at the pin
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_low_run = 0;
  real core_reset_ns = 0.0;
  real core_release_ns = 0.0;
  bit core_started = 1'b0;
  logic [23:0] est_hold = 24'h0;
  bit outputs_undefined = 1'b0;
  logic [63:0] rpt_hold = 64'h0;

  // Core values behind the snapshot registers, as they reach the pins. A read completes at least
  // SNAPSHOT_MIN_AGE_NS after the value it returns was there.
  localparam real SNAPSHOT_MIN_AGE_NS = 20.0;
  localparam int CORE_LOG_LENGTH = 4096;
  localparam int CORE_EST = 0;
  localparam int CORE_RPT = 1;
  localparam int CORE_SEARCHES = 2;
  localparam int SYMBOL_RING_LENGTH = 256;

  int core_log_kind [0:CORE_LOG_LENGTH-1];
  real core_log_ns [0:CORE_LOG_LENGTH-1];
  logic [63:0] core_log_value [0:CORE_LOG_LENGTH-1];
  int core_log_count = 0;
  int last_est_entry = -1;
  logic [23:0] logged_est = 24'h0;
  logic [63:0] logged_rpt = 64'h0;
  logic [31:0] pin_searches = 32'h0;
  logic [31:0] pin_symbols = 32'h0;
  logic [31:0] pin_symbols_older = 32'h0;
  real symbol_ring_ns [0:SYMBOL_RING_LENGTH-1];
  logic [31:0] symbol_ring_count [0:SYMBOL_RING_LENGTH-1];
  logic [31:0] symbol_ring_older [0:SYMBOL_RING_LENGTH-1];
  int symbol_ring_next = 0;
  int symbol_ring_fill = 0;
  bit logging_started = 1'b0;
  real undefined_end_ns = -1.0e9;
  real ready_from_ns = 1.0e18;
  real configured_from_ns = 1.0e18;

  function automatic void log_core_value(input int kind, input real at_ns, input logic [63:0] value);
    if (core_log_count < CORE_LOG_LENGTH) begin
      core_log_kind[core_log_count] = kind;
      core_log_ns[core_log_count] = at_ns;
      core_log_value[core_log_count] = value;
      if (kind == CORE_EST)
        last_est_entry = core_log_count;
    end else if (core_log_count == CORE_LOG_LENGTH) begin
      note("core value log full, reads of LAST_EST, LAST_RPT_* and SEARCHES are no longer timed");
    end
    core_log_count = core_log_count + 1;
  endfunction

  function automatic void track_core_values(input real edge_ns);
    // Log the estimate and report words, which are defined again once the core is in reset
    if (!outputs_undefined || rst_low_edges >= 5) begin
      if (!logging_started || est_tdata !== logged_est) begin
        logged_est = est_tdata;
        log_core_value(CORE_EST, edge_ns, {40'h0, est_tdata});
      end
      if (!logging_started || rpt_tdata !== logged_rpt) begin
        logged_rpt = rpt_tdata;
        log_core_value(CORE_RPT, edge_ns, rpt_tdata);
      end
      if (!logging_started)
        log_core_value(CORE_SEARCHES, edge_ns, 64'h0);
      logging_started = 1'b1;
      if (rpt_tvalid === 1'b1) begin
        pin_searches = pin_searches + 32'h1;
        log_core_value(CORE_SEARCHES, edge_ns, {32'h0, pin_searches});
      end
    end

    // Count symbols. One sampled up to cycle a + 2 of a core reset can still be counted before the
    // reset acts in cycle a + 3, which clears the counters.
    if (sym_tvalid === 1'b1 && (rst_n === 1'b1 || rst_low_edges <= 3))
      pin_symbols = pin_symbols + 32'h1;
    if (rst_low_edges == 4) begin
      if (pin_symbols > pin_symbols_older)
        pin_symbols_older = pin_symbols;
      pin_symbols = 32'h0;
      pin_searches = 32'h0;
      log_core_value(CORE_SEARCHES, edge_ns, 64'h0);
    end
    symbol_ring_ns[symbol_ring_next] = edge_ns;
    symbol_ring_count[symbol_ring_next] = pin_symbols;
    symbol_ring_older[symbol_ring_next] = pin_symbols_older;
    symbol_ring_next = (symbol_ring_next + 1) % SYMBOL_RING_LENGTH;
    if (symbol_ring_fill < SYMBOL_RING_LENGTH)
      symbol_ring_fill = symbol_ring_fill + 1;

    // STATUS[2] reads 0 only from a snapshot taken in cycle 18 or later after a release
    if (rst_high_edges == 1 && ready_from_ns > edge_ns + 18.0 * clk_period_ns)
      ready_from_ns = edge_ns + 18.0 * clk_period_ns;
  endfunction

  function automatic void take_estimate();
    int relative;
    int expected_cycle;
    logic [23:0] expected_value;
    relative = cycle - stream_base;
    case (output_mode)
      OUTPUT_CASE: begin
        if (estimates_seen >= case_estimate_count) begin
          fail($sformatf("extra estimate 0x%06x in stream cycle %0d", est_tdata, relative));
        end else begin
          expected_cycle = int'(case_estimates[estimates_seen][55:24]);
          expected_value = case_estimates[estimates_seen][23:0];
          if (relative != expected_cycle || est_tdata !== expected_value)
            fail($sformatf("estimate %0d: 0x%06x in stream cycle %0d, expected 0x%06x in cycle %0d",
                           estimates_seen, est_tdata, relative, expected_value, expected_cycle));
          else
            note($sformatf("estimate %0d: 0x%06x in stream cycle %0d as expected",
                           estimates_seen, est_tdata, relative));
          if (relative - int'(case_detections[estimates_seen]) > worst_latency)
            worst_latency = relative - int'(case_detections[estimates_seen]);
        end
        estimates_seen = estimates_seen + 1;
      end
      OUTPUT_LOG: begin
        if (estimate_log_count < LOG_LENGTH) begin
          estimate_log_cycle[estimate_log_count] = cycle;
          estimate_log[estimate_log_count] = est_tdata;
        end
        estimate_log_count = estimate_log_count + 1;
      end
      default: fail($sformatf("unexpected estimate 0x%06x in cycle %0d", est_tdata, cycle));
    endcase
  endfunction

  function automatic void take_report();
    logic [63:0] expected;
    case (output_mode)
      OUTPUT_CASE: begin
        if (reports_seen >= case_report_count) begin
          fail($sformatf("extra report 0x%016x in stream cycle %0d", rpt_tdata, cycle - stream_base));
        end else begin
          expected = case_reports[reports_seen];
          if (rpt_tdata !== expected || cycle - stream_base != int'(case_report_cycles[reports_seen]))
            fail($sformatf("report %0d: 0x%016x in stream cycle %0d, expected 0x%016x in cycle %0d",
                           reports_seen, rpt_tdata, cycle - stream_base, expected,
                           case_report_cycles[reports_seen]));
          else
            note($sformatf("report %0d: 0x%016x in stream cycle %0d as expected",
                           reports_seen, rpt_tdata, cycle - stream_base));
        end
        reports_seen = reports_seen + 1;
      end
      OUTPUT_LOG: begin
        if (report_log_count < LOG_LENGTH) begin
          report_log_cycle[report_log_count] = cycle;
          report_log[report_log_count] = rpt_tdata;
        end
        report_log_count = report_log_count + 1;
      end
      default: fail($sformatf("unexpected report 0x%016x in cycle %0d", rpt_tdata, cycle));
    endcase
  endfunction

  function automatic void core_sample();
    bit quiet;
    if (rst_n === 1'b0) begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
    end else begin
      if (rst_high_edges == 0)
        rst_low_run = rst_low_edges;
      rst_low_edges = 0;
      rst_high_edges = rst_high_edges + 1;
    end

    // Time edges a and 0 of the core reset
    if (rst_low_edges == 1)
      core_reset_ns = $realtime + CORE_LEAD_NS;
    if (rst_high_edges == 1)
      core_release_ns = $realtime + CORE_LEAD_NS;
    track_core_values($realtime + CORE_LEAD_NS);

    // Outputs stay low from the 4th edge of a reset until the core takes symbols again
    quiet = rst_low_edges >= 5 || (rst_high_edges <= 4 && rst_low_run >= 5);

    // Check output data once the core is out of reset
    if (rst_high_edges == 8 && rst_low_run >= 8) begin
      core_started = 1'b1;
      if (est_tdata !== 24'h0)
        fail($sformatf("est_tdata is 0x%06x after core reset, expected 0", est_tdata));
      if (rpt_tdata !== 64'h0)
        fail($sformatf("rpt_tdata is 0x%016x after core reset, expected 0", rpt_tdata));
      est_hold = 24'h0;
      rpt_hold = 64'h0;
      if (outputs_undefined)
        undefined_end_ns = $realtime + CORE_LEAD_NS;
      outputs_undefined = 1'b0;
    end
    if (!core_started)
      return;

    if ($isunknown(est_tvalid) || $isunknown(rpt_tvalid))
      fail($sformatf("est_tvalid or rpt_tvalid unknown in cycle %0d", cycle));
    if (est_tvalid === 1'b1 && $isunknown(est_tdata))
      fail($sformatf("est_tdata unknown with est_tvalid in cycle %0d", cycle));
    if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata))
      fail($sformatf("rpt_tdata unknown with rpt_tvalid in cycle %0d", cycle));

    if (quiet) begin
      if (est_tvalid === 1'b1 || rpt_tvalid === 1'b1)
        fail($sformatf("output pulse while the core is in reset, cycle %0d", cycle));
      return;
    end

    // Output data are undefined from scan mode until the next core reset
    if (rst_high_edges > 8 && !outputs_undefined) begin
      if (est_tvalid !== 1'b1 && est_tdata !== est_hold)
        fail($sformatf("est_tdata changed to 0x%06x without est_tvalid in cycle %0d", est_tdata, cycle));
      if (rpt_tvalid !== 1'b1 && rpt_tdata !== rpt_hold)
        fail($sformatf("rpt_tdata changed without rpt_tvalid in cycle %0d", cycle));
    end
    if (est_tvalid === 1'b1) begin
      est_hold = est_tdata;
      take_estimate();
    end
    if (rpt_tvalid === 1'b1) begin
      rpt_hold = rpt_tdata;
      take_report();
    end
  endfunction

  // APB reset as sampled at the pin, and control outputs once it has acted
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_low_run = 0;
  bit apb_started = 1'b0;

  function automatic void apb_sample();
    if (apb_presetn === 1'b0) begin
      apb_low_edges = apb_low_edges + 1;
      apb_high_edges = 0;
    end else begin
      if (apb_high_edges == 0)
        apb_low_run = apb_low_edges;
      apb_low_edges = 0;
      apb_high_edges = apb_high_edges + 1;
    end
    if (apb_high_edges == 1 && apb_low_run >= 8)
      apb_started = 1'b1;
    if (apb_started && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail("apb_pready or apb_pslverr unknown");
  endfunction

  // APB3 master: drive at the falling edge, sample before the rising edge
  int apb_waits = 0;
  real apb_done_ns = 0.0;
  int est_reads = 0;
  real est_youngest_ns = 1.0e18;

  // Check a read of a core register, or of STATUS, against the core values logged at the pins: it must
  // return a value that the core had SNAPSHOT_MIN_AGE_NS or more before the read completed
  function automatic void check_read_age(input logic [7:0] address, input logic [31:0] data);
    real limit_ns;
    real first_ns;
    bit old_enough;
    int kind;
    int index;
    logic [31:0] part;
    limit_ns = apb_done_ns - SNAPSHOT_MIN_AGE_NS + 0.001;

    // Skip reads that can come from a snapshot taken in scan mode
    if (outputs_undefined || apb_done_ns < undefined_end_ns + 100.0)
      return;

    case (address)
      STATUS: begin
        if (data[0] === 1'b1 && configured_from_ns > limit_ns)
          fail($sformatf("STATUS reads 0x%08x, configured %0.1f ns after the earliest load of a commit",
                         data, apb_done_ns - configured_from_ns));
        if (data[2] === 1'b0 && ready_from_ns > limit_ns)
          fail($sformatf("STATUS reads 0x%08x, out of reset %0.1f ns after cycle 18 of the first release",
                         data, apb_done_ns - ready_from_ns));
      end
      SYMBOLS: begin
        // Find the count at the pins at the latest core edge that is old enough
        index = symbol_ring_next;
        for (int i = 0; i < symbol_ring_fill; i++) begin
          index = (index == 0) ? SYMBOL_RING_LENGTH - 1 : index - 1;
          if (symbol_ring_ns[index] <= limit_ns) begin
            if (data > symbol_ring_count[index] && data > symbol_ring_older[index])
              fail($sformatf("SYMBOLS reads %0d, but only %0d symbols were at the pins %0.1f ns before the read",
                             data, symbol_ring_count[index], SNAPSHOT_MIN_AGE_NS));
            break;
          end
        end
      end
      LAST_EST, LAST_RPT_LO, LAST_RPT_HI, SEARCHES: begin
        if (core_log_count > CORE_LOG_LENGTH)
          return;
        kind = (address == LAST_EST) ? CORE_EST : (address == SEARCHES) ? CORE_SEARCHES : CORE_RPT;
        old_enough = 1'b0;
        first_ns = -1.0;
        for (int i = 0; i < core_log_count && !old_enough; i++) begin
          part = (address == LAST_RPT_HI) ? core_log_value[i][63:32] : core_log_value[i][31:0];
          if (core_log_kind[i] == kind && part === data) begin
            if (core_log_ns[i] <= limit_ns)
              old_enough = 1'b1;
            else if (first_ns < 0.0)
              first_ns = core_log_ns[i];
          end
        end
        if (!old_enough && first_ns < 0.0)
          fail($sformatf("0x%02x reads 0x%08x, which the core has not had", address, data));
        else if (!old_enough)
          fail($sformatf("0x%02x reads 0x%08x, which the core had only from %0.1f ns, %0.1f ns before the read completed",
                         address, data, first_ns, apb_done_ns - first_ns));

        // Keep the age of the youngest estimate read
        if (address == LAST_EST) begin
          est_reads = est_reads + 1;
          if (last_est_entry >= 0 && core_log_value[last_est_entry][31:0] === data
              && apb_done_ns - core_log_ns[last_est_entry] < est_youngest_ns)
            est_youngest_ns = apb_done_ns - core_log_ns[last_est_entry];
        end
      end
      default: ;
    endcase
  endfunction

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output logic error, input bit now = 1'b0);
    int waits;
    if (!now)
      @(apb_fall);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data_in : 32'h0;
    @(apb_fall);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(apb_pre);
      if (apb_pready === 1'b1)
        break;
      // Wait states are allowed only while the APB logic is in reset
      if (apb_low_edges == 0 && apb_high_edges > 8)
        fail($sformatf("wait state out of reset, address 0x%02x", address));
      waits = waits + 1;
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("no apb_pready after %0d cycles, address 0x%02x", waits, address));
        break;
      end
    end
    data_out = apb_prdata;
    error = apb_pslverr;
    apb_waits = waits;
    apb_done_ns = $realtime + APB_LEAD_NS;
    if (apb_pready === 1'b1 && $isunknown(error))
      fail($sformatf("apb_pslverr unknown, address 0x%02x", address));
    if (apb_pready === 1'b1 && !write && error === 1'b0 && $isunknown(data_out))
      fail($sformatf("apb_prdata unknown, address 0x%02x", address));
    if (apb_pready === 1'b1 && !write && error === 1'b0)
      check_read_age(address, data_out);

    // A commit answered OKAY can load the core from two clk cycles after it completes
    if (apb_pready === 1'b1 && write && address == CTRL && data_in[1] === 1'b1 && error === 1'b0
        && configured_from_ns > apb_done_ns + 2.0 * clk_period_ns)
      configured_from_ns = apb_done_ns + 2.0 * clk_period_ns;
    @(apb_fall);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%02x answered PSLVERR", address));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08x to 0x%02x answered PSLVERR", data, address));
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%02x reads 0x%08x, expected 0x%08x", what, address, data, expected));
  endtask

  // A refused transfer: PSLVERR, and read data 0
  task automatic apb_expect_refused(input bit write, input logic [7:0] address, input logic [31:0] data,
                                    input string what);
    logic [31:0] read_data;
    logic error;
    apb_access(write, address, data, read_data, error);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of 0x%02x not answered PSLVERR", what, write ? "write" : "read", address));
    else if (!write && read_data !== 32'h0)
      fail($sformatf("%s: refused read of 0x%02x returned 0x%08x", what, address, read_data));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      apb_read(STATUS, status);
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("%s: STATUS 0x%08x after %0d reads", what, status, limit));
  endtask

  // Read a snapshot register until two reads agree
  task automatic apb_read_settled(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] previous;
    apb_read(address, previous);
    for (int attempt = 0; attempt < 8; attempt++) begin
      repeat (16) @(apb_fall);
      apb_read(address, data);
      if (data === previous)
        return;
      previous = data;
    end
    fail($sformatf("0x%02x does not settle", address));
  endtask

  // IEEE 1149.1 controller, as the bench expects it
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tdo_settled = 1'b0;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // One TCK period: TMS and TDI change in the low phase, TDO is taken just before the rising edge
  task automatic tck_pulse(input bit tms, input bit tdi, output logic tdo);
    #(TCK_PERIOD_NS / 4.0);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 4.0);
    tdo = tap_tdo;
    if (tap_state == SHIFT_DR || tap_state == SHIFT_IR) begin
      if ($isunknown(tdo))
        fail("tap_tdo unknown while shifting");
    end else if (tdo_settled && tdo !== 1'b0) begin
      fail($sformatf("tap_tdo is %b outside Shift-IR and Shift-DR", tdo));
    end
    tap_tck = 1'b1;
    if (tap_trst_n === 1'b1)
      tap_state = tap_next(tap_state, tms);
    else
      tap_state = TEST_LOGIC_RESET;
    #(TCK_PERIOD_NS / 2.0);
    tap_tck = 1'b0;
    tdo_settled = 1'b1;
  endtask

  task automatic tap_move(input bit tms);
    logic unused;
    tck_pulse(tms, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5)
      tap_move(1'b1);
    if (tap_state != TEST_LOGIC_RESET)
      fail("tap: bench state machine not in Test-Logic-Reset");
  endtask

  // Shift length bits through the selected register from Shift-IR or Shift-DR, ending in Exit1
  task automatic tap_shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'h0;
    for (int i = 0; i < length; i++) begin
      tck_pulse(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // Scans start and end in Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] shifted;
    if (tap_state == TEST_LOGIC_RESET)
      tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    if (tap_state != SHIFT_IR)
      fail("tap: not in Shift-IR");
    tap_shift({60'h0, instruction}, 4, shifted);
    captured = shifted[3:0];
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    if (tap_state == TEST_LOGIC_RESET)
      tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    if (tap_state != SHIFT_DR)
      fail("tap: not in Shift-DR");
    tap_shift(data_in, length, data_out);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift bits first to stop - 1 of a scan, leaving Shift with TMS high on the last one
  task automatic tap_shift_part(input logic [63:0] data_in, input int first, input int stop,
                                inout logic [63:0] data_out);
    logic bit_out;
    for (int i = first; i < stop; i++) begin
      tck_pulse(i == stop - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // Walk the controller through every transition of IEEE 1149.1 from Run-Test/Idle,
  // with pauses in the middle of an IR and a DR scan, and check what comes out
  task automatic tap_walk();
    logic [63:0] data_out;
    note("TAP state transitions");
    tap_move(1'b0);

    // IR scan of IDCODE: Capture-IR to Exit1-IR without a shift, pauses, then Exit2-IR to Update-IR
    data_out = 64'h0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_part({60'h0, IR_IDCODE}, 0, 2, data_out);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_part({60'h0, IR_IDCODE}, 2, 4, data_out);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    if (tap_state != UPDATE_IR || data_out[3:0] !== 4'b0001)
      fail($sformatf("tap: paused IR scan captured %b", data_out[3:0]));

    // DR scan of IDCODE from Update-IR, paused after 10 bits, Exit1-DR to Update-DR
    data_out = 64'h0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_part(64'h0, 0, 10, data_out);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_part(64'h0, 10, 32, data_out);
    tap_move(1'b1);
    if (tap_state != UPDATE_DR || data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("tap: paused DR scan read 0x%08x, expected IDCODE", data_out[31:0]));

    // From Update-DR straight to Select-DR, Capture-DR to Exit1-DR, Exit2-DR to Update-DR
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);

    // Select-IR to Test-Logic-Reset
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b1);
    if (tap_state != TEST_LOGIC_RESET)
      fail("tap: bench state machine not in Test-Logic-Reset after the walk");
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE after the walk");
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_scan_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("tap: Capture-IR loaded %b, expected 0001", captured));
  endtask

  task automatic tap_expect_dr(input logic [63:0] data_in, input int length, input logic [63:0] expected,
                               input string what);
    logic [63:0] data_out;
    logic [63:0] mask;
    tap_scan_dr(data_in, length, data_out);
    mask = (length >= 64) ? ~64'h0 : ((64'h1 << length) - 64'h1);
    if ((data_out & mask) !== (expected & mask))
      fail($sformatf("tap: %s reads 0x%0x, expected 0x%0x", what, data_out & mask, expected & mask));
  endtask

  task automatic load_case(input string name);
    string base;
    string directory;
    if (!$value$plusargs("cases=%s", directory))
      directory = "tests/cases";
    base = {directory, "/", name};
    case_name = name;
    case_lines = 0;
    case_estimate_count = 0;
    case_report_count = 0;
    case_segment_count = 0;
    for (int i = 0; i < 5; i++)
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".cnt.hex"}, case_counts);
    if (case_counts[4] === 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: counts not read", name));
      return;
    end
    if (case_counts[0] > SYMBOL_LINES || case_counts[2] > ESTIMATE_LINES || case_counts[3] > REPORT_LINES) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return;
    end
    case_lines = int'(case_counts[0]);
    case_estimate_count = int'(case_counts[2]);
    case_report_count = int'(case_counts[3]);
    case_end = int'(case_counts[4]);

    // Mark the ends of the tables to find short files
    for (int i = 0; i < case_lines; i++)
      case_symbols[i] = 20'hF_FFFF;
    for (int i = 0; i < 9 * SEGMENTS; i++)
      case_config[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < SEGMENTS; i++)
      case_segments[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".sym.hex"}, case_symbols, 0, case_lines - 1);
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".seg.hex"}, case_segments);
    if (case_estimate_count > 0) begin
      $readmemh({base, ".est.hex"}, case_estimates, 0, case_estimate_count - 1);
      $readmemh({base, ".det.hex"}, case_detections, 0, case_estimate_count - 1);
    end
    if (case_report_count > 0) begin
      $readmemh({base, ".rpt.hex"}, case_reports, 0, case_report_count - 1);
      $readmemh({base, ".rcy.hex"}, case_report_cycles, 0, case_report_count - 1);
    end
    while (case_segment_count < SEGMENTS && case_segments[case_segment_count] !== 32'hFFFF_FFFF)
      case_segment_count = case_segment_count + 1;
    if (case_segment_count == 0 || case_segments[0] !== {4'(EVENT_RESET), 28'h0})
      fail($sformatf("case %s: the first segment must start at cycle 0 after a reset", name));
    if (case_symbols[case_lines - 1][19:17] !== 3'b000
        || (case_segment_count > 0 && case_config[9 * case_segment_count - 1] === 32'hFFFF_FFFF))
      fail($sformatf("case %s: symbol or configuration file shorter than its counts", name));

    case_valid_count = 0;
    case_first_valid = -1;
    case_last_valid = -1;
    for (int i = 0; i < case_lines; i++) begin
      if (case_symbols[i][16] === 1'b1) begin
        if (case_first_valid < 0)
          case_first_valid = i;
        case_last_valid = i;
        case_valid_count = case_valid_count + 1;
      end
    end
    if (case_valid_count != int'(case_counts[1]))
      fail($sformatf("case %s: %0d valid symbols read, %0d counted by the model", name, case_valid_count,
                     case_counts[1]));
    note($sformatf("case %s: %0d cycles, %0d symbols, %0d segments, P %0d, W %0d, K %0d, %0d estimates, %0d reports",
                   name, case_lines, case_valid_count, case_segment_count, case_config[1], case_config[2],
                   case_config[3], case_estimate_count, case_report_count));
  endtask

  function automatic int segment_first(input int segment);
    if (segment >= case_segment_count)
      return case_lines;
    return int'(case_segments[segment][27:0]);
  endfunction

  // Stage a segment's set and commit it with the stream idle
  task automatic configure_case(input int segment = 0);
    int word;
    word = 9 * segment;
    apb_write(PERIOD, case_config[word + 1]);
    apb_write(WINDOW, case_config[word + 2]);
    apb_write(PASSES, case_config[word + 3]);
    apb_write(THRESHOLD, case_config[word + 4]);
    for (int slice = 0; slice < 4; slice++)
      apb_write(CENTER0 + 8'(4 * slice), case_config[word + 5 + slice]);
    apb_write(CTRL, (case_config[word] & 32'h1) | 32'h2);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "commit");
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(core_fall);
  endtask

  // Stream lines first to stop - 1. The case's cycle count goes on from where it stopped.
  task automatic stream_lines(input int first, input int stop);
    stream_index = first;
    stream_resume = first;
    stream_stop = stop;
    @(core_fall);
    stream_on = (stop > first);
    @(core_fall);
  endtask

  // Read LAST_EST back to back while a case streams, so that new estimates are read as early as the
  // snapshot allows
  bit poll_on = 1'b0;
  bit poll_running = 1'b0;

  task automatic poll_last_est();
    logic [31:0] data;
    logic error;
    @(apb_fall);
    while (poll_on) begin
      apb_access(1'b0, LAST_EST, 32'h0, data, error, 1'b1);
      if (error !== 1'b0)
        fail("read of LAST_EST during the case answered PSLVERR");
    end
    poll_running = 1'b0;
  endtask

  task automatic start_polling();
    poll_on = 1'b1;
    poll_running = 1'b1;
    fork
      poll_last_est();
    join_none
  endtask

  task automatic stop_polling();
    poll_on = 1'b0;
    wait (poll_running == 1'b0);
  endtask

  task automatic start_case(input int stop);
    estimates_seen = 0;
    reports_seen = 0;
    est_reads = 0;
    est_youngest_ns = 1.0e18;
    output_mode = OUTPUT_CASE;
    note($sformatf("streaming cycles 0 to %0d of case %s", stop - 1, case_name));
    stream_lines(0, stop);
  endtask

  task automatic finish_case();
    while (stream_on)
      @(core_fall);

    // Drain to the model's end of the case, then watch for extra outputs
    while (cycle - stream_base < case_end + 200)
      @(core_fall);
    stop_polling();
    output_mode = OUTPUT_NONE;
    if (estimates_seen < case_estimate_count)
      fail($sformatf("case %s: %0d of %0d estimates seen", case_name, estimates_seen, case_estimate_count));
    if (reports_seen < case_report_count)
      fail($sformatf("case %s: %0d of %0d reports seen", case_name, reports_seen, case_report_count));
    note($sformatf("case %s done: %0d estimates, %0d reports", case_name, estimates_seen, reports_seen));
    if (est_youngest_ns < 1.0e17)
      note($sformatf("%0d reads of LAST_EST, the youngest estimate read %0.1f ns after it reached the pins",
                     est_reads, est_youngest_ns));
    check_status_registers();
  endtask

  // Status registers after a case: one report per ended search, the last estimate and report
  task automatic check_status_registers();
    logic [31:0] data;
    logic [63:0] last_report;
    apb_read_settled(SEARCHES, data);
    if (data !== 32'(case_report_count))
      fail($sformatf("SEARCHES reads %0d after %0d reports", data, case_report_count));
    if (case_estimate_count > 0)
      apb_expect(LAST_EST, {8'h0, case_estimates[case_estimate_count - 1][23:0]}, "LAST_EST after the case");
    if (case_report_count > 0) begin
      last_report = case_reports[case_report_count - 1];
      apb_expect(LAST_RPT_HI, last_report[63:32], "LAST_RPT_HI after the case");
      apb_expect(LAST_RPT_LO, last_report[31:0], "LAST_RPT_LO after the case");
    end
  endtask

  // Stream every segment of the case, with its commit or BIST run between segments
  task automatic play_case();
    int event_kind;
    start_case(segment_first(1));
    start_polling();
    for (int segment = 1; segment < case_segment_count; segment++) begin
      while (stream_on)
        @(core_fall);
      stop_polling();
      event_kind = int'(case_segments[segment][31:28]);
      if (event_kind == EVENT_COMMIT) begin
        note($sformatf("commit before cycle %0d", segment_first(segment)));
        configure_case(segment);
      end else if (event_kind == EVENT_BIST) begin
        note($sformatf("BIST run before cycle %0d", segment_first(segment)));
        run_bist();
        set_testmode(2'b00, 2'b10);
        wait_core_cycles(40);
      end else begin
        fail($sformatf("case %s: event %0d between segments is not supported", case_name, event_kind));
      end
      note($sformatf("streaming cycles %0d to %0d", segment_first(segment), segment_first(segment + 1) - 1));
      stream_lines(segment_first(segment), segment_first(segment + 1));
      start_polling();
    end
    finish_case();
  endtask

  // Check one read of the BIST register, which comes from one snapshot. Pass bits read 0 unless done
  // is set, and once the run has been seen, the first read with done set already carries the result.
  function automatic void check_bist_register(input logic [31:0] data, input bit run_seen,
                                              input logic [19:0] expected, input string what);
    if (data[31:22] !== 10'h0)
      fail($sformatf("%s: BIST register 0x%08x has bits set above 21", what, data));
    else if (data[20] !== 1'b1 && data[19:0] !== 20'h0)
      fail($sformatf("%s: BIST register 0x%08x has pass bits without done", what, data));
    else if (data[20] === 1'b1 && run_seen && data[19:0] !== expected)
      fail($sformatf("%s: BIST register 0x%08x, expected done with pass bits 0x%05x", what, data, expected));
  endfunction

  // Poll the BIST register back to back until done, checking every read
  task automatic bist_watch(input logic [19:0] expected, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 1500; poll++) begin
      apb_read(BIST, data);
      check_bist_register(data, 1'b1, expected, what);
      if (data[20] === 1'b1) begin
        note($sformatf("%s: BIST register 0x%08x after %0d reads", what, data, poll + 1));
        return;
      end
    end
    fail($sformatf("%s: BIST did not finish", what));
  endtask

  // Set BIST mode, start a run and poll it to the end: every macro must pass. The run issues
  // 5,120 March commands at one per cycle, so the APB side times it from running to done.
  task automatic run_bist();
    logic [63:0] status;
    logic [31:0] data;
    bit done;
    int running_cycle;
    int done_cycle;
    set_testmode(2'b10, 2'b00);
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL");
    running_cycle = -1;
    done_cycle = -1;
    fork
      begin
        for (int poll = 0; poll < 1000 && done_cycle < 0; poll++) begin
          apb_read(BIST, data);
          check_bist_register(data, running_cycle >= 0, ALL_PASS, "BIST register during the run");
          if (data[21] === 1'b1 && running_cycle < 0)
            running_cycle = cycle;
          if (data[20] === 1'b1)
            done_cycle = cycle;
        end
      end
      begin
        tap_instruction(IR_BISTSTAT);
        done = 1'b0;
        for (int poll = 0; poll < 40 && !done; poll++) begin
          tap_scan_dr(64'h0, 22, status);
          if (status[20] === 1'b1) begin
            done = 1'b1;
            note($sformatf("BISTSTAT 0x%06x after %0d polls", status[21:0], poll + 1));
            if (status[21:0] !== {2'b01, ALL_PASS})
              fail($sformatf("BISTSTAT 0x%06x, expected running 0, done 1 and pass from all 20 macros", status[21:0]));
          end else if (status[21:0] !== 22'h20_0000) begin
            fail($sformatf("BISTSTAT 0x%06x during the run, expected running 1 only", status[21:0]));
          end
        end
        if (!done)
          fail("BIST did not finish");
      end
    join
    if (running_cycle < 0 || done_cycle < 0)
      fail("BIST register did not show the run");
    else if (done_cycle - running_cycle < 5080 || done_cycle - running_cycle > 5700)
      fail($sformatf("BIST ran for about %0d cycles, expected about 5,200", done_cycle - running_cycle));
    else
      note($sformatf("BIST ran for about %0d cycles", done_cycle - running_cycle));
    apb_expect(BIST, {10'h0, 2'b01, ALL_PASS}, "BIST register after the run");
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h0, 1, 64'h0, "BISTCTRL after the run");
  endtask

  // Valid symbols of one value from a given core cycle on
  task automatic schedule_fill(input int start, input int count, input logic [15:0] data);
    fill_start = start;
    fill_data = data;
    fill_pattern = 1'b0;
    fill_length = count;
    fill_count = count;
  endtask

  task automatic schedule_pattern(input int start, input int count);
    schedule_fill(start, count, 16'h0);
    fill_pattern = 1'b1;
  endtask

  task automatic clear_logs();
    estimate_log_count = 0;
    report_log_count = 0;
  endtask

  // Reset every domain, then release them with the TAP parked or not
  localparam int POWER_UP_APB_CYCLES = 10;

  task automatic power_up(input bit release_tap);
    real start_ns;
    note($sformatf("power-up reset, rst_n and apb_presetn together for %0d apb_pclk cycles", POWER_UP_APB_CYCLES));
    start_ns = $realtime;
    rst_n = 1'b0;
    apb_presetn = 1'b0;

    // The TAP flops reset on the falling edge of tap_trst_n, so give them one before any clock edge
    #(0.1);
    tap_trst_n = 1'b0;

    // Release the core first, then the APB logic two cycles later
    #(start_ns + POWER_UP_APB_CYCLES * APB_PERIOD_NS - $realtime);
    @(core_fall);
    rst_n = 1'b1;
    repeat (2)
      @(apb_fall);
    apb_presetn = 1'b1;
    if (release_tap) begin
      #(3.0);
      tap_trst_n = 1'b1;
    end
    wait_core_cycles(8);
    wait_status(STATUS_CORE_RESET, 32'h0, 20, "power-up");
  endtask

  // Core reset alone, with the stream idle
  task automatic core_reset(input int length);
    @(core_fall);
    rst_n = 1'b0;
    wait_core_cycles(length);
    rst_n = 1'b1;
    wait_core_cycles(8);
    wait_status(STATUS_CORE_RESET, 32'h0, 20, "core reset");
  endtask

  task automatic print_figures();
    if (worst_latency >= 0)
      $display("FIGURE estimate_latency %0d", worst_latency);
  endtask

  // Runs

  // Cases of each streaming run, and the ones the other runs use
  function automatic string case_of(input string test, input int index);
    if (test == "bands") begin
      case (index)
        0: return "bands";
        1: return "bands_inverted";
        default: return "";
      endcase
    end
    if (test == "periods") begin
      case (index)
        0: return "periods_1024";
        1: return "periods_1300";
        2: return "periods_1335";
        3: return "periods_2000";
        4: return "periods_4000";
        5: return "after_commit";
        default: return "";
      endcase
    end
    if (index == 0)
      return test;
    return "";
  endfunction

  string resets_case = "short";
  string bist_case = "after_bist";
  string parked_case = "short";

  task automatic run_cases(input string test);
    string name;
    power_up(1'b1);
    for (int index = 0; case_of(test, index) != ""; index++) begin
      name = case_of(test, index);
      if (index > 0)
        core_reset(12);
      load_case(name);
      configure_case();
      play_case();
    end
  endtask

  task automatic test_workload();
    logic [31:0] symbols_start;
    logic [31:0] symbols_end;
    int symbols;
    int span;
    int rate;
    power_up(1'b1);
    load_case("workload");
    configure_case();
    apb_read_settled(SYMBOLS, symbols_start);
    play_case();
    apb_read_settled(SYMBOLS, symbols_end);
    symbols = int'(symbols_end - symbols_start);
    if (symbols != case_valid_count)
      fail($sformatf("SYMBOLS grew by %0d over the stream of %0d symbols", symbols, case_valid_count));
    span = case_last_valid - case_first_valid + 1;
    if (span > 0) begin
      rate = (1000 * symbols + span / 2) / span;
      note($sformatf("%0d symbols taken in a window of %0d cycles", symbols, span));
      $display("FIGURE symbols_per_kcycle %0d", rate);
    end
  endtask


  // Strong headers in every band take the peak energies to saturation or close to it. Then
  // symbols with the search off take the symbol counter past 2^18.
  localparam int LONG_COUNT = 262200;

  task automatic test_full_scale();
    logic [31:0] symbols;
    int extra;
    power_up(1'b1);
    load_case("full_scale");
    configure_case();
    play_case();
    apb_read_settled(SYMBOLS, symbols);
    if (symbols !== 32'(case_valid_count))
      fail($sformatf("SYMBOLS reads %0d after the case of %0d symbols", symbols, case_valid_count));

    note("search off, symbol counter past 2^18");
    apb_write(CTRL, 32'h2);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "commit with enable 0");
    extra = LONG_COUNT - int'(symbols);
    @(core_fall);
    schedule_fill(cycle + 2, extra, 16'h7F81);
    wait_core_cycles(1000);
    snapshot_spacing();
    wait_core_cycles(extra);
    apb_read_settled(SYMBOLS, symbols);
    if (symbols !== 32'(LONG_COUNT))
      fail($sformatf("SYMBOLS reads %0d, expected %0d", symbols, LONG_COUNT));
    else
      note($sformatf("SYMBOLS reads %0d", symbols));
    apb_expect(SEARCHES, 32'(case_report_count), "SEARCHES with the search off");
  endtask

  // Back-to-back reads of SYMBOLS during a stream at one symbol per cycle. A new snapshot comes
  // every 6 APB cycles, so a read that sees a new value has moved on by 5 APB cycles or more.
  localparam int SNAPSHOT_READS = 40;

  task automatic snapshot_spacing(input string what = "snapshot spacing");
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] smallest_from;
    logic [31:0] smallest_to;
    real previous_ns;
    real smallest_ns [2];
    int step;
    int changes;
    int smallest;
    note(what);
    changes = 0;
    smallest = 1 << 30;
    apb_read(SYMBOLS, previous);
    previous_ns = apb_done_ns;
    for (int i = 0; i < SNAPSHOT_READS; i++) begin
      apb_read(SYMBOLS, data);
      step = int'(data - previous);
      if (step < 0)
        fail($sformatf("%s: SYMBOLS went back from %0d to %0d", what, previous, data));
      if (step > 0) begin
        changes = changes + 1;
        if (step < smallest) begin
          smallest = step;
          smallest_from = previous;
          smallest_to = data;
          smallest_ns[0] = previous_ns;
          smallest_ns[1] = apb_done_ns;
        end
      end
      previous = data;
      previous_ns = apb_done_ns;
    end
    if (changes < SNAPSHOT_READS / 4)
      fail($sformatf("%s: SYMBOLS changed in %0d of %0d reads", what, changes, SNAPSHOT_READS));
    else if (real'(smallest) < 5.0 * APB_PERIOD_NS / clk_period_ns)
      fail($sformatf("%s: SYMBOLS moved by %0d symbols between snapshots, less than 5 APB cycles (%0d in the read done at %0.1f ns, %0d at %0.1f ns)",
                     what, smallest, smallest_from, smallest_ns[0], smallest_to, smallest_ns[1]));
    else
      note($sformatf("%s: SYMBOLS changed in %0d of %0d reads, by %0d symbols or more", what, changes,
                     SNAPSHOT_READS, smallest));
  endtask

  task automatic set_testmode(input logic [1:0] value, input logic [1:0] previous);
    logic [63:0] captured;
    tap_instruction(IR_TESTMODE);
    if (value[0])
      outputs_undefined = 1'b1;
    tap_scan_dr({62'h0, value}, 2, captured);
    if (captured[1:0] !== previous)
      fail($sformatf("tap: TESTMODE captured %b, expected %b", captured[1:0], previous));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int start;
    power_up(1'b1);

    // Reset values
    note("reset values");
    apb_expect(CTRL, 32'h0, "reset value");
    apb_expect(PERIOD, 32'd1024, "reset value");
    apb_expect(WINDOW, 32'h0, "reset value");
    apb_expect(PASSES, 32'h1, "reset value");
    apb_expect(THRESHOLD, 32'h800, "reset value");
    for (int slice = 0; slice < 4; slice++)
      apb_expect(CENTER0 + 8'(4 * slice), center_reset(slice), "reset value");
    apb_expect(STATUS, 32'h0, "reset value");
    apb_expect(SEARCHES, 32'h0, "reset value");
    apb_expect(LAST_EST, 32'h0, "reset value");
    apb_expect(LAST_RPT_LO, 32'h0, "reset value");
    apb_expect(LAST_RPT_HI, 32'h0, "reset value");
    apb_expect(SYMBOLS, 32'h0, "reset value");
    apb_expect(BIST, 32'h0, "reset value");
    apb_expect(ID, ID_VALUE, "reset value");

    // Every field of the staged registers
    note("staged register access");
    check_field(PERIOD, 32'h000F_FFFF, 32'd1024);
    check_field(WINDOW, 32'h000F_FFFF, 32'h0);
    check_field(PASSES, 32'h0000_007F, 32'h1);
    check_field(THRESHOLD, 32'h00FF_FFFF, 32'h800);
    for (int slice = 0; slice < 4; slice++)
      check_field(CENTER0 + 8'(4 * slice), 32'h0000_FFFF, center_reset(slice));
    apb_write(CTRL, 32'hFFFF_FFFD);
    apb_expect(CTRL, 32'h1, "CTRL enable");
    apb_write(CTRL, 32'h0);
    apb_expect(CTRL, 32'h0, "CTRL enable");
    apb_expect(STATUS, 32'h0, "STATUS without commit");

    // Refused transfers change nothing
    note("read-only and unmapped addresses");
    for (logic [7:0] address = STATUS; address <= ID; address += 8'h4)
      apb_expect_refused(1'b1, address, 32'hFFFF_FFFF, "write to a read-only register");
    apb_expect(STATUS, 32'h0, "STATUS after refused writes");
    apb_expect(ID, ID_VALUE, "ID after a refused write");
    apb_expect(SYMBOLS, 32'h0, "SYMBOLS after a refused write");
    apb_expect(BIST, 32'h0, "BIST after a refused write");
    apb_expect_refused(1'b0, 8'h44, 32'h0, "unmapped address");
    apb_expect_refused(1'b0, 8'h80, 32'h0, "unmapped address");
    apb_expect_refused(1'b0, 8'hFC, 32'h0, "unmapped address");
    apb_expect_refused(1'b1, 8'h44, 32'h1, "unmapped address");
    apb_expect_refused(1'b1, 8'hC4, 32'h1, "unmapped address");
    apb_expect(PERIOD, 32'd1024, "PERIOD after unmapped writes");
    apb_expect(CTRL, 32'h0, "CTRL after unmapped writes");

    // Invalid sets are refused and set the sticky error
    note("invalid commits");
    apb_write(PERIOD, 32'd1023);
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit with P < 1024");
    apb_expect(STATUS, STATUS_ERROR, "STATUS after an invalid commit");
    apb_write(PERIOD, 32'd2047);
    apb_write(WINDOW, 32'd1024);
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit with W + 1024 > P");
    apb_write(WINDOW, 32'd1023);
    apb_write(PASSES, 32'd0);
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit with K = 0");
    apb_write(PASSES, 32'd65);
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit with K = 65");
    apb_expect(STATUS, STATUS_ERROR, "STATUS after invalid commits");
    apb_expect(CTRL, 32'h1, "CTRL after a refused commit");

    // A good commit at the limits clears the error within 10 cycles
    note("commit at the limits of the set");
    apb_write(PASSES, 32'd64);
    apb_write(CTRL, 32'h2);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 4, "commit at the limits");
    apb_expect(CTRL, 32'h0, "CTRL after a commit with enable 0");

    // Collisions while a commit is held busy by a stopped core clock
    note("write and commit during a busy commit");
    apb_write(PERIOD, 32'd1300);
    apb_write(WINDOW, 32'd100);
    apb_write(PASSES, 32'd1);
    @(core_fall);
    clk_running = 1'b0;
    apb_write(CTRL, 32'h3);
    apb_expect(STATUS, STATUS_BUSY | STATUS_CONFIGURED, "STATUS during a commit");
    apb_write(PERIOD, 32'd2000);
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit while a commit is busy");
    apb_expect(STATUS, STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, "STATUS after a colliding commit");
    apb_expect(PERIOD, 32'd2000, "PERIOD written during a commit");
    clk_running = 1'b1;
    wait_status(STATUS_BUSY, 32'h0, 20, "busy commit completes");
    apb_expect(STATUS, STATUS_CONFIGURED | STATUS_ERROR, "STATUS after the busy commit");

    // Searches at P = 1300, W = 100 show which set was loaded: one report each, 20 cycles after position 1023
    note("searches of the loaded set");
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    start = cycle + 2;
    schedule_fill(start, 2700, 16'h0);
    wait_core_cycles(2760);
    output_mode = OUTPUT_NONE;
    expect_reports_at(start, 100 + 1023 + 20, 1300 + 100 + 1023 + 20, 2, 0, "searches at P = 1300");
    apb_read_settled(SYMBOLS, data);
    if (data !== 32'd2700)
      fail($sformatf("SYMBOLS reads %0d after 2700 symbols", data));
    apb_expect(SEARCHES, 32'd2, "SEARCHES after two searches");
    apb_expect(LAST_RPT_HI, 32'h0800_0000, "LAST_RPT_HI");
    apb_expect(LAST_RPT_LO, 32'h0, "LAST_RPT_LO");
    apb_expect(LAST_EST, 32'h0, "LAST_EST without a detection");

    // Commit during the third search: it is dropped without a report
    note("commit during a search");
    apb_write(PERIOD, 32'd1024);
    apb_write(WINDOW, 32'd0);
    apb_write(PASSES, 32'd2);
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 4, "commit during a search");
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    start = cycle + 2;
    schedule_fill(start, 2100, 16'h0);
    wait_core_cycles(2160);
    output_mode = OUTPUT_NONE;
    expect_reports_at(start, 1024 + 1023 + 20, 0, 1, 2, "search after a commit during a search");
    apb_read_settled(SEARCHES, data);
    if (data !== 32'd3)
      fail($sformatf("SEARCHES reads %0d after the third ended search", data));
    apb_expect(ID, ID_VALUE, "ID");
  endtask

  function automatic logic [31:0] center_reset(input int slice);
    case (slice)
      0: return 32'h0000_D99A;
      1: return 32'h0000_F333;
      2: return 32'h0000_0CCD;
      default: return 32'h0000_2666;
    endcase
  endfunction

  task automatic check_field(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    apb_write(address, 32'hFFFF_FFFF);
    apb_expect(address, mask, "all ones");
    apb_write(address, 32'h0);
    apb_expect(address, 32'h0, "all zeros");
    apb_write(address, 32'hA5C3_5A3C);
    apb_expect(address, 32'hA5C3_5A3C & mask, "pattern");
    apb_write(address, reset_value);
  endtask

  // Reports without detection, at the given cycles after start, numbered from first_search
  task automatic expect_reports_at(input int start, input int first_offset, input int second_offset, input int count,
                                   input int first_search, input string what);
    int offset;
    logic [63:0] expected;
    if (estimate_log_count != 0)
      fail($sformatf("%s: %0d estimates without a header", what, estimate_log_count));
    if (report_log_count != count) begin
      fail($sformatf("%s: %0d reports, expected %0d", what, report_log_count, count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      offset = (i == 0) ? first_offset : second_offset;
      expected = {5'(first_search + i), 59'h0};
      if (report_log_cycle[i] != start + offset || report_log[i] !== expected)
        fail($sformatf("%s: report 0x%016x at symbol %0d, expected 0x%016x at %0d", what, report_log[i],
                       report_log_cycle[i] - start, expected, offset));
      else
        note($sformatf("%s: report %0d at symbol %0d as expected", what, i, offset));
    end
  endtask

  task automatic test_bist();
    power_up(1'b1);

    // Identification and bypass
    note("TAP identification and bypass");
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE selected in Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_expect_dr(64'h2D, 8, 64'h5A, "BYPASS");
    tap_instruction(4'h9);
    tap_expect_dr(64'h2D, 8, 64'h5A, "unused instruction");
    tap_instruction(IR_IDCODE);
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE");
    tap_instruction(IR_TESTMODE);
    tap_expect_dr(64'h0, 2, 64'h0, "TESTMODE after reset");
    tap_walk();

    // Test-Logic-Reset by TMS clears the test modes and selects IDCODE
    note("TAP reset by TMS");
    set_testmode(2'b01, 2'b00);
    set_testmode(2'b01, 2'b01);
    tap_reset_by_tms();
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE after Test-Logic-Reset");
    tap_instruction(IR_TESTMODE);
    tap_expect_dr(64'h0, 2, 64'h0, "TESTMODE after Test-Logic-Reset");

    // Reset the core after scan mode, which leaves its state undefined
    core_reset(8);

    // A start without BIST mode is ignored
    note("BIST start without BIST mode");
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL");
    tap_instruction(IR_BISTSTAT);
    tap_expect_dr(64'h0, 22, 64'h0, "BISTSTAT after an ignored start");

    // Clearing BIST mode stops a run with done 0
    note("BIST run stopped by clearing BIST mode");
    set_testmode(2'b10, 2'b00);
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL before the run");
    tap_instruction(IR_BISTSTAT);
    tap_expect_dr(64'h0, 22, 64'h20_0000, "BISTSTAT while running");
    apb_expect(BIST, 32'h0020_0000, "BIST register while running");
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h0, 1, 64'h1, "BISTCTRL while running");
    set_testmode(2'b00, 2'b10);
    tap_instruction(IR_BISTSTAT);
    tap_expect_dr(64'h0, 22, 64'h0, "BISTSTAT after a stopped run");
    apb_expect(BIST, 32'h0, "BIST register after a stopped run");

    // A TAP reset stops a run the same way
    note("BIST run stopped by tap_trst_n");
    set_testmode(2'b10, 2'b00);
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL before the run");
    repeat (20)
      @(apb_fall);
    apb_expect(BIST, 32'h0020_0000, "BIST register while running");
    #(3.0);
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tdo_settled = 1'b0;
    #(200.0);
    tap_trst_n = 1'b1;
    apb_expect(BIST, 32'h0, "BIST register after tap_trst_n in a run");
    tap_instruction(IR_BISTSTAT);
    tap_expect_dr(64'h0, 22, 64'h0, "BISTSTAT after tap_trst_n in a run");

    // Searches before and after a full BIST run
    load_case(bist_case);
    if (case_segment_count < 2 || case_segments[1][31:28] !== 4'(EVENT_BIST))
      fail($sformatf("case %s has no BIST run between its segments", case_name));
    configure_case();
    play_case();
    apb_expect(BIST, {10'h0, 2'b01, ALL_PASS}, "BIST register after the search");
    bist_missed_writes();

    // Run BIST with the first words of element 0 missed, over the words of a full run and of a search
    bist_partial_run(20'h0, "BIST run over the words of a full run");
    bist_after_search();
  endtask

  // Start a run in scan and BIST mode with the core clock stopped, let the core run PARTIAL_RUN_CYCLES
  // cycles, and clear scan mode with the clock stopped again. Element 0 (w0) then misses its first
  // words, and element 1 reads what they held. Word 0 would reach the slices' banks at the 10th core
  // clock edge after the restart, so they miss words 0 to 15 and the history macros words 0 to 16. The
  // expected results hold for any start latency that leaves between 1 and 32 words missed.
  localparam int PARTIAL_RUN_CYCLES = 25;

  task automatic bist_partial_run(input logic [19:0] expected, input string what);
    logic [63:0] captured;
    note($sformatf("%s: started in scan mode, cleared after %0d core cycles", what, PARTIAL_RUN_CYCLES));
    set_testmode(2'b11, 2'b00);

    // Stop the core clock, start the run, and stage TESTMODE 10 in Pause-DR
    @(core_fall);
    clk_running = 1'b0;
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, {what, ": BISTCTRL with the core clock stopped"});
    tap_instruction(IR_TESTMODE);
    captured = 64'h0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift_part(64'h2, 0, 2, captured);
    tap_move(1'b0);
    if (tap_state != PAUSE_DR || captured[1:0] !== 2'b11)
      fail($sformatf("%s: TESTMODE scan not held in Pause-DR, captured %b", what, captured[1:0]));

    // Run the core, then update TESTMODE with its clock stopped
    clk_running = 1'b1;
    wait_core_cycles(PARTIAL_RUN_CYCLES);
    clk_running = 1'b0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    clk_running = 1'b1;

    // Check the result in the BIST register and in BISTSTAT
    bist_watch(expected, what);
    tap_instruction(IR_BISTSTAT);
    tap_expect_dr(64'h0, 22, {42'h0, 2'b01, expected}, what);
    set_testmode(2'b00, 2'b10);
    core_reset(8);
  endtask

  // Symbols that are zero in the first 128 of every 1,024 after core reset leave zero words in the first
  // 32 words of every bank (window positions 0 to 127) and of every history macro, and other words
  // elsewhere. A run that misses the first words of element 0 then reads zeros and passes on every macro.
  task automatic bist_after_search();
    logic [31:0] data;
    note("search over zero and pseudo-random symbols before a BIST run");
    apb_write(PERIOD, 32'd4096);
    apb_write(WINDOW, 32'd0);
    apb_write(PASSES, 32'd1);
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "commit before the search");
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    schedule_pattern(cycle + 2, 4096);
    wait_core_cycles(4096 + 300);
    output_mode = OUTPUT_NONE;
    apb_read_settled(SYMBOLS, data);
    if (data !== 32'd4096)
      fail($sformatf("SYMBOLS reads %0d after a search of 4096 symbols", data));
    apb_expect(SEARCHES, 32'd1, "SEARCHES after one search");
    if (report_log_count != 1)
      fail($sformatf("%0d reports after one search, expected 1", report_log_count));
    bist_partial_run(ALL_PASS, "BIST run over the words of a search");
  endtask

  // Start a run with scan mode also set, which holds every collar in function, and clear scan
  // mode early in the march. The words that the march did not write must read as fails from
  // all 20 macros, and a second run must clear them again.
  task automatic bist_missed_writes();
    logic [63:0] status;
    logic [31:0] register;
    bit done;
    note("BIST run started in scan mode");
    set_testmode(2'b11, 2'b00);
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL in scan and BIST mode");
    set_testmode(2'b10, 2'b11);
    tap_instruction(IR_BISTSTAT);
    done = 1'b0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
      tap_scan_dr(64'h0, 22, status);
      if (status[20] === 1'b1) begin
        done = 1'b1;
        if (status[21:0] !== 22'h10_0000)
          fail($sformatf("BISTSTAT 0x%06x after missed writes, expected done 1 and a fail from every macro",
                         status[21:0]));
        else
          note("every macro fails after missed writes");
      end
    end
    if (!done)
      fail("BIST with missed writes did not finish");
    apb_read_settled(BIST, register);
    if (register !== 32'h0010_0000)
      fail($sformatf("BIST register 0x%08x after missed writes, expected done 1 and no pass", register));

    // Run again in BIST mode alone: the sticky fails are cleared at the start
    note("BIST run after a failed run");
    tap_instruction(IR_BISTCTRL);
    tap_expect_dr(64'h1, 1, 64'h0, "BISTCTRL after a failed run");
    tap_instruction(IR_BISTSTAT);
    done = 1'b0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
      tap_scan_dr(64'h0, 22, status);
      if (status[20] === 1'b1) begin
        done = 1'b1;
        if (status[21:0] !== {2'b01, ALL_PASS})
          fail($sformatf("BISTSTAT 0x%06x after a clean run, expected pass from all 20 macros", status[21:0]));
      end
    end
    if (!done)
      fail("BIST after a failed run did not finish");
    apb_read_settled(BIST, register);
    if (register !== {10'h0, 2'b01, ALL_PASS})
      fail($sformatf("BIST register 0x%08x after a clean run, expected pass from all 20 macros", register));
    set_testmode(2'b00, 2'b10);
    core_reset(8);
    apb_read_settled(BIST, register);
    if (register !== 32'h0)
      fail($sformatf("BIST register 0x%08x after core reset, expected 0", register));
  endtask

  task automatic test_tap_parked();
    power_up(1'b0);
    load_case(parked_case);
    if (case_estimate_count == 0)
      fail($sformatf("case %s has no detection", case_name));
    note("search with tap_trst_n low and TCK stopped");
    configure_case();
    play_case();
    note("tap_trst_n released");
    #(7.0);
    tap_trst_n = 1'b1;
    tdo_settled = 1'b0;
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE after release");
    tap_instruction(IR_TESTMODE);
    tap_expect_dr(64'h0, 2, 64'h0, "TESTMODE after release");
  endtask

  // TAP reset in the middle of a TESTMODE scan
  task automatic tap_reset_in_scan();
    logic bit_out;
    note("tap_trst_n during a TESTMODE scan");
    tap_instruction(IR_TESTMODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tck_pulse(1'b0, 1'b1, bit_out);
    #(3.0);
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tdo_settled = 1'b0;

    // TCK edges with TMS low change nothing while in reset
    repeat (3)
      tck_pulse(1'b0, 1'b1, bit_out);
    if (bit_out !== 1'b0)
      fail("tap_tdo shifts while tap_trst_n is low");
    #(3.0);
    tap_trst_n = 1'b1;
    tap_expect_dr(64'h0, 32, {32'h0, IDCODE_VALUE}, "IDCODE from the first TCK edge after tap_trst_n");
    tap_instruction(IR_TESTMODE);
    tap_expect_dr(64'h0, 2, 64'h0, "TESTMODE after tap_trst_n");
  endtask

  // Hold rst_n low in mid-traffic, check the core registers, and release with symbols
  // from the given reset cycle on (reset cycle 0 is the first edge that samples rst_n high)
  task automatic core_reset_in_traffic(input int first_symbol, input int last_symbol, input int symbols_after);
    logic [31:0] staged_period;
    logic [31:0] symbols;
    int taken;
    apb_read(PERIOD, staged_period);
    @(core_fall);
    rst_n = 1'b0;
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 20, "core in reset");
    apb_expect_refused(1'b0, SYMBOLS, 32'h0, "core register in core reset");
    apb_expect_refused(1'b0, SEARCHES, 32'h0, "core register in core reset");
    apb_expect_refused(1'b0, LAST_RPT_HI, 32'h0, "core register in core reset");
    apb_expect(BIST, 32'h0, "BIST in core reset");
    apb_expect_refused(1'b1, CTRL, 32'h3, "commit in core reset");
    apb_expect(STATUS, STATUS_CORE_RESET | STATUS_ERROR, "STATUS in core reset");
    apb_expect(PERIOD, staged_period, "staged PERIOD in core reset");

    // Release with symbols in the given reset cycles, of which those from cycle 4 on are taken
    @(core_fall);
    stream_on = 1'b0;
    fill_count = 0;
    schedule_fill(cycle + 2 + first_symbol, last_symbol - first_symbol + 1, 16'h1234);
    @(core_fall);
    rst_n = 1'b1;
    wait_core_cycles(12);
    output_mode = OUTPUT_NONE;
    wait_status(STATUS_CORE_RESET, 32'h0, 20, "core out of reset");
    apb_read_settled(SYMBOLS, symbols);
    taken = (last_symbol >= 4) ? last_symbol - ((first_symbol > 4) ? first_symbol : 4) + 1 : 0;
    if (symbols !== 32'(taken))
      fail($sformatf("SYMBOLS reads %0d after symbols in reset cycles %0d to %0d, expected %0d", symbols,
                     first_symbol, last_symbol, taken));
    apb_expect(STATUS, STATUS_ERROR, "STATUS after core reset");
    apb_expect(PERIOD, staged_period, "staged PERIOD after core reset");

    // No search runs before the next commit
    if (symbols_after > 0) begin
      @(core_fall);
      schedule_fill(cycle + 2, symbols_after, 16'h0F1E);
      wait_core_cycles(symbols_after + 40);
      apb_read_settled(SYMBOLS, staged_period);
      if (staged_period !== symbols + 32'(symbols_after))
        fail($sformatf("SYMBOLS reads %0d after %0d more symbols", staged_period, symbols_after));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    int accepted;
    int in_reset_tries;
    int before_tries;
    real offset_ns;
    real latest_in_reset_ns;
    power_up(1'b1);
    load_case(resets_case);

    // Core reset in a case stream, after one commit
    note("rst_n in mid-stream after one commit");
    configure_case();
    start_case(case_lines);
    wait_core_cycles(case_lines / 2);
    core_reset_in_traffic(0, 4, 1500);
    tap_reset_in_scan();

    // Core reset in traffic after two commits
    note("rst_n in mid-traffic after two commits");
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "second commit");
    output_mode = OUTPUT_LOG;
    @(core_fall);
    schedule_fill(cycle + 2, 100000, 16'h3C5A);
    wait_core_cycles(2500);
    core_reset_in_traffic(4, 4, 0);

    // Core reset right after a commit: no set survives it
    note("rst_n during a commit handshake");
    apb_write(CTRL, 32'h3);
    @(core_fall);
    rst_n = 1'b0;
    wait_core_cycles(100);
    rst_n = 1'b1;
    wait_core_cycles(12);
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 20, "commit handshake after core reset");
    apb_expect(STATUS, 32'h0, "STATUS after a core reset during a commit");
    apb_expect(SYMBOLS, 32'h0, "SYMBOLS after core reset");

    // APB reset while a commit request is in flight, held open by stopping the core clock:
    // the core loads it once its clock runs again
    note("apb_presetn during a commit handshake");
    @(core_fall);
    clk_running = 1'b0;
    apb_write(CTRL, 32'h3);
    apb_expect(STATUS, STATUS_BUSY, "STATUS with the commit in flight");
    @(apb_fall);
    apb_presetn = 1'b0;
    fork
      begin
        repeat (10)
          @(apb_fall);
        apb_presetn = 1'b1;
      end
      begin
        // Start a write once the APB logic is in reset: it waits for the reset to end
        repeat (6)
          @(apb_fall);
        apb_access(1'b1, WINDOW, 32'h0000_0123, data, error);
        if (error !== 1'b0)
          fail("write started in APB reset answered PSLVERR");
        if (apb_waits < 3)
          fail($sformatf("write started in APB reset completed after %0d wait states", apb_waits));
      end
    join
    apb_access(1'b0, STATUS, 32'h0, data, error);
    if (error !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("STATUS 0x%08x after APB reset with the core clock stopped, expected not configured", data));
    clk_running = 1'b1;
    apb_expect(WINDOW, 32'h0000_0123, "WINDOW written across the APB reset");
    apb_expect(PERIOD, 32'd1024, "PERIOD after APB reset");
    apb_expect(CTRL, 32'h0, "CTRL after APB reset");
    wait_status(STATUS_CORE_RESET | STATUS_BUSY, 32'h0, 20, "commit and snapshot after APB reset");
    apb_expect(STATUS, STATUS_CONFIGURED, "STATUS after the commit that met an APB reset");
    apb_expect(SYMBOLS, 32'h0, "SYMBOLS before the stream");

    // The case stream runs on the loaded set through APB and TAP resets
    note("case stream with apb_presetn and tap_trst_n in traffic");
    start_case(case_lines);
    apb_reset_in_traffic();
    tap_reset_in_scan();
    finish_case();
    apb_expect(STATUS, STATUS_CONFIGURED, "STATUS after the stream");
    tap_reset_after_bist_mode();

    // Commit in APB cycle a + 1 of an APB reset that starts around the end of a core reset
    note("apb_presetn from 3 ns before to 2.5 ns after rst_n rises, commit in APB cycle a + 1");
    apb_write(PERIOD, 32'd1024);
    apb_write(WINDOW, 32'd0);
    apb_write(PASSES, 32'd1);
    apb_write(THRESHOLD, 32'h800);
    accepted = 0;
    commit_after_core_reset(-3.0, 4, accepted);
    commit_after_core_reset(-1.5, 5, accepted);
    for (int step = 0; step <= 10; step++)
      commit_after_core_reset(0.25 * step, 4 + (step + 2) % 6, accepted);
    note($sformatf("%0d of 13 commits answered OKAY, the others PSLVERR", accepted));

    // Commit again once the core is out of reset
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "commit after the sweep");

    // Snapshot reads from APB cycle 3 of an APB reset placed around the end of a core reset
    note("apb_presetn from 3 ns before to 2.5 ns after rst_n rises, status and core reads from APB cycle 3");
    in_reset_tries = 0;
    before_tries = 0;
    latest_in_reset_ns = 0.0;
    for (int step = 0; step <= 12; step++) begin
      offset_ns = (step == 0) ? -3.0 : (step == 1) ? -1.5 : 0.25 * (step - 2);
      snapshot_after_core_reset(offset_ns, 6 + (step + 2) % 6, 12 + 4 * (step % 4), 4 + (5 * step) % 9,
                                in_reset_tries, before_tries, latest_in_reset_ns);
    end
    note($sformatf("STATUS[2] read 1 after the APB reset in %0d of 13 tries, last at release + %0.1f ns; %0d tries read the values from before the core reset",
                   in_reset_tries, latest_in_reset_ns, before_tries));
  endtask

  // Core reset of 12 cycles, then an APB reset offset_ns after rst_n rises (before it if negative),
  // with a commit whose setup phase is in APB cycle a + 1. apb_presetn falls 0.4 ns ahead of edge a,
  // and lead_cycles moves edge a across the 6-cycle snapshot period. An accepted commit must be loaded.
  // A refused one commits nothing, and the APB reset clears STATUS[3] before any read can see it.
  task automatic commit_after_core_reset(input real offset_ns, input int lead_cycles, inout int accepted);
    localparam real PRESETN_LEAD_NS = 0.4;
    string placement;
    string answer;
    real edge_ns;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] unused;
    logic error;
    int waits;
    int first_symbol;
    if (offset_ns < 0.0)
      placement = $sformatf("apb_presetn %0.2f ns before rst_n rises", -offset_ns);
    else
      placement = $sformatf("apb_presetn %0.2f ns after rst_n rises", offset_ns);

    // Start idle, out of an earlier core reset
    core_reset(12);
    wait_status(32'hFFFF_FFFF, 32'h0, 20, {placement, ": STATUS before the resets"});

    // Place edge a, and both resets and the commit around it
    @(apb_pre);
    edge_ns = $realtime + APB_LEAD_NS + lead_cycles * APB_PERIOD_NS;
    fork
      begin
        #(edge_ns - PRESETN_LEAD_NS - offset_ns - 12.0 * clk_period_ns - $realtime);
        rst_n = 1'b0;
        #(12.0 * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(edge_ns - PRESETN_LEAD_NS - $realtime);
        apb_presetn = 1'b0;
        @(posedge apb_pclk);
        fork
          begin
            repeat (6)
              @(apb_fall);
            apb_presetn = 1'b1;
          end
          begin
            @(apb_fall);
            apb_access(1'b1, CTRL, 32'h3, unused, error, 1'b1);
            waits = apb_waits;
          end
        join
      end
    join
    if (waits != 0)
      fail($sformatf("%s: commit in APB cycle a + 1 took %0d wait states", placement, waits));
    answer = (error === 1'b0) ? "OKAY" : "PSLVERR";
    if (error === 1'b0)
      accepted = accepted + 1;

    // Read STATUS from a snapshot taken after the handshake has ended
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 20, {placement, ": handshake and core reset"});
    repeat (12)
      @(apb_fall);
    apb_read(STATUS, status);
    expected = (error === 1'b0) ? STATUS_CONFIGURED : 32'h0;
    if (status !== expected)
      fail($sformatf("%s: commit answered %s, then STATUS reads 0x%08x, expected 0x%08x", placement, answer,
                     status, expected));
    if (error !== 1'b0) begin
      note($sformatf("%s: commit answered PSLVERR, STATUS 0x%08x", placement, status));
      return;
    end

    // Send 1,024 zeros: the loaded set gives one report without detection, 20 cycles after position 1023
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    first_symbol = cycle + 2;
    schedule_fill(first_symbol, 1024, 16'h0);
    wait_core_cycles(1024 + 40);
    output_mode = OUTPUT_NONE;
    if (report_log_count != 1 || estimate_log_count != 0)
      fail($sformatf("%s: commit answered OKAY, then %0d reports and %0d estimates from 1,024 zeros, expected 1 and 0",
                     placement, report_log_count, estimate_log_count));
    else if (report_log[0] !== 64'h0 || report_log_cycle[0] != first_symbol + 1043)
      fail($sformatf("%s: report 0x%016x in cycle %0d, expected 0 in cycle %0d", placement, report_log[0],
                     report_log_cycle[0], first_symbol + 1043));
    note($sformatf("%s: commit answered OKAY, STATUS 0x%08x, reports seen %0d", placement, status, report_log_count));
  endtask

  // Snapshots that a read can come from around a core reset, in the order in which they arrive
  typedef enum int {SNAPSHOT_BEFORE, SNAPSHOT_IN_RESET, SNAPSHOT_AFTER} snapshot_t;

  function automatic logic [7:0] snapshot_register(input int index);
    case (index % 8)
      1: return SYMBOLS;
      3: return SEARCHES;
      5: return LAST_RPT_HI;
      7: return BIST;
      default: return STATUS;
    endcase
  endfunction

  // Core state before each try: a committed set, two reports without detection (the second one
  // numbered 1 in bits 63:59) and a BIST run that passed
  localparam logic [31:0] LOADED_SEARCHES = 32'd2;
  localparam logic [31:0] LOADED_REPORT_HI = 32'h0800_0000;
  localparam logic [31:0] LOADED_BIST = {10'h0, 2'b01, ALL_PASS};

  // Core reset of reset_cycles, and an APB reset of apb_cycles whose edge a comes offset_ns after
  // rst_n rises (before it if negative), with a symbol at every core edge. Reads run back to back from
  // a setup phase in APB cycle a + 2, which waits and completes in APB cycle 3. Each read must come
  // from a snapshot that can still be read at the rising edge that completes it.
  task automatic snapshot_after_core_reset(input real offset_ns, input int lead_cycles, input int reset_cycles,
                                           input int apb_cycles, inout int in_reset_tries, inout int before_tries,
                                           inout real latest_in_reset_ns);
    localparam real PRESETN_LEAD_NS = 0.4;
    localparam real SNAPSHOT_AGE_NS = 50.0;
    string placement;
    string answer;
    string last_in_reset;
    real edge_ns;
    real since_ns;
    real before_limit_ns;
    real in_reset_limit_ns;
    real after_start_ns;
    real first_ns;
    real first_after_ns;
    real last_in_reset_ns;
    logic [31:0] symbols_before;
    logic [31:0] data;
    logic [31:0] first_status;
    logic [31:0] loaded;
    logic [7:0] address;
    logic error;
    snapshot_t seen;
    snapshot_t newest;
    bit timed;
    bit before_seen;
    int reads;
    int refused;
    int lowest;
    int highest;
    if (offset_ns < 0.0)
      placement = $sformatf("apb_presetn %0.2f ns before rst_n rises", -offset_ns);
    else
      placement = $sformatf("apb_presetn %0.2f ns after rst_n rises", offset_ns);
    placement = $sformatf("%s, rst_n low %0d cycles, apb_presetn low %0d APB cycles", placement, reset_cycles,
                          apb_cycles);

    // Load the core with a BIST result and two searches of zeros
    run_bist();
    set_testmode(2'b00, 2'b10);
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, {placement, ": commit"});
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    schedule_fill(cycle + 2, 2048, 16'h0);
    wait_core_cycles(2048 + 60);
    output_mode = OUTPUT_NONE;
    if (report_log_count != 2 || estimate_log_count != 0)
      fail($sformatf("%s: %0d reports and %0d estimates from 2,048 zeros, expected 2 and 0", placement,
                     report_log_count, estimate_log_count));

    // Stop the search and keep the committed set
    apb_write(CTRL, 32'h2);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, {placement, ": search off"});
    apb_read_settled(SYMBOLS, symbols_before);
    apb_expect(STATUS, STATUS_CONFIGURED, {placement, ": STATUS before the resets"});
    apb_expect(SEARCHES, LOADED_SEARCHES, {placement, ": SEARCHES before the resets"});
    apb_expect(LAST_RPT_HI, LOADED_REPORT_HI, {placement, ": LAST_RPT_HI before the resets"});
    apb_expect(BIST, LOADED_BIST, {placement, ": BIST before the resets"});

    // Send a symbol at every core edge from here to the end of the reads
    @(core_fall);
    schedule_fill(cycle + 2, 1 << 20, 16'h1234);
    wait_core_cycles(20);

    // Read limits, with cycle 0 the first core edge that samples rst_n high. Values from before the
    // reset come from a snapshot taken before cycle a + 4, from which every core register holds its
    // reset value. STATUS[2] reads 0 only in a snapshot taken in cycle 18 or later, so it must read 0
    // once every snapshot taken before cycle 18 is older than a read can be (50 ns), and no earlier
    // than the youngest a read can be (20 ns).
    in_reset_limit_ns = 18.0 * clk_period_ns + SNAPSHOT_AGE_NS;
    after_start_ns = 18.0 * clk_period_ns + SNAPSHOT_MIN_AGE_NS;
    newest = SNAPSHOT_BEFORE;
    before_seen = 1'b0;
    refused = 0;
    since_ns = 0.0;
    first_ns = 0.0;
    first_status = 32'hFFFF_FFFF;
    first_after_ns = -1.0;
    last_in_reset_ns = -1.0;

    // Place edge a, both resets around it and the reads
    @(apb_pre);
    edge_ns = $realtime + APB_LEAD_NS + lead_cycles * APB_PERIOD_NS;
    // Keep the reads out of the forked branches, whose coverage build Verilator and GCC 12 cannot
    // assemble when they grow this large (symbols defined twice)
    fork
      begin
        #(edge_ns - PRESETN_LEAD_NS - offset_ns - reset_cycles * clk_period_ns - $realtime);
        rst_n = 1'b0;
        #(reset_cycles * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(edge_ns - PRESETN_LEAD_NS - $realtime);
        apb_presetn = 1'b0;
        @(posedge apb_pclk);
        repeat (apb_cycles)
          @(apb_fall);
        apb_presetn = 1'b1;
      end
    join_none
    #(edge_ns - PRESETN_LEAD_NS - $realtime);
    @(posedge apb_pclk);
    @(apb_fall);
    @(apb_fall);
    for (reads = 0; reads < 8 || since_ns < in_reset_limit_ns + 30.0; reads++) begin
      address = snapshot_register(reads);
      apb_access(1'b0, address, 32'h0, data, error, 1'b1);
      since_ns = apb_done_ns - core_release_ns;
      before_limit_ns = core_reset_ns + 4.0 * clk_period_ns + SNAPSHOT_AGE_NS;
      if (reads == 0)
        first_ns = since_ns;
      timed = 1'b1;
      answer = (error === 1'b0) ? "OKAY" : "PSLVERR";

      // Name the snapshot that the read comes from
      if (error !== 1'b0) begin
        seen = SNAPSHOT_IN_RESET;
        refused = refused + 1;
        if (address == STATUS || address == BIST)
          fail($sformatf("%s: read of 0x%02x answered PSLVERR", placement, address));
        else if (data !== 32'h0)
          fail($sformatf("%s: refused read of 0x%02x returned 0x%08x", placement, address, data));
      end else if (address == STATUS) begin
        if (reads == 0)
          first_status = data;
        if ((data & ~(STATUS_CONFIGURED | STATUS_CORE_RESET)) !== 32'h0 || data[2:0] === 3'b101)
          fail($sformatf("%s: STATUS reads 0x%08x at release + %0.1f ns", placement, data, since_ns));
        if (data[2] === 1'b1)
          seen = SNAPSHOT_IN_RESET;
        else if (data[0] === 1'b1)
          seen = SNAPSHOT_BEFORE;
        else
          seen = SNAPSHOT_AFTER;
      end else if (address == BIST) begin
        // BIST reads 0 both in reset and after it
        seen = SNAPSHOT_IN_RESET;
        if (newest == SNAPSHOT_AFTER)
          seen = SNAPSHOT_AFTER;
        timed = 1'b0;
        if (data === LOADED_BIST) begin
          seen = SNAPSHOT_BEFORE;
          timed = 1'b1;
        end else if (data !== 32'h0) begin
          fail($sformatf("%s: BIST reads 0x%08x at release + %0.1f ns, expected 0x%08x or 0", placement,
                         data, since_ns, LOADED_BIST));
        end
      end else if (address == SYMBOLS) begin
        // Symbols are taken from cycle 4 on, and a read counts every one that is 50 ns old
        lowest = $rtoi((since_ns - SNAPSHOT_AGE_NS) / clk_period_ns) - 3;
        highest = $rtoi(since_ns / clk_period_ns) - 3;
        seen = SNAPSHOT_AFTER;
        if (data >= symbols_before)
          seen = SNAPSHOT_BEFORE;
        else if (int'(data) < lowest - 1 || int'(data) < 1 || int'(data) > highest + 1)
          fail($sformatf("%s: SYMBOLS reads %0d at release + %0.1f ns, expected %0d to %0d or at least %0d",
                         placement, data, since_ns, (lowest > 1) ? lowest : 1, highest, symbols_before));
      end else begin
        loaded = (address == SEARCHES) ? LOADED_SEARCHES : LOADED_REPORT_HI;
        seen = SNAPSHOT_AFTER;
        if (data === loaded)
          seen = SNAPSHOT_BEFORE;
        else if (data !== 32'h0)
          fail($sformatf("%s: 0x%02x reads 0x%08x at release + %0.1f ns, expected 0x%08x or 0", placement,
                         address, data, since_ns, loaded));
      end

      // Check the snapshot against the time of the read and the reads before it
      if (seen < newest)
        fail($sformatf("%s: 0x%02x reads 0x%08x (%s) at release + %0.1f ns, after a read of a later snapshot",
                       placement, address, data, answer, since_ns));
      else if (seen == SNAPSHOT_BEFORE && apb_done_ns > before_limit_ns)
        fail($sformatf("%s: 0x%02x reads 0x%08x from before the core reset at release + %0.1f ns, %0.1f ns after cycle a + 4",
                       placement, address, data, since_ns, apb_done_ns - before_limit_ns + SNAPSHOT_AGE_NS));
      else if (seen == SNAPSHOT_IN_RESET && timed && since_ns > in_reset_limit_ns)
        fail($sformatf("%s: 0x%02x reads 0x%08x (%s), core in reset, at release + %0.1f ns, limit %0.1f ns",
                       placement, address, data, answer, since_ns, in_reset_limit_ns));
      else if (seen == SNAPSHOT_AFTER && since_ns < after_start_ns)
        fail($sformatf("%s: 0x%02x reads 0x%08x, core out of reset, at release + %0.1f ns, less than %0.1f ns after cycle 18",
                       placement, address, data, since_ns, SNAPSHOT_MIN_AGE_NS));
      if (seen > newest)
        newest = seen;
      if (seen == SNAPSHOT_BEFORE)
        before_seen = 1'b1;
      if (seen == SNAPSHOT_IN_RESET && timed)
        last_in_reset_ns = since_ns;
      if (seen == SNAPSHOT_AFTER && first_after_ns < 0.0)
        first_after_ns = since_ns;
    end
    wait (rst_n === 1'b1 && apb_presetn === 1'b1);

    if (last_in_reset_ns >= 0.0) begin
      in_reset_tries = in_reset_tries + 1;
      if (last_in_reset_ns > latest_in_reset_ns)
        latest_in_reset_ns = last_in_reset_ns;
      last_in_reset = $sformatf("last read 1 at + %0.1f ns", last_in_reset_ns);
    end else begin
      last_in_reset = "never read 1";
    end
    if (before_seen)
      before_tries = before_tries + 1;
    note($sformatf("%s: release at %0.1f ns, first read at + %0.1f ns (STATUS 0x%08x), STATUS[2] %s, first core value after the reset at + %0.1f ns, %0d reads, %0d refused",
                   placement, core_release_ns, first_ns, first_status, last_in_reset, first_after_ns, reads, refused));

    // Snapshots must still come every 6 APB cycles after the resets
    snapshot_spacing({placement, ": snapshot spacing"});
    fill_count = 0;
  endtask

  // Commit in APB cycle a + 1 of an APB reset that begins as a short core reset ends. Cycle a + 2 of
  // rst_n comes skew_ns after an apb_pclk edge E0 (before it if negative), apb_presetn falls presetn_ns
  // after E0, so E1 = E0 + 5 ns is APB cycle a, and the commit's setup phase ends at E2 = E1 + 5 ns. For
  // small positive skews the APB side first sees the core reset at E2. rst_n falls and rises lag_ns after
  // a clk edge, and lead_cycles moves E0 across the 6-cycle snapshot period. rst_n is sampled high again
  // before E2 in every try, so an accepted commit must be loaded and start a search. A refused one loads
  // nothing, and the APB reset clears STATUS[3] before any read can see it.
  task automatic commit_after_short_reset(input int reset_cycles, input real skew_ns, input real presetn_ns,
                                          input real lag_ns, input int lead_cycles, inout int accepted,
                                          inout int refused, inout int unloaded);
    string placement;
    string answer;
    real apb_edge_ns;
    real first_ns;
    real rise_ns;
    real period_ns;
    real edge0_ns;
    real target_ns;
    real lead_ns;
    real release_ns;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] searches;
    logic [31:0] unused;
    logic error;
    int waits;
    int first_symbol;
    placement = $sformatf("rst_n low %0d cycles, cycle a + 2 at E0 %s %0.2f ns, apb_presetn at E0 + %0.2f ns",
                          reset_cycles, (skew_ns < 0.0) ? "-" : "+", (skew_ns < 0.0) ? -skew_ns : skew_ns,
                          presetn_ns);

    // Start idle and out of an earlier core reset, with a valid set staged
    core_reset(12);
    apb_write(PERIOD, 32'd1024);
    apb_write(WINDOW, 32'd0);
    apb_write(PASSES, 32'd1);
    apb_write(CTRL, 32'h1);
    wait_status(32'hFFFF_FFFF, 32'h0, 20, {placement, ": STATUS before the resets"});

    // Move the core clock so that an edge falls skew_ns after E0
    @(apb_pre);
    apb_edge_ns = $realtime + APB_LEAD_NS;
    @(posedge clk);
    first_ns = $realtime;
    @(posedge clk);
    rise_ns = $realtime;
    period_ns = rise_ns - first_ns;
    edge0_ns = apb_edge_ns + lead_cycles * APB_PERIOD_NS;
    target_ns = edge0_ns + skew_ns;
    lead_ns = target_ns - rise_ns;
    clk_delay_ns = lead_ns - period_ns * $rtoi(lead_ns / period_ns);

    // Place both resets and the commit around E0
    fork
      begin
        #(target_ns - 3.0 * period_ns + lag_ns - $realtime);
        rst_n = 1'b0;
        #(reset_cycles * period_ns);
        rst_n = 1'b1;
        release_ns = $realtime;
      end
      begin
        #(edge0_ns + presetn_ns - $realtime);
        apb_presetn = 1'b0;
        @(posedge apb_pclk);
        fork
          begin
            repeat (6)
              @(apb_fall);
            apb_presetn = 1'b1;
          end
          begin
            @(apb_fall);
            apb_access(1'b1, CTRL, 32'h3, unused, error, 1'b1);
            waits = apb_waits;
          end
        join
      end
    join

    // Check the placement
    if (rst_low_run != reset_cycles)
      fail($sformatf("%s: rst_n sampled low at %0d edges", placement, rst_low_run));
    if (core_reset_ns + 2.0 * period_ns < target_ns - 0.002 || core_reset_ns + 2.0 * period_ns > target_ns + 0.002)
      fail($sformatf("%s: cycle a + 2 at E0 + %0.3f ns", placement, core_reset_ns + 2.0 * period_ns - edge0_ns));
    if (core_release_ns >= edge0_ns + 2.0 * APB_PERIOD_NS)
      fail($sformatf("%s: rst_n sampled high only %0.2f ns after E2", placement,
                     core_release_ns - edge0_ns - 2.0 * APB_PERIOD_NS));
    placement = $sformatf("%s, rst_n rises %0.2f ns before E2", placement,
                          edge0_ns + 2.0 * APB_PERIOD_NS - release_ns);

    // Check the answer
    if (waits != 0)
      fail($sformatf("%s: commit in APB cycle a + 1 took %0d wait states", placement, waits));
    answer = (error === 1'b0) ? "OKAY" : "PSLVERR";
    if (error === 1'b0)
      accepted = accepted + 1;
    else
      refused = refused + 1;

    // Read STATUS from a snapshot taken after the handshake has ended
    wait_status(STATUS_BUSY | STATUS_CORE_RESET, 32'h0, 20, {placement, ": handshake and core reset"});
    repeat (12)
      @(apb_fall);
    apb_read(STATUS, status);
    expected = (error === 1'b0) ? STATUS_CONFIGURED : 32'h0;
    if (status !== expected)
      fail($sformatf("%s: commit answered %s, then STATUS reads 0x%08x, expected 0x%08x", placement, answer,
                     status, expected));
    if (error !== 1'b0) begin
      note($sformatf("%s: commit answered PSLVERR, STATUS 0x%08x", placement, status));
      return;
    end

    // Send 1,024 zeros: the loaded set gives one report without detection, 20 cycles after position 1023
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    first_symbol = cycle + 2;
    schedule_fill(first_symbol, 1024, 16'h0);
    wait_core_cycles(1024 + 40);
    output_mode = OUTPUT_NONE;
    if (report_log_count != 1 || estimate_log_count != 0)
      fail($sformatf("%s: commit answered OKAY, then %0d reports and %0d estimates from 1,024 zeros, expected 1 and 0",
                     placement, report_log_count, estimate_log_count));
    else if (report_log[0] !== 64'h0 || report_log_cycle[0] != first_symbol + 1043)
      fail($sformatf("%s: report 0x%016x in cycle %0d, expected 0 in cycle %0d", placement, report_log[0],
                     report_log_cycle[0], first_symbol + 1043));
    apb_read_settled(SEARCHES, searches);
    if (searches !== 32'd1)
      fail($sformatf("%s: commit answered OKAY, then SEARCHES reads %0d after the search, expected 1", placement,
                     searches));
    if (status !== expected || report_log_count != 1 || searches !== 32'd1)
      unloaded = unloaded + 1;
    note($sformatf("%s: commit answered OKAY, STATUS 0x%08x, %0d report, SEARCHES %0d", placement, status,
                   report_log_count, searches));
  endtask

  // Placements of cycle a + 2 against E0: four before it, six in the clk cycle after it, and the rest
  // spread over the APB cycle as far as rst_n still rises before E2
  function automatic real short_reset_skew(input int index);
    case (index)
      0: return -0.8;
      1: return -0.5;
      2: return -0.2;
      3: return -0.05;
      4: return 0.05;
      5: return 0.2;
      6: return 0.35;
      7: return 0.5;
      8: return 0.65;
      9: return 0.8;
      10: return 1.7;
      11: return 2.6;
      12: return 3.5;
      default: return 4.4;
    endcase
  endfunction

  task automatic test_reset_commit();
    int reset_cycles;
    int placements;
    int accepted;
    int refused;
    int unloaded;
    int total_accepted;
    int total_refused;
    int total_unloaded;
    int index;
    power_up(1'b1);
    total_accepted = 0;
    total_refused = 0;
    total_unloaded = 0;
    index = 0;
    for (int length = 0; length < 3; length++) begin
      reset_cycles = 8 + 2 * length;
      placements = 14 - 2 * length;
      note($sformatf("rst_n low %0d cycles, commit in APB cycle a + 1 of an APB reset that starts as it ends",
                     reset_cycles));
      accepted = 0;
      refused = 0;
      unloaded = 0;
      for (int placement = 0; placement < placements; placement++) begin
        commit_after_short_reset(reset_cycles, short_reset_skew(placement), 0.3 + 1.05 * (index % 5),
                                 0.1 + 0.35 * (index % 3), 4 + index % 6, accepted, refused,
                                 unloaded);
        index = index + 1;
      end
      note($sformatf("rst_n low %0d cycles: %0d commits answered OKAY (%0d of them not loaded), %0d PSLVERR",
                     reset_cycles, accepted, unloaded, refused));
      total_accepted = total_accepted + accepted;
      total_refused = total_refused + refused;
      total_unloaded = total_unloaded + unloaded;
    end
    note($sformatf("%0d of %0d commits answered OKAY (%0d of them not loaded), %0d PSLVERR", total_accepted,
                   total_accepted + total_refused, total_unloaded, total_refused));
  endtask

  // Set BIST mode at a TCK edge 50 ps ahead of a core clock edge and assert tap_trst_n 0.4 ns after
  // that edge, in mid-traffic. The core sees BIST mode for one cycle at most. Either the searches go
  // on unbroken, or the search is dropped and a new one starts at the end of BIST, so reports of
  // searches without detection must follow every 1,024 cycles after it.
  task automatic tap_reset_after_bist_mode();
    logic [31:0] searches_before;
    logic [31:0] searches_after;
    logic unused;
    int pulse_cycle;
    int first_after;
    note("tap_trst_n one core clock edge after BIST mode is set, in mid-traffic");
    apb_write(PERIOD, 32'd1024);
    apb_write(WINDOW, 32'd0);
    apb_write(PASSES, 32'd1);
    apb_write(CTRL, 32'h3);
    wait_status(STATUS_BUSY | STATUS_CONFIGURED | STATUS_ERROR, STATUS_CONFIGURED, 20, "commit before the TAP reset");
    apb_read_settled(SEARCHES, searches_before);
    clear_logs();
    output_mode = OUTPUT_LOG;
    @(core_fall);
    schedule_fill(cycle + 2, 6000, 16'h0);
    wait_core_cycles(1500);

    // Shift TESTMODE 10 and stop in Update-DR
    tap_instruction(IR_TESTMODE);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tck_pulse(1'b0, 1'b0, unused);
    tck_pulse(1'b1, 1'b1, unused);
    tap_move(1'b1);
    if (tap_state != UPDATE_DR)
      fail("tap: not in Update-DR before the BIST mode pulse");

    // Hold TCK low for half a period, leave Update-DR 50 ps before a core clock edge, and reset the TAP
    #(TCK_PERIOD_NS / 2.0);
    tap_tms = 1'b0;
    @(core_pre);
    tap_tck = 1'b1;
    pulse_cycle = cycle;
    #(CORE_LEAD_NS + 0.4);
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tdo_settled = 1'b0;
    #(TCK_PERIOD_NS / 2.0);
    tap_tck = 1'b0;
    #(TCK_PERIOD_NS);
    tap_trst_n = 1'b1;

    // Check that reports follow every 1,024 cycles after the pulse, numbered in order
    while (fill_count > 0)
      @(core_fall);
    wait_core_cycles(200);
    output_mode = OUTPUT_NONE;
    if (estimate_log_count != 0)
      fail($sformatf("%0d estimates from zero symbols", estimate_log_count));
    first_after = -1;
    for (int i = 0; i < report_log_count && i < LOG_LENGTH; i++) begin
      if (report_log[i] !== {5'(searches_before + 32'(i)), 59'h0})
        fail($sformatf("report %0d is 0x%016x, expected number %0d without detection", i, report_log[i],
                       searches_before + 32'(i)));
      if (report_log_cycle[i] > pulse_cycle) begin
        if (first_after < 0)
          first_after = i;
        else if (report_log_cycle[i] - report_log_cycle[i - 1] != 1024)
          fail($sformatf("report %0d came %0d cycles after the one before, expected 1024", i,
                         report_log_cycle[i] - report_log_cycle[i - 1]));
      end
    end
    if (first_after < 0 || report_log_count - first_after < 3)
      fail($sformatf("%0d reports in the 4,500 symbols after the BIST mode pulse, expected at least 3",
                     (first_after < 0) ? 0 : report_log_count - first_after));
    else
      note($sformatf("%0d reports before and %0d after the BIST mode pulse", first_after,
                     report_log_count - first_after));
    apb_read_settled(SEARCHES, searches_after);
    if (searches_after - searches_before != 32'(report_log_count))
      fail($sformatf("SEARCHES grew by %0d with %0d reports", searches_after - searches_before, report_log_count));
  endtask

  // APB reset in the middle of a run of transfers, then a transfer in the first cycle after release
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    logic error;
    note("apb_presetn in mid-transfer");
    fork
      begin
        for (int i = 0; i < 6; i++)
          apb_access(1'b0, SYMBOLS, 32'h0, data, error);
      end
      begin
        repeat (8)
          @(apb_fall);
        #(1.3);
        apb_presetn = 1'b0;
        repeat (5)
          @(apb_fall);
        apb_presetn = 1'b1;
      end
    join
    apb_expect(PERIOD, 32'd1024, "PERIOD after APB reset");

    // Second APB reset, released together with the setup phase of a write
    @(apb_fall);
    apb_presetn = 1'b0;
    repeat (4)
      @(apb_fall);
    apb_presetn = 1'b1;
    apb_access(1'b1, CENTER0, 32'h0000_4321, data, error, 1'b1);
    if (error !== 1'b0)
      fail("write in the first cycle after APB reset answered PSLVERR");
    note($sformatf("first transfer after apb_presetn: %0d wait states", apb_waits));
    apb_expect(CENTER0, 32'h0000_4321, "CENTER0 written in the first cycle after APB reset");
    apb_expect(THRESHOLD, 32'h800, "THRESHOLD after APB reset");
    apb_access(1'b0, STATUS, 32'h0, data, error);
    if (error !== 1'b0 || data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08x after APB reset, expected configured", data));
    wait_status(STATUS_CORE_RESET, 32'h0, 20, "snapshot after APB reset");
    apb_expect(STATUS, STATUS_CONFIGURED, "STATUS after APB reset");
    apb_read(SYMBOLS, data);
    if (data == 32'h0)
      fail("SYMBOLS reads 0 in mid-stream");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("start, clk period %0.3f ns", clk_period_ns));
    if (test_name == "workload")
      test_workload();
    else if (test_name == "bands" || test_name == "gaps" || test_name == "edges" || test_name == "periods"
             || test_name == "back_to_back")
      run_cases(test_name);
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "reset_commit")
      test_reset_commit();
    else if (test_name == "apb")
      test_apb();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "tap_parked")
      test_tap_parked();
    else if (test_name == "full_scale")
      test_full_scale();
    else
      fail($sformatf("unknown test %s", test_name));
    print_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

  // Watchdog on simulated time, about 1.5 times the longest run
  initial begin
    real limit_ns;
    #(1.0);
    limit_ns = 400000.0 * clk_period_ns;
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
    $finish;
  end

endmodule
