// Scan flush driver and checker

`timescale 1ns/1ps

module scan_flush #(
  parameter int PORTS = 4
) (
  input  logic             clock,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  localparam int ZERO_RUN = 64;
  localparam int SEQUENCE = 127;
  localparam int ONE_RUN = 32;
  localparam int PATTERN = ZERO_RUN + 1 + SEQUENCE + ONE_RUN + 32;
  localparam int MAX_SHIFTS = 8192;

  // Flush pattern: a run of zeros, a one as marker, a 7-bit LFSR sequence, a run of ones, then zeros
  logic pattern [0:PATTERN-1];

  function automatic logic pattern_bit(input int index);
    if (index < 0 || index >= PATTERN)
      return 1'b0;
    return pattern[index];
  endfunction

  initial begin
    logic [6:0] lfsr;
    lfsr = 7'h5B;
    for (int i = 0; i < PATTERN; i++) begin
      if (i < ZERO_RUN) begin
        pattern[i] = 1'b0;
      end else if (i == ZERO_RUN) begin
        pattern[i] = 1'b1;
      end else if (i <= ZERO_RUN + SEQUENCE) begin
        pattern[i] = lfsr[0];
        lfsr = {lfsr[5:0], lfsr[6] ^ lfsr[5]};
      end else if (i <= ZERO_RUN + SEQUENCE + ONE_RUN) begin
        pattern[i] = 1'b1;
      end else begin
        pattern[i] = 1'b0;
      end
    end
    scan_in = '0;
  end

  // Chain table
  string names [0:PORTS-1];
  int lengths [0:PORTS-1];
  logic inverts [0:PORTS-1];
  bit described [0:PORTS-1];
  int chain_count = 0;
  int longest = 0;

  task automatic read_table(input string path, output int errors);
    int handle;
    int fields;
    string name;
    int port;
    int length;
    int invert;
    errors = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL: chain table %s not found", path);
      errors = 1;
      return;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%s %d %d %d\n", name, port, length, invert);
      if (fields <= 0)
        break;
      if (fields != 4 || port < 0 || port >= PORTS || described[port] || length < 1
          || length + PATTERN > MAX_SHIFTS) begin
        $display("scan: FAIL: chain table line for %s not read", name);
        errors = errors + 1;
        continue;
      end
      names[port] = name;
      lengths[port] = length;
      inverts[port] = invert[0];
      described[port] = 1'b1;
      chain_count = chain_count + 1;
      if (length > longest)
        longest = length;
    end
    $fclose(handle);
    for (int port = 0; port < PORTS; port++) begin
      if (!described[port]) begin
        $display("scan: FAIL: no chain described on scan_in[%0d]", port);
        errors = errors + 1;
      end
    end
  endtask

  // Shift and record every output
  // Just after each falling edge, scan_out is recorded and the next bit is driven, so the record of shift k
  // follows k rising edges. A chain of length L gives pattern bit k - L there.
  logic [PORTS-1:0] seen [0:MAX_SHIFTS-1];
  int shifts = 0;

  task automatic shift();
    shifts = longest + PATTERN;
    for (int k = 0; k < shifts; k++) begin
      @(negedge clock);
      #(1.0);
      seen[k] = scan_out;
      for (int port = 0; port < PORTS; port++)
        scan_in[port] = pattern_bit(k);
    end
    @(negedge clock);
    #(1.0);
    scan_in = '0;
  endtask

  function automatic string polarity(input int port);
    if (inverts[port])
      return "inverting";
    return "not inverting";
  endfunction

  // Find the shift count after which the pattern comes out whole, or -1
  function automatic int found_after(input int port, input logic invert);
    bit matched;
    for (int delay = 0; delay + PATTERN <= shifts; delay++) begin
      matched = 1'b1;
      for (int i = 0; i < PATTERN && matched; i++)
        matched = (seen[delay + i][port] === (pattern[i] ^ invert));
      if (matched)
        return delay;
    end
    return -1;
  endfunction

  // Compare each output with the pattern from exactly the chain's length on
  task automatic check(output int failures);
    int mismatches;
    int first;
    int delay;
    failures = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!described[port])
        continue;
      mismatches = 0;
      first = -1;
      for (int k = lengths[port]; k < shifts; k++) begin
        if (seen[k][port] !== (pattern_bit(k - lengths[port]) ^ inverts[port])) begin
          mismatches = mismatches + 1;
          if (first < 0)
            first = k;
        end
      end
      if (mismatches == 0) begin
        $display("scan: %s on scan_out[%0d], length %0d, %s: pass", names[port], port, lengths[port],
                 polarity(port));
        continue;
      end
      failures = failures + 1;
      $display("scan: %s on scan_out[%0d], length %0d, %s: FAIL, %0d of %0d bits differ, first after %0d shifts",
               names[port], port, lengths[port], polarity(port), mismatches,
               shifts - lengths[port], first);
      delay = found_after(port, inverts[port]);
      if (delay >= 0)
        $display("scan:   the pattern comes out after %0d shifts", delay);
      delay = found_after(port, !inverts[port]);
      if (delay >= 0)
        $display("scan:   the pattern comes out with the other polarity after %0d shifts", delay);
    end
  endtask

endmodule
