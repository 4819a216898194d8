// Scan flush of the top

`timescale 1ns/1ps

module scan_top_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam logic [3:0] IR_TESTMODE = 4'h2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_trst_n = 1'b1;
  logic scan_en = 1'b0;
  wire tap_tck;
  wire tap_tms;
  wire tap_tdi;
  wire tap_tdo;
  wire [19:0] scan_in;
  wire [19:0] scan_out;
  wire est_tvalid;
  wire [23:0] est_tdata;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // The core and APB clocks run together at the shift rate, and every functional input is held at 0
  plhd dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_tvalid(1'b0),
    .sym_tdata(16'h0),
    .est_tvalid(est_tvalid),
    .est_tdata(est_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .apb_pclk(clk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'h0),
    .apb_pwdata(32'h0),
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

  // References to every chain element, written from the description
  `include "elements.svh"

  scan_flush #(.PORTS(20), .ELEMENTS(ELEMENTS)) flush (
    .clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .elements(element_state)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    string table_path;
    string element_path;
    int element_failures;
    logic [31:0] captured;
    int errors;
    int failures;
    if (!$value$plusargs("chains=%s", table_path))
      table_path = "";
    if (!$value$plusargs("elements=%s", element_path))
      element_path = "";
    flush.read_table(table_path, errors);
    $display("scan: %0d chains described, the longest of %0d flops", flush.chain_count, flush.longest);

    // Reset every domain
    #(0.1);
    tap_trst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;

    // Set scan mode through the TAP and read it back
    tap.reset_by_tms();
    tap.access(IR_TESTMODE, 32'h1, 2, captured);
    tap.scan(1'b0, 32'h1, 2, captured);
    if (captured[1:0] !== 2'b01) begin
      $display("scan: FAIL: TESTMODE captured %b after writing 01", captured[1:0]);
      errors = errors + 1;
    end else begin
      $display("scan: TESTMODE reads 01, scan mode set");
    end

    // Shift with scan_en high
    repeat (4)
      @(negedge clk);
    scan_en = 1'b1;
    $display("scan: shifting %0d cycles at %0.1f ns", flush.longest + flush.PATTERN, PERIOD_NS);
    flush.shift();
    flush.check(failures);

    // Fill the chains and check every element
    $display("scan: filling %0d cycles and reading %0d elements", flush.longest + 8, ELEMENTS);
    flush.fill();
    flush.check_elements(element_path, element_failures);
    if (errors + failures + element_failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains failed the flush, %0d the element check, %0d other errors", failures,
               flush.chain_count, element_failures, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000.0);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
