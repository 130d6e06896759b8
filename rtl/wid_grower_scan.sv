// ---------------------------------------------------------------------------
// wid_grower_scan.sv: run labelling and unions of a pixel pair
// ---------------------------------------------------------------------------

module wid_grower_scan (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,

    // beat with the present roots of columns 2b+1 and 2b+2 above it
    input  logic        s1_valid,
    input  logic        s1_first,
    input  logic        s1_last,
    input  logic [10:0] s1_beat,
    input  logic [1:0]  s1_cand,
    input  logic [1:0]  s1_seed,
    input  logic [1:0]  s1_pol,
    input  logic [15:0] s1_peak,
    input  logic [1:0]  s1_above_nonzero,
    input  logic [7:0]  above_root_a,
    input  logic        above_pol_a,
    input  logic        above_fixed_a,
    input  logic [7:0]  above_root_b,
    input  logic        above_pol_b,
    input  logic        above_fixed_b,

    // column 0 above, looked up ahead of beat 0 on port a
    input  logic        preload,
    input  logic        preload_nonzero,

    // free labels
    input  logic [7:0]  free_label0,
    input  logic [7:0]  free_label1,
    input  logic        free_have1,
    input  logic        free_have2,
    input  logic        free_search_empty,
    output logic [1:0]  free_take,
    output logic        free_wanted,

    // fold and retire work
    input  logic        work_waiting,
    output logic        work_step,

    // unions and allocations, applied to the alias file in this cycle
    output logic [1:0]  union_valid,
    output logic [1:0]  alloc_valid,
    output logic [7:0]  run_label0,
    output logic [7:0]  run_label1,

    // copies of the labels for the alias file, kept apart for fanout
    output logic [7:0]  alias_absorbed0,
    output logic [7:0]  alias_absorbed1,
    output logic [7:0]  alias_label0,
    output logic [7:0]  alias_label1,

    // beat after the decision
    output logic        s3_valid,
    output logic        s3_first,
    output logic        s3_last,
    output logic [10:0] s3_beat,
    output logic [1:0]  s3_seed,
    output logic [15:0] s3_peak,
    output logic [1:0]  s3_open,
    output logic [1:0]  s3_push,
    output logic        s3_serve,
    output logic [1:0]  s3_mask0,
    output logic [1:0]  s3_mask1,
    output logic [7:0]  s3_column_label0,
    output logic [7:0]  s3_column_label1,
    output logic [1:0]  s3_table_drops,
    output logic [1:0]  s3_label_overflows
);

    // -----------------------------------------------------------------------
    // Decision stage registers
    // -----------------------------------------------------------------------

    logic [7:0]  union_absorbed0;
    logic [7:0]  union_absorbed1;

    logic        s2_valid;
    logic        s2_first;
    logic        s2_last;
    logic [10:0] s2_beat;
    logic [1:0]  s2_cand;
    logic [1:0]  s2_seed;
    logic [1:0]  s2_pol;
    logic [15:0] s2_peak;

    // neighbours above: 0 is column 2b-1, 1 is 2b, 2 is 2b+1, 3 is 2b+2
    logic [7:0]  held_root    [4];
    logic        held_pol     [4];
    logic        held_nonzero [4];
    logic [7:0]  above_root   [4];
    logic [7:0]  looked_up_a;
    logic [7:0]  looked_up_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (restart) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s2_first <= s1_first;
        s2_last  <= s1_last;
        s2_beat  <= s1_beat;
        s2_cand  <= s1_cand;
        s2_seed  <= s1_seed;
        s2_pol   <= s1_pol;
        s2_peak  <= s1_peak;
    end

    // a lookup that this cycle's union rewrites returns the survivor
    assign looked_up_a = above_fixed_a ? (above_pol_a ? run_label1 : run_label0) : above_root_a;
    assign looked_up_b = above_fixed_b ? (above_pol_b ? run_label1 : run_label0) : above_root_b;

    // Held roots miss the unions decided in the previous cycle, which the
    // alias file applies in this one.
    logic [3:0] fixed;
    logic [7:0] survivor [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            survivor[j]   = held_pol[j] ? run_label1 : run_label0;
            fixed[j]      = held_pol[j] ? (union_valid[1] & (held_root[j] == union_absorbed1))
                                        : (union_valid[0] & (held_root[j] == union_absorbed0));
            above_root[j] = fixed[j] ? survivor[j] : held_root[j];
        end
    end

    // Columns 2b-1 and 2b carry over from the previous beat and are fixed up
    // every cycle, so a gap between beats leaves them current.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 4; j++) begin
                held_root[j]    <= 8'd0;
                held_pol[j]     <= 1'b0;
                held_nonzero[j] <= 1'b0;
            end
        end else begin
            if (s2_valid) begin
                held_root[0]    <= above_root[2];
                held_pol[0]     <= held_pol[2];
                held_nonzero[0] <= held_nonzero[2];
                held_root[1]    <= above_root[3];
                held_pol[1]     <= held_pol[3];
                held_nonzero[1] <= held_nonzero[3];
            end else if (preload) begin
                held_root[0]    <= 8'd0;
                held_pol[0]     <= 1'b0;
                held_nonzero[0] <= 1'b0;
                held_root[1]    <= looked_up_a;
                held_pol[1]     <= above_pol_a;
                held_nonzero[1] <= preload_nonzero;
            end else begin
                held_root[0]    <= above_root[0];
                held_root[1]    <= above_root[1];
            end
            held_root[2]    <= looked_up_a;
            held_pol[2]     <= above_pol_a;
            held_nonzero[2] <= s1_above_nonzero[0];
            held_root[3]    <= looked_up_b;
            held_pol[3]     <= above_pol_b;
            held_nonzero[3] <= s1_above_nonzero[1];
        end
    end

    // -----------------------------------------------------------------------
    // Line state
    // -----------------------------------------------------------------------

    logic [1:0] candidate_before_q;
    logic [1:0] run_labelled_q;
    logic [7:0] open_label_q [2];
    logic [1:0] open_valid_q;
    logic [2:0] queued_q;

    // -----------------------------------------------------------------------
    // Slot of this beat
    // -----------------------------------------------------------------------

    logic [2:0] queued_now;
    logic [2:0] queued_after;
    logic       few_free;
    logic       serve;

    assign queued_now   = s2_first ? 3'd0 : queued_q;
    assign work_step    = s2_valid & work_waiting & (s2_beat[0] | (queued_now == 3'd0));
    assign serve        = s2_valid & ~work_step & (queued_now != 3'd0);
    assign queued_after = queued_now - 3'(serve);
    assign few_free     = (queued_after > 3'd2);

    // -----------------------------------------------------------------------
    // Root comparisons
    // -----------------------------------------------------------------------

    // The comparisons use the held roots and correct them for the unions of
    // the previous cycle in parallel, which keeps the fix-up off the depth
    // of the label loop.
    logic [3:0] same_root [4];
    logic [3:0] is_open   [2];
    logic [3:0] is_survivor;
    logic [3:0] raw_same  [4];
    logic [3:0] raw_open  [2];
    logic [1:0] survivor_open [2];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            is_survivor[j] = (held_root[j] == survivor[j]);
            for (int k = 0; k < 4; k++) begin
                raw_same[j][k] = (held_root[j] == held_root[k]);
            end
            raw_open[0][j] = (held_root[j] == open_label_q[0]);
            raw_open[1][j] = (held_root[j] == open_label_q[1]);
        end
        for (int p = 0; p < 2; p++) begin
            survivor_open[p][0] = (run_label0 == open_label_q[p]);
            survivor_open[p][1] = (run_label1 == open_label_q[p]);
        end
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < 4; k++) begin
                case ({fixed[j], fixed[k]})
                    2'b11:   same_root[j][k] = 1'b1;
                    2'b10:   same_root[j][k] = is_survivor[k];
                    2'b01:   same_root[j][k] = is_survivor[j];
                    default: same_root[j][k] = raw_same[j][k];
                endcase
            end
            for (int p = 0; p < 2; p++) begin
                is_open[p][j] = fixed[j] ? survivor_open[p][held_pol[j]] : raw_open[p][j];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Runs of each polarity
    // -----------------------------------------------------------------------

    logic [1:0] in_run0;
    logic [1:0] in_run1;
    logic [3:0] neighbour   [2];
    logic [1:0] start0;
    logic [1:0] start1;
    logic [1:0] start;
    logic [1:0] continued;
    logic [1:0] open_now;
    logic [3:0] first_onehot [2];
    logic [1:0] has_neighbour;
    logic [7:0] root_label  [2];
    logic [1:0] root_is_open;
    logic [1:0] need_new;
    logic [1:0] would_queue;
    logic [1:0] table_drop;
    logic [1:0] want_new;
    logic       low_column_got;
    logic [1:0] got_new;
    logic [7:0] new_label   [2];
    logic [1:0] label_drop;
    logic [1:0] labelled;
    logic [7:0] run_label   [2];
    logic [1:0] push;
    logic [1:0] opens;
    logic [3:0] in_reach    [2];
    logic [3:0] differs     [2];
    logic [3:0] joins       [2];
    logic [1:0] union_now;
    logic [7:0] absorbed    [2];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            in_run0[p] = s2_cand[0] & (s2_pol[0] == 1'(p));
            in_run1[p] = s2_cand[1] & (s2_pol[1] == 1'(p));
            for (int j = 0; j < 4; j++) begin
                neighbour[p][j] = held_nonzero[j] & (held_pol[j] == 1'(p));
            end

            start0[p]    = in_run0[p] & ~(candidate_before_q[p] & ~s2_first);
            start1[p]    = in_run1[p] & ~in_run0[p];
            start[p]     = start0[p] | start1[p];
            continued[p] = in_run0[p] & candidate_before_q[p] & ~s2_first & run_labelled_q[p];
            open_now[p]  = open_valid_q[p] & ~s2_first;

            // leftmost neighbour of the starting column
            first_onehot[p] = 4'd0;
            if (start0[p]) begin
                if (neighbour[p][0]) begin
                    first_onehot[p][0] = 1'b1;
                end else if (neighbour[p][1]) begin
                    first_onehot[p][1] = 1'b1;
                end else if (neighbour[p][2]) begin
                    first_onehot[p][2] = 1'b1;
                end
            end else begin
                if (neighbour[p][1]) begin
                    first_onehot[p][1] = 1'b1;
                end else if (neighbour[p][2]) begin
                    first_onehot[p][2] = 1'b1;
                end else if (neighbour[p][3]) begin
                    first_onehot[p][3] = 1'b1;
                end
            end
            has_neighbour[p] = |first_onehot[p];

            root_label[p]   = 8'd0;
            root_is_open[p] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (first_onehot[p][j]) begin
                    root_label[p]   = root_label[p] | above_root[j];
                    root_is_open[p] = root_is_open[p] | is_open[p][j];
                end
            end

            // a new label always queues a merge when a region is open
            need_new[p]    = start[p] & ~has_neighbour[p];
            would_queue[p] = start[p] & open_now[p] & (need_new[p] | ~root_is_open[p]);
            table_drop[p]  = would_queue[p] & few_free;
            want_new[p]    = need_new[p] & ~(open_now[p] & few_free);
        end

        // the run at the lower column takes the lower label
        low_column_got = ((start0[0] & want_new[0]) | (start0[1] & want_new[1])) & free_have1;
        for (int p = 0; p < 2; p++) begin
            if (start0[p]) begin
                got_new[p]   = want_new[p] & free_have1;
                new_label[p] = free_label0;
            end else begin
                got_new[p]   = want_new[p] & (low_column_got ? free_have2 : free_have1);
                new_label[p] = low_column_got ? free_label1 : free_label0;
            end
            label_drop[p] = want_new[p] & ~got_new[p];

            labelled[p]  = start[p] ? ~(table_drop[p] | label_drop[p]) : continued[p];
            run_label[p] = start[p] ? (need_new[p] ? new_label[p] : root_label[p]) : open_label_q[p];
            push[p]      = would_queue[p] & labelled[p];
            opens[p]     = start[p] & labelled[p] & (need_new[p] | ~open_now[p] | ~root_is_open[p]);

            // neighbours of the run's columns in this beat whose root differs
            in_reach[p][0] = in_run0[p];
            in_reach[p][1] = in_run0[p] | in_run1[p];
            in_reach[p][2] = in_run0[p] | in_run1[p];
            in_reach[p][3] = in_run1[p];
            for (int j = 0; j < 4; j++) begin
                if (need_new[p]) begin
                    differs[p][j] = 1'b1;
                end else if (start[p]) begin
                    differs[p][j] = ~|(first_onehot[p] & same_root[j]);
                end else begin
                    differs[p][j] = ~is_open[p][j];
                end
                joins[p][j] = in_reach[p][j] & neighbour[p][j] & differs[p][j];
            end
            union_now[p] = labelled[p] & (|joins[p]);
            absorbed[p]  = 8'd0;
            for (int j = 3; j >= 0; j--) begin
                if (joins[p][j]) begin
                    absorbed[p] = above_root[j];
                end
            end
        end
    end

    assign free_take = 2'(s2_valid & got_new[0]) + 2'(s2_valid & got_new[1]);

    // A superset of the takes that settles before the queue and free-count
    // terms of free_take, for the clock gate of the allocation buffer.
    assign free_wanted = s2_valid & (need_new[0] | need_new[1]);

    // -----------------------------------------------------------------------
    // State update
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_before_q <= 2'b00;
            run_labelled_q     <= 2'b00;
            open_valid_q       <= 2'b00;
            open_label_q[0]    <= 8'd0;
            open_label_q[1]    <= 8'd0;
            queued_q           <= 3'd0;
        end else if (restart) begin
            candidate_before_q <= 2'b00;
            run_labelled_q     <= 2'b00;
            open_valid_q       <= 2'b00;
            queued_q           <= 3'd0;
        end else if (s2_valid) begin
            for (int p = 0; p < 2; p++) begin
                candidate_before_q[p] <= in_run1[p];
                run_labelled_q[p]     <= in_run1[p] & labelled[p];
                if (opens[p]) begin
                    open_label_q[p] <= run_label[p];
                    open_valid_q[p] <= 1'b1;
                end else begin
                    open_valid_q[p] <= open_now[p];
                end
            end
            queued_q <= queued_after + 3'(push[0]) + 3'(push[1]);
        end
    end

    // -----------------------------------------------------------------------
    // Outputs of the decision
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid    <= 1'b0;
            union_valid <= 2'b00;
            alloc_valid <= 2'b00;
        end else if (restart) begin
            s3_valid    <= 1'b0;
            union_valid <= 2'b00;
            alloc_valid <= 2'b00;
        end else begin
            s3_valid    <= s2_valid;
            union_valid <= {2{s2_valid}} & union_now;
            alloc_valid <= {2{s2_valid}} & got_new;
        end
    end

    // These registers have no restart clear, so each control among them is
    // qualified with s2_live: a beat cancelled by a restart leaves every
    // decision output idle in the cycle after it, as s3_valid is.
    logic s2_live;

    assign s2_live = s2_valid & ~restart;

    always_ff @(posedge clk) begin
        alias_absorbed0    <= {8{s2_live & union_now[0]}} & absorbed[0];
        alias_absorbed1    <= {8{s2_live & union_now[1]}} & absorbed[1];
        alias_label0       <= {8{s2_live & (union_now[0] | got_new[0])}} & run_label[0];
        alias_label1       <= {8{s2_live & (union_now[1] | got_new[1])}} & run_label[1];
        union_absorbed0    <= absorbed[0];
        union_absorbed1    <= absorbed[1];
        run_label0         <= run_label[0];
        run_label1         <= run_label[1];
        s3_first           <= s2_first;
        s3_last            <= s2_last;
        s3_beat            <= s2_beat;
        s3_seed            <= s2_seed;
        s3_peak            <= s2_peak;
        s3_open            <= {2{s2_live}} & opens;
        s3_push            <= {2{s2_live}} & push;
        s3_serve           <= serve & ~restart;
        s3_mask0           <= {in_run1[0], in_run0[0]} & {2{labelled[0]}};
        s3_mask1           <= {in_run1[1], in_run0[1]} & {2{labelled[1]}};
        s3_column_label0   <= (s2_cand[0] & labelled[s2_pol[0]]) ? run_label[s2_pol[0]] : 8'd0;
        s3_column_label1   <= (s2_cand[1] & labelled[s2_pol[1]]) ? run_label[s2_pol[1]] : 8'd0;
        s3_table_drops     <= 2'(s2_live & table_drop[0]) + 2'(s2_live & table_drop[1]);
        s3_label_overflows <= 2'(s2_live & label_drop[0]) + 2'(s2_live & label_drop[1]);
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // neighbours seen by the previous column of a labelled run are joined
    for (genvar p = 0; p < 2; p++) begin : g_check
        joined_before : assert property (@(posedge clk) disable iff (!rst_n || restart)
            !(s2_valid && continued[p]) ||
            ((!neighbour[p][0] || is_open[p][0]) && (!neighbour[p][1] || is_open[p][1])));

        overflow_is_real : assert property (@(posedge clk) disable iff (!rst_n || restart)
            !(s2_valid && label_drop[p]) || free_search_empty);
    end

    queue_within_depth : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !s2_valid || ((queued_after + 3'(push[0]) + 3'(push[1])) <= 3'd4));

    // a decision output is active only beside a valid beat, also in the
    // cycle after a restart
    outputs_with_valid : assert property (@(posedge clk) disable iff (!rst_n)
        s3_valid || ((s3_open == 2'b00) && (s3_push == 2'b00) && !s3_serve &&
                     (s3_table_drops == 2'd0) && (s3_label_overflows == 2'd0) &&
                     (alias_label0 == 8'd0) && (alias_label1 == 8'd0)));

endmodule
