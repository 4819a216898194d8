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
reg  [47:0] assembly_data;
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

// Count symbols since reset and since the history origin
always @(posedge clk) begin
    if (!rst_n)
        symbol_count <= 32'd0;
    else if (sym_valid)
        symbol_count <= symbol_count + 32'd1;
end

always @(posedge clk) begin
    if (!rst_n)
        history_depth <= 13'd0;
    else if (history_origin)
        history_depth <= 13'd0;
    else if (sym_valid && history_depth != DEPTH_FULL)
        history_depth <= history_depth + 13'd1;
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

always @(posedge clk) begin
    if (sym_valid && lane == 2'd0)
        assembly_data[15:0] <= sym_data;
    if (sym_valid && lane == 2'd1)
        assembly_data[31:16] <= sym_data;
    if (sym_valid && lane == 2'd2)
        assembly_data[47:32] <= sym_data;
end

// Queue the complete word until the next write slot
// A word completes at most once in four cycles and waits at most three, so one entry is enough.
always @(posedge clk) begin
    if (sym_valid && lane == 2'd3) begin
        pending_data <= {sym_data, assembly_data};
        pending_word <= symbol_count[11:2];
    end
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

always @(posedge clk) begin
    if (read_pending) begin
        if (pending_hit)
            read_data <= pending_data;
        else if (assembly_hit)
            read_data <= {16'd0, assembly_data};
        else
            read_data <= macro_data;
    end
end

endmodule
