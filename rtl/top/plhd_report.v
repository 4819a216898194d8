// Estimate and report outputs
module plhd_report (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        search_abort,
    input  wire        test_scan_mode,
    input  wire        est_in_valid,
    input  wire [23:0] est_in,
    input  wire        report_load,
    input  wire        report_detected,
    input  wire [9:0]  report_pos,
    input  wire [1:0]  report_slice,
    input  wire [23:0] report_energy,
    input  wire [2:0]  report_copies,
    input  wire [6:0]  fht_code,
    input  wire [11:0] fht_margin,
    output reg         est_valid,
    output reg  [23:0] est_data,
    output reg         rpt_valid,
    output reg  [63:0] rpt_data,
    output reg  [31:0] search_count
);

wire        est_send;
wire        report_send;
wire        decoded;
wire [63:0] report_word;
wire        est_clk;
wire        report_clk;

// Add one by ripple carry
// The counter has room in its cycle, and a ripple incrementer takes fewer cells than the prefix
// adder that the flow makes of a plain sum.
function [31:0] ripple_increment;
    input [31:0] value;
    reg          carry;
    integer      bit_index;
    begin
        carry = 1'b1;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            ripple_increment[bit_index] = value[bit_index] ^ carry;
            carry = value[bit_index] & carry;
        end
    end
endfunction

// Send the estimate from the output register, which also holds the last one
assign est_send = est_in_valid & ~search_abort;

always @(posedge clk) begin
    if (!rst_n)
        est_valid <= 1'b0;
    else
        est_valid <= est_send;
end

plhd_clock_gate u_est_gate (
    .clk         (clk),
    .enable      (est_send | ~rst_n),
    .test_enable (test_scan_mode),
    .gated_clk   (est_clk)
);

always @(posedge est_clk) begin
    if (!rst_n)
        est_data <= 24'd0;
    else
        est_data <= est_in;
end

// Build the report word, with code and margin 0 when no copy was combined
assign report_send = report_load & ~search_abort;
assign decoded = (report_copies != 3'd0);
assign report_word = {search_count[4:0], report_detected, report_copies, decoded ? fht_margin : 12'd0, decoded ? fht_code : 7'd0, report_energy, report_slice, report_pos};

always @(posedge clk) begin
    if (!rst_n)
        rpt_valid <= 1'b0;
    else
        rpt_valid <= report_send;
end

plhd_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_send | ~rst_n),
    .test_enable (test_scan_mode),
    .gated_clk   (report_clk)
);

always @(posedge report_clk) begin
    if (!rst_n)
        rpt_data <= 64'd0;
    else
        rpt_data <= report_word;
end

// Count ended searches, one per report sent
always @(posedge report_clk) begin
    if (!rst_n)
        search_count <= 32'd0;
    else
        search_count <= ripple_increment(search_count);
end

endmodule
