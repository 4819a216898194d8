// Macro cut
module ram_cut (
    input  wire        clk,
    input  wire        ce_a,
    input  wire        we_a,
    input  wire [7:0]  addr_a,
    input  wire [63:0] wd_a,
    output reg  [63:0] rd_a,
    input  wire        ce_b,
    input  wire        we_b,
    input  wire [7:0]  addr_b,
    input  wire [63:0] wd_b,
    output reg  [63:0] rd_b
);
    // The words are not modelled. Both copies must write alike (asserted), so they hold the same words, and a read
    // that both copies make returns the same free word. A read that only the mutant makes returns another free word.
    // Where both copies leave the macro idle they see one unknown word, as the macro model drives X in both. The
    // window read can take the idle output in BIST mode, so a free idle word in each copy fails even for equal copies.
    (* anyseq *) wire [63:0] word;
    (* anyseq *) wire [63:0] other;

    always @(posedge clk) begin
        rd_a <= word;
        rd_b <= (ce_a == ce_b) ? word : other;
    end

    // Check that both copies write alike and the original reads only with the mutant
    always @(*) begin
        assert ((ce_a && we_a) == (ce_b && we_b));
        assert (!(ce_a && !ce_b));
        if (ce_a && ce_b)
            assert (addr_a == addr_b);
        if (ce_a && we_a)
            assert (wd_a == wd_b);
    end
endmodule
