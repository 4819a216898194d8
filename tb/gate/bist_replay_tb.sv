// Replay of the BIST vector file

`timescale 1ns/1ps

module bist_replay_tb;

  localparam real APB_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int MISMATCH_PRINTS = 20;
  localparam int POWER_UP_APB_CYCLES = 10;

  real clk_period_ns = 0.909;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b0;
  wire tap_tdo;
  wire est_tvalid;
  wire [23:0] est_tdata;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [19:0] scan_out;

  // Symbols, APB, scan_en and scan_in are held at 0, as on the tester
  plhd dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_tvalid(1'b0),
    .sym_tdata(16'h0),
    .est_tvalid(est_tvalid),
    .est_tdata(est_tdata),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .apb_pclk(apb_pclk),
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
    .scan_en(1'b0),
    .scan_in(20'h0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.234);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    string path;
    string line;
    string state;
    string label;
    string macro;
    int handle;
    int fields;
    int cycle;
    int tms;
    int tdi;
    int tdo;
    int mask;
    int bit_index;
    int total;
    int expected_compared;
    int cycles;
    int compared;
    int mismatches;
    int errors;
    logic [19:0] pass_read;
    logic [19:0] pass_seen;
    logic sampled;

    cycles = 0;
    compared = 0;
    mismatches = 0;
    errors = 0;
    total = -1;
    expected_compared = -1;
    pass_read = '0;
    pass_seen = '0;
    if (!$value$plusargs("vectors=%s", path))
      path = "";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("replay: FAIL: vector file '%s' not found", path);
      $display("REPLAY FAIL");
      $finish;
    end

    // Power up with the TAP held in reset, then release it
    $display("replay: power-up reset, clk period %0.3f ns, rst_n and apb_presetn together for %0d apb_pclk cycles",
             clk_period_ns, POWER_UP_APB_CYCLES);
    #(POWER_UP_APB_CYCLES * APB_PERIOD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    #(3.0 * APB_PERIOD_NS);
    apb_presetn = 1'b1;
    #(TCK_PERIOD_NS);
    tap_trst_n = 1'b1;
    #(TCK_PERIOD_NS);

    // Apply each cycle: TMS and TDI in the low phase, TDO strobed in the quarter before the rising edge
    $display("replay: vectors from %s", path);
    while ($fgets(line, handle)) begin
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "cycles %d compared %d", total, expected_compared) == 2)
        continue;
      label = "";
      fields = $sscanf(line, "%d %d %d %d %d %s %s", cycle, tms, tdi, tdo, mask, state, label);
      if (fields != 7 || cycle != cycles + 1 || tms > 1 || tdi > 1 || tdo > 1 || mask > 1) begin
        $display("replay: FAIL: line not read: %s", line);
        errors = errors + 1;
        break;
      end
      cycles = cycles + 1;
      #(TCK_PERIOD_NS / 4.0);
      tap_tms = tms[0];
      tap_tdi = tdi[0];
      #(TCK_PERIOD_NS / 4.0);
      sampled = tap_tdo;
      if (mask == 1) begin
        compared = compared + 1;
        if (sampled !== tdo[0]) begin
          mismatches = mismatches + 1;
          if (mismatches <= MISMATCH_PRINTS)
            $display("replay: cycle %0d in %s: TDO %b, expected %b %s", cycle, state, sampled, tdo[0], label);
        end
      end
      if ($sscanf(label, "pass[%d]=%s", bit_index, macro) == 2 && bit_index >= 0 && bit_index < 20) begin
        pass_read[bit_index] = sampled;
        pass_seen[bit_index] = 1'b1;
        if (sampled !== 1'b1)
          $display("replay: FAIL: %s (pass bit %0d) reads %b", macro, bit_index, sampled);
      end
      tap_tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tap_tck = 1'b0;
    end
    $fclose(handle);

    // The file must have been read to its end and hold the pass bits of all 20 macros
    if (total != cycles || expected_compared != compared) begin
      $display("replay: FAIL: %0d cycles and %0d compared, the file says %0d and %0d", cycles, compared, total,
               expected_compared);
      errors = errors + 1;
    end
    if (pass_seen !== 20'hFFFFF) begin
      $display("replay: FAIL: the file labels pass bits 0x%05x only", pass_seen);
      errors = errors + 1;
    end
    $display("replay: %0d cycles, %0d compared, %0d mismatches, pass bits read 0x%05x", cycles, compared, mismatches,
             pass_read);
    if (errors + mismatches == 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL: %0d mismatches, %0d other errors", mismatches, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(TCK_PERIOD_NS * 4000.0);
    $display("REPLAY FAIL: watchdog");
    $finish;
  end

endmodule
