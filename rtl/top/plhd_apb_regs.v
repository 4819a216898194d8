// APB register file

module plhd_apb_regs (
    input  wire        pclk,
    input  wire        reset_n,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [7:0]  paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         staged_enable,
    output reg  [19:0] staged_period,
    output reg  [19:0] staged_window,
    output reg  [6:0]  staged_passes,
    output reg  [23:0] staged_threshold,
    output reg  [15:0] staged_center0,
    output reg  [15:0] staged_center1,
    output reg  [15:0] staged_center2,
    output reg  [15:0] staged_center3,
    output reg         commit,
    input  wire        commit_busy,
    input  wire        core_in_reset,
    input  wire        core_reset_seen,
    input  wire        configured,
    input  wire [31:0] symbol_count,
    input  wire [31:0] search_count,
    input  wire [23:0] last_est,
    input  wire [63:0] last_rpt,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [19:0] bist_pass
);

    localparam [5:0] CTRL = 6'h00;
    localparam [5:0] PERIOD = 6'h01;
    localparam [5:0] WINDOW = 6'h02;
    localparam [5:0] PASSES = 6'h03;
    localparam [5:0] THRESHOLD = 6'h04;
    localparam [5:0] CENTER0 = 6'h05;
    localparam [5:0] CENTER1 = 6'h06;
    localparam [5:0] CENTER2 = 6'h07;
    localparam [5:0] CENTER3 = 6'h08;
    localparam [5:0] STATUS = 6'h09;
    localparam [5:0] SEARCHES = 6'h0A;
    localparam [5:0] LAST_EST = 6'h0B;
    localparam [5:0] LAST_RPT_LO = 6'h0C;
    localparam [5:0] LAST_RPT_HI = 6'h0D;
    localparam [5:0] SYMBOLS = 6'h0E;
    localparam [5:0] BIST = 6'h0F;
    localparam [5:0] ID = 6'h10;

    localparam [31:0] ID_VALUE = 32'h504C_4844;

    reg        commit_error;
    reg [31:0] read_value;

    wire [5:0] word = paddr[7:2];

    // Take a transfer in its setup phase, so that it needs no wait state
    wire access = psel & (~penable | ~pready);
    wire write_access = access & pwrite;
    wire read_access = access & ~pwrite;

    // Check the commit
    // A commit is also refused while the APB side sees the core reset, which it does before any snapshot shows
    // it, because a commit that reaches the core in reset is acknowledged without being loaded.
    wire [20:0] window_end = {1'b0, staged_window} + 21'd1024;
    wire staged_set_valid = (staged_period >= 20'd1024) & (window_end <= {1'b0, staged_period}) & (staged_passes != 7'd0) & (staged_passes <= 7'd64);
    wire commit_write = write_access & (word == CTRL) & pwdata[1];
    wire commit_accepted = commit_write & staged_set_valid & ~commit_busy & ~core_in_reset & ~core_reset_seen;
    wire commit_refused = commit_write & ~commit_accepted;

    // Refuse unmapped addresses, writes to read-only registers and reads of
    // core registers while the core is in reset
    wire mapped = (word <= ID);
    wire writable = (word <= CENTER3);
    wire core_word = (word >= SEARCHES) & (word <= SYMBOLS);
    wire read_refused = read_access & (~mapped | (core_word & core_in_reset));
    wire write_refused = write_access & ~writable;

    // Read multiplexer
    always @* begin
        case (word)
            CTRL: read_value = {31'd0, staged_enable};
            PERIOD: read_value = {12'd0, staged_period};
            WINDOW: read_value = {12'd0, staged_window};
            PASSES: read_value = {25'd0, staged_passes};
            THRESHOLD: read_value = {8'd0, staged_threshold};
            CENTER0: read_value = {16'd0, staged_center0};
            CENTER1: read_value = {16'd0, staged_center1};
            CENTER2: read_value = {16'd0, staged_center2};
            CENTER3: read_value = {16'd0, staged_center3};
            STATUS: read_value = {28'd0, commit_error, core_in_reset, commit_busy, configured};
            SEARCHES: read_value = search_count;
            LAST_EST: read_value = {8'd0, last_est};
            LAST_RPT_LO: read_value = last_rpt[31:0];
            LAST_RPT_HI: read_value = last_rpt[63:32];
            SYMBOLS: read_value = symbol_count;
            BIST: read_value = {10'd0, bist_running & ~bist_done, bist_done, bist_pass & {20{bist_done}}};
            ID: read_value = ID_VALUE;
            default: read_value = 32'd0;
        endcase
    end

    // Respond in the access phase
    always @(posedge pclk) begin
        if (!reset_n) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
        end else begin
            pready <= access;
            pslverr <= read_refused | write_refused | commit_refused;
            if (read_access & ~read_refused) begin
                prdata <= read_value;
            end else begin
                prdata <= 32'd0;
            end
        end
    end

    // Write the staged set
    always @(posedge pclk) begin
        if (!reset_n) begin
            staged_enable <= 1'b0;
            staged_period <= 20'd1024;
            staged_window <= 20'd0;
            staged_passes <= 7'd1;
            staged_threshold <= 24'h000800;
            staged_center0 <= -16'sd9830;
            staged_center1 <= -16'sd3277;
            staged_center2 <= 16'sd3277;
            staged_center3 <= 16'sd9830;
        end else if (write_access) begin
            case (word)
                CTRL: staged_enable <= pwdata[0];
                PERIOD: staged_period <= pwdata[19:0];
                WINDOW: staged_window <= pwdata[19:0];
                PASSES: staged_passes <= pwdata[6:0];
                THRESHOLD: staged_threshold <= pwdata[23:0];
                CENTER0: staged_center0 <= pwdata[15:0];
                CENTER1: staged_center1 <= pwdata[15:0];
                CENTER2: staged_center2 <= pwdata[15:0];
                CENTER3: staged_center3 <= pwdata[15:0];
                default: ;
            endcase
        end
    end

    // Start the commit one cycle later, from the updated enable
    always @(posedge pclk) begin
        if (!reset_n) begin
            commit <= 1'b0;
            commit_error <= 1'b0;
        end else begin
            commit <= commit_accepted;
            if (commit_refused) begin
                commit_error <= 1'b1;
            end else if (commit_accepted) begin
                commit_error <= 1'b0;
            end
        end
    end

endmodule
