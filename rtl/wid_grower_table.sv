// ---------------------------------------------------------------------------
// wid_grower_table.sv: region table with live-value table and forwarding
// ---------------------------------------------------------------------------

module wid_grower_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         restart,

    // request
    input  logic         op_valid,
    input  logic [1:0]   op_kind,
    input  logic [7:0]   op_label,
    input  logic [14:0]  op_area,
    input  logic [11:0]  op_first,
    input  logic [11:0]  op_last,
    input  logic [7:0]   op_peak,
    input  logic         op_seed,
    input  logic         op_pol,

    // labels freed at this line end lose their entries
    input  logic         line_end,
    input  logic [255:0] release_set,

    // retired region with its seed set
    output logic         retire_valid,
    output logic [14:0]  retire_area,
    output logic [11:0]  retire_first,
    output logic [11:0]  retire_last,
    output logic [7:0]   retire_peak,
    output logic         retire_pol,

    // the two copies
    output logic [1:0]   ram_men,
    output logic [1:0]   ram_wen,
    output logic [1:0]   ram_ren,
    output logic [7:0]   ram_addr0,
    output logic [7:0]   ram_addr1,
    output logic [63:0]  ram_din,
    input  logic [63:0]  ram_rdata0,
    input  logic [63:0]  ram_rdata1
);

    localparam logic [1:0] MERGE      = 2'd0;
    localparam logic [1:0] FOLD_READ  = 2'd1;
    localparam logic [1:0] FOLD_MERGE = 2'd2;
    localparam logic [1:0] RETIRE     = 2'd3;

    // entry: area 14:0, first 26:15, last 38:27, peak 46:39, pol 47, seed 48, valid 49
    typedef struct packed {
        logic        valid;
        logic        seed;
        logic        pol;
        logic [7:0]  peak;
        logic [11:0] last;
        logic [11:0] first;
        logic [14:0] area;
    } entry_t;

    function automatic entry_t combine(input entry_t stored, input entry_t change);
        entry_t      result;
        logic [15:0] sum;
        if (!stored.valid) begin
            result = change;
        end else begin
            sum          = {1'b0, stored.area} + {1'b0, change.area};
            result.valid = 1'b1;
            result.seed  = stored.seed | change.seed;
            result.pol   = change.pol;
            result.peak  = (change.peak > stored.peak) ? change.peak : stored.peak;
            result.last  = (change.last > stored.last) ? change.last : stored.last;
            result.first = (change.first < stored.first) ? change.first : stored.first;
            result.area  = sum[15] ? 15'h7FFF : sum[14:0];
        end
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // Request stage
    // -----------------------------------------------------------------------

    logic       t1_valid;
    logic [1:0] t1_kind;
    logic [7:0] t1_label;
    entry_t     t1_change;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
        end else if (restart) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        t1_kind         <= op_kind;
        t1_label        <= op_label;
        t1_change.valid <= 1'b1;
        t1_change.seed  <= op_seed;
        t1_change.pol   <= op_pol;
        t1_change.peak  <= op_peak;
        t1_change.last  <= op_last;
        t1_change.first <= op_first;
        t1_change.area  <= op_area;
    end

    // -----------------------------------------------------------------------
    // Live-value table and written set
    // -----------------------------------------------------------------------

    // A write goes to the copy that is not read in the same cycle, and the
    // live-value table remembers which copy holds the newest entry.
    logic         write_valid;
    logic [7:0]   write_label;
    entry_t       write_entry;
    logic [255:0] live_q;
    logic [255:0] written_q;
    logic         read_copy;
    logic         write_copy;
    logic         t1_written;
    logic [255:0] write_onehot;
    logic         live_clk;
    logic         written_clk;

    assign read_copy  = live_q[t1_label];
    assign write_copy = t1_valid ? ~read_copy : 1'b0;
    assign t1_written = written_q[t1_label];

    for (genvar e = 0; e < 256; e++) begin : g_write
        assign write_onehot[e] = write_valid & (write_label == 8'(e));
    end

    // write_onehot is zero while write_valid is low
    wid_clock_gate u_live_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (test_mode),
        .gclk        (live_clk)
    );

    wid_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (restart | line_end | write_valid),
        .test_enable (test_mode),
        .gclk        (written_clk)
    );

    always_ff @(posedge live_clk or negedge rst_n) begin
        if (!rst_n) begin
            live_q <= '0;
        end else begin
            live_q <= (live_q & ~write_onehot) | ({256{write_copy}} & write_onehot);
        end
    end

    always_ff @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_q <= '0;
        end else if (restart) begin
            written_q <= '0;
        end else if (line_end) begin
            written_q <= (written_q & ~release_set) | write_onehot;
        end else begin
            written_q <= written_q | write_onehot;
        end
    end

    // -----------------------------------------------------------------------
    // Macro ports
    // -----------------------------------------------------------------------

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            ram_ren[k] = t1_valid & (read_copy == 1'(k));
            ram_wen[k] = write_valid & (write_copy == 1'(k));
            ram_men[k] = ram_ren[k] | ram_wen[k];
        end
        ram_addr0 = ram_ren[0] ? t1_label : write_label;
        ram_addr1 = ram_ren[1] ? t1_label : write_label;
        ram_din   = {14'd0, write_entry};
    end

    // -----------------------------------------------------------------------
    // Macro access and read capture
    // -----------------------------------------------------------------------

    logic       t2_valid;
    logic [1:0] t2_kind;
    logic [7:0] t2_label;
    entry_t     t2_change;
    logic       t2_copy;
    logic       t2_written;

    logic       t3_valid;
    logic [1:0] t3_kind;
    logic [7:0] t3_label;
    entry_t     t3_change;
    logic       t3_copy;
    logic       t3_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else if (restart) begin
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
        end
    end

    always_ff @(posedge clk) begin
        t2_kind    <= t1_kind;
        t2_label   <= t1_label;
        t2_change  <= t1_change;
        t2_copy    <= read_copy;
        t2_written <= t1_written;
        t3_kind    <= t2_kind;
        t3_label   <= t2_label;
        t3_change  <= t2_change;
        t3_copy    <= t2_copy;
        t3_written <= t2_written;
    end

    // -----------------------------------------------------------------------
    // Forwarding of writes the read missed
    // -----------------------------------------------------------------------

    // A read in cycle c misses the writes issued in cycles c to c+3. Those
    // of c to c+2 are still in the write history when the data returns, and
    // the one of c+3 comes from the request just ahead.
    logic       history_valid [2];
    logic [7:0] history_label [2];
    entry_t     history_entry [2];
    entry_t     t3_stored;
    entry_t     t3_read;

    assign t3_read = t3_copy ? entry_t'(ram_rdata1[49:0]) : entry_t'(ram_rdata0[49:0]);

    always_comb begin
        if (write_valid && write_label == t3_label) begin
            t3_stored = write_entry;
        end else if (history_valid[0] && history_label[0] == t3_label) begin
            t3_stored = history_entry[0];
        end else if (history_valid[1] && history_label[1] == t3_label) begin
            t3_stored = history_entry[1];
        end else if (t3_written) begin
            t3_stored = t3_read;
        end else begin
            t3_stored = '0;
        end
    end

    logic       t4_valid;
    logic [1:0] t4_kind;
    logic [7:0] t4_label;
    entry_t     t4_change;
    entry_t     t4_stored;
    logic       t4_behind;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t4_valid         <= 1'b0;
            history_valid[0] <= 1'b0;
            history_valid[1] <= 1'b0;
        end else if (restart) begin
            t4_valid         <= 1'b0;
            history_valid[0] <= 1'b0;
            history_valid[1] <= 1'b0;
        end else begin
            t4_valid         <= t3_valid;
            history_valid[0] <= write_valid;
            history_valid[1] <= history_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        t4_kind          <= t3_kind;
        t4_label         <= t3_label;
        t4_change        <= t3_change;
        t4_stored        <= t3_stored;
        t4_behind        <= t4_valid & (t4_kind == MERGE || t4_kind == FOLD_MERGE) & (t4_label == t3_label);
        history_label[0] <= write_label;
        history_entry[0] <= write_entry;
        history_label[1] <= history_label[0];
        history_entry[1] <= history_entry[0];
    end

    // -----------------------------------------------------------------------
    // Combine
    // -----------------------------------------------------------------------

    entry_t t4_entry;
    entry_t fold_entry;
    entry_t merged;
    logic   fold_clk;

    assign t4_entry = t4_behind ? write_entry : t4_stored;
    assign merged   = combine(t4_entry, (t4_kind == FOLD_MERGE) ? fold_entry : t4_change);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (restart) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= t4_valid & (t4_kind == MERGE || t4_kind == FOLD_MERGE);
        end
    end

    always_ff @(posedge clk) begin
        write_label <= t4_label;
        write_entry <= merged;
    end

    wid_clock_gate u_fold_gate (
        .clk         (clk),
        .enable      (t4_valid & (t4_kind == FOLD_READ)),
        .test_enable (test_mode),
        .gclk        (fold_clk)
    );

    always_ff @(posedge fold_clk) begin
        if (t4_valid && t4_kind == FOLD_READ) begin
            fold_entry <= t4_entry;
        end
    end

    assign retire_valid = t4_valid & (t4_kind == RETIRE) & t4_entry.valid & t4_entry.seed;
    assign retire_area  = t4_entry.area;
    assign retire_first = t4_entry.first;
    assign retire_last  = t4_entry.last;
    assign retire_peak  = t4_entry.peak;
    assign retire_pol   = t4_entry.pol;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    folded_label_written : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(t4_valid && t4_kind == FOLD_READ) || t4_entry.valid);

    retired_label_written : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(t4_valid && t4_kind == RETIRE) || t4_entry.valid);

endmodule
