// Differential products
module plhd_lag_products #(
    parameter NUM_LAGS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_scan_mode,
    input  wire                   valid_in,
    input  wire signed [8:0]      z_i,
    input  wire signed [8:0]      z_q,
    output reg                    valid_out,
    output wire [10*NUM_LAGS-1:0] product_re,
    output wire [10*NUM_LAGS-1:0] product_im
);

// Lags above 1 are formed 64 symbols late, where their correlation taps begin
localparam LATE_TAP = 64;
localparam DEPTH = LATE_TAP + NUM_LAGS;

wire               history_clk;
reg  [9*DEPTH-1:0] history_i;
reg  [9*DEPTH-1:0] history_q;
reg                partial_valid;

// Shift the symbol history on valid symbols only
plhd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_scan_mode),
    .gated_clk   (history_clk)
);

always @(posedge history_clk) begin
    history_i <= {history_i[9*DEPTH-10:0], z_i};
    history_q <= {history_q[9*DEPTH-10:0], z_q};
end

always @(posedge clk) begin
    if (!rst_n) begin
        partial_valid <= 1'b0;
        valid_out <= 1'b0;
    end else begin
        partial_valid <= valid_in;
        valid_out <= partial_valid;
    end
end

// Multiply each symbol by the conjugate of the one k symbols earlier
genvar k;
generate
    for (k = 1; k <= NUM_LAGS; k = k + 1) begin : lag
        wire signed [8:0]  new_i;
        wire signed [8:0]  new_q;
        wire signed [8:0]  old_i;
        wire signed [8:0]  old_q;
        reg  signed [17:0] ii;
        reg  signed [17:0] qq;
        reg  signed [17:0] qi;
        reg  signed [17:0] iq;
        wire signed [18:0] dot_sum;
        wire signed [18:0] cross_sum;
        reg         [9:0]  result_re;
        reg         [9:0]  result_im;

        if (k == 1) begin : current
            assign new_i = z_i;
            assign new_q = z_q;
            assign old_i = history_i[8:0];
            assign old_q = history_q[8:0];
        end else begin : late
            assign new_i = history_i[9*LATE_TAP-1 -: 9];
            assign new_q = history_q[9*LATE_TAP-1 -: 9];
            assign old_i = history_i[9*(LATE_TAP+k)-1 -: 9];
            assign old_q = history_q[9*(LATE_TAP+k)-1 -: 9];
        end

        always @(posedge clk) begin
            ii <= new_i * old_i;
            qq <= new_q * old_q;
            qi <= new_q * old_i;
            iq <= new_i * old_q;
        end

        assign dot_sum = ii + qq;
        assign cross_sum = qi - iq;

        // Keep 10 bits because |z| stays below 181, so each product lies within +-511
        always @(posedge clk) begin
            result_re <= dot_sum[15:6];
            result_im <= cross_sum[15:6];
        end

        assign product_re[10*k-1 -: 10] = result_re;
        assign product_im[10*k-1 -: 10] = result_im;
    end
endgenerate

endmodule
