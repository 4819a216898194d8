// Combiner job control
module plhd_combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        search_abort,
    input  wire        test_scan_mode,
    input  wire        sym_valid,
    input  wire [11:0] symbol_count,
    input  wire [12:0] history_depth,
    input  wire [19:0] cfg_period,
    input  wire        job_valid,
    input  wire        job_detected,
    input  wire [9:0]  job_pos,
    input  wire [1:0]  job_slice,
    input  wire [23:0] job_energy,
    input  wire [11:0] job_symbol,
    input  wire        est_valid,
    input  wire [23:0] est,
    input  wire        read_slot,
    output wire        read_valid,
    output wire [9:0]  read_word,
    output reg         lane_valid,
    output reg         lane_pls,
    output reg  [1:0]  lane_copy,
    output reg         lane_first,
    output reg         lane_last,
    output reg         lane_opening,
    output reg         lane_final,
    output reg  [7:0]  lane_position,
    output reg  [3:0]  lane_mask,
    output reg  [7:0]  lane_signs,
    output reg  [31:0] lane_phase,
    output wire        report_load,
    output wire        report_detected,
    output wire [9:0]  report_pos,
    output wire [1:0]  report_slice,
    output wire [23:0] report_energy,
    output wire [2:0]  report_copies
);

localparam [7:0]  JOB_LAST = 8'd191;
localparam [7:0]  JOB_REPORT = 8'd190;
localparam [12:0] DEPTH_FULL = 13'd4096;
localparam [11:0] HEADER_SPAN = 12'd89;

// SOF bits with the first in bit 25, and PLS scrambling bits with the first in bit 63
localparam [25:0] SOF_PATTERN = 26'h18D2E82;
localparam [63:0] SCRAMBLING = 64'b0111000110011101100000111100100101010011010000100010110111111010;

localparam [2:0] READ_IDLE = 3'd0;
localparam [2:0] READ_SCALE = 3'd1;
localparam [2:0] READ_CHOOSE = 3'd2;
localparam [2:0] READ_PLAN = 3'd3;
localparam [2:0] READ_LOAD = 3'd4;
localparam [2:0] READ_RUN = 3'd5;

// Job queue and running job
reg         queue_valid;
reg         queue_detected;
reg  [9:0]  queue_pos;
reg  [1:0]  queue_slice;
reg  [23:0] queue_energy;
reg  [11:0] queue_symbol;

reg         busy;
reg  [7:0]  job_cycle;
wire [23:0] job_cycle_next;
reg         run_detected;
reg  [9:0]  run_pos;
reg  [1:0]  run_slice;
reg  [23:0] run_energy;
reg  [11:0] run_symbol;
reg  [23:0] run_est;
reg         run_est_known;

reg         hold_valid;
reg  [23:0] hold_est;

wire        job_ends;
wire        job_free;
wire        take_queue;
wire        take_event;
wire        job_start;
wire        start_detected;
wire        report_only;
wire        est_waiting;
wire        take_hold;
wire        take_new;

// Copy admission
wire        admit_load;
wire [12:0] admit_base;
wire [11:0] admit_limit;
wire        admit_now;
reg  [12:0] admit_depth;
reg  [22:0] distance;
wire [23:0] distance_step;
reg  [11:0] first_symbol;
reg  [47:0] copy_first;
reg  [3:0]  admitted;
wire [11:0] arrived;
wire [2:0]  copies;

wire        queue_clk;
wire        run_clk;
wire        hold_clk;
wire        estimate_clk;
wire        admit_clk;
wire        scale_clk;
wire        step_clk;
wire        lane_clk;

// Read sequencer
reg  [2:0]  reader_state;
reg         reader_started;
reg  [23:0] est_times3;
reg  [23:0] est_times24;
reg  [23:0] est_times28;

reg         no_step;
reg  [2:0]  step_index;
reg  [4:0]  word_index;
reg  [4:0]  word_end;
reg  [9:0]  step_address;
reg  [1:0]  step_shift;
reg  [23:0] step_phase;
reg         step_first;
reg         step_opening;
reg  [1:0]  gap;

reg         next_found;
reg  [2:0]  next_step;
reg  [7:0]  step_allowed;
wire [1:0]  next_copy;
reg         chosen_found;
reg  [2:0]  chosen_step;
reg  [11:0] chosen_first;
wire [1:0]  chosen_shift;
wire        chosen_pls;
wire [4:0]  chosen_start;
wire [4:0]  chosen_end;
reg  [23:0] chosen_base;
reg  [23:0] chosen_offset;
reg         plan_found;
reg  [2:0]  plan_step;
reg  [4:0]  plan_start;
reg  [4:0]  plan_end;
reg  [9:0]  plan_address;
reg  [1:0]  plan_shift;
reg  [23:0] plan_phase;

wire        issue;
wire        step_load;
wire        step_done;
wire        step_pls;
wire [7:0]  position0;
wire [7:0]  lane_limit;
wire [7:0]  lane_position1;
wire [7:0]  lane_position2;
wire [7:0]  lane_position3;
reg  [3:0]  mask;
reg  [7:0]  signs;
wire [23:0] phase1;
wire [23:0] phase2;
wire [23:0] phase3;
integer     index;

// Add two words and a carry by ripple carry
// The phase and distance sums have room in their cycle, and a ripple adder takes about half the
// cells of the prefix adder that the flow makes of a plain sum.
function [23:0] ripple_add;
    input [23:0] a;
    input [23:0] b;
    input        carry_in;
    reg          carry;
    integer      bit_index;
    begin
        carry = carry_in;
        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
            ripple_add[bit_index] = a[bit_index] ^ b[bit_index] ^ carry;
            carry = (a[bit_index] & b[bit_index]) | (carry & (a[bit_index] ^ b[bit_index]));
        end
    end
endfunction

// Start a job when the previous one has ended, queued jobs first
assign job_ends = busy & (~run_detected | (job_cycle == JOB_LAST));
assign job_free = ~busy | job_ends;
assign take_queue = job_free & queue_valid;
assign take_event = job_free & ~queue_valid & job_valid;
assign job_start = take_queue | take_event;
assign start_detected = queue_valid ? queue_detected : job_detected;
assign report_only = job_start & ~start_detected;

always @(posedge clk) begin
    if (!rst_n)
        queue_valid <= 1'b0;
    else if (search_abort)
        queue_valid <= 1'b0;
    else
        queue_valid <= (queue_valid & ~take_queue) | (job_valid & ~take_event);
end

plhd_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (job_valid & ~take_event),
    .test_enable (test_scan_mode),
    .gated_clk   (queue_clk)
);

always @(posedge queue_clk) begin
    queue_detected <= job_detected;
    queue_pos <= job_pos;
    queue_slice <= job_slice;
    queue_energy <= job_energy;
    queue_symbol <= job_symbol;
end

always @(posedge clk) begin
    if (!rst_n)
        busy <= 1'b0;
    else if (search_abort)
        busy <= 1'b0;
    else if (job_start)
        busy <= 1'b1;
    else if (job_ends)
        busy <= 1'b0;
end

assign job_cycle_next = ripple_add({16'd0, job_cycle}, 24'd0, 1'b1);

always @(posedge clk) begin
    if (job_start)
        job_cycle <= 8'd0;
    else if (busy)
        job_cycle <= job_cycle_next[7:0];
end

plhd_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (test_scan_mode),
    .gated_clk   (run_clk)
);

always @(posedge run_clk) begin
    run_detected <= start_detected;
    run_pos <= queue_valid ? queue_pos : job_pos;
    run_slice <= queue_valid ? queue_slice : job_slice;
    run_energy <= queue_valid ? queue_energy : job_energy;
    run_symbol <= queue_valid ? queue_symbol : job_symbol;
end

// Give each detection job the oldest estimate not yet taken
// Estimates and detection jobs come in the same order, and at most two are outstanding at once.
assign est_waiting = busy & run_detected & ~run_est_known;
assign take_hold = est_waiting & hold_valid;
assign take_new = est_waiting & ~hold_valid & est_valid;

always @(posedge clk) begin
    if (!rst_n)
        hold_valid <= 1'b0;
    else if (search_abort)
        hold_valid <= 1'b0;
    else if (est_valid && !take_new)
        hold_valid <= 1'b1;
    else if (take_hold)
        hold_valid <= 1'b0;
end

plhd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (est_valid & ~take_new),
    .test_enable (test_scan_mode),
    .gated_clk   (hold_clk)
);

always @(posedge hold_clk) begin
    hold_est <= est;
end

always @(posedge clk) begin
    if (!rst_n)
        run_est_known <= 1'b0;
    else if (job_start)
        run_est_known <= 1'b0;
    else if (take_hold || take_new)
        run_est_known <= 1'b1;
end

plhd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (take_hold | take_new),
    .test_enable (test_scan_mode),
    .gated_clk   (estimate_clk)
);

always @(posedge estimate_clk) begin
    run_est <= take_hold ? hold_est : est;
end

// Measure the distance back to each copy, one copy a cycle
// Symbols counted before the first cycle include the one now in the input register. Job cycle 0
// takes the distance and first symbol of copy 0, and cycle j + 1 admits copy j and steps to the
// next copy, one period further back. The results shift in from the top, so after cycle 4 copy j
// sits in position j (cycle 0 shifts in a value that is shifted out again).
assign arrived = symbol_count + {11'd0, sym_valid};
assign admit_load = busy & (job_cycle == 8'd0);
assign admit_base = {1'b0, arrived - run_symbol} + {1'b0, HEADER_SPAN};

assign distance_step = ripple_add({1'b0, distance}, {4'd0, cfg_period}, 1'b0);

plhd_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (~rst_n | (busy & (job_cycle <= 8'd4))),
    .test_enable (test_scan_mode),
    .gated_clk   (admit_clk)
);

always @(posedge admit_clk) begin
    if (admit_load) begin
        admit_depth <= (history_depth == DEPTH_FULL) ? DEPTH_FULL : history_depth + {12'd0, sym_valid};
        distance <= {10'd0, admit_base};
        first_symbol <= run_symbol - HEADER_SPAN;
    end else begin
        distance <= distance_step[22:0];
        first_symbol <= first_symbol - cfg_period[11:0];
    end
    copy_first <= {first_symbol, copy_first[47:12]};
end

// Admit a copy written since the origin whose last read comes before the writes reach it
// With 32-cycle slots and an 8-cycle margin, copy j needs distance <= 4088 - 32 (4 - j), which is
// 3928 + 32 times its admission cycle.
assign admit_limit = 12'd3928 + {4'd0, job_cycle[2:0], 5'd0};
assign admit_now = (distance <= {10'd0, admit_depth}) & (distance <= {11'd0, admit_limit});

always @(posedge admit_clk) begin
    if (!rst_n)
        admitted <= 4'd0;
    else
        admitted <= {admit_now, admitted[3:1]};
end

assign copies = {2'd0, admitted[0]} + {2'd0, admitted[1]} + {2'd0, admitted[2]} + {2'd0, admitted[3]};

// Scale the estimate for the phase steps
plhd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (reader_state == READ_SCALE),
    .test_enable (test_scan_mode),
    .gated_clk   (scale_clk)
);

always @(posedge scale_clk) begin
    est_times3 <= ripple_add(run_est, {run_est[22:0], 1'b0}, 1'b0);
    est_times24 <= ripple_add({run_est[19:0], 4'd0}, {run_est[20:0], 3'd0}, 1'b0);
    est_times28 <= ripple_add({run_est[18:0], 5'd0}, ~{run_est[21:0], 2'd0}, 1'b1);
end

// Step through the SOF of every admitted copy, oldest first, then through their PLS symbols
// Step q reads copy 3 - q[1:0], its PLS part when q[2] is set.
always @(*) begin
    for (index = 0; index < 8; index = index + 1)
        step_allowed[index] = admitted[3 - (index % 4)] & (no_step | (index > step_index));
    next_found = 1'b0;
    next_step = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
        if (step_allowed[index]) begin
            next_found = 1'b1;
            next_step = index[2:0];
        end
    end
end

// Plan the next step over two cycles, choosing it first, then its words and start phase
assign next_copy = ~next_step[1:0];

always @(posedge clk) begin
    chosen_found <= next_found;
    chosen_step <= next_step;
    chosen_first <= copy_first[12*next_copy +: 12];
end

assign chosen_shift = chosen_first[1:0];
assign chosen_pls = chosen_step[2];
assign chosen_start = chosen_pls ? (chosen_shift[1] ? 5'd7 : 5'd6) : 5'd0;
assign chosen_end = chosen_pls ? ((chosen_shift == 2'd3) ? 5'd23 : 5'd22) : ((chosen_shift == 2'd3) ? 5'd7 : 5'd6);

// Start phase est * (4 k0 - s) of the next step
always @(*) begin
    if (!chosen_pls)
        chosen_base = 24'd0;
    else if (chosen_shift[1])
        chosen_base = est_times28;
    else
        chosen_base = est_times24;
    case (chosen_shift)
        2'd0: chosen_offset = 24'd0;
        2'd1: chosen_offset = run_est;
        2'd2: chosen_offset = {run_est[22:0], 1'b0};
        default: chosen_offset = est_times3;
    endcase
end

always @(posedge clk) begin
    plan_found <= chosen_found;
    plan_step <= chosen_step;
    plan_start <= chosen_start;
    plan_end <= chosen_end;
    plan_address <= chosen_first[11:2] + {5'd0, chosen_start};
    plan_shift <= chosen_shift;
    plan_phase <= chosen_base - chosen_offset;
end

// Read once per detection job, after admission and once the estimate is known
assign issue = (reader_state == READ_RUN) & (gap == 2'd0) & read_slot;
assign step_done = issue & (word_index == word_end);
assign read_valid = (reader_state == READ_RUN) & (gap == 2'd0);
assign read_word = step_address;

always @(posedge clk) begin
    if (!rst_n)
        reader_state <= READ_IDLE;
    else if (search_abort || job_start)
        reader_state <= READ_IDLE;
    else begin
        case (reader_state)
            READ_IDLE: begin
                if (busy && run_detected && run_est_known && !reader_started && job_cycle >= 8'd5 && copies != 3'd0)
                    reader_state <= READ_SCALE;
            end
            READ_SCALE: reader_state <= READ_CHOOSE;
            READ_CHOOSE: reader_state <= READ_PLAN;
            READ_PLAN: reader_state <= READ_LOAD;
            READ_LOAD: reader_state <= READ_RUN;
            default: begin
                if (step_done && !plan_found)
                    reader_state <= READ_IDLE;
            end
        endcase
    end
end

always @(posedge clk) begin
    if (!rst_n)
        reader_started <= 1'b0;
    else if (job_start)
        reader_started <= 1'b0;
    else if (reader_state == READ_SCALE)
        reader_started <= 1'b1;
end

// Move through the words of a step, then take the planned next step
// Two idle cycles between the last SOF read and the first PLS read let the weight of the copy settle.
assign step_load = (reader_state == READ_LOAD) | step_done;

plhd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((reader_state == READ_SCALE) | step_load | issue),
    .test_enable (test_scan_mode),
    .gated_clk   (step_clk)
);

always @(posedge step_clk) begin
    if (reader_state == READ_SCALE) begin
        no_step <= 1'b1;
    end else if (step_load) begin
        no_step <= 1'b0;
        step_index <= plan_step;
        word_index <= plan_start;
        word_end <= plan_end;
        step_address <= plan_address;
        step_shift <= plan_shift;
        step_phase <= plan_phase;
        step_first <= 1'b1;
        step_opening <= plan_step[2] & (no_step | ~step_index[2]);
    end else begin
        word_index <= word_index + 5'd1;
        step_address <= step_address + 10'd1;
        step_phase <= ripple_add(step_phase, {run_est[21:0], 2'd0}, 1'b0);
        step_first <= 1'b0;
    end
end

always @(posedge clk) begin
    if (!rst_n)
        gap <= 2'd0;
    else if (step_done && plan_step[2] && !step_index[2])
        gap <= 2'd2;
    else if (gap != 2'd0)
        gap <= gap - 2'd1;
end

// Tag each read with its symbols and their table phases
assign step_pls = step_index[2];
assign position0 = {1'b0, word_index, 2'd0} - {6'd0, step_shift} - (step_pls ? 8'd26 : 8'd0);
assign lane_limit = step_pls ? 8'd63 : 8'd25;
assign phase1 = ripple_add(step_phase, run_est, 1'b0);
assign phase2 = ripple_add(step_phase, {run_est[22:0], 1'b0}, 1'b0);
assign phase3 = ripple_add(step_phase, est_times3, 1'b0);

assign lane_position1 = position0 + 8'd1;
assign lane_position2 = position0 + 8'd2;
assign lane_position3 = position0 + 8'd3;

always @(*) begin
    mask[0] = ~position0[7] & (position0 <= lane_limit);
    mask[1] = ~lane_position1[7] & (lane_position1 <= lane_limit);
    mask[2] = ~lane_position2[7] & (lane_position2 <= lane_limit);
    mask[3] = ~lane_position3[7] & (lane_position3 <= lane_limit);
end

// Look up each lane's known bit, the SOF bit or the scrambling bit, next to the parity of m
always @(*) begin
    signs[0] = ~position0[0];
    signs[1] = step_pls ? SCRAMBLING[63 - position0[5:0]] : SOF_PATTERN[25 - position0[4:0]];
    signs[2] = ~lane_position1[0];
    signs[3] = step_pls ? SCRAMBLING[63 - lane_position1[5:0]] : SOF_PATTERN[25 - lane_position1[4:0]];
    signs[4] = ~lane_position2[0];
    signs[5] = step_pls ? SCRAMBLING[63 - lane_position2[5:0]] : SOF_PATTERN[25 - lane_position2[4:0]];
    signs[6] = ~lane_position3[0];
    signs[7] = step_pls ? SCRAMBLING[63 - lane_position3[5:0]] : SOF_PATTERN[25 - lane_position3[4:0]];
end

always @(posedge clk) begin
    if (!rst_n)
        lane_valid <= 1'b0;
    else
        lane_valid <= issue & ~search_abort;
end

plhd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_scan_mode),
    .gated_clk   (lane_clk)
);

always @(posedge lane_clk) begin
    lane_pls <= step_pls;
    lane_copy <= ~step_index[1:0];
    lane_first <= step_first;
    lane_last <= (word_index == word_end);
    lane_opening <= step_opening;
    lane_final <= (word_index == word_end) & ~plan_found;
    lane_position <= position0;
    lane_mask <= mask;
    lane_signs <= signs;
    lane_phase <= {phase3[23:16], phase2[23:16], phase1[23:16], step_phase[23:16]};
end

// Drive the report in the job's last cycle, or at once for a search without a detection
assign report_load = report_only | (busy & run_detected & (job_cycle == JOB_REPORT));
assign report_detected = ~report_only;
assign report_pos = report_only ? 10'd0 : run_pos;
assign report_slice = report_only ? 2'd0 : run_slice;
assign report_energy = report_only ? 24'd0 : run_energy;
assign report_copies = report_only ? 3'd0 : copies;

endmodule
