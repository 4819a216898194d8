// JTAG test access port

module plhd_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire        scan_mode,
    output wire        bist_mode,
    output reg         bist_request,
    input  wire        bist_ack,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [19:0] bist_pass
);

    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] UPDATE_IR = 4'hD;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;

    localparam [3:0] IR_IDCODE = 4'h1;
    localparam [3:0] IR_TESTMODE = 4'h2;
    localparam [3:0] IR_BISTCTRL = 4'h3;
    localparam [3:0] IR_BISTSTAT = 4'h4;

    localparam [31:0] IDCODE = 32'h1024_0001;

    // Keep the standard state encoding rather than a one-hot recoding,
    // which would take 16 flops with asynchronous reset instead of 4
    (* fsm_encoding = "none" *)
    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  instruction_shift;
    reg  [1:0]  test_mode;
    reg  [31:0] data_shift;
    reg  [31:0] capture_value;
    reg  [31:0] shift_top;
    reg         tdo_data;
    reg         tdo_enable;

    wire ack_synced;
    wire running_synced;
    wire done_synced;

    // Synchronize the BIST handshake and status
    plhd_sync2 u_ack_sync (
        .clk (tck),
        .d   (bist_ack),
        .q   (ack_synced)
    );

    plhd_sync2 u_running_sync (
        .clk (tck),
        .d   (bist_running),
        .q   (running_synced)
    );

    plhd_sync2 u_done_sync (
        .clk (tck),
        .d   (bist_done),
        .q   (done_synced)
    );

    // Controller state
    always @* begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction register
    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // Select the data register
    always @* begin
        case (instruction)
            IR_IDCODE: begin
                capture_value = IDCODE;
                shift_top = 32'h8000_0000;
            end
            IR_TESTMODE: begin
                capture_value = {30'd0, test_mode};
                shift_top = 32'h0000_0002;
            end
            IR_BISTCTRL: begin
                capture_value = {31'd0, running_synced & ~done_synced};
                shift_top = 32'h0000_0001;
            end
            IR_BISTSTAT: begin
                capture_value = {10'd0, running_synced & ~done_synced, done_synced, bist_pass & {20{done_synced}}};
                shift_top = 32'h0020_0000;
            end
            default: begin
                capture_value = 32'd0;
                shift_top = 32'h0000_0001;
            end
        endcase
    end

    // Capture and shift the data register
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            data_shift <= capture_value;
        end else if (state == SHIFT_DR) begin
            data_shift <= {1'b0, data_shift[31:1]} | (shift_top & {32{tdi}});
        end
    end

    // Test-mode register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_mode <= 2'b00;
        end else if (state == TEST_LOGIC_RESET) begin
            test_mode <= 2'b00;
        end else if ((state == UPDATE_DR) & (instruction == IR_TESTMODE)) begin
            test_mode <= data_shift[1:0];
        end
    end

    assign scan_mode = test_mode[0];
    assign bist_mode = test_mode[1];

    // Request a BIST run by four-phase handshake with the core
    always @(posedge tck) begin
        if (state == TEST_LOGIC_RESET) begin
            bist_request <= 1'b0;
        end else if (ack_synced) begin
            bist_request <= 1'b0;
        end else if ((state == UPDATE_DR) & (instruction == IR_BISTCTRL) & data_shift[0] & test_mode[1]) begin
            bist_request <= 1'b1;
        end
    end

    // Drive TDO from the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_enable <= 1'b0;
        end else begin
            tdo_enable <= (state == SHIFT_DR) | (state == SHIFT_IR);
        end
    end

    always @(negedge tck) begin
        tdo_data <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
    end

    assign tdo = tdo_data & tdo_enable;

endmodule
