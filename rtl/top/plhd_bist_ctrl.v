// Memory BIST controller

module plhd_bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_request,
    input  wire        bist_mode,
    output reg         bist_ack,
    output reg         running,
    output reg         done,
    output reg  [19:0] pass,
    output wire        bist_hold,
    output reg         cmd_valid,
    output reg         cmd_write,
    output reg         cmd_compare,
    output reg         cmd_background,
    output reg         cmd_invert,
    output reg  [7:0]  cmd_addr,
    output reg         clear,
    input  wire [15:0] slice_pass,
    input  wire [3:0]  history_pass
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CLEAR = 2'd1;
    localparam [1:0] MARCH = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    // The drain covers the command stages, the collar compare and the pass
    // registers on the way back, with margin for the history collars.
    localparam [7:0] DRAIN_LAST = 8'd31;

    wire request_synced;
    wire mode_synced;

    reg [1:0]  state;
    reg        background;
    reg [2:0]  element;
    reg        operation;
    reg [7:0]  address;
    reg [19:0] pass_stage1;
    reg [19:0] pass_stage2;

    // Synchronize the request and the mode
    plhd_sync2 u_request_sync (
        .clk (clk),
        .d   (bist_request),
        .q   (request_synced)
    );

    plhd_sync2 u_mode_sync (
        .clk (clk),
        .d   (bist_mode),
        .q   (mode_synced)
    );

    // Acknowledge every request, also in reset, so that a request already
    // high when the reset ends does not start a run.
    always @(posedge clk) begin
        bist_ack <= request_synced;
    end

    wire start = request_synced & ~bist_ack & mode_synced & (state == IDLE);

    assign bist_hold = mode_synced | running;

    // Decode the March C- element
    wire element_single = (element == 3'd0) | (element == 3'd5);
    wire element_down = (element == 3'd3) | (element == 3'd4);
    wire element_read_one = (element == 3'd2) | (element == 3'd4);
    wire step_read = (operation == 1'b0) & (element != 3'd0);
    wire step_invert = element_read_one ^ operation;
    wire step_last = element_single | operation;
    wire address_last = (address == 8'd255);
    wire element_last = (element == 3'd5);
    wire march_last = step_last & address_last & element_last & background;

    // Sequence the run. Running falls one cycle after done rises, so that a
    // reader that synchronizes the two bits apart never sees both low at the
    // end of a run; readers take running as running and not done.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b0;
        end else if (running & ~mode_synced) begin
            state <= IDLE;
            running <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                        running <= 1'b1;
                        done <= 1'b0;
                    end else begin
                        running <= 1'b0;
                    end
                end
                CLEAR: begin
                    state <= MARCH;
                end
                MARCH: begin
                    if (march_last) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (address == DRAIN_LAST) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Step through backgrounds, elements, addresses and operations
    always @(posedge clk) begin
        if (state != MARCH) begin
            background <= 1'b0;
            element <= 3'd0;
            operation <= 1'b0;
        end else if (step_last) begin
            operation <= 1'b0;
            if (address_last) begin
                if (element_last) begin
                    element <= 3'd0;
                    background <= 1'b1;
                end else begin
                    element <= element + 3'd1;
                end
            end
        end else begin
            operation <= 1'b1;
        end
    end

    // Count addresses in the march and cycles in the drain
    always @(posedge clk) begin
        if ((state == IDLE) | (state == CLEAR)) begin
            address <= 8'd0;
        end else if ((state == DRAIN) | step_last) begin
            address <= address + 8'd1;
        end
    end

    // Register the command
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            clear <= 1'b0;
        end else begin
            cmd_valid <= (state == MARCH) & mode_synced;
            clear <= (state == CLEAR);
        end
    end

    always @(posedge clk) begin
        cmd_write <= ~step_read;
        cmd_compare <= step_read;
        cmd_background <= background;
        cmd_invert <= step_invert;
        cmd_addr <= element_down ? ~address : address;
    end

    // Return the collars' pass bits
    always @(posedge clk) begin
        pass_stage1 <= {history_pass, slice_pass};
        pass_stage2 <= pass_stage1;
    end

    // Hold the result while done is set
    always @(posedge clk) begin
        if (!rst_n) begin
            pass <= 20'd0;
        end else if ((state == DRAIN) & (address == DRAIN_LAST) & mode_synced) begin
            pass <= pass_stage2;
        end
    end

endmodule
