// ---------------------------------------------------------------------------
// wid_grower_work.sv: completion, fold and retire work of a line
// ---------------------------------------------------------------------------

module wid_grower_work (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         restart,

    // labels that open a region on this line
    input  logic [1:0]   seen_valid,
    input  logic [7:0]   seen_label0,
    input  logic [7:0]   seen_label1,

    // line end
    input  logic         line_end,
    input  logic [255:0] root_flags,
    input  logic [255:0] free_now,
    output logic [255:0] release_set,

    // table steps
    output logic         waiting,
    input  logic         step,
    output logic         op_valid,
    output logic [1:0]   op_kind,
    output logic [7:0]   op_label,

    // present root of a queued label
    output logic [7:0]   lookup_label,
    input  logic [7:0]   lookup_root
);

    localparam logic [1:0] FOLD_READ  = 2'd1;
    localparam logic [1:0] FOLD_MERGE = 2'd2;
    localparam logic [1:0] RETIRE     = 2'd3;

    // -----------------------------------------------------------------------
    // Seen sets
    // -----------------------------------------------------------------------

    logic [255:0] seen_q;
    logic [255:0] seen_before_q;
    logic [255:0] seen_hit;
    logic [255:0] seen_mark;
    logic [15:0]  high0;
    logic [15:0]  low0;
    logic [15:0]  high1;
    logic [15:0]  low1;
    logic         seen_clk;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            high0[k] = seen_valid[0] & (seen_label0[7:4] == 4'(k));
            low0[k]  = (seen_label0[3:0] == 4'(k));
            high1[k] = seen_valid[1] & (seen_label1[7:4] == 4'(k));
            low1[k]  = (seen_label1[3:0] == 4'(k));
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_seen
        assign seen_hit[16*g +: 16] = ({16{high0[g]}} & low0) | ({16{high1[g]}} & low1);
    end

    assign seen_mark = {seen_hit[255:1], 1'b0};

    // seen_mark is zero while both seen_valid bits are low
    wid_clock_gate u_seen_gate (
        .clk         (clk),
        .enable      (restart | line_end | seen_valid[0] | seen_valid[1]),
        .test_enable (test_mode),
        .gclk        (seen_clk)
    );

    always_ff @(posedge seen_clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_q <= '0;
        end else if (restart || line_end) begin
            seen_q <= '0;
        end else begin
            seen_q <= seen_q | seen_mark;
        end
    end

    // -----------------------------------------------------------------------
    // Line end sets
    // -----------------------------------------------------------------------

    // A root seen on the line before and not on this one is complete. A
    // label that is allocated, not a root and not already pending was
    // absorbed on this line. Both are worked on during the next line and
    // return to the free set at its end.
    logic [255:0] pending_q;
    logic [255:0] complete;
    logic [255:0] absorbed;
    logic [255:0] pending_next;
    logic         line_clk;

    assign complete     = seen_before_q & ~seen_q & root_flags;
    assign absorbed     = ~free_now & ~root_flags & ~pending_q & {{255{1'b1}}, 1'b0};
    assign pending_next = restart ? '0 : (complete | absorbed);
    assign release_set  = pending_q;

    wid_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (restart | line_end),
        .test_enable (test_mode),
        .gclk        (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q     <= '0;
            seen_before_q <= '0;
        end else begin
            pending_q     <= pending_next;
            seen_before_q <= restart ? '0 : seen_q;
        end
    end

    // -----------------------------------------------------------------------
    // Search over the pending labels
    // -----------------------------------------------------------------------

    logic [255:0] todo_q;
    logic         found;
    logic [255:0] found_onehot;
    logic [7:0]   found_label;
    logic         take;
    logic         ahead_valid;
    logic [7:0]   ahead_label;
    logic [1:0]   queued;
    logic         todo_clk;

    wid_grower_lowest u_lowest (
        .bits   (todo_q),
        .found  (found),
        .onehot (found_onehot),
        .index  (found_label)
    );

    assign take = found & ~line_end & ((queued + 2'(ahead_valid)) <= 2'd2);

    wid_clock_gate u_todo_gate (
        .clk         (clk),
        .enable      (restart | line_end | take),
        .test_enable (test_mode),
        .gclk        (todo_clk)
    );

    always_ff @(posedge todo_clk or negedge rst_n) begin
        if (!rst_n) begin
            todo_q <= '0;
        end else if (restart) begin
            todo_q <= '0;
        end else if (line_end) begin
            todo_q <= complete | absorbed;
        end else if (take) begin
            todo_q <= todo_q & ~found_onehot;
        end
    end

    // one stage to look up the present root
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_valid <= 1'b0;
            ahead_label <= 8'd0;
        end else if (restart) begin
            ahead_valid <= 1'b0;
        end else begin
            ahead_valid <= take;
            if (take) begin
                ahead_label <= found_label;
            end
        end
    end

    assign lookup_label = ahead_label;

    // -----------------------------------------------------------------------
    // Step queue
    // -----------------------------------------------------------------------

    // A label whose alias is not itself was absorbed and takes two steps
    // (read it, merge it into its root). A root takes one retire step.
    logic [7:0] queue_label  [3];
    logic [7:0] queue_target [3];
    logic       queue_fold   [3];
    logic       half_done;
    logic       pop;
    logic [1:0] queued_after;
    logic       ahead_fold;

    assign ahead_fold   = (lookup_root != ahead_label);
    assign pop          = step & (queue_fold[0] ? half_done : 1'b1);
    assign queued_after = queued - 2'(pop);
    assign waiting      = (queued != 2'd0) | ahead_valid | found;

    for (genvar i = 0; i < 3; i++) begin : g_queue
        localparam int NEXT = (i < 2) ? i + 1 : i;

        always_ff @(posedge clk) begin
            if (ahead_valid && queued_after == 2'(i)) begin
                queue_label[i]  <= ahead_label;
                queue_target[i] <= lookup_root;
                queue_fold[i]   <= ahead_fold;
            end else if (pop && i < 2) begin
                queue_label[i]  <= queue_label[NEXT];
                queue_target[i] <= queue_target[NEXT];
                queue_fold[i]   <= queue_fold[NEXT];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued    <= 2'd0;
            half_done <= 1'b0;
        end else if (restart) begin
            queued    <= 2'd0;
            half_done <= 1'b0;
        end else begin
            queued <= queued_after + 2'(ahead_valid);
            if (step) begin
                half_done <= queue_fold[0] & ~half_done;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Step issue
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_kind  <= RETIRE;
            op_label <= 8'd0;
        end else if (restart) begin
            op_valid <= 1'b0;
        end else begin
            op_valid <= step;
            if (step) begin
                if (!queue_fold[0]) begin
                    op_kind  <= RETIRE;
                    op_label <= queue_label[0];
                end else if (!half_done) begin
                    op_kind  <= FOLD_READ;
                    op_label <= queue_label[0];
                end else begin
                    op_kind  <= FOLD_MERGE;
                    op_label <= queue_target[0];
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    step_has_label : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !step || (queued != 2'd0));

    work_done_by_line_end : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !line_end || (!found && !ahead_valid && queued == 2'd0));

    seen_mark_needs_valid : assert property (@(posedge clk) disable iff (!rst_n)
        (seen_valid != 2'b00) || (seen_mark == '0));

endmodule
