// Status snapshot crossing

module plhd_status_sync (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        configured,
    input  wire [31:0] symbol_count,
    input  wire [31:0] search_count,
    input  wire [23:0] last_est,
    input  wire [63:0] last_rpt,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [19:0] bist_pass,
    input  wire        pclk,
    input  wire        apb_reset_n,
    output wire        core_reset_seen,
    output wire        powerup_clear,
    output reg         core_in_reset,
    output reg         apb_configured,
    output reg  [31:0] apb_symbol_count,
    output reg  [31:0] apb_search_count,
    output reg  [23:0] apb_last_est,
    output reg  [63:0] apb_last_rpt,
    output reg         apb_bist_running,
    output reg         apb_bist_done,
    output reg  [19:0] apb_bist_pass
);

    reg         request;
    reg         ack;
    reg  [4:0]  both_reset_history;
    reg         discard;
    reg  [1:0]  drain_count;
    reg  [3:0]  settle_count;
    reg         held_core_ready;
    reg         held_configured;
    reg  [31:0] held_symbol_count;
    reg  [31:0] held_search_count;
    reg  [23:0] held_last_est;
    reg  [63:0] held_last_rpt;
    reg         held_bist_running;
    reg         held_bist_done;
    reg  [19:0] held_bist_pass;

    wire core_reset_synced_n;
    wire request_synced;
    wire ack_synced;

    // Follow the core reset for the power-up clear of the handshakes
    plhd_sync2 u_core_reset_sync (
        .clk (pclk),
        .d   (rst_n),
        .q   (core_reset_synced_n)
    );

    assign core_reset_seen = ~core_reset_synced_n;

    // Clear both handshakes at power-up
    // The clear acts only at an edge at which the APB logic has been in reset and has seen the core reset for
    // that edge and the five before it. No request is raised while both are seen, and a request raised before
    // has been answered and dropped within five edges, as long as 4 clk cycles fit in 2 apb_pclk cycles. So in
    // operation the clear finds both requests low and withdraws nothing; it only gives the two loops their
    // first state, when their registers power up at random.
    wire both_reset_seen = ~apb_reset_n & core_reset_seen;

    always @(posedge pclk) begin
        both_reset_history <= {both_reset_history[3:0], both_reset_seen};
    end

    assign powerup_clear = both_reset_seen & (&both_reset_history);

    // Wait after both resets were seen until the loop has drained
    // The power-up clear can drop a request whose acknowledge is still crossing. A request raised before that
    // acknowledge arrives would take it as its own and leave extra transitions in the loop for good, so none is
    // raised for 3 apb_pclk cycles after both resets were last seen. By then the core has answered the dropped
    // request, as long as 4 clk cycles fit in 2 apb_pclk cycles.
    always @(posedge pclk) begin
        if (both_reset_seen) begin
            drain_count <= 2'd3;
        end else if (drain_count != 2'd0) begin
            drain_count <= drain_count - 2'd1;
        end
    end

    // Request snapshots continuously, but not while both resets are seen. As for commits, an APB reset alone
    // does not withdraw a request in flight.
    always @(posedge pclk) begin
        if (powerup_clear) begin
            request <= 1'b0;
        end else if (~request & ~ack_synced & (drain_count == 2'd0) & ~both_reset_seen) begin
            request <= 1'b1;
        end else if (request & ack_synced) begin
            request <= 1'b0;
        end
    end

    // A snapshot requested before both resets were seen may come from before the core reset, so it is not
    // copied. The next request is raised with no request in flight.
    always @(posedge pclk) begin
        if (both_reset_seen) begin
            discard <= 1'b1;
        end else if (~request) begin
            discard <= 1'b0;
        end
    end

    plhd_sync2 u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_synced)
    );

    // Report the core as out of reset only in snapshots taken 15 cycles or
    // more after the release, so that the core registers in that snapshot
    // already count the first symbols after the reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle_count <= 4'd0;
        end else if (settle_count != 4'd15) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    // Take the snapshot in the core, in reset as well, so that the
    // registers read their reset values while the core is held
    plhd_sync2 u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_synced)
    );

    always @(posedge clk) begin
        ack <= request_synced;
    end

    always @(posedge clk) begin
        if (request_synced & ~ack) begin
            held_core_ready <= (settle_count == 4'd15);
            held_configured <= configured;
            held_symbol_count <= symbol_count;
            held_search_count <= search_count;
            held_last_est <= last_est;
            held_last_rpt <= last_rpt;
            held_bist_running <= bist_running;
            held_bist_done <= bist_done;
            held_bist_pass <= bist_pass;
        end
    end

    // Copy the snapshot on the acknowledge. While both resets are seen the
    // copy takes the core's reset values, which defines it at power-up.
    always @(posedge pclk) begin
        if (both_reset_seen) begin
            core_in_reset <= 1'b1;
            apb_configured <= 1'b0;
            apb_symbol_count <= 32'd0;
            apb_search_count <= 32'd0;
            apb_last_est <= 24'd0;
            apb_last_rpt <= 64'd0;
            apb_bist_running <= 1'b0;
            apb_bist_done <= 1'b0;
            apb_bist_pass <= 20'd0;
        end else if (request & ack_synced & ~discard) begin
            core_in_reset <= ~held_core_ready;
            apb_configured <= held_configured;
            apb_symbol_count <= held_symbol_count;
            apb_search_count <= held_search_count;
            apb_last_est <= held_last_est;
            apb_last_rpt <= held_last_rpt;
            apb_bist_running <= held_bist_running;
            apb_bist_done <= held_bist_done;
            apb_bist_pass <= held_bist_pass;
        end
    end

endmodule
