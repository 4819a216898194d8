// Slice input registers
module plhd_slice_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire        win_valid,
    input  wire [9:0]  win_pos,
    input  wire        win_first,
    input  wire        win_last,
    input  wire [15:0] cfg_center,
    input  wire        bist_cmd_valid,
    input  wire        bist_cmd_write,
    input  wire        bist_cmd_compare,
    input  wire        bist_cmd_background,
    input  wire        bist_cmd_invert,
    input  wire [7:0]  bist_cmd_addr,
    input  wire        bist_clear,
    output reg         reset_n,
    output reg         symbol_valid,
    output reg  [7:0]  symbol_i,
    output reg  [7:0]  symbol_q,
    output reg         position_valid,
    output reg  [9:0]  position,
    output reg         first_pass,
    output reg         last_pass,
    output reg  [15:0] center,
    output reg         cmd_valid,
    output reg         cmd_write,
    output reg         cmd_compare,
    output reg         cmd_background,
    output reg         cmd_invert,
    output reg  [7:0]  cmd_addr,
    output reg         cmd_clear
);

// Register the reset beside its pin
// The slice's logic is reset from this register, so that the reset's fan-out takes a cycle of its own and the pin
// sees one load. The slice leaves reset one cycle after the top.
always @(posedge clk) begin
    reset_n <= rst_n;
end

// Register the control bits with reset
always @(posedge clk) begin
    if (!reset_n) begin
        symbol_valid <= 1'b0;
        position_valid <= 1'b0;
        cmd_valid <= 1'b0;
        cmd_clear <= 1'b0;
    end else begin
        symbol_valid <= sym_valid;
        position_valid <= sym_valid & win_valid;
        cmd_valid <= bist_cmd_valid;
        cmd_clear <= bist_clear;
    end
end

// Register the data fields
always @(posedge clk) begin
    symbol_i <= sym_i;
    symbol_q <= sym_q;
    position <= win_pos;
    first_pass <= win_first;
    last_pass <= win_last;
    center <= cfg_center;
    cmd_write <= bist_cmd_write;
    cmd_compare <= bist_cmd_compare;
    cmd_background <= bist_cmd_background;
    cmd_invert <= bist_cmd_invert;
    cmd_addr <= bist_cmd_addr;
end

endmodule
