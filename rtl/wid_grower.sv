// ---------------------------------------------------------------------------
// wid_grower.sv: hysteresis region grower
// ---------------------------------------------------------------------------

module wid_grower (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         restart,

    // pixel classes, two columns a beat
    input  logic         cls_valid,
    input  logic         cls_first,
    input  logic         cls_last,
    input  logic [31:0]  cls_line,
    input  logic [1:0]   cls_cand,
    input  logic [1:0]   cls_seed,
    input  logic [1:0]   cls_pol,
    input  logic [15:0]  cls_peak,

    // records to the packer
    output logic         rec_valid,
    output logic         rec_marker,
    output logic [63:0]  rec_data,

    // status
    output logic [15:0]  label_overflows,
    output logic [15:0]  table_drops,

    // memory BIST
    input  logic [3:0]   label_bist_en,
    input  logic [3:0]   label_bist_men,
    input  logic [1:0]   region_bist_en,
    input  logic [1:0]   region_bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [8:0]   bist_addr,
    input  logic [63:0]  bist_din,
    output logic [127:0] label_rdata,
    output logic [127:0] region_rdata
);

    // -----------------------------------------------------------------------
    // Line intake
    // -----------------------------------------------------------------------

    // The first two center lines after a restart only load the zones and are
    // not grown, so they are skipped here.
    logic        in_line;
    logic [1:0]  skip_lines;
    logic        take_beat;
    logic        feed_beat;
    logic [10:0] next_beat;

    logic        s0_valid;
    logic        s0_first;
    logic        s0_last;
    logic [10:0] s0_beat;
    logic [1:0]  s0_cand;
    logic [1:0]  s0_seed;
    logic [1:0]  s0_pol;
    logic [15:0] s0_peak;
    logic [31:0] line_number;
    logic        number_clk;

    assign take_beat = cls_valid & (cls_first | in_line);
    assign feed_beat = take_beat & (skip_lines == 2'd0);
    assign next_beat = cls_first ? 11'd0 : s0_beat + 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line    <= 1'b0;
            skip_lines <= 2'd2;
            s0_valid   <= 1'b0;
        end else if (restart) begin
            in_line    <= 1'b0;
            skip_lines <= 2'd2;
            s0_valid   <= 1'b0;
        end else begin
            s0_valid <= feed_beat;
            if (take_beat) begin
                in_line <= ~cls_last;
            end
            if (take_beat && cls_last && skip_lines != 2'd0) begin
                skip_lines <= skip_lines - 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_beat <= 11'd0;
        end else begin
            if (take_beat) begin
                s0_beat <= next_beat;
            end
        end
    end

    wid_clock_gate u_number_gate (
        .clk         (clk),
        .enable      (cls_valid & cls_first),
        .test_enable (test_mode),
        .gclk        (number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_number <= 32'd0;
        end else begin
            if (feed_beat && cls_first) begin
                line_number <= cls_line;
            end
        end
    end

    always_ff @(posedge clk) begin
        s0_first <= cls_first;
        s0_last  <= cls_last;
        s0_cand  <= cls_cand;
        s0_seed  <= cls_seed;
        s0_pol   <= cls_pol;
        s0_peak  <= cls_peak;
    end

    // -----------------------------------------------------------------------
    // Line end
    // -----------------------------------------------------------------------

    logic        line_end;
    logic        flushing;
    logic [2:0]  since_end;
    logic        parity;
    logic        above_valid;
    logic [31:0] line_done;
    logic        pass_due;
    logic        end_clk;

    wid_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (restart | line_end | (since_end != 3'd7)),
        .test_enable (test_mode),
        .gclk        (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            since_end   <= 3'd7;
            parity      <= 1'b0;
            above_valid <= 1'b0;
            pass_due    <= 1'b0;
            line_done   <= 32'd0;
        end else if (restart) begin
            since_end   <= 3'd7;
            parity      <= 1'b0;
            above_valid <= 1'b0;
            pass_due    <= 1'b0;
        end else if (line_end) begin
            since_end   <= 3'd1;
            parity      <= ~parity;
            above_valid <= 1'b1;
            pass_due    <= 1'b1;
            line_done   <= line_number;
        end else if (since_end != 3'd7) begin
            since_end <= since_end + 3'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Label banks
    // -----------------------------------------------------------------------

    // Bank 2p+q holds the words of parity q of the line with parity p. The
    // line above is read a word ahead, from beat 2w-1 for word w+1, and the
    // first two words in the gap after the line end.
    logic [3:0]  bank_read;
    logic [8:0]  read_address;
    logic [3:0]  bank_write;
    logic [8:0]  write_address;
    logic [31:0] write_word;
    logic [15:0] half_word;
    logic [9:0]  ahead_word;
    logic        ahead_read;
    logic        gap_read;
    logic        gap_word;
    logic        read_word_parity;
    logic [9:0]  read_word;
    logic [1:0]  read_pending;
    logic [1:0]  read_bank [2];
    logic [31:0] word_q [2];
    logic [31:0] bank_rdata [4];

    assign ahead_word = 10'(s0_beat[10:1]) + 10'd2;
    assign ahead_read = s0_valid & s0_beat[0] & (s0_beat <= 11'd2043) & above_valid;
    assign gap_read   = (since_end == 3'd2) | (since_end == 3'd3);
    assign gap_word   = (since_end == 3'd3);
    assign read_word  = gap_read ? {9'd0, gap_word} : ahead_word;

    assign read_word_parity = read_word[0];
    assign read_address     = read_word[9:1];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            bank_read[k] = (ahead_read | gap_read) & (2'(k) == {~parity, read_word_parity});
        end
    end

    // current line words, written once both beats of a word are decided
    logic        s3_valid;
    logic        s3_first;
    logic        s3_last;
    logic [10:0] s3_beat;
    logic [7:0]  s3_column_label0;
    logic [7:0]  s3_column_label1;

    always_ff @(posedge clk) begin
        if (s3_valid && !s3_beat[0]) begin
            half_word <= {s3_column_label1, s3_column_label0};
        end
    end

    assign write_word    = {s3_column_label1, s3_column_label0, half_word};
    assign write_address = s3_beat[10:2];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            bank_write[k] = s3_valid & s3_beat[0] & (2'(k) == {parity, s3_beat[1]});
        end
    end

    // read data is captured two cycles after the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 2'b00;
        end else if (restart) begin
            read_pending <= 2'b00;
        end else begin
            read_pending <= {read_pending[0], ahead_read | gap_read};
        end
    end

    always_ff @(posedge clk) begin
        read_bank[0] <= {~parity, read_word_parity};
        read_bank[1] <= read_bank[0];
        if (read_pending[1]) begin
            word_q[read_bank[1][0]] <= bank_rdata[read_bank[1]];
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_label_rdata
        assign label_rdata[32*k +: 32] = bank_rdata[k];
    end

    wid_sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_label_ram0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (bank_read[0] | bank_write[0]),
        .wen       (bank_write[0]),
        .ren       (bank_read[0]),
        .addr      (bank_write[0] ? write_address : read_address),
        .din       (write_word),
        .rdata     (bank_rdata[0]),
        .bist_en   (label_bist_en[0]),
        .bist_men  (label_bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[31:0])
    );

    wid_sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_label_ram1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (bank_read[1] | bank_write[1]),
        .wen       (bank_write[1]),
        .ren       (bank_read[1]),
        .addr      (bank_write[1] ? write_address : read_address),
        .din       (write_word),
        .rdata     (bank_rdata[1]),
        .bist_en   (label_bist_en[1]),
        .bist_men  (label_bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[31:0])
    );

    wid_sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_label_ram2 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (bank_read[2] | bank_write[2]),
        .wen       (bank_write[2]),
        .ren       (bank_read[2]),
        .addr      (bank_write[2] ? write_address : read_address),
        .din       (write_word),
        .rdata     (bank_rdata[2]),
        .bist_en   (label_bist_en[2]),
        .bist_men  (label_bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[31:0])
    );

    wid_sram_sp #(
        .WORDS (512),
        .BITS  (32)
    ) u_label_ram3 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (bank_read[3] | bank_write[3]),
        .wen       (bank_write[3]),
        .ren       (bank_read[3]),
        .addr      (bank_write[3] ? write_address : read_address),
        .din       (write_word),
        .rdata     (bank_rdata[3]),
        .bist_en   (label_bist_en[3]),
        .bist_men  (label_bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[31:0])
    );

    // -----------------------------------------------------------------------
    // Lookup stage
    // -----------------------------------------------------------------------

    logic        s1_valid;
    logic        s1_first;
    logic        s1_last;
    logic [10:0] s1_beat;
    logic [1:0]  s1_cand;
    logic [1:0]  s1_seed;
    logic [1:0]  s1_pol;
    logic [15:0] s1_peak;
    logic [7:0]  above_label_b;
    logic [1:0]  above_nonzero;
    logic [31:0] word_this;
    logic [31:0] word_next;
    logic        preload;
    logic [7:0]  lookup_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (restart) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_first <= s0_first;
        s1_last  <= s0_last;
        s1_beat  <= s0_beat;
        s1_cand  <= s0_cand;
        s1_seed  <= s0_seed;
        s1_pol   <= s0_pol;
        s1_peak  <= s0_peak;
    end

    // Beat b looks up columns 2b+1 and 2b+2 of the line above. They are taken
    // from the word registers in the input stage, or straight from the bank
    // when the word arrives in that cycle.
    logic        bypass_next;
    logic [7:0]  next_lane0;
    logic [7:0]  label_a;
    logic [7:0]  label_b;

    assign word_this   = word_q[s0_beat[1]];
    assign word_next   = word_q[~s0_beat[1]];
    assign bypass_next = read_pending[1] & (read_bank[1][0] == ~s0_beat[1]);
    assign next_lane0  = bypass_next ? bank_rdata[read_bank[1]][7:0] : word_next[7:0];
    assign label_a     = s0_beat[0] ? word_this[31:24] : word_this[15:8];
    assign label_b     = s0_beat[0] ? next_lane0 : word_this[23:16];

    // Port a serves beat 0's column 0 while the beat waits in the input
    // stage; the line gap keeps it free of the lookup stage then.
    always_ff @(posedge clk) begin
        lookup_a         <= s0_valid ? label_a : word_q[0][7:0];
        above_label_b    <= label_b;
        above_nonzero[0] <= above_valid & (label_a != 8'd0);
        above_nonzero[1] <= above_valid & (label_b != 8'd0) & (s0_beat != 11'd2047);
    end

    assign preload = s0_valid & s0_first;

    // -----------------------------------------------------------------------
    // Alias file
    // -----------------------------------------------------------------------

    logic [1:0]   union_valid;
    logic [1:0]   alloc_valid;
    logic [7:0]   run_label0;
    logic [7:0]   run_label1;
    logic [7:0]   alias_absorbed0;
    logic [7:0]   alias_absorbed1;
    logic [7:0]   alias_label0;
    logic [7:0]   alias_label1;
    logic [7:0]   above_root_a;
    logic         above_pol_a;
    logic         above_fixed_a;
    logic [7:0]   above_root_b;
    logic         above_pol_b;
    logic         above_fixed_b;
    logic [7:0]   work_lookup_label;
    logic [7:0]   work_lookup_root;
    logic [255:0] root_flags;

    wid_grower_alias u_alias (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .union_valid     (union_valid),
        .union_absorbed0 (alias_absorbed0),
        .union_absorbed1 (alias_absorbed1),
        .alloc_valid     (alloc_valid),
        .run_label0      (alias_label0),
        .run_label1      (alias_label1),
        .scan_label_a    (lookup_a),
        .scan_root_a     (above_root_a),
        .scan_pol_a      (above_pol_a),
        .scan_fixed_a    (above_fixed_a),
        .scan_label_b    (above_label_b),
        .scan_root_b     (above_root_b),
        .scan_pol_b      (above_pol_b),
        .scan_fixed_b    (above_fixed_b),
        .work_label      (work_lookup_label),
        .work_root       (work_lookup_root),
        .root_flags      (root_flags)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    logic [7:0]   free_label0;
    logic [7:0]   free_label1;
    logic         free_have1;
    logic         free_have2;
    logic         free_search_empty;
    logic [1:0]   free_take;
    logic         free_wanted;
    logic         work_waiting;
    logic         work_step;
    logic [1:0]   s3_seed;
    logic [15:0]  s3_peak;
    logic [1:0]   s3_open;
    logic [1:0]   s3_push;
    logic         s3_serve;
    logic [1:0]   s3_mask0;
    logic [1:0]   s3_mask1;
    logic [1:0]   s3_table_drops;
    logic [1:0]   s3_label_overflows;

    wid_grower_scan u_scan (
        .clk                (clk),
        .rst_n              (rst_n),
        .restart            (restart),
        .s1_valid           (s1_valid),
        .s1_first           (s1_first),
        .s1_last            (s1_last),
        .s1_beat            (s1_beat),
        .s1_cand            (s1_cand),
        .s1_seed            (s1_seed),
        .s1_pol             (s1_pol),
        .s1_peak            (s1_peak),
        .s1_above_nonzero   (above_nonzero),
        .above_root_a       (above_root_a),
        .above_pol_a        (above_pol_a),
        .above_fixed_a      (above_fixed_a),
        .above_root_b       (above_root_b),
        .above_pol_b        (above_pol_b),
        .above_fixed_b      (above_fixed_b),
        .preload            (preload),
        .preload_nonzero    (above_valid & (word_q[0][7:0] != 8'd0)),
        .free_label0        (free_label0),
        .free_label1        (free_label1),
        .free_have1         (free_have1),
        .free_have2         (free_have2),
        .free_search_empty  (free_search_empty),
        .free_take          (free_take),
        .free_wanted        (free_wanted),
        .work_waiting       (work_waiting),
        .work_step          (work_step),
        .union_valid        (union_valid),
        .alloc_valid        (alloc_valid),
        .run_label0         (run_label0),
        .run_label1         (run_label1),
        .alias_absorbed0    (alias_absorbed0),
        .alias_absorbed1    (alias_absorbed1),
        .alias_label0       (alias_label0),
        .alias_label1       (alias_label1),
        .s3_valid           (s3_valid),
        .s3_first           (s3_first),
        .s3_last            (s3_last),
        .s3_beat            (s3_beat),
        .s3_seed            (s3_seed),
        .s3_peak            (s3_peak),
        .s3_open            (s3_open),
        .s3_push            (s3_push),
        .s3_serve           (s3_serve),
        .s3_mask0           (s3_mask0),
        .s3_mask1           (s3_mask1),
        .s3_column_label0   (s3_column_label0),
        .s3_column_label1   (s3_column_label1),
        .s3_table_drops     (s3_table_drops),
        .s3_label_overflows (s3_label_overflows)
    );

    // -----------------------------------------------------------------------
    // Free labels
    // -----------------------------------------------------------------------

    logic [255:0] release_set;
    logic [255:0] free_now;

    wid_grower_free u_free (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .restart      (restart),
        .take         (free_take),
        .wanted       (free_wanted),
        .label0       (free_label0),
        .label1       (free_label1),
        .have1        (free_have1),
        .have2        (free_have2),
        .search_empty (free_search_empty),
        .line_end     (line_end),
        .release_set  (release_set),
        .free_now     (free_now)
    );

    // -----------------------------------------------------------------------
    // Completion, folds and retirement
    // -----------------------------------------------------------------------

    logic       work_valid;
    logic [1:0] work_kind;
    logic [7:0] work_label;

    wid_grower_work u_work (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .restart      (restart),
        .seen_valid   (s3_open),
        .seen_label0  (run_label0),
        .seen_label1  (run_label1),
        .line_end     (line_end),
        .root_flags   (root_flags),
        .free_now     (free_now),
        .release_set  (release_set),
        .waiting      (work_waiting),
        .step         (work_step),
        .op_valid     (work_valid),
        .op_kind      (work_kind),
        .op_label     (work_label),
        .lookup_label (work_lookup_label),
        .lookup_root  (work_lookup_root)
    );

    // -----------------------------------------------------------------------
    // Open regions and merge queue
    // -----------------------------------------------------------------------

    logic        op_valid;
    logic [1:0]  op_kind;
    logic [7:0]  op_label;
    logic [14:0] op_area;
    logic [11:0] op_first;
    logic [11:0] op_last;
    logic [7:0]  op_peak;
    logic        op_seed;
    logic        op_pol;

    wid_grower_merge u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .restart    (restart),
        .s3_valid   (s3_valid),
        .s3_last    (s3_last),
        .s3_beat    (s3_beat),
        .s3_seed    (s3_seed),
        .s3_peak    (s3_peak),
        .s3_open    (s3_open),
        .s3_push    (s3_push),
        .s3_serve   (s3_serve),
        .s3_mask0   (s3_mask0),
        .s3_mask1   (s3_mask1),
        .run_label0 (run_label0),
        .run_label1 (run_label1),
        .work_valid (work_valid),
        .work_kind  (work_kind),
        .work_label (work_label),
        .line_end   (line_end),
        .flushing   (flushing),
        .op_valid   (op_valid),
        .op_kind    (op_kind),
        .op_label   (op_label),
        .op_area    (op_area),
        .op_first   (op_first),
        .op_last    (op_last),
        .op_peak    (op_peak),
        .op_seed    (op_seed),
        .op_pol     (op_pol)
    );

    // -----------------------------------------------------------------------
    // Region table
    // -----------------------------------------------------------------------

    logic        retire_valid;
    logic [14:0] retire_area;
    logic [11:0] retire_first;
    logic [11:0] retire_last;
    logic [7:0]  retire_peak;
    logic        retire_pol;
    logic [1:0]  region_men;
    logic [1:0]  region_wen;
    logic [1:0]  region_ren;
    logic [7:0]  region_addr0;
    logic [7:0]  region_addr1;
    logic [63:0] region_din;

    wid_grower_table u_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .restart      (restart),
        .op_valid     (op_valid),
        .op_kind      (op_kind),
        .op_label     (op_label),
        .op_area      (op_area),
        .op_first     (op_first),
        .op_last      (op_last),
        .op_peak      (op_peak),
        .op_seed      (op_seed),
        .op_pol       (op_pol),
        .line_end     (line_end),
        .release_set  (release_set),
        .retire_valid (retire_valid),
        .retire_area  (retire_area),
        .retire_first (retire_first),
        .retire_last  (retire_last),
        .retire_peak  (retire_peak),
        .retire_pol   (retire_pol),
        .ram_men      (region_men),
        .ram_wen      (region_wen),
        .ram_ren      (region_ren),
        .ram_addr0    (region_addr0),
        .ram_addr1    (region_addr1),
        .ram_din      (region_din),
        .ram_rdata0   (region_rdata[63:0]),
        .ram_rdata1   (region_rdata[127:64])
    );

    wid_sram_sp #(
        .WORDS (256),
        .BITS  (64)
    ) u_region_ram0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (region_men[0]),
        .wen       (region_wen[0]),
        .ren       (region_ren[0]),
        .addr      (region_addr0),
        .din       (region_din),
        .rdata     (region_rdata[63:0]),
        .bist_en   (region_bist_en[0]),
        .bist_men  (region_bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    wid_sram_sp #(
        .WORDS (256),
        .BITS  (64)
    ) u_region_ram1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (region_men[1]),
        .wen       (region_wen[1]),
        .ren       (region_ren[1]),
        .addr      (region_addr1),
        .din       (region_din),
        .rdata     (region_rdata[127:64]),
        .bist_en   (region_bist_en[1]),
        .bist_men  (region_bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------

    // The retire pass of a line starts with its first beat. A marker goes
    // first when bits 31:16 of the completion line changed since the last
    // one; only a reset clears that reference.
    logic [15:0] marker_high;
    logic [15:0] pass_line;
    logic        marker_now;
    logic        record_clk;

    assign marker_now = s3_valid & s3_first & pass_due & (line_done[31:16] != marker_high);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_high <= 16'd0;
            pass_line   <= 16'd0;
            rec_valid   <= 1'b0;
            rec_marker  <= 1'b0;
        end else begin
            if (marker_now) begin
                marker_high <= line_done[31:16];
            end
            if (s3_valid && s3_first) begin
                pass_line <= line_done[15:0];
            end
            rec_valid  <= ~restart & (marker_now | retire_valid);
            rec_marker <= marker_now;
        end
    end

    // a marker needs the first beat of a line
    wid_clock_gate u_record_gate (
        .clk         (clk),
        .enable      ((s3_valid & s3_first) | retire_valid),
        .test_enable (test_mode),
        .gclk        (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data <= 64'd0;
        end else begin
            if (marker_now) begin
                rec_data <= {line_done[15:0], line_done[27:16], 8'd0, line_done[31:28], 24'd0};
            end else if (retire_valid) begin
                rec_data <= {pass_line, retire_first, retire_last, retire_area, retire_peak, retire_pol};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Status counters
    // -----------------------------------------------------------------------

    logic [16:0] overflow_sum;
    logic [16:0] drop_sum;

    assign overflow_sum = {1'b0, label_overflows} + 17'(s3_label_overflows);
    assign drop_sum     = {1'b0, table_drops} + 17'(s3_table_drops);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            label_overflows <= 16'd0;
            table_drops     <= 16'd0;
        end else begin
            if (s3_valid) begin
                label_overflows <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
                table_drops     <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The line end needs ten cycles between the last beat of a line and the
    // first beat of the next one.
    line_gap : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(s0_valid && s0_first) || (since_end >= 3'd6 && !flushing));

    one_record : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !(marker_now && retire_valid));

    label_bank_once : assert property (@(posedge clk) disable iff (!rst_n || restart)
        (bank_read & bank_write) == 4'd0);

endmodule
