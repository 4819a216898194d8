// TAP driver for the gate-level benches

`timescale 1ns/1ps

module tap_driver #(
  parameter real PERIOD_NS = 20.0
) (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Run one TCK period: TMS and TDI change in the low phase, TDO is taken just before the rising edge
  task automatic pulse(input bit tms_value, input bit tdi_value, output logic tdo_value);
    #(PERIOD_NS / 4.0);
    tms = tms_value;
    tdi = tdi_value;
    #(PERIOD_NS / 4.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(PERIOD_NS / 2.0);
    tck = 1'b0;
  endtask

  task automatic move(input bit tms_value);
    logic unused;
    pulse(tms_value, 1'b0, unused);
  endtask

  // Enter Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5)
      move(1'b1);
    move(1'b0);
  endtask

  // Scan an instruction or a data register from Run-Test/Idle back to Run-Test/Idle, bit 0 first
  task automatic scan(input bit instruction, input logic [31:0] data_in, input int length,
                      output logic [31:0] data_out);
    logic bit_out;
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    data_out = 32'h0;
    for (int i = 0; i < length; i++) begin
      pulse(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Select a register and scan it
  task automatic access(input logic [3:0] instruction, input logic [31:0] data_in, input int length,
                        output logic [31:0] data_out);
    logic [31:0] unused;
    scan(1'b1, {28'h0, instruction}, 4, unused);
    scan(1'b0, data_in, length, data_out);
  endtask

endmodule
