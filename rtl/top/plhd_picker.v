// Peak picker
module plhd_picker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    input  wire        search_abort,
    input  wire        test_scan_mode,
    input  wire [23:0] cfg_threshold,
    input  wire        word_valid,
    input  wire [9:0]  word_pos,
    input  wire [95:0] word_energy,
    input  wire [79:0] word_sum_i,
    input  wire [79:0] word_sum_q,
    output reg         detect_valid,
    output reg  [1:0]  detect_slice,
    output reg         detect_half_turn,
    output reg  [22:0] detect_x,
    output reg  [22:0] detect_y,
    output reg         job_valid,
    output reg         job_detected,
    output reg  [9:0]  job_pos,
    output reg  [1:0]  job_slice,
    output reg  [23:0] job_energy,
    output reg  [11:0] job_symbol
);

reg  [15:0] valid_delay;
reg  [11:0] word_symbol;
reg  [4:0]  stale_count;
wire        word_live;

wire [23:0] energy0;
wire [23:0] energy1;
wire [23:0] energy2;
wire [23:0] energy3;
wire        holds01;
wire        holds23;
wire [23:0] energy01;
wire [23:0] energy23;
wire        holds_low;
reg  [1:0]  winner;

reg         peak_valid;
reg  [9:0]  peak_pos;
reg  [1:0]  peak_slice;
reg  [23:0] peak_energy;
reg  [19:0] peak_sum_i;
reg  [19:0] peak_sum_q;
reg  [11:0] peak_symbol;

reg  [23:0] previous_energy;
reg  [23:0] second_energy;
reg         found;
reg         refine_pending;
reg         refine_two;
reg  [9:0]  refined_pos;
reg  [1:0]  refined_slice;
reg  [23:0] refined_energy;
reg  [11:0] refined_symbol;

wire        first_pos;
wire        last_pos;
wire        above;
wire        beats_previous;
wire        beats_second;
wire        found_earlier;
wire        hit;
wire        peak_better;
wire        refine_done;
wire        window_end;
wire [22:0] wide_i;
wire [22:0] wide_q;
wire        refine_load;
wire        job_load;
wire        history_clk;

// Add one by ripple carry
// The counter has room in its cycle, and a ripple incrementer takes fewer cells than the prefix
// adder that the flow makes of a plain sum.
function [11:0] ripple_increment;
    input [11:0] value;
    reg          carry;
    integer      bit_index;
    begin
        carry = 1'b1;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
            ripple_increment[bit_index] = value[bit_index] ^ carry;
            carry = value[bit_index] & carry;
        end
    end
endfunction

// Number each slice word by its symbol
// The words trail the input register by 16 cycles, so a second counter of the delayed valids gives
// the symbol index of the word in hand.
always @(posedge clk) begin
    if (!rst_n)
        valid_delay <= 16'd0;
    else
        valid_delay <= {valid_delay[14:0], sym_valid};
end

always @(posedge clk) begin
    if (!rst_n)
        word_symbol <= 12'd0;
    else if (valid_delay[15])
        word_symbol <= ripple_increment(word_symbol);
end

// Drop words of symbols taken before an abort
always @(posedge clk) begin
    if (!rst_n)
        stale_count <= 5'd0;
    else if (search_abort)
        stale_count <= 5'd16;
    else if (stale_count != 5'd0)
        stale_count <= stale_count - 5'd1;
end

assign word_live = (stale_count == 5'd0);

// Pick the slice with the largest energy, the lower index on a tie
// Pairs are decided first, then their winners, which keeps the lower index on every tie.
assign energy0 = word_energy[23:0];
assign energy1 = word_energy[47:24];
assign energy2 = word_energy[71:48];
assign energy3 = word_energy[95:72];
assign holds01 = (energy0 >= energy1);
assign holds23 = (energy2 >= energy3);
assign energy01 = holds01 ? energy0 : energy1;
assign energy23 = holds23 ? energy2 : energy3;
assign holds_low = (energy01 >= energy23);

always @(*) begin
    if (holds_low)
        winner = {1'b0, ~holds01};
    else
        winner = {1'b1, ~holds23};
end

always @(posedge clk) begin
    if (!rst_n)
        peak_valid <= 1'b0;
    else
        peak_valid <= word_valid & word_live & ~search_abort;
end

always @(posedge clk) begin
    peak_pos <= word_pos;
    peak_slice <= winner;
    peak_energy <= word_energy[24*winner +: 24];
    peak_sum_i <= word_sum_i[20*winner +: 20];
    peak_sum_q <= word_sum_q[20*winner +: 20];
    peak_symbol <= word_symbol;
end

// Detect against the threshold and the two positions before
assign first_pos = (peak_pos == 10'd0);
assign last_pos = (peak_pos == 10'd1023);
assign above = (peak_energy >= cfg_threshold);
assign beats_previous = first_pos | (peak_energy > previous_energy);
assign beats_second = (peak_pos[9:1] == 9'd0) | (peak_energy > second_energy);
assign found_earlier = found & ~first_pos;
assign hit = peak_valid & above & beats_previous & beats_second & ~found_earlier;

plhd_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (peak_valid),
    .test_enable (test_scan_mode),
    .gated_clk   (history_clk)
);

always @(posedge history_clk) begin
    second_energy <= previous_energy;
    previous_energy <= peak_energy;
end

always @(posedge clk) begin
    if (!rst_n)
        found <= 1'b0;
    else if (search_abort)
        found <= 1'b0;
    else if (peak_valid)
        found <= found_earlier | hit;
end

// Refine over the next two positions, the earliest on a tie
assign peak_better = (peak_energy > refined_energy);
assign refine_done = peak_valid & refine_pending & ~refine_two;
assign window_end = peak_valid & last_pos & ~found_earlier & ~hit;

always @(posedge clk) begin
    if (!rst_n)
        refine_pending <= 1'b0;
    else if (search_abort)
        refine_pending <= 1'b0;
    else if (hit)
        refine_pending <= ~last_pos;
    else if (refine_done)
        refine_pending <= 1'b0;
end

always @(posedge clk) begin
    if (hit) begin
        refine_two <= (peak_pos != 10'd1022);
    end else if (peak_valid) begin
        refine_two <= 1'b0;
    end
end

assign refine_load = hit | (peak_valid & refine_pending & peak_better);

// Load the refined position by enable, not by a clock gate
// refine_load comes from the energy comparisons late in the cycle, too late for a clock gate's setup time.
always @(posedge clk) begin
    if (refine_load) begin
        refined_pos <= peak_pos;
        refined_slice <= peak_slice;
        refined_energy <= peak_energy;
        refined_symbol <= peak_symbol;
    end
end

// Hand the job to the combiner
always @(posedge clk) begin
    if (!rst_n)
        job_valid <= 1'b0;
    else
        job_valid <= ~search_abort & ((hit & last_pos) | refine_done | window_end);
end

assign job_load = (hit & last_pos) | refine_done | window_end;

// Load the job by enable, for the same reason as the refined position
always @(posedge clk) begin
    if (job_load) begin
        if ((hit && last_pos) || (refine_done && peak_better)) begin
            job_detected <= 1'b1;
            job_pos <= peak_pos;
            job_slice <= peak_slice;
            job_energy <= peak_energy;
            job_symbol <= peak_symbol;
        end else if (refine_done) begin
            job_detected <= 1'b1;
            job_pos <= refined_pos;
            job_slice <= refined_slice;
            job_energy <= refined_energy;
            job_symbol <= refined_symbol;
        end else begin
            job_detected <= 1'b0;
            job_pos <= 10'd0;
            job_slice <= 2'd0;
            job_energy <= 24'd0;
            job_symbol <= peak_symbol;
        end
    end
end

// Turn the lag-1 sum into the right half plane for the angle estimator
assign wide_i = {{3{peak_sum_i[19]}}, peak_sum_i};
assign wide_q = {{3{peak_sum_q[19]}}, peak_sum_q};

always @(posedge clk) begin
    if (!rst_n)
        detect_valid <= 1'b0;
    else
        detect_valid <= hit & ~search_abort;
end

// Load the detection by enable, for the same reason as the refined position
always @(posedge clk) begin
    if (hit) begin
        detect_slice <= peak_slice;
        detect_half_turn <= peak_sum_i[19];
        detect_x <= peak_sum_i[19] ? 23'd0 - wide_i : wide_i;
        detect_y <= peak_sum_i[19] ? 23'd0 - wide_q : wide_q;
    end
end

endmodule
