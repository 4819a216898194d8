// Slice result return pipeline
module plhd_return (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        acc_valid,
    input  wire [9:0]  acc_pos,
    input  wire [95:0] acc_energy,
    input  wire [79:0] acc_sum_i,
    input  wire [79:0] acc_sum_q,
    output reg         word_valid,
    output reg  [9:0]  word_pos,
    output reg  [95:0] word_energy,
    output reg  [79:0] word_sum_i,
    output reg  [79:0] word_sum_q
);

reg        near_valid;
reg [9:0]  near_pos;
reg [95:0] near_energy;
reg [79:0] near_sum_i;
reg [79:0] near_sum_q;

// Take the words at the slice pins
// The data registers load every cycle, as nothing reads them without the valid. The slices hold
// their outputs between words, so they do not toggle.
always @(posedge clk) begin
    if (!rst_n)
        near_valid <= 1'b0;
    else
        near_valid <= acc_valid;
end

always @(posedge clk) begin
    near_pos <= acc_pos;
    near_energy <= acc_energy;
    near_sum_i <= acc_sum_i;
    near_sum_q <= acc_sum_q;
end

// Carry them to the picker
always @(posedge clk) begin
    if (!rst_n)
        word_valid <= 1'b0;
    else
        word_valid <= near_valid;
end

always @(posedge clk) begin
    word_pos <= near_pos;
    word_energy <= near_energy;
    word_sum_i <= near_sum_i;
    word_sum_q <= near_sum_q;
end

endmodule
