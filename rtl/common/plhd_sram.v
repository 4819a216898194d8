// SRAM wrapper with BIST collar
module plhd_sram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
    input  wire        test_bist_mode,
    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire        cmd_compare,
    input  wire        cmd_background,
    input  wire        cmd_invert,
    input  wire [7:0]  cmd_addr,
    input  wire        clear,
    output wire        pass
);

localparam [63:0] CHECKERBOARD = {32{2'b01}};

reg        test_valid;
reg        test_write;
reg        test_compare;
reg        test_background;
reg        test_invert;
reg  [7:0] test_addr;
wire [63:0] test_word;

wire        ram_ce;
wire        ram_we;
wire [7:0]  ram_addr;
wire [63:0] ram_wdata;
wire [63:0] ram_rdata;

reg         check_pending;
reg         check_background;
reg         check_invert;
wire [63:0] expected_word;
wire        mismatch;
reg         fail;

// Register the command bus
always @(posedge clk) begin
    if (!rst_n)
        test_valid <= 1'b0;
    else
        test_valid <= cmd_valid;
end

always @(posedge clk) begin
    test_write <= cmd_write;
    test_compare <= cmd_compare;
    test_background <= cmd_background;
    test_invert <= cmd_invert;
    test_addr <= cmd_addr;
end

// Form the data background
assign test_word = (test_background ? CHECKERBOARD : 64'd0) ^ {64{test_invert}};

// Select function or test access
assign ram_ce = test_bist_mode ? test_valid : ce;
assign ram_we = test_bist_mode ? test_write : we;
assign ram_addr = test_bist_mode ? test_addr : addr;
assign ram_wdata = test_bist_mode ? test_word : wdata;

fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
);

assign rdata = ram_rdata;

// Compare read data one cycle after the read
always @(posedge clk) begin
    if (!rst_n)
        check_pending <= 1'b0;
    else
        check_pending <= test_bist_mode & test_valid & ~test_write & test_compare;
end

always @(posedge clk) begin
    check_background <= test_background;
    check_invert <= test_invert;
end

assign expected_word = (check_background ? CHECKERBOARD : 64'd0) ^ {64{check_invert}};
assign mismatch = check_pending & (ram_rdata != expected_word);

// Keep the sticky fail bit
always @(posedge clk) begin
    if (!rst_n)
        fail <= 1'b0;
    else if (clear)
        fail <= 1'b0;
    else if (mismatch)
        fail <= 1'b1;
end

assign pass = ~fail;

endmodule
