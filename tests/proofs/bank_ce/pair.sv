// Accumulator pair
module pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_scan_mode,
    input  wire        test_bist_mode,
    input  wire        read_valid,
    input  wire [9:0]  read_position,
    input  wire        read_first,
    input  wire        read_last,
    input  wire [23:0] energy,
    input  wire [11:0] lag1_sum_i,
    input  wire [11:0] lag1_sum_q,
    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire        cmd_compare,
    input  wire        cmd_background,
    input  wire        cmd_invert,
    input  wire [7:0]  cmd_addr,
    input  wire        cmd_clear,
    output wire [78:0] out_a,
    output wire [78:0] out_b
);
    plhd_accumulator original (
        .clk(clk), .rst_n(rst_n), .test_scan_mode(test_scan_mode), .test_bist_mode(test_bist_mode),
        .read_valid(read_valid), .read_position(read_position), .read_first(read_first), .read_last(read_last),
        .energy(energy), .lag1_sum_i(lag1_sum_i), .lag1_sum_q(lag1_sum_q),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_compare(cmd_compare), .cmd_background(cmd_background),
        .cmd_invert(cmd_invert), .cmd_addr(cmd_addr), .cmd_clear(cmd_clear),
        .acc_valid(out_a[0]), .acc_pos(out_a[10:1]), .acc_energy(out_a[34:11]), .acc_sum_i(out_a[54:35]),
        .acc_sum_q(out_a[74:55]), .bist_pass(out_a[78:75]));

    plhd_accumulator_mutant mutant (
        .clk(clk), .rst_n(rst_n), .test_scan_mode(test_scan_mode), .test_bist_mode(test_bist_mode),
        .read_valid(read_valid), .read_position(read_position), .read_first(read_first), .read_last(read_last),
        .energy(energy), .lag1_sum_i(lag1_sum_i), .lag1_sum_q(lag1_sum_q),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_compare(cmd_compare), .cmd_background(cmd_background),
        .cmd_invert(cmd_invert), .cmd_addr(cmd_addr), .cmd_clear(cmd_clear),
        .acc_valid(out_b[0]), .acc_pos(out_b[10:1]), .acc_energy(out_b[34:11]), .acc_sum_i(out_b[54:35]),
        .acc_sum_q(out_b[74:55]), .bist_pass(out_b[78:75]));
endmodule
