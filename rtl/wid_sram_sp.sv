// ---------------------------------------------------------------------------
// wid_sram_sp.sv: single-port SRAM macro wrapper with read register
// ---------------------------------------------------------------------------

module wid_sram_sp #(
    parameter int WORDS      = 512,
    parameter int BITS       = 64,
    parameter int AW         = $clog2(WORDS),
    parameter int INTERLEAVE = 1
) (
    input  logic            clk,
    input  logic            test_mode,

    // functional port
    input  logic            men,
    input  logic            wen,
    input  logic            ren,
    input  logic [AW-1:0]   addr,
    input  logic [BITS-1:0] din,
    output logic [BITS-1:0] rdata,

    // BIST port
    input  logic            bist_en,
    input  logic            bist_men,
    input  logic            bist_wen,
    input  logic            bist_ren,
    input  logic [AW-1:0]   bist_addr,
    input  logic [BITS-1:0] bist_din
);

    logic [BITS-1:0] dout;
    logic [BITS-1:0] macro_din;
    logic [BITS-1:0] macro_dout;
    logic [BITS-1:0] macro_bist_din;
    logic            men_gated;
    logic            bist_en_gated;
    logic            bist_men_gated;

    // Test mode holds the macro idle so that capture sees no unknown value.
    assign men_gated      = men & ~test_mode;
    assign bist_en_gated  = bist_en & ~test_mode;
    assign bist_men_gated = bist_men & ~test_mode;

    // -----------------------------------------------------------------------
    // Macro
    // -----------------------------------------------------------------------

    if (WORDS == 512 && BITS == 64) begin : g_512x64
        RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (men_gated),
            .A_WEN       (wen),
            .A_REN       (ren),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({BITS{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en_gated),
            .A_BIST_MEN  (bist_men_gated),
            .A_BIST_WEN  (bist_wen),
            .A_BIST_REN  (bist_ren),
            .A_BIST_ADDR (bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
        RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (men_gated),
            .A_WEN       (wen),
            .A_REN       (ren),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({BITS{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en_gated),
            .A_BIST_MEN  (bist_men_gated),
            .A_BIST_WEN  (bist_wen),
            .A_BIST_REN  (bist_ren),
            .A_BIST_ADDR (bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end else if (WORDS == 256 && BITS == 48) begin : g_256x48
        RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (men_gated),
            .A_WEN       (wen),
            .A_REN       (ren),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({BITS{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en_gated),
            .A_BIST_MEN  (bist_men_gated),
            .A_BIST_WEN  (bist_wen),
            .A_BIST_REN  (bist_ren),
            .A_BIST_ADDR (bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end else begin : g_512x32
        RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (men_gated),
            .A_WEN       (wen),
            .A_REN       (ren),
            .A_ADDR      (addr),
            .A_DIN       (macro_din),
            .A_DLY       (1'b1),
            .A_DOUT      (macro_dout),
            .A_BM        ({BITS{1'b1}}),
            .A_BIST_CLK  (clk),
            .A_BIST_EN   (bist_en_gated),
            .A_BIST_MEN  (bist_men_gated),
            .A_BIST_WEN  (bist_wen),
            .A_BIST_REN  (bist_ren),
            .A_BIST_ADDR (bist_addr),
            .A_BIST_DIN  (macro_bist_din),
            .A_BIST_BM   ({BITS{1'b1}})
        );
    end

    // -----------------------------------------------------------------------
    // Column order
    // -----------------------------------------------------------------------

    // With INTERLEAVE = 4 the word's four 16-bit lanes are interleaved bit
    // by bit along the macro edge (lane s, bit j at column 4j+s), so the
    // four bits that a lane select chooses from sit side by side at the
    // pins. Both ports use the same order, so BIST sees the logical word.
    localparam int LANES = (INTERLEAVE > 1) ? INTERLEAVE : 1;
    localparam int WIDTH = BITS / LANES;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            assign macro_din[LANES * bit_index + lane]      = din[WIDTH * lane + bit_index];
            assign macro_bist_din[LANES * bit_index + lane] = bist_din[WIDTH * lane + bit_index];
            assign dout[WIDTH * lane + bit_index]           = macro_dout[LANES * bit_index + lane];
        end
    end

    // -----------------------------------------------------------------------
    // Read register
    // -----------------------------------------------------------------------

    // Captured straight from the macro pins with no reset: the macro's
    // clock-to-output leaves no room for logic ahead of this register.
    always_ff @(posedge clk) begin
        if (test_mode) begin
            rdata <= din;
        end else begin
            rdata <= dout;
        end
    end

endmodule
