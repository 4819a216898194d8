// Scan flush of the slice

`timescale 1ns/1ps

module scan_slice_tb;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire acc_valid;
  wire [9:0] acc_pos;
  wire [23:0] acc_energy;
  wire [19:0] acc_sum_i;
  wire [19:0] acc_sum_q;
  wire [3:0] bist_pass;

  // Test scan mode is a static pin of the slice, and every functional input is held at 0
  plhd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(1'b0),
    .sym_i(8'h0),
    .sym_q(8'h0),
    .win_valid(1'b0),
    .win_pos(10'h0),
    .win_first(1'b0),
    .win_last(1'b0),
    .cfg_center(16'h0),
    .acc_valid(acc_valid),
    .acc_pos(acc_pos),
    .acc_energy(acc_energy),
    .acc_sum_i(acc_sum_i),
    .acc_sum_q(acc_sum_q),
    .bist_cmd_valid(1'b0),
    .bist_cmd_write(1'b0),
    .bist_cmd_compare(1'b0),
    .bist_cmd_background(1'b0),
    .bist_cmd_invert(1'b0),
    .bist_cmd_addr(8'h0),
    .bist_clear(1'b0),
    .bist_pass(bist_pass),
    .test_scan_mode(1'b1),
    .test_bist_mode(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // References to every chain element, written from the description
  `include "elements.svh"

  scan_flush #(.PORTS(4), .ELEMENTS(ELEMENTS)) flush (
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
    int errors;
    int failures;
    if (!$value$plusargs("chains=%s", table_path))
      table_path = "";
    if (!$value$plusargs("elements=%s", element_path))
      element_path = "";
    flush.read_table(table_path, errors);
    $display("scan: %0d chains described, the longest of %0d flops", flush.chain_count, flush.longest);

    // Reset, then shift with scan_en high
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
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
