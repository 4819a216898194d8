// Reset synchronizer

module plhd_reset_sync #(
    parameter STAGES = 1
) (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_n
);

    wire reset_synced_n;

    // Synchronize both edges of the reset input
    plhd_sync2 u_sync (
        .clk (clk),
        .d   (reset_in_n),
        .q   (reset_synced_n)
    );

    // Register the reset for distribution
    generate
        if (STAGES == 0) begin : direct
            assign reset_n = reset_synced_n;
        end else begin : registered
            reg reset_stage_n;

            always @(posedge clk) begin
                reset_stage_n <= reset_synced_n;
            end

            assign reset_n = reset_stage_n;
        end
    endgenerate

endmodule
