// Scan flush driver and checker

`timescale 1ns/1ps

module scan_flush #(
  parameter int PORTS = 4,
  parameter int ELEMENTS = 1
) (
  input  logic                clock,
  output logic [PORTS-1:0]    scan_in,
  input  logic [PORTS-1:0]    scan_out,
  input  logic [ELEMENTS-1:0] elements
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

  // Fill every chain from its own LFSR and take the state of every element
  // Each port starts from its own seed, so that two chains swapped in the description give different states.
  // The state is taken in the low phase, while the lockup latches are open.
  logic [PORTS-1:0] filled [0:MAX_SHIFTS-1];
  logic [ELEMENTS-1:0] taken;
  int fills = 0;

  task automatic fill();
    logic [14:0] lfsr [0:PORTS-1];
    for (int port = 0; port < PORTS; port++)
      lfsr[port] = 15'(port * 2957 + 1);
    fills = longest + 8;
    for (int k = 0; k < fills; k++) begin
      @(negedge clock);
      #(1.0);
      for (int port = 0; port < PORTS; port++) begin
        filled[k][port] = lfsr[port][0];
        scan_in[port] = lfsr[port][0];
        lfsr[port] = {lfsr[port][13:0], lfsr[port][14] ^ lfsr[port][13]};
      end
    end
    @(negedge clock);
    #(1.0);
    taken = elements;
    scan_in = '0;
  endtask

  // Compare every element's state with the bit that the description places there
  // An element at shift position p holds, after n shifts, the bit applied before the shift n - p + 1, inverted
  // where the description says so.
  task automatic check_elements(input string path, output int failures);
    int handle;
    int fields;
    int index;
    int port;
    int position;
    int invert;
    string name;
    int read;
    int checked [0:PORTS-1];
    int mismatches [0:PORTS-1];
    logic expected;
    failures = 0;
    read = 0;
    for (int i = 0; i < PORTS; i++) begin
      checked[i] = 0;
      mismatches[i] = 0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL: element table %s not found", path);
      failures = 1;
      return;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %s\n", index, port, position, invert, name);
      if (fields <= 0)
        break;
      if (fields != 5 || index != read || index >= ELEMENTS || port < 0 || port >= PORTS || !described[port]
          || position < 1 || position > lengths[port]) begin
        $display("scan: FAIL: element table line %0d not read", read);
        failures = failures + 1;
        break;
      end
      read = read + 1;
      expected = filled[fills - position][port] ^ invert[0];
      checked[port] = checked[port] + 1;
      if (taken[index] !== expected) begin
        mismatches[port] = mismatches[port] + 1;
        if (mismatches[port] <= 3)
          $display("scan:   %s, shift position %0d of %s: state %b, expected %b", name, position, names[port],
                   taken[index], expected);
      end
    end
    $fclose(handle);
    if (read != ELEMENTS) begin
      $display("scan: FAIL: %0d elements in the table, %0d in the bench", read, ELEMENTS);
      failures = failures + 1;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (!described[i])
        continue;
      if (mismatches[i] == 0 && checked[i] > 0) begin
        $display("scan: %s: all %0d elements hold the described bit", names[i], checked[i]);
      end else begin
        $display("scan: %s: FAIL, %0d of %0d elements differ from the description", names[i], mismatches[i],
                 checked[i]);
        failures = failures + 1;
      end
    end
  endtask

endmodule
