// Correlation adder tree
module plhd_correlation_sum #(
    parameter        TERMS = 25,
    parameter [63:0] ROTATIONS = 64'd0
) (
    input  wire                clk,
    input  wire [10*TERMS-1:0] term_re,
    input  wire [10*TERMS-1:0] term_im,
    input  wire [TERMS-1:0]    term_mask,
    output reg  signed [14:0]  sum_re,
    output reg  signed [14:0]  sum_im
);

// Each term is multiplied by j to the power ROTATIONS[2t+1:2t]
localparam GROUP = 6;
localparam GROUPS = (TERMS + GROUP - 1) / GROUP;

wire [13*GROUPS-1:0] partial_re;
wire [13*GROUPS-1:0] partial_im;

// Add groups of six terms
genvar g;
generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
        localparam FIRST = g * GROUP;
        localparam COUNT = (TERMS - FIRST < GROUP) ? TERMS - FIRST : GROUP;

        reg signed [12:0] group_re;
        reg signed [12:0] group_im;
        reg signed [9:0]  value_re;
        reg signed [9:0]  value_im;
        reg signed [12:0] registered_re;
        reg signed [12:0] registered_im;
        integer t;

        always @(*) begin
            group_re = 13'sd0;
            group_im = 13'sd0;
            for (t = FIRST; t < FIRST + COUNT; t = t + 1) begin
                value_re = term_re[10*t +: 10] & {10{term_mask[t]}};
                value_im = term_im[10*t +: 10] & {10{term_mask[t]}};
                case (ROTATIONS[2*t +: 2])
                    2'd0: begin
                        group_re = group_re + value_re;
                        group_im = group_im + value_im;
                    end
                    2'd1: begin
                        group_re = group_re - value_im;
                        group_im = group_im + value_re;
                    end
                    2'd2: begin
                        group_re = group_re - value_re;
                        group_im = group_im - value_im;
                    end
                    default: begin
                        group_re = group_re + value_im;
                        group_im = group_im - value_re;
                    end
                endcase
            end
        end

        always @(posedge clk) begin
            registered_re <= group_re;
            registered_im <= group_im;
        end

        assign partial_re[13*g +: 13] = registered_re;
        assign partial_im[13*g +: 13] = registered_im;
    end
endgenerate

// Add the group sums
reg signed [14:0] total_re;
reg signed [14:0] total_im;
reg signed [12:0] part_re;
reg signed [12:0] part_im;
integer s;

always @(*) begin
    total_re = 15'sd0;
    total_im = 15'sd0;
    for (s = 0; s < GROUPS; s = s + 1) begin
        part_re = partial_re[13*s +: 13];
        part_im = partial_im[13*s +: 13];
        total_re = total_re + part_re;
        total_im = total_im + part_im;
    end
end

always @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
end

endmodule
