// ---------------------------------------------------------------------------
// wid_filter.sv: difference-of-box filter and pixel class
// ---------------------------------------------------------------------------

module wid_filter #(
    parameter int SCALES = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        restart,

    // configuration
    input  logic [7:0]  cfg_margin,
    input  logic [7:0]  cfg_zone_last,

    // center-line stream
    input  logic        col_valid,
    input  logic        col_first,
    input  logic        col_last,
    input  logic [10:0] col_beat,
    input  logic [31:0] col_line,
    input  logic [2:0]  col_use,
    input  logic [15:0] col_center,
    input  logic [19:0] col_s3,
    input  logic [21:0] col_s5,

    // zone thresholds
    input  logic        thr_valid,
    input  logic [7:0]  thr_zone,
    input  logic [11:0] thr_lo,
    input  logic [11:0] thr_hi,
    input  logic [11:0] thr_mean,

    // pixel classes
    output logic        cls_valid,
    output logic        cls_first,
    output logic        cls_last,
    output logic [31:0] cls_line,
    output logic [1:0]  cls_cand,
    output logic [1:0]  cls_seed,
    output logic [1:0]  cls_pol,
    output logic [15:0] cls_peak
);

    localparam int HALF = 1 << (SCALES - 1);
    localparam int TW   = $clog2((4 * HALF + 1) * 1275 + 1);
    localparam int CW   = $clog2((2 * HALF + 1) * 765 + 1);

    // Cycles from a center-line beat to the class of the column HALF beats
    // back, and from an accepted pixel beat to its center-line beat.
    localparam int CLASS_DELAY  = 9;
    localparam int INTAKE_DELAY = 4;

    // line state
    logic                    classify;
    logic [7:0]              margin;
    logic [7:0]              zone_last;
    logic                    line_clk;

    // box sums
    logic                    box_valid;
    logic [2*SCALES*TW-1:0]  box_total;
    logic [2*SCALES*CW-1:0]  box_center;
    logic                    box_busy;
    logic                    box_padding;

    // per scale and column
    logic [12*SCALES-1:0]    magnitude   [2];
    logic [12*SCALES-1:0]    center_mean [2];
    logic [SCALES-1:0]       bright      [2];

    // strongest scale
    logic [11:0]             best_magnitude   [2];
    logic [11:0]             best_center_mean [2];
    logic                    best_bright      [2];

    logic [4:0]              stage_valid;
    logic [10:0]             out_beat;

    // thresholds by zone modulo four
    logic [11:0]             zone_lo     [4];
    logic [11:0]             zone_hi     [4];
    logic [12:0]             zone_bright [4];
    logic signed [13:0]      zone_dark   [4];
    logic                    zone_clk;

    logic [7:0]              zone;
    logic                    zone_used;
    logic [1:0]              beyond;
    logic [1:0]              cand;
    logic [1:0]              seed;

    // -----------------------------------------------------------------------
    // Line state
    // -----------------------------------------------------------------------

    wid_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (col_valid & col_first),
        .test_enable (test_mode),
        .gclk        (line_clk)
    );

    // Taken with the first beat and held through the line's padding, so a
    // configuration applied at the next line start does not reach it.
    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            classify  <= 1'b0;
            margin    <= 8'd0;
            zone_last <= 8'd0;
            cls_line  <= 32'd0;
        end else if (col_valid && col_first) begin
            classify  <= (col_use == 3'd6);
            margin    <= cfg_margin;
            zone_last <= cfg_zone_last;
            cls_line  <= col_line;
        end
    end

    // -----------------------------------------------------------------------
    // Box sums
    // -----------------------------------------------------------------------

    wid_filter_boxes #(
        .SCALES (SCALES),
        .TW     (TW),
        .CW     (CW)
    ) u_boxes (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .restart    (restart),
        .col_valid  (col_valid),
        .col_first  (col_first),
        .col_last   (col_last),
        .col_s3     (col_s3),
        .col_s5     (col_s5),
        .box_valid  (box_valid),
        .box_total  (box_total),
        .box_center (box_center),
        .padding    (box_padding),
        .busy       (box_busy)
    );

    // -----------------------------------------------------------------------
    // Contrast of every scale
    // -----------------------------------------------------------------------

    for (genvar p = 0; p < 2; p++) begin : g_column
        for (genvar s = 0; s < SCALES; s++) begin : g_scale
            wid_filter_contrast #(
                .SCALE (s),
                .TW    (TW),
                .CW    (CW)
            ) u_contrast (
                .clk         (clk),
                .total       (box_total[(2*s+p)*TW +: TW]),
                .center      (box_center[(2*s+p)*CW +: CW]),
                .magnitude   (magnitude[p][12*s +: 12]),
                .center_mean (center_mean[p][12*s +: 12]),
                .bright      (bright[p][s])
            );
        end

        wid_filter_select #(
            .SCALES (SCALES)
        ) u_select (
            .clk              (clk),
            .magnitude        (magnitude[p]),
            .center_mean      (center_mean[p]),
            .bright           (bright[p]),
            .best_magnitude   (best_magnitude[p]),
            .best_center_mean (best_center_mean[p]),
            .best_bright      (best_bright[p])
        );
    end

    // four contrast stages and the selection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (restart) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[3:0], box_valid};
        end
    end

    // -----------------------------------------------------------------------
    // Zone thresholds
    // -----------------------------------------------------------------------

    wid_clock_gate u_zone_gate (
        .clk         (clk),
        .enable      (thr_valid),
        .test_enable (test_mode),
        .gclk        (zone_clk)
    );

    always_ff @(posedge zone_clk) begin
        if (thr_valid) begin
            zone_lo[thr_zone[1:0]]     <= thr_lo;
            zone_hi[thr_zone[1:0]]     <= thr_hi;
            zone_bright[thr_zone[1:0]] <= {1'b0, thr_mean} + {5'd0, margin};
            zone_dark[thr_zone[1:0]]   <= $signed({2'b0, thr_mean}) - $signed({6'd0, margin});
        end
    end

    // -----------------------------------------------------------------------
    // Class
    // -----------------------------------------------------------------------

    assign zone      = out_beat[10:3];
    assign zone_used = classify & (zone <= zone_last);

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            if (best_bright[p]) begin
                beyond[p] = ({1'b0, best_center_mean[p]} >= zone_bright[zone[1:0]]);
            end else begin
                beyond[p] = ($signed({2'b0, best_center_mean[p]}) <= zone_dark[zone[1:0]]);
            end
            cand[p] = zone_used & beyond[p] & (best_magnitude[p] > zone_lo[zone[1:0]]);
            seed[p] = cand[p] & (best_magnitude[p] > zone_hi[zone[1:0]]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cls_valid <= 1'b0;
            out_beat  <= 11'd0;
        end else if (restart) begin
            cls_valid <= 1'b0;
            out_beat  <= 11'd0;
        end else begin
            cls_valid <= stage_valid[4];
            if (stage_valid[4]) begin
                out_beat <= out_beat + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        cls_first <= stage_valid[4] & (out_beat == 11'd0);
        cls_last  <= stage_valid[4] & (out_beat == 11'd2047);
        cls_cand  <= cand;
        cls_seed  <= seed;
        cls_pol   <= {best_bright[1], best_bright[0]};
        cls_peak  <= {best_magnitude[1][11:4], best_magnitude[0][11:4]};
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The class of a column leaves CLASS_DELAY cycles after the beat HALF
    // beats to its right, well inside the 40 cycles allowed.
    initial begin
        latency_budget : assert (INTAKE_DELAY + HALF + CLASS_DELAY <= 40);
    end

    class_latency : assert property (@(posedge clk) disable iff (!rst_n)
        !cls_valid || $past((col_valid && col_beat >= 11'(HALF)) || box_padding, CLASS_DELAY));

    line_gap : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(col_valid && col_first) || (!box_busy && stage_valid == 5'd0));

endmodule
