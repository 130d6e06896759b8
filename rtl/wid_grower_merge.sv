// ---------------------------------------------------------------------------
// wid_grower_merge.sv: open regions, merge queue and table requests
// ---------------------------------------------------------------------------

module wid_grower_merge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        restart,

    // decided beat
    input  logic        s3_valid,
    input  logic        s3_last,
    input  logic [10:0] s3_beat,
    input  logic [1:0]  s3_seed,
    input  logic [15:0] s3_peak,
    input  logic [1:0]  s3_open,
    input  logic [1:0]  s3_push,
    input  logic        s3_serve,
    input  logic [1:0]  s3_mask0,
    input  logic [1:0]  s3_mask1,
    input  logic [7:0]  run_label0,
    input  logic [7:0]  run_label1,

    // fold and retire steps
    input  logic        work_valid,
    input  logic [1:0]  work_kind,
    input  logic [7:0]  work_label,

    // line end
    output logic        line_end,
    output logic        flushing,

    // table request
    output logic        op_valid,
    output logic [1:0]  op_kind,
    output logic [7:0]  op_label,
    output logic [14:0] op_area,
    output logic [11:0] op_first,
    output logic [11:0] op_last,
    output logic [7:0]  op_peak,
    output logic        op_seed,
    output logic        op_pol
);

    localparam logic [1:0] MERGE = 2'd0;
    localparam int         DEPTH = 4;

    // -----------------------------------------------------------------------
    // Open regions
    // -----------------------------------------------------------------------

    logic [7:0]  open_label [2];
    logic [1:0]  open_valid;
    logic [12:0] open_area  [2];
    logic [11:0] open_first [2];
    logic [11:0] open_last  [2];
    logic [7:0]  open_peak  [2];
    logic [1:0]  open_seed;

    logic [1:0]  mask       [2];
    logic [11:0] column0;
    logic [11:0] column1;
    logic [1:0]  count      [2];
    logic [11:0] low_column [2];
    logic [11:0] high_column[2];
    logic [7:0]  beat_peak  [2];
    logic        beat_seed  [2];
    logic [7:0]  peak0;
    logic [7:0]  peak1;

    assign mask[0] = s3_mask0;
    assign mask[1] = s3_mask1;
    assign column0 = {s3_beat, 1'b0};
    assign column1 = {s3_beat, 1'b1};
    assign peak0   = s3_peak[7:0];
    assign peak1   = s3_peak[15:8];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            count[p]       = 2'(mask[p][0]) + 2'(mask[p][1]);
            low_column[p]  = mask[p][0] ? column0 : column1;
            high_column[p] = mask[p][1] ? column1 : column0;
            if (mask[p] == 2'b11) begin
                beat_peak[p] = (peak1 > peak0) ? peak1 : peak0;
            end else if (mask[p][1]) begin
                beat_peak[p] = peak1;
            end else begin
                beat_peak[p] = peak0;
            end
            beat_seed[p] = |(mask[p] & s3_seed);
        end
    end

    // -----------------------------------------------------------------------
    // Merge queue
    // -----------------------------------------------------------------------

    logic [7:0]  entry_label [DEPTH];
    logic [12:0] entry_area  [DEPTH];
    logic [11:0] entry_first [DEPTH];
    logic [11:0] entry_last  [DEPTH];
    logic [7:0]  entry_peak  [DEPTH];
    logic        entry_seed  [DEPTH];
    logic        entry_pol   [DEPTH];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  used;
    logic        pop;
    logic [1:0]  second_tail;
    logic        entry_clk;

    // -----------------------------------------------------------------------
    // Line end flush
    // -----------------------------------------------------------------------

    // After the last beat the queue drains, then both open regions merge.
    logic       flush_open;
    logic [1:0] flush_left;
    logic       flush_polarity;

    assign flush_polarity = ~flush_left[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_end   <= 1'b0;
            flush_open <= 1'b0;
            flush_left <= 2'b00;
        end else if (restart) begin
            line_end   <= 1'b0;
            flush_open <= 1'b0;
            flush_left <= 2'b00;
        end else begin
            line_end <= s3_valid & s3_last;
            if (s3_valid && s3_last) begin
                flush_open <= 1'b1;
                flush_left <= open_valid;
            end else if (flush_open && used == 3'd0) begin
                if (flush_left[0]) begin
                    flush_left[0] <= 1'b0;
                end else if (flush_left[1]) begin
                    flush_left[1] <= 1'b0;
                end else begin
                    flush_open <= 1'b0;
                end
            end
        end
    end

    assign flushing = flush_open | (s3_valid & s3_last);

    // -----------------------------------------------------------------------
    // Queue update
    // -----------------------------------------------------------------------

    assign pop         = (s3_valid & s3_serve) | (flush_open & (used != 3'd0));
    assign second_tail = tail + 2'(s3_push[0]);

    wid_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (s3_valid & (s3_push[0] | s3_push[1])),
        .test_enable (test_mode),
        .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        for (int p = 0; p < 2; p++) begin
            if (s3_valid && s3_push[p]) begin
                entry_label[p == 0 ? tail : second_tail] <= open_label[p];
                entry_area[p == 0 ? tail : second_tail]  <= open_area[p];
                entry_first[p == 0 ? tail : second_tail] <= open_first[p];
                entry_last[p == 0 ? tail : second_tail]  <= open_last[p];
                entry_peak[p == 0 ? tail : second_tail]  <= open_peak[p];
                entry_seed[p == 0 ? tail : second_tail]  <= open_seed[p];
                entry_pol[p == 0 ? tail : second_tail]   <= 1'(p);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            used <= 3'd0;
        end else if (restart) begin
            head <= 2'd0;
            tail <= 2'd0;
            used <= 3'd0;
        end else begin
            head <= head + 2'(pop);
            if (s3_valid) begin
                tail <= tail + 2'(s3_push[0]) + 2'(s3_push[1]);
                used <= used - 3'(pop) + 3'(s3_push[0]) + 3'(s3_push[1]);
            end else begin
                used <= used - 3'(pop);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Open region update
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 2'b00;
        end else if (restart) begin
            open_valid <= 2'b00;
        end else if (flush_open && used == 3'd0 && !flush_left[0] && !flush_left[1]) begin
            open_valid <= 2'b00;
        end else if (s3_valid) begin
            open_valid <= open_valid | s3_open;
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (s3_valid && s3_open[p]) begin
                open_label[p] <= (p == 0) ? run_label0 : run_label1;
                open_area[p]  <= 13'(count[p]);
                open_first[p] <= low_column[p];
                open_last[p]  <= high_column[p];
                open_peak[p]  <= beat_peak[p];
                open_seed[p]  <= beat_seed[p];
            end else if (s3_valid && mask[p] != 2'b00) begin
                open_area[p]  <= open_area[p] + 13'(count[p]);
                open_last[p]  <= high_column[p];
                open_peak[p]  <= (beat_peak[p] > open_peak[p]) ? beat_peak[p] : open_peak[p];
                open_seed[p]  <= open_seed[p] | beat_seed[p];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Table request
    // -----------------------------------------------------------------------

    always_comb begin
        op_valid = 1'b0;
        op_kind  = MERGE;
        op_label = entry_label[head];
        op_area  = 15'(entry_area[head]);
        op_first = entry_first[head];
        op_last  = entry_last[head];
        op_peak  = entry_peak[head];
        op_seed  = entry_seed[head];
        op_pol   = entry_pol[head];
        if (pop) begin
            op_valid = 1'b1;
        end else if (work_valid) begin
            op_valid = 1'b1;
            op_kind  = work_kind;
            op_label = work_label;
        end else if (flush_open && (flush_left[0] || flush_left[1])) begin
            op_valid = 1'b1;
            op_label = open_label[flush_polarity];
            op_area  = 15'(open_area[flush_polarity]);
            op_first = open_first[flush_polarity];
            op_last  = open_last[flush_polarity];
            op_peak  = open_peak[flush_polarity];
            op_seed  = open_seed[flush_polarity];
            op_pol   = flush_polarity;
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    serve_has_entry : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(s3_valid && s3_serve) || (used != 3'd0));

    one_request : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(pop && work_valid));

    beat_after_flush : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !s3_valid || !flush_open);

endmodule
