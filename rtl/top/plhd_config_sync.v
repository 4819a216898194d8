// Configuration commit crossing

module plhd_config_sync (
    input  wire        pclk,
    input  wire        powerup_clear,
    input  wire        commit,
    input  wire        staged_enable,
    input  wire [19:0] staged_period,
    input  wire [19:0] staged_window,
    input  wire [6:0]  staged_passes,
    input  wire [23:0] staged_threshold,
    input  wire [15:0] staged_center0,
    input  wire [15:0] staged_center1,
    input  wire [15:0] staged_center2,
    input  wire [15:0] staged_center3,
    output wire        commit_busy,
    input  wire        clk,
    input  wire        rst_n,
    output wire        load,
    output reg         configured,
    output reg         cfg_enable,
    output reg  [19:0] cfg_period,
    output reg  [19:0] cfg_window,
    output reg  [6:0]  cfg_passes,
    output reg  [23:0] cfg_threshold,
    output reg  [15:0] cfg_center0,
    output reg  [15:0] cfg_center1,
    output reg  [15:0] cfg_center2,
    output reg  [15:0] cfg_center3
);

    reg         request;
    reg         ack;
    reg         held_enable;
    reg  [19:0] held_period;
    reg  [19:0] held_window;
    reg  [6:0]  held_passes;
    reg  [23:0] held_threshold;
    reg  [15:0] held_center0;
    reg  [15:0] held_center1;
    reg  [15:0] held_center2;
    reg  [15:0] held_center3;

    wire request_synced;
    wire ack_synced;

    // Hold the committed copy until the core has taken it
    always @(posedge pclk) begin
        if (commit) begin
            held_enable <= staged_enable;
            held_period <= staged_period;
            held_window <= staged_window;
            held_passes <= staged_passes;
            held_threshold <= staged_threshold;
            held_center0 <= staged_center0;
            held_center1 <= staged_center1;
            held_center2 <= staged_center2;
            held_center3 <= staged_center3;
        end
    end

    // Raise the request and drop it on the acknowledge. An APB reset alone
    // leaves a request in flight to complete. The power-up clear, made in
    // the status crossing, acts only after the request has been answered.
    always @(posedge pclk) begin
        if (powerup_clear) begin
            request <= 1'b0;
        end else if (commit) begin
            request <= 1'b1;
        end else if (ack_synced) begin
            request <= 1'b0;
        end
    end

    plhd_sync2 u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_synced)
    );

    assign commit_busy = request | ack_synced;

    // Acknowledge in the core, also in reset, so that a request already high
    // when the core reset ends is acknowledged without being loaded
    plhd_sync2 u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_synced)
    );

    always @(posedge clk) begin
        ack <= request_synced;
    end

    assign load = request_synced & ~ack & rst_n;

    // Load the core's copy
    always @(posedge clk) begin
        if (!rst_n) begin
            configured <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_period <= 20'd1024;
            cfg_window <= 20'd0;
            cfg_passes <= 7'd1;
            cfg_threshold <= 24'h000800;
            cfg_center0 <= -16'sd9830;
            cfg_center1 <= -16'sd3277;
            cfg_center2 <= 16'sd3277;
            cfg_center3 <= 16'sd9830;
        end else if (load) begin
            configured <= 1'b1;
            cfg_enable <= held_enable;
            cfg_period <= held_period;
            cfg_window <= held_window;
            cfg_passes <= held_passes;
            cfg_threshold <= held_threshold;
            cfg_center0 <= held_center0;
            cfg_center1 <= held_center1;
            cfg_center2 <= held_center2;
            cfg_center3 <= held_center3;
        end
    end

endmodule
