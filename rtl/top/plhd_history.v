// Symbol history
module plhd_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire [15:0] sym_data,
    input  wire        history_origin,
    output reg  [31:0] symbol_count,
    output reg  [12:0] history_depth,
    output wire        read_slot,
    input  wire        read_valid,
    input  wire [9:0]  read_word,
    output reg  [63:0] read_data,
    input  wire        test_scan_mode,
    input  wire        test_bist_mode,
    input  wire        bist_cmd_valid,
    input  wire        bist_cmd_write,
    input  wire        bist_cmd_compare,
    input  wire        bist_cmd_background,
    input  wire        bist_cmd_invert,
    input  wire [7:0]  bist_cmd_addr,
    input  wire        bist_clear,
    output wire [3:0]  bist_pass
);

localparam [12:0] DEPTH_FULL = 13'd4096;

reg  [1:0]  slot_phase;
wire        write_slot;
wire [47:0] assembly_data;
reg  [63:0] pending_data;
reg  [9:0]  pending_word;
reg         pending_valid;
wire [1:0]  lane;
wire        write_enable;
wire        read_enable;
wire [9:0]  access_word;
reg         read_pending;
reg  [9:0]  read_word_held;
wire [255:0] bank_data;
wire [63:0] macro_data;
wire        assembly_hit;
wire        pending_hit;
wire [2:0]  assembly_clk;
wire        pending_clk;
wire        read_clk;
wire [31:0] history_depth_next;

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

// Count symbols since reset and since the history origin
always @(posedge clk) begin
    if (!rst_n)
        symbol_count <= 32'd0;
    else if (sym_valid)
        symbol_count <= ripple_increment(symbol_count);
end

assign history_depth_next = ripple_increment({19'd0, history_depth});

always @(posedge clk) begin
    if (!rst_n)
        history_depth <= 13'd0;
    else if (history_origin)
        history_depth <= 13'd0;
    else if (sym_valid && history_depth != DEPTH_FULL)
        history_depth <= history_depth_next[12:0];
end

// Give one cycle in four to writes and the other three to reads
always @(posedge clk) begin
    if (!rst_n)
        slot_phase <= 2'd0;
    else
        slot_phase <= slot_phase + 2'd1;
end

assign write_slot = (slot_phase == 2'd0);
assign read_slot = ~write_slot;

// Assemble four symbols into a word
assign lane = symbol_count[1:0];

genvar part;
generate
    for (part = 0; part < 3; part = part + 1) begin : g_assembly
        plhd_clock_gate u_assembly_gate (
            .clk         (clk),
            .enable      (sym_valid & (lane == part)),
            .test_enable (test_scan_mode),
            .gated_clk   (assembly_clk[part])
        );

        reg [15:0] part_data;

        always @(posedge assembly_clk[part]) begin
            part_data <= sym_data;
        end

        assign assembly_data[16*part +: 16] = part_data;
    end
endgenerate

// Queue the complete word until the next write slot
// A word completes at most once in four cycles and waits at most three, so one entry is enough.
plhd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sym_valid & (lane == 2'd3)),
    .test_enable (test_scan_mode),
    .gated_clk   (pending_clk)
);

always @(posedge pending_clk) begin
    pending_data <= {sym_data, assembly_data};
    pending_word <= symbol_count[11:2];
end

always @(posedge clk) begin
    if (!rst_n)
        pending_valid <= 1'b0;
    else if (sym_valid && lane == 2'd3)
        pending_valid <= 1'b1;
    else if (write_slot)
        pending_valid <= 1'b0;
end

// Share the macro port between the write queue and the combiner
assign write_enable = write_slot & pending_valid;
assign read_enable = read_slot & read_valid;
assign access_word = write_slot ? pending_word : read_word;

genvar bank;
generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        wire bank_select;
        assign bank_select = (access_word[9:8] == bank);
        plhd_sram u_sram (
            .clk            (clk),
            .rst_n          (rst_n),
            .ce             ((write_enable | read_enable) & bank_select),
            .we             (write_slot),
            .addr           (access_word[7:0]),
            .wdata          (pending_data),
            .rdata          (bank_data[64*bank+63:64*bank]),
            .test_bist_mode (test_bist_mode),
            .cmd_valid      (bist_cmd_valid),
            .cmd_write      (bist_cmd_write),
            .cmd_compare    (bist_cmd_compare),
            .cmd_background (bist_cmd_background),
            .cmd_invert     (bist_cmd_invert),
            .cmd_addr       (bist_cmd_addr),
            .clear          (bist_clear),
            .pass           (bist_pass[bank])
        );
    end
endgenerate

// Return read data, taking words not yet written from the queue or the assembly register
// The hits are decided after the read, when the queue still holds any word that the next slot writes.
always @(posedge clk) begin
    if (!rst_n)
        read_pending <= 1'b0;
    else
        read_pending <= read_enable;
end

always @(posedge clk) begin
    if (read_enable)
        read_word_held <= read_word;
end

assign macro_data = bank_data[64*read_word_held[9:8] +: 64];
assign pending_hit = pending_valid & (read_word_held == pending_word);
assign assembly_hit = (read_word_held == symbol_count[11:2]);

plhd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_scan_mode),
    .gated_clk   (read_clk)
);

always @(posedge read_clk) begin
    if (pending_hit)
        read_data <= pending_data;
    else if (assembly_hit)
        read_data <= {16'd0, assembly_data};
    else
        read_data <= macro_data;
end

endmodule
