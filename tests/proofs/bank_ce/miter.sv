// Accumulator miter
module miter (
    input  wire        rst_n,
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
    input  wire        cmd_clear
);
    wire        ce_a0;
    wire        we_a0;
    wire [7:0]  addr_a0;
    wire [63:0] wd_a0;
    wire [63:0] rd_a0;
    wire        ce_b0;
    wire        we_b0;
    wire [7:0]  addr_b0;
    wire [63:0] wd_b0;
    wire [63:0] rd_b0;
    wire        ce_a1;
    wire        we_a1;
    wire [7:0]  addr_a1;
    wire [63:0] wd_a1;
    wire [63:0] rd_a1;
    wire        ce_b1;
    wire        we_b1;
    wire [7:0]  addr_b1;
    wire [63:0] wd_b1;
    wire [63:0] rd_b1;
    wire        ce_a2;
    wire        we_a2;
    wire [7:0]  addr_a2;
    wire [63:0] wd_a2;
    wire [63:0] rd_a2;
    wire        ce_b2;
    wire        we_b2;
    wire [7:0]  addr_b2;
    wire [63:0] wd_b2;
    wire [63:0] rd_b2;
    wire        ce_a3;
    wire        we_a3;
    wire [7:0]  addr_a3;
    wire [63:0] wd_a3;
    wire [63:0] rd_a3;
    wire        ce_b3;
    wire        we_b3;
    wire [7:0]  addr_b3;
    wire [63:0] wd_b3;
    wire [63:0] rd_b3;
    wire [78:0] out_a;
    wire [78:0] out_b;

    // Hold scan mode low, or leave it free in the control
`ifdef SCAN_FREE
    (* anyconst *) wire test_scan_mode;
`else
    wire test_scan_mode = 1'b0;
`endif

    // Give the clock an edge every second step
    // The macro pins are cut with multiclock on, and a free clock would let induction stop it.
    reg clk = 1'b0;
    always @($global_clock)
        clk <= !clk;

    pair u_pair (
        .clk(clk), .rst_n(rst_n), .test_scan_mode(test_scan_mode), .test_bist_mode(test_bist_mode),
        .read_valid(read_valid), .read_position(read_position), .read_first(read_first), .read_last(read_last),
        .energy(energy), .lag1_sum_i(lag1_sum_i), .lag1_sum_q(lag1_sum_q),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_compare(cmd_compare), .cmd_background(cmd_background),
        .cmd_invert(cmd_invert), .cmd_addr(cmd_addr), .cmd_clear(cmd_clear),
        .\original.bank[0].u_sram.u_ram.ce_in (ce_a0),
        .\original.bank[0].u_sram.u_ram.we_in (we_a0),
        .\original.bank[0].u_sram.u_ram.addr_in (addr_a0),
        .\original.bank[0].u_sram.u_ram.wd_in (wd_a0),
        .\original.bank[0].u_sram.u_ram.rd_out (rd_a0),
        .\original.bank[0].u_sram.u_ram.clk (),
        .\mutant.bank[0].u_sram.u_ram.ce_in (ce_b0),
        .\mutant.bank[0].u_sram.u_ram.we_in (we_b0),
        .\mutant.bank[0].u_sram.u_ram.addr_in (addr_b0),
        .\mutant.bank[0].u_sram.u_ram.wd_in (wd_b0),
        .\mutant.bank[0].u_sram.u_ram.rd_out (rd_b0),
        .\mutant.bank[0].u_sram.u_ram.clk (),
        .\original.bank[1].u_sram.u_ram.ce_in (ce_a1),
        .\original.bank[1].u_sram.u_ram.we_in (we_a1),
        .\original.bank[1].u_sram.u_ram.addr_in (addr_a1),
        .\original.bank[1].u_sram.u_ram.wd_in (wd_a1),
        .\original.bank[1].u_sram.u_ram.rd_out (rd_a1),
        .\original.bank[1].u_sram.u_ram.clk (),
        .\mutant.bank[1].u_sram.u_ram.ce_in (ce_b1),
        .\mutant.bank[1].u_sram.u_ram.we_in (we_b1),
        .\mutant.bank[1].u_sram.u_ram.addr_in (addr_b1),
        .\mutant.bank[1].u_sram.u_ram.wd_in (wd_b1),
        .\mutant.bank[1].u_sram.u_ram.rd_out (rd_b1),
        .\mutant.bank[1].u_sram.u_ram.clk (),
        .\original.bank[2].u_sram.u_ram.ce_in (ce_a2),
        .\original.bank[2].u_sram.u_ram.we_in (we_a2),
        .\original.bank[2].u_sram.u_ram.addr_in (addr_a2),
        .\original.bank[2].u_sram.u_ram.wd_in (wd_a2),
        .\original.bank[2].u_sram.u_ram.rd_out (rd_a2),
        .\original.bank[2].u_sram.u_ram.clk (),
        .\mutant.bank[2].u_sram.u_ram.ce_in (ce_b2),
        .\mutant.bank[2].u_sram.u_ram.we_in (we_b2),
        .\mutant.bank[2].u_sram.u_ram.addr_in (addr_b2),
        .\mutant.bank[2].u_sram.u_ram.wd_in (wd_b2),
        .\mutant.bank[2].u_sram.u_ram.rd_out (rd_b2),
        .\mutant.bank[2].u_sram.u_ram.clk (),
        .\original.bank[3].u_sram.u_ram.ce_in (ce_a3),
        .\original.bank[3].u_sram.u_ram.we_in (we_a3),
        .\original.bank[3].u_sram.u_ram.addr_in (addr_a3),
        .\original.bank[3].u_sram.u_ram.wd_in (wd_a3),
        .\original.bank[3].u_sram.u_ram.rd_out (rd_a3),
        .\original.bank[3].u_sram.u_ram.clk (),
        .\mutant.bank[3].u_sram.u_ram.ce_in (ce_b3),
        .\mutant.bank[3].u_sram.u_ram.we_in (we_b3),
        .\mutant.bank[3].u_sram.u_ram.addr_in (addr_b3),
        .\mutant.bank[3].u_sram.u_ram.wd_in (wd_b3),
        .\mutant.bank[3].u_sram.u_ram.rd_out (rd_b3),
        .\mutant.bank[3].u_sram.u_ram.clk (),
        .out_a(out_a), .out_b(out_b));

    ram_cut u_ram0 (
        .clk(clk), .ce_a(ce_a0), .we_a(we_a0), .addr_a(addr_a0), .wd_a(wd_a0), .rd_a(rd_a0),
        .ce_b(ce_b0), .we_b(we_b0), .addr_b(addr_b0), .wd_b(wd_b0), .rd_b(rd_b0));
    ram_cut u_ram1 (
        .clk(clk), .ce_a(ce_a1), .we_a(we_a1), .addr_a(addr_a1), .wd_a(wd_a1), .rd_a(rd_a1),
        .ce_b(ce_b1), .we_b(we_b1), .addr_b(addr_b1), .wd_b(wd_b1), .rd_b(rd_b1));
    ram_cut u_ram2 (
        .clk(clk), .ce_a(ce_a2), .we_a(we_a2), .addr_a(addr_a2), .wd_a(wd_a2), .rd_a(rd_a2),
        .ce_b(ce_b2), .we_b(we_b2), .addr_b(addr_b2), .wd_b(wd_b2), .rd_b(rd_b2));
    ram_cut u_ram3 (
        .clk(clk), .ce_a(ce_a3), .we_a(we_a3), .addr_a(addr_a3), .wd_a(wd_a3), .rd_a(rd_a3),
        .ce_b(ce_b3), .we_b(we_b3), .addr_b(addr_b3), .wd_b(wd_b3), .rd_b(rd_b3));

    always @(*)
        assert (out_a == out_b);
endmodule
