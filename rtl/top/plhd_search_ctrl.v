// Search control

module plhd_search_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_tvalid,
    input  wire [15:0] sym_tdata,
    input  wire        cfg_enable,
    input  wire [19:0] cfg_period,
    input  wire [19:0] cfg_window,
    input  wire [6:0]  cfg_passes,
    input  wire        commit_load,
    input  wire        bist_hold,
    output reg         sym_valid,
    output reg  [15:0] sym_data,
    output reg         win_valid,
    output reg  [9:0]  win_pos,
    output reg         win_first,
    output reg         win_last,
    output reg         search_abort,
    output reg         history_origin,
    output reg         acc_discard
);

    // Words of symbols tagged before an abort still leave the slices in the
    // 14 cycles after it (broadcast 2, slice 12). The abort cycle itself and
    // DISCARD_LAST more cycles make up the 14.
    localparam [3:0] DISCARD_LAST = 4'd13;

    reg        input_open;
    reg        bist_hold_last;
    reg        restart_pending;
    reg        origin_delay;
    reg        running;
    reg [3:0]  discard_count;

    // State of the next symbol to arrive
    reg [19:0] frame_left;
    reg        frame_end;
    reg [19:0] window_wait;
    reg        before_window;
    reg        in_window;
    reg [9:0]  position;
    reg        position_end;
    reg [6:0]  passes_left;
    reg        pass_first;
    reg        pass_last;

    wire bist_start = bist_hold & ~bist_hold_last;
    wire bist_end = ~bist_hold & bist_hold_last;
    wire abort = commit_load | bist_start;
    wire restart = commit_load | bist_end;
    wire step = sym_tvalid & running;
    wire frame_begin = restart_pending | (step & frame_end);
    wire search_begin = restart_pending | (step & frame_end & pass_last);

    // Open the input one cycle after the reset ends, so that every consumer
    // is out of reset before the first symbol reaches it
    always @(posedge clk) begin
        input_open <= rst_n;
    end

    // Input register
    always @(posedge clk) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            win_valid <= 1'b0;
        end else begin
            sym_valid <= sym_tvalid & input_open;
            win_valid <= sym_tvalid & running & in_window & ~abort;
        end
    end

    always @(posedge clk) begin
        sym_data <= sym_tdata;
        win_pos <= position;
        win_first <= pass_first;
        win_last <= pass_last;
    end

    // Count symbols in the frame
    always @(posedge clk) begin
        if (frame_begin) begin
            frame_left <= cfg_period;
            frame_end <= 1'b0;
        end else if (step) begin
            frame_left <= frame_left - 20'd1;
            frame_end <= (frame_left == 20'd2);
        end
    end

    // Track the window within the frame
    always @(posedge clk) begin
        if (frame_begin) begin
            window_wait <= cfg_window;
            before_window <= (cfg_window != 20'd0);
            in_window <= (cfg_window == 20'd0);
            position <= 10'd0;
            position_end <= 1'b0;
        end else if (step) begin
            if (before_window) begin
                window_wait <= window_wait - 20'd1;
            end
            before_window <= before_window & (window_wait != 20'd1);
            in_window <= (before_window & (window_wait == 20'd1)) | (in_window & ~position_end);
            position <= in_window ? position + 10'd1 : 10'd0;
            position_end <= in_window & (position == 10'd1022);
        end
    end

    // Count passes of the search
    always @(posedge clk) begin
        if (search_begin) begin
            passes_left <= cfg_passes;
            pass_first <= 1'b1;
            pass_last <= (cfg_passes == 7'd1);
        end else if (step & frame_end) begin
            passes_left <= passes_left - 7'd1;
            pass_first <= 1'b0;
            pass_last <= (passes_left == 7'd2);
        end
    end

    // Abort and restart the search. The origin pulse comes one cycle before
    // the first symbol of the new search can be on sym_valid, so the history
    // counts from that symbol on.
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_hold_last <= bist_hold;
            restart_pending <= 1'b1;
            origin_delay <= 1'b0;
            history_origin <= 1'b0;
            search_abort <= 1'b0;
            running <= 1'b0;
        end else begin
            bist_hold_last <= bist_hold;
            restart_pending <= restart;
            origin_delay <= restart;
            history_origin <= origin_delay;
            search_abort <= abort;
            if (abort) begin
                running <= 1'b0;
            end else if (restart_pending) begin
                running <= cfg_enable & ~bist_hold;
            end
        end
    end

    // Mask results still in flight after an abort
    always @(posedge clk) begin
        if (!rst_n) begin
            discard_count <= 4'd0;
            acc_discard <= 1'b0;
        end else begin
            if (abort) begin
                discard_count <= DISCARD_LAST;
            end else if (discard_count != 4'd0) begin
                discard_count <= discard_count - 4'd1;
            end
            acc_discard <= abort | (discard_count != 4'd0);
        end
    end

endmodule
