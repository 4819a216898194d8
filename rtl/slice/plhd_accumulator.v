// Window accumulator
module plhd_accumulator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_scan_mode,
    input  wire               test_bist_mode,
    input  wire               read_valid,
    input  wire [9:0]         read_position,
    input  wire               read_first,
    input  wire               read_last,
    input  wire        [23:0] energy,
    input  wire signed [11:0] lag1_sum_i,
    input  wire signed [11:0] lag1_sum_q,
    input  wire               cmd_valid,
    input  wire               cmd_write,
    input  wire               cmd_compare,
    input  wire               cmd_background,
    input  wire               cmd_invert,
    input  wire [7:0]         cmd_addr,
    input  wire               cmd_clear,
    output reg                acc_valid,
    output reg  [9:0]         acc_pos,
    output reg  [23:0]        acc_energy,
    output reg  [19:0]        acc_sum_i,
    output reg  [19:0]        acc_sum_q,
    output reg  [3:0]         bist_pass
);

localparam [23:0] ENERGY_MAX = 24'hFFFFFF;
localparam signed [19:0] SUM_MAX = 20'sh7FFFF;
localparam signed [19:0] SUM_MIN = 20'sh80000;

// Keep the banks on the function port in scan mode
wire bist_select = test_bist_mode & ~test_scan_mode;

// Carry the position tag from the bank read to the write-back
reg        fetch_valid;
reg  [9:0] fetch_position;
reg        fetch_first;
reg        fetch_last;
reg        update_valid;
reg  [9:0] update_position;
reg        update_last;
reg        write_valid;
reg  [9:0] write_position;
reg [63:0] write_word;

always @(posedge clk) begin
    if (!rst_n) begin
        fetch_valid <= 1'b0;
        update_valid <= 1'b0;
        write_valid <= 1'b0;
    end else begin
        fetch_valid <= read_valid;
        update_valid <= fetch_valid;
        write_valid <= update_valid;
    end
end

always @(posedge clk) begin
    fetch_position <= read_position;
    fetch_first <= read_first;
    fetch_last <= read_last;
    update_position <= fetch_position;
    update_last <= fetch_last;
    write_position <= update_position;
end

// Read two cycles before the metric is ready and write back three cycles after the read
// The read data is registered before the add because the macro output arrives late.
// The window visits a bank at most every fourth symbol, so a read never meets a write.
wire [255:0] bank_rdata;
wire [3:0]   bank_pass;

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : bank
        wire       read_request = read_valid & ~read_first & (read_position[1:0] == b);
        wire       write_request = write_valid & (write_position[1:0] == b);
        wire [7:0] address = write_request ? write_position[9:2] : read_position[9:2];

        plhd_sram u_sram (
            .clk            (clk),
            .rst_n          (rst_n),
            .ce             (read_request | write_request),
            .we             (write_request),
            .addr           (address),
            .wdata          (write_word),
            .rdata          (bank_rdata[64*b +: 64]),
            .test_bist_mode (bist_select),
            .cmd_valid      (cmd_valid),
            .cmd_write      (cmd_write),
            .cmd_compare    (cmd_compare),
            .cmd_background (cmd_background),
            .cmd_invert     (cmd_invert),
            .cmd_addr       (cmd_addr),
            .clear          (cmd_clear),
            .pass           (bank_pass[b])
        );
    end
endgenerate

// Take the stored word, or zero on the first pass
reg [63:0] stored_word;

always @(posedge clk) begin
    if (fetch_first)
        stored_word <= 64'd0;
    else
        stored_word <= bank_rdata[64*fetch_position[1:0] +: 64];
end

// Add the metric and saturate
wire        [23:0] stored_energy = stored_word[63:40];
wire signed [19:0] stored_sum_i = stored_word[39:20];
wire signed [19:0] stored_sum_q = stored_word[19:0];

wire        [24:0] energy_total = stored_energy + energy;
wire signed [20:0] sum_i_total = stored_sum_i + lag1_sum_i;
wire signed [20:0] sum_q_total = stored_sum_q + lag1_sum_q;

reg        [23:0] energy_next;
reg signed [19:0] sum_i_next;
reg signed [19:0] sum_q_next;

always @(*) begin
    if (energy_total[24])
        energy_next = ENERGY_MAX;
    else
        energy_next = energy_total[23:0];

    if (sum_i_total[20] != sum_i_total[19])
        sum_i_next = sum_i_total[20] ? SUM_MIN : SUM_MAX;
    else
        sum_i_next = sum_i_total[19:0];

    if (sum_q_total[20] != sum_q_total[19])
        sum_q_next = sum_q_total[20] ? SUM_MIN : SUM_MAX;
    else
        sum_q_next = sum_q_total[19:0];
end

always @(posedge clk) begin
    write_word <= {energy_next, sum_i_next, sum_q_next};
end

// Stream the final word of the last pass
wire output_clk;
wire output_load = update_valid & update_last;

plhd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_scan_mode),
    .gated_clk   (output_clk)
);

always @(posedge clk) begin
    if (!rst_n)
        acc_valid <= 1'b0;
    else
        acc_valid <= output_load;
end

always @(posedge output_clk) begin
    acc_pos <= update_position;
    acc_energy <= energy_next;
    acc_sum_i <= sum_i_next;
    acc_sum_q <= sum_q_next;
end

// Register the pass bits
always @(posedge clk) begin
    if (!rst_n)
        bist_pass <= 4'hF;
    else
        bist_pass <= bank_pass;
end

endmodule
