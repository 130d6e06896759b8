// ---------------------------------------------------------------------------
// wid_bist_collar.sv: per-macro read compare and fail bit
// ---------------------------------------------------------------------------

module wid_bist_collar #(
    parameter int BITS = 64
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            clear,
    input  logic            check,
    input  logic            expect_even,
    input  logic            expect_odd,
    input  logic [BITS-1:0] rdata,
    output logic            fail
);

    localparam int GROUPS = BITS / 8;

    logic              check_q;
    logic              check_qq;
    logic              expect_even_q;
    logic              expect_odd_q;
    logic [BITS-1:0]   expected;
    logic [GROUPS-1:0] group_mismatch;

    // local copy aligned with the read register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q       <= 1'b0;
            expect_even_q <= 1'b0;
            expect_odd_q  <= 1'b0;
        end else begin
            check_q       <= check;
            expect_even_q <= expect_even;
            expect_odd_q  <= expect_odd;
        end
    end

    assign expected = {(BITS / 2){expect_odd_q, expect_even_q}};

    // The compare is registered in groups of eight columns, so that each
    // group's gates and flip-flop stay beside its columns in the channel.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_qq       <= 1'b0;
            group_mismatch <= '0;
        end else begin
            check_qq <= check_q;
            for (int group = 0; group < GROUPS; group++) begin
                group_mismatch[group] <= |(rdata[8*group +: 8] ^ expected[8*group +: 8]);
            end
        end
    end

    // sticky fail bit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if (check_qq && |group_mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
