// ---------------------------------------------------------------------------
// wid_intake_sums.sv: 3- and 5-line column sums
// ---------------------------------------------------------------------------

module wid_intake_sums (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // beat with the pixel pairs of the buffered lines
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [10:0] in_beat,
    input  logic [15:0] in_pixels,
    input  logic [15:0] pair0,
    input  logic [15:0] pair1,
    input  logic [15:0] pair2,
    input  logic [15:0] pair3,

    // center-line stream
    output logic        col_valid,
    output logic        col_first,
    output logic        col_last,
    output logic [10:0] col_beat,
    output logic [15:0] col_center,
    output logic [19:0] col_s3,
    output logic [21:0] col_s5
);

    logic        part_valid;
    logic        part_first;
    logic        part_last;
    logic [10:0] part_beat;
    logic [15:0] part_center;
    logic [8:0]  part_outer0;
    logic [8:0]  part_outer1;
    logic [8:0]  part_edge0;
    logic [8:0]  part_edge1;

    logic [9:0]  sum3_0;
    logic [9:0]  sum3_1;
    logic [10:0] sum5_0;
    logic [10:0] sum5_1;

    // -----------------------------------------------------------------------
    // Partial sums
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= in_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        part_first  <= in_first;
        part_last   <= in_last;
        part_beat   <= in_beat;
        part_center <= pair1;
        part_outer0 <= {1'b0, pair0[7:0]} + {1'b0, pair2[7:0]};
        part_outer1 <= {1'b0, pair0[15:8]} + {1'b0, pair2[15:8]};
        part_edge0  <= {1'b0, in_pixels[7:0]} + {1'b0, pair3[7:0]};
        part_edge1  <= {1'b0, in_pixels[15:8]} + {1'b0, pair3[15:8]};
    end

    // -----------------------------------------------------------------------
    // Column sums
    // -----------------------------------------------------------------------

    assign sum3_0 = {1'b0, part_outer0} + {2'b0, part_center[7:0]};
    assign sum3_1 = {1'b0, part_outer1} + {2'b0, part_center[15:8]};
    assign sum5_0 = {2'b0, part_outer0} + {3'b0, part_center[7:0]} + {2'b0, part_edge0};
    assign sum5_1 = {2'b0, part_outer1} + {3'b0, part_center[15:8]} + {2'b0, part_edge1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_valid <= 1'b0;
        end else begin
            col_valid <= part_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        col_first  <= part_valid & part_first;
        col_last   <= part_valid & part_last;
        col_beat   <= part_beat;
        col_center <= part_center;
        col_s3     <= {sum3_1, sum3_0};
        col_s5     <= {sum5_1, sum5_0};
    end

endmodule
