// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int CASE_LINES = 2048;
  localparam int SHORT_LINES = 600;
  localparam int ERROR_PRINTS = 20;
  localparam int POWER_UP_APB_CYCLES = 10;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PERIOD = 8'h04;
  localparam logic [7:0] STATUS = 8'h24;
  localparam logic [7:0] SYMBOLS = 8'h38;
  localparam logic [3:0] IR_TESTMODE = 4'h2;
  localparam logic [3:0] IR_BISTCTRL = 4'h3;
  localparam logic [3:0] IR_BISTSTAT = 4'h4;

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
  wire tap_tck;
  wire tap_tms;
  wire tap_tdi;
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

  tap_driver #(.PERIOD_NS(TCK_PERIOD_NS)) tap (
    .tck(tap_tck),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINTS)
      $display("xcheck: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(1.234);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Watch each domain from the edge at which its reset has acted
  // The core holds the valids low from the fifth edge that samples rst_n low, the APB logic is in reset from
  // the third edge that samples apb_presetn low, and tap_tdo is 0 while tap_trst_n is low.
  int core_low_edges = 0;
  int apb_low_edges = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit tap_armed = 1'b0;
  int core_edges = 0;
  int apb_edges = 0;
  int tck_edges = 0;
  int estimates = 0;
  int reports = 0;

  always @(posedge clk) begin
    core_low_edges = (rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges >= 5)
      core_armed = 1'b1;
    if (core_armed) begin
      core_edges = core_edges + 1;
      if ($isunknown(est_tvalid))
        fail("est_tvalid unknown");
      if ($isunknown(rpt_tvalid))
        fail("rpt_tvalid unknown");
      if (est_tvalid === 1'b1)
        estimates = estimates + 1;
      if (rpt_tvalid === 1'b1)
        reports = reports + 1;
    end
  end

  always @(posedge apb_pclk) begin
    apb_low_edges = (apb_presetn === 1'b0) ? apb_low_edges + 1 : 0;
    if (apb_low_edges >= 3)
      apb_armed = 1'b1;
    if (apb_armed) begin
      apb_edges = apb_edges + 1;
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr unknown");
    end
  end

  always @(negedge tap_trst_n)
    tap_armed = 1'b1;

  always @(posedge tap_tck) begin
    if (tap_trst_n === 1'b0)
      tap_armed = 1'b1;
    if (tap_armed) begin
      tck_edges = tck_edges + 1;
      if ($isunknown(tap_tdo))
        fail("tap_tdo unknown");
    end
  end

  // APB3 master, driven at the falling edge
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
    end
    data_out = apb_prdata;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, STATUS, 32'h0, status);
      if ((status & mask) === value)
        return;
    end
    fail($sformatf("%s: STATUS 0x%08x", what, status));
  endtask

  // Case stream, driven at the falling edge
  logic [19:0] symbols [0:CASE_LINES-1];
  logic [31:0] settings [0:8];

  task automatic stream(input int count);
    for (int line = 0; line < count; line++) begin
      @(negedge clk);
      sym_tvalid = symbols[line][16];
      sym_tdata = symbols[line][15:0];
    end
    @(negedge clk);
    sym_tvalid = 1'b0;
  endtask

  task automatic commit_case();
    for (int word = 1; word < 9; word++)
      apb_write(8'(4 * word), settings[word]);
    apb_write(CTRL, (settings[0] & 32'h1) | 32'h2);
    wait_status(32'h3, 32'h1, "commit");
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  initial begin
    logic [31:0] data;
    string cases;
    bit short_run;
    int lines;
    short_run = $test$plusargs("short");
    lines = short_run ? SHORT_LINES : CASE_LINES;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/short.sym.hex"}, symbols);
    $readmemh({cases, "/short.cfg.hex"}, settings);
    if ($isunknown(settings[8]) || $isunknown(symbols[CASE_LINES - 1]))
      fail("case short not read");

    // Power up with every register unknown
    // The TAP's asynchronous reset acts on the falling edge of tap_trst_n in simulation, so it gets one at once.
    // rst_n and apb_presetn are released together after exactly the least overlap that power-up allows.
    $display("xcheck: power-up reset of all three domains, rst_n and apb_presetn together for %0d apb_pclk cycles",
             POWER_UP_APB_CYCLES);
    fork
      begin
        #(0.1);
        tap_trst_n = 1'b0;
        #(3.0);
        repeat (3)
          tap.move(1'b1);
      end
      begin
        #(POWER_UP_APB_CYCLES * APB_PERIOD_NS);
        rst_n = 1'b1;
        apb_presetn = 1'b1;
      end
    join
    #(3.0);
    tap_trst_n = 1'b1;
    core_cycles(8);
    wait_status(32'h4, 32'h0, "power-up");

    // TAP scans
    $display("xcheck: TAP reset by TMS and IDCODE scan");
    tap.reset_by_tms();
    tap.scan(1'b0, 32'h0, short_run ? 8 : 32, data);
    if (data[7:0] !== 8'h01 || (!short_run && data !== 32'h1024_0001))
      fail($sformatf("IDCODE reads 0x%08x", data));

    // Search over the short case
    $display("xcheck: commit and stream of %0d cycles of case short", lines);
    commit_case();
    stream(lines);
    core_cycles(100);
    $display("xcheck: %0d estimates and %0d reports so far", estimates, reports);

    // BIST run through the TAP
    if (short_run) begin
      $display("xcheck: BIST run left out of the short run");
    end else begin
      $display("xcheck: BIST run");
      tap.access(IR_TESTMODE, 32'h2, 2, data);
      tap.access(IR_BISTCTRL, 32'h1, 1, data);
      tap.scan(1'b1, {28'h0, IR_BISTSTAT}, 4, data);
      data = 32'h0;
      for (int poll = 0; poll < 40 && data[20] !== 1'b1; poll++)
        tap.scan(1'b0, 32'h0, 22, data);
      $display("xcheck: BISTSTAT 0x%06x", data[21:0]);
      tap.access(IR_TESTMODE, 32'h0, 2, data);
    end

    // Each reset alone in traffic
    $display("xcheck: core reset in mid-stream");
    fork
      stream(lines / 2);
      begin
        core_cycles(lines / 4);
        rst_n = 1'b0;
        core_cycles(10);
        rst_n = 1'b1;
      end
    join
    $display("xcheck: APB reset in mid-transfer");
    fork
      for (int i = 0; i < 4; i++)
        apb_access(1'b0, SYMBOLS, 32'h0, data);
      begin
        repeat (3)
          @(negedge apb_pclk);
        #(1.3);
        apb_presetn = 1'b0;
        repeat (5)
          @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    apb_access(1'b0, PERIOD, 32'h0, data);
    $display("xcheck: TAP reset in mid-scan");
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap.move(1'b0);
    tap_trst_n = 1'b0;
    repeat (3)
      tap.move(1'b0);
    tap_trst_n = 1'b1;
    tap.move(1'b0);
    tap.scan(1'b0, 32'h0, 4, data);
    core_cycles(20);

    // The run must have reached every output that it watches
    $display("xcheck: %0d core, %0d APB and %0d TCK edges checked, %0d estimates, %0d reports", core_edges,
             apb_edges, tck_edges, estimates, reports);
    if (estimates == 0 || reports == 0)
      fail("no estimate or no report seen, so the valids were not exercised");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples or errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    fail("watchdog");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
