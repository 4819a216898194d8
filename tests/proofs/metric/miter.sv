// Metric miter
module miter (
    input  wire        clk,
    input  wire [44:0] sof_re,
    input  wire [44:0] sof_im,
    input  wire [14:0] pls_re,
    input  wire [14:0] pls_im
);
    wire [23:0] energy;
    wire [23:0] energy_mutant;
    wire [11:0] sum_i;
    wire [11:0] sum_q;
    wire [11:0] sum_i_mutant;
    wire [11:0] sum_q_mutant;

    plhd_metric #(.NUM_LAGS(3)) original (
        .clk(clk), .sof_re(sof_re), .sof_im(sof_im), .pls_re(pls_re), .pls_im(pls_im),
        .energy(energy), .lag1_sum_i(sum_i), .lag1_sum_q(sum_q));

    plhd_metric_mutant #(.NUM_LAGS(3)) mutant (
        .clk(clk), .sof_re(sof_re), .sof_im(sof_im), .pls_re(pls_re), .pls_im(pls_im),
        .energy(energy_mutant), .lag1_sum_i(sum_i_mutant), .lag1_sum_q(sum_q_mutant));

    // Wait until both pipelines hold only values from the shared inputs
    // Every register starts free in both copies, and the metric is four stages deep.
    reg [2:0] age = 3'd0;
    always @(posedge clk)
        if (age != 3'd4)
            age <= age + 3'd1;

    always @(*)
        if (age == 3'd4)
            assert (energy == energy_mutant && sum_i == sum_i_mutant && sum_q == sum_q_mutant);
endmodule
