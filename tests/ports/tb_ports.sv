// ---------------------------------------------------------------------------
// tb_ports.sv: port-level tests of record stream, status and resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// Event-driven simulation clears an asynchronous-reset flip-flop only on a
// falling reset. A synchronizer output that starts low from a random state
// would leave the flip-flops behind it uncleared until their clock ticks,
// and a gated clock may never tick, unlike the level-sensitive silicon. The
// stages therefore start high, so that the pin's first fall reaches every
// flip-flop behind them.
module reset_sync_start;
    initial begin
        wid_reset_sync.stage1 = 1'b1;
        wid_reset_sync.stage2 = 1'b1;
    end
endmodule

bind wid_reset_sync reset_sync_start u_start ();

module tb_ports #(
    parameter int SCALES = 2
);

    // =======================================================================
    // Sizes and formats
    // =======================================================================

    localparam int          BEAT_MAX     = 1 << 17;
    localparam int          RECORD_MAX   = 2048;
    localparam int          LINE_PERIOD  = 2080;
    localparam int          FIFO_KEEP    = 514;
    localparam int          ERROR_LIMIT  = 24;
    localparam int          LOW_BITS     = 58;
    localparam int          BIST_CYCLES  = 71768;
    localparam logic [63:0] RECORD_END   = 64'hFFFF_FFFF_FFFF_FFFF;

    typedef struct packed {
        logic [28:0] unused;
        logic [31:0] line_base;
        logic [7:0]  zone_last;
        logic [3:0]  rate;
        logic [7:0]  margin;
        logic [11:0] off_hi;
        logic [7:0]  gain_hi;
        logic [11:0] off_lo;
        logic [7:0]  gain_lo;
        logic        line_load;
        logic [3:0]  tag;
        logic        bist;
        logic        enable;
    } config_t;

    typedef struct packed {
        logic [5:0]  zero;
        logic [15:0] dropped_records;
        logic [15:0] table_drops;
        logic [15:0] label_overflows;
        logic [15:0] framing_errors;
        logic [31:0] line_count;
        logic [7:0]  refused_updates;
        logic        update_pending;
        logic [11:0] bist_fail;
        logic [3:0]  bist_tag;
        logic        bist_done;
    } status_t;

    // =======================================================================
    // Ports and clocks
    // =======================================================================

    logic        pix_clk      = 1'b0;
    logic        pix_rst_n    = 1'b1;
    logic [15:0] pix_tdata    = '0;
    logic        pix_tvalid   = 1'b0;
    logic        pix_tuser    = 1'b0;
    logic        pix_tlast    = 1'b0;
    wire         pix_tready;
    wire  [63:0] rec_tdata;
    wire         rec_tvalid;
    logic        rec_tready   = 1'b0;
    logic        ring_clk     = 1'b0;
    logic        ring_rst_n   = 1'b1;
    logic        ring_sdi     = 1'b0;
    logic        ring_shift   = 1'b0;
    logic        ring_capture = 1'b0;
    logic        ring_update  = 1'b0;
    wire         ring_sdo;
    logic        scan_en      = 1'b0;
    logic        test_mode    = 1'b0;
    logic [7:0]  scan_in      = '0;
    wire  [7:0]  scan_out;

    real         pix_period   = 8.585;
    real         ring_period  = 50.0;
    real         ring_phase   = 3.0;

    hurghada_wid #(
        .SCALES       (SCALES)
    ) dut (
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_tdata    (pix_tdata),
        .pix_tvalid   (pix_tvalid),
        .pix_tuser    (pix_tuser),
        .pix_tlast    (pix_tlast),
        .pix_tready   (pix_tready),
        .rec_tdata    (rec_tdata),
        .rec_tvalid   (rec_tvalid),
        .rec_tready   (rec_tready),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_sdi     (ring_sdi),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .ring_sdo     (ring_sdo),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // =======================================================================
    // Bookkeeping
    // =======================================================================

    int          errors     = 0;
    int          checks     = 0;
    bit          finishing  = 1'b0;
    string       test_name  = "";
    int unsigned seed       = 1;

    task automatic finish_bench();
        if (finishing) return;
        finishing = 1'b1;
        if (errors == 0) begin
            $display("SUMMARY %s scales %0d: %0d checks passed", test_name, SCALES, checks);
            $display("BENCH PASS");
        end else begin
            $display("SUMMARY %s scales %0d: %0d errors in %0d checks", test_name, SCALES, errors, checks);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        if (finishing) return;
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            finish_bench();
        end
    endtask

    task automatic expect_equal(input string what, input longint got, input longint want);
        checks++;
        if (got != want) fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, want, want, got, got));
    endtask

    task automatic note(input string message);
        $display("NOTE %0.3f ns: %s", $realtime, message);
    endtask

    function automatic int plus_int(input string name, input int fallback);
        int value;
        if ($value$plusargs({name, "=%d"}, value)) return value;
        return fallback;
    endfunction

    // =======================================================================
    // Pixel-side state
    // =======================================================================

    longint      edge_index   = 0;
    int          pix_low      = 0;

    // beat source
    logic [19:0] beat_mem [BEAT_MAX];
    int          source_pos   = 0;
    int          source_len   = 0;
    bit          source_on    = 1'b0;

    // host: a script of levels, +n high or -n low for n cycles, then high
    typedef enum int {HOST_READY, HOST_LOW, HOST_SCRIPT} host_e;
    host_e       host_mode    = HOST_READY;
    int          host_script [$];
    int          host_left    = 0;
    bit          host_level   = 1'b1;

    // records received since the last clear
    logic [63:0] received [RECORD_MAX];
    int          received_count = 0;
    longint      received_edge [RECORD_MAX];
    bit          hold_last    = 1'b0;
    logic [63:0] hold_data    = '0;

    // drain check: every edge with rec_tready high while records wait
    bit          drain_on     = 1'b0;
    int          drain_total  = 0;
    longint      drain_first  = -1;
    longint      ready_edges  = 0;
    longint      gap_edges    = 0;

    // =======================================================================
    // Pixel clock process
    // =======================================================================

    // Every pixel port is driven at the falling edge. Outputs are
    // registered, so the values read here are those the next rising edge
    // sees, and inputs set here are taken at it.
    always @(negedge pix_clk) begin : pixel_side
        logic        ready_now;
        logic        valid_now;
        logic [63:0] data_now;
        logic [19:0] entry;
        bit          accept;
        bit          transfer;

        edge_index++;
        ready_now = pix_tready;
        valid_now = rec_tvalid;
        data_now  = rec_tdata;

        // nothing is offered or accepted in reset
        if (!pix_rst_n) begin
            pix_low++;
            if (pix_low > 1 && ready_now !== 1'b0) fail($sformatf("pix_tready is %b while pix_rst_n is low", ready_now));
            if (pix_low > 1 && valid_now !== 1'b0) fail($sformatf("rec_tvalid is %b while pix_rst_n is low", valid_now));
        end else begin
            pix_low = 0;
        end

        // beat source; a refused beat is offered again
        entry = '0;
        if (source_on) begin
            if (source_pos < source_len) entry = beat_mem[source_pos];
            else source_on = 1'b0;
        end
        if (entry[17]) begin
            pix_tvalid = 1'b1;
            pix_tuser  = entry[18];
            pix_tlast  = entry[19];
            pix_tdata  = entry[15:0];
        end else begin
            pix_tvalid = 1'b0;
            pix_tuser  = 1'($urandom);
            pix_tlast  = 1'($urandom);
            pix_tdata  = 16'($urandom);
        end
        accept = pix_tvalid && (ready_now === 1'b1) && pix_rst_n;
        if (source_on && (!entry[17] || accept)) source_pos++;

        // host
        case (host_mode)
            HOST_READY: rec_tready = 1'b1;
            HOST_LOW:   rec_tready = 1'b0;
            default: begin
                while (host_left == 0 && host_script.size() > 0) begin
                    host_left  = (host_script[0] < 0) ? -host_script[0] : host_script[0];
                    host_level = (host_script[0] > 0);
                    void'(host_script.pop_front());
                end
                if (host_left > 0) begin
                    rec_tready = host_level;
                    host_left--;
                end else begin
                    rec_tready = 1'b1;
                end
            end
        endcase
        transfer = (valid_now === 1'b1) && rec_tready && pix_rst_n;

        // rec_tdata and rec_tvalid hold while the host is not ready
        if (hold_last && pix_rst_n && (valid_now !== 1'b1 || data_now !== hold_data))
            fail($sformatf("rec_t* changed while stalled: valid %b data %h, held %h", valid_now, data_now, hold_data));
        hold_last = (valid_now === 1'b1) && !rec_tready && pix_rst_n;
        hold_data = data_now;

        // one record at every ready edge while records wait
        if (drain_on && rec_tready && pix_rst_n && received_count < drain_total) begin
            if (drain_first < 0) drain_first = edge_index;
            ready_edges++;
            if (!transfer) begin
                gap_edges++;
                if (gap_edges <= 4)
                    fail($sformatf("no record at ready edge %0d (edge %0d of the drain) while %0d of %0d records wait",
                                   ready_edges, edge_index - drain_first + 1, drain_total - received_count,
                                   drain_total));
            end
        end

        if (transfer) begin
            if ($isunknown(data_now)) fail($sformatf("record %0d has unknown bits: %h", received_count, data_now));
            if (received_count < RECORD_MAX) begin
                received[received_count]      = data_now;
                received_edge[received_count] = edge_index;
            end
            received_count++;
        end
    end

    // ring_sdo low in a ring reset
    always @(negedge ring_clk) begin
        if (!ring_rst_n && ring_sdo !== 1'b0) fail($sformatf("ring_sdo is %b while ring_rst_n is low", ring_sdo));
    end

    // =======================================================================
    // Waits, resets and sources
    // =======================================================================

    task automatic pix_wait(input longint cycles);
        repeat (cycles) @(negedge pix_clk);
    endtask

    task automatic ring_wait(input int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic pix_reset(input int cycles);
        @(negedge pix_clk);
        pix_rst_n = 1'b0;
        pix_wait(cycles);
        pix_rst_n = 1'b1;
        pix_wait(8);
    endtask

    task automatic power_up();
        #1;
        pix_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        pix_wait(10);
    endtask

    task automatic source_start();
        source_pos = 0;
        source_on  = 1'b1;
    endtask

    task automatic source_wait_done(input string where);
        longint start;
        start = edge_index;
        while (source_on && edge_index - start < 2 * longint'(source_len)) @(negedge pix_clk);
        checks++;
        if (source_on) fail($sformatf("%s: source stalled at entry %0d of %0d", where, source_pos, source_len));
        source_on = 1'b0;
    endtask

    task automatic clear_received();
        received_count = 0;
        drain_on       = 1'b0;
        drain_total    = 0;
        drain_first    = -1;
        ready_edges    = 0;
        gap_edges      = 0;
    endtask

    // =======================================================================
    // Ring
    // =======================================================================

    // controls for the next rising edge; sdo is bit 0 before it
    task automatic ring_step(input bit shift, input bit sdi, input bit capture, input bit update, output logic sdo);
        @(negedge ring_clk);
        sdo          = ring_sdo;
        ring_shift   = shift;
        ring_sdi     = sdi;
        ring_capture = capture;
        ring_update  = update;
    endtask

    task automatic ring_quiet();
        logic sdo;
        ring_step(1'b0, 1'b0, 1'b0, 1'b0, sdo);
    endtask

    // capture, then shift the status out with sdi_fill entering at bit 127
    task automatic ring_read_status(output status_t status, input int bits = 128, input bit sdi_fill = 1'b0);
        logic [127:0] word;
        logic         sdo;
        ring_step(1'b0, 1'b0, 1'b1, 1'b0, sdo);
        word = '0;
        for (int j = 0; j < bits; j++) begin
            ring_step(1'b1, sdi_fill, 1'b0, 1'b0, sdo);
            word[j] = sdo;
        end
        ring_quiet();
        status = status_t'(word);
        checks++;
        if ($isunknown(word)) fail($sformatf("status word has unknown bits: %h", word));
        if (bits == 128 && status.zero !== 6'd0) fail($sformatf("status bits 127:122 are %b", status.zero));
    endtask

    task automatic ring_write(input logic [127:0] word);
        logic sdo;
        for (int j = 0; j < 128; j++) ring_step(1'b1, word[j], 1'b0, 1'b0, sdo);
        ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
        ring_quiet();
    endtask

    task automatic ring_wait_closed(output status_t status, input string where);
        ring_wait(20);
        for (int i = 0; i < 8; i++) begin
            ring_read_status(status, LOW_BITS);
            if (!status.update_pending) return;
        end
        fail($sformatf("%s: update_pending still high after 8 status reads", where));
    endtask

    task automatic apply_config(input config_t word, input string where);
        status_t status;
        ring_write(word);
        ring_wait_closed(status, where);
        expect_equal({where, ": refused_updates"}, status.refused_updates, 0);
    endtask

    function automatic string status_text(input status_t status);
        string bist_part;
        string count_part;
        bist_part  = $sformatf("bist_done %0d bist_tag %0d bist_fail 0x%03h update_pending %0d refused %0d",
                               status.bist_done, status.bist_tag, status.bist_fail, status.update_pending,
                               status.refused_updates);
        count_part = $sformatf("line_count %0d framing %0d overflows %0d table_drops %0d dropped %0d",
                               status.line_count, status.framing_errors, status.label_overflows,
                               status.table_drops, status.dropped_records);
        return {bist_part, " ", count_part};
    endfunction

    function automatic config_t config_default();
        config_t word;
        word           = '0;
        word.gain_lo   = 8'h30;
        word.off_lo    = 12'h040;
        word.gain_hi   = 8'h60;
        word.off_hi    = 12'h080;
        word.margin    = 8'h10;
        word.rate      = 4'd6;
        word.zone_last = 8'd255;
        return word;
    endfunction

    // =======================================================================
    // Model cases
    // =======================================================================

    logic [63:0]  case_exp [RECORD_MAX];
    logic [31:0]  case_cnt [5];
    logic [127:0] case_cfg [1];
    int           case_records;

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(input string base, output bit ok);
        string suffixes [4];
        ok       = 1'b1;
        suffixes = '{".cfg", ".beats", ".exp", ".cnt"};
        foreach (suffixes[i]) begin
            if (!file_exists({base, suffixes[i]})) begin
                fail($sformatf("case file %s%s is missing", base, suffixes[i]));
                ok = 1'b0;
            end
        end
        if (!ok) return;
        for (int i = 0; i < BEAT_MAX; i++) beat_mem[i] = 20'h10000;
        $readmemh({base, ".beats"}, beat_mem);
        source_len = 0;
        while (source_len < BEAT_MAX && beat_mem[source_len][16] !== 1'b1) source_len++;
        for (int i = 0; i < RECORD_MAX; i++) case_exp[i] = RECORD_END;
        $readmemh({base, ".exp"}, case_exp);
        case_records = 0;
        while (case_records < RECORD_MAX && case_exp[case_records] !== RECORD_END) case_records++;
        foreach (case_cnt[i]) case_cnt[i] = 32'hDEAD_BEEF;
        case_cfg[0] = {4{32'hDEAD_BEEF}};
        $readmemh({base, ".cnt"}, case_cnt);
        $readmemh({base, ".cfg"}, case_cfg);
        if (source_len == 0 || case_cnt[4] === 32'hDEAD_BEEF || case_cfg[0] === {4{32'hDEAD_BEEF}}) begin
            fail($sformatf("case %s: empty or short files", base));
            ok = 1'b0;
        end
        note($sformatf("case %s: %0d entries, %0d model records", base, source_len, case_records));
    endtask

    // received records against a list, in order
    task automatic compare_records(input string where, ref logic [63:0] want [RECORD_MAX], input int count);
        int shown;
        shown = 0;
        expect_equal({where, ": records received"}, received_count, count);
        for (int i = 0; i < count && i < received_count; i++) begin
            checks++;
            if (received[i] !== want[i]) begin
                shown++;
                if (shown <= 4) fail($sformatf("%s: record %0d is %h, expected %h", where, i, received[i], want[i]));
            end
        end
        if (shown > 4) fail($sformatf("%s: %0d records differ in all", where, shown));
    endtask

    // =======================================================================
    // Test record_gap
    // =======================================================================

    logic [63:0] reference [RECORD_MAX];
    int          reference_count;

    // Configure from reset, stream the case with the host given, and wait
    // until the last line's records have been written. The case ends with
    // five clean lines, so no record is written into the FIFO after that,
    // and none can take a FIFO access from the drain.
    task automatic produce(input config_t word, input host_e host, input string where);
        pix_reset(8);
        clear_received();
        apply_config(word, where);
        host_mode = host;
        source_start();
        source_wait_done(where);
        pix_wait(3 * LINE_PERIOD);
    endtask

    // records kept while the host was stalled, from the dropped count
    task automatic kept_records(input string where, output int kept);
        status_t first;
        status_t second;
        ring_read_status(first);
        pix_wait(LINE_PERIOD);
        ring_read_status(second);
        expect_equal({where, ": dropped_records steady with no record written"}, second.dropped_records,
                     first.dropped_records);
        expect_equal({where, ": records received while stalled"}, received_count, 0);
        kept = reference_count - int'(second.dropped_records);
        expect_equal({where, ": records kept with rec_tready low"}, kept, FIFO_KEEP);
        checks++;
        if (rec_tvalid !== 1'b1) fail($sformatf("%s: rec_tvalid is %b with records kept", where, rec_tvalid));
        note($sformatf("%s: %0d of %0d records kept with rec_tready low, %0d dropped", where, kept,
                       reference_count, second.dropped_records));
    endtask

    task automatic drain(input string where, input int kept, input longint limit);
        longint start;
        drain_total = kept;
        drain_on    = 1'b1;
        start       = edge_index;
        while (received_count < kept && edge_index - start < limit) @(negedge pix_clk);
        pix_wait(200);
        drain_on = 1'b0;
        expect_equal({where, ": edges with rec_tready high and no record while records wait"}, gap_edges, 0);
        compare_records(where, reference, kept);
    endtask

    task automatic test_record_gap();
        bit      ok;
        config_t word;
        status_t status;
        int      kept;
        int      stall;
        int      short_stalls [10];
        int      window_records;
        longint  window_ready;
        longint  cycles;
        string   base;

        if (!$value$plusargs("gap_case=%s", base)) base = "gap";
        load_case(base, ok);
        if (!ok) return;
        word = config_t'(case_cfg[0]);
        power_up();

        // reference: the host never stalls
        produce(word, HOST_READY, "reference");
        compare_records("reference against the model", case_exp, case_records);
        reference_count = received_count;
        for (int i = 0; i < reference_count && i < RECORD_MAX; i++) reference[i] = received[i];
        ring_read_status(status);
        expect_equal("reference: dropped_records", status.dropped_records, 0);
        expect_equal("reference: line_count", status.line_count, case_cnt[0]);
        note($sformatf("reference: %0d records, %s", reference_count, status_text(status)));

        // rec_tready low until the FIFO is full, then high and held
        produce(word, HOST_LOW, "long stall");
        kept_records("long stall", kept);
        host_mode = HOST_READY;
        drain("long stall", kept, 4 * kept);
        if (received_count > 0 && received_count <= RECORD_MAX) begin
            cycles = received_edge[received_count - 1] - drain_first + 1;
            note($sformatf("long stall: %0d records in %0d edges from the first edge with rec_tready high",
                           received_count, cycles));
        end

        // rec_tready low while the records are written, then low for 2 of
        // every 6 cycles, short stalls, two long stalls, random stalls of 1
        // to 4 cycles and 2 of 6 again
        produce(word, HOST_LOW, "stall pattern");
        kept_records("stall pattern", kept);
        host_script.delete();
        host_left    = 0;
        short_stalls = '{1, -1, 1, -2, 2, -3, 3, -5, 1, 20};
        for (int i = 0; i < 14; i++) begin
            host_script.push_back(-2);
            host_script.push_back(4);
        end
        foreach (short_stalls[i]) host_script.push_back(short_stalls[i]);
        stall = 100 + $urandom_range(900);
        host_script.push_back(-stall);
        host_script.push_back(15);
        host_script.push_back(-1000 + stall / 2);
        for (int i = 0; i < 40; i++) begin
            host_script.push_back(1 + $urandom_range(3));
            host_script.push_back(-(1 + $urandom_range(3)));
        end
        for (int i = 0; i < 400; i++) begin
            host_script.push_back(-2);
            host_script.push_back(4);
        end
        host_mode = HOST_SCRIPT;
        drain_total = kept;
        drain_on    = 1'b1;
        pix_wait(84);
        window_records = received_count;
        window_ready   = ready_edges;
        note($sformatf("stall pattern: 2 of 6 low: %0d records in 84 cycles with rec_tready high at %0d edges",
                       window_records, window_ready));
        drain("stall pattern", kept, 20000);
        host_mode = HOST_READY;
        note($sformatf("stall pattern: %0d records, %0d edges with rec_tready high, %0d without a record",
                       received_count, ready_edges, gap_edges));
    endtask

    // =======================================================================
    // Test status_powerup
    // =======================================================================

    task automatic check_status_clear(input status_t status, input string where);
        expect_equal({where, ": bist_done"}, status.bist_done, 0);
        expect_equal({where, ": bist_tag"}, status.bist_tag, 0);
        expect_equal({where, ": bist_fail"}, status.bist_fail, 0);
        expect_equal({where, ": update_pending"}, status.update_pending, 0);
        expect_equal({where, ": refused_updates"}, status.refused_updates, 0);
        expect_equal({where, ": line_count"}, status.line_count, 0);
        expect_equal({where, ": framing_errors"}, status.framing_errors, 0);
        expect_equal({where, ": label_overflows"}, status.label_overflows, 0);
        expect_equal({where, ": table_drops"}, status.table_drops, 0);
        expect_equal({where, ": dropped_records"}, status.dropped_records, 0);
        expect_equal({where, ": bits 127:122"}, status.zero, 0);
    endtask

    // Every register starts from its random initial value, and both resets
    // fall before the first clock edge. The capture edge counts the rising
    // edges of ring_clk after ring_rst_n rises. The edges from the third up
    // to it shift ones in, which the capture must replace.
    task automatic test_status_powerup();
        int      capture_edge;
        bit      first_update;
        int      pix_extra;
        int      ring_delay;
        real     ring_offset;
        logic    sdo;
        status_t status;
        config_t word;
        string   where;

        capture_edge = plus_int("capture_edge", 3);
        first_update = plus_int("first_update", 0) != 0;
        pix_extra    = $urandom_range(4);
        ring_delay   = 2 + $urandom_range(2);
        ring_offset  = real'($urandom_range(800)) / 100.0;
        if (capture_edge < 3) fail($sformatf("capture edge %0d is before the third", capture_edge));

        #0.5;
        pix_rst_n  = 1'b0;
        ring_rst_n = 1'b0;

        // both low for 5 ring_clk and at least 6 pix_clk cycles
        repeat (5) @(posedge ring_clk);
        pix_wait(pix_extra + 1);
        pix_rst_n = 1'b1;
        pix_wait(ring_delay);
        #(ring_offset);
        ring_rst_n = 1'b1;
        note($sformatf("pix_rst_n released at %0d pixel cycles, ring_rst_n %0d cycles and %0.2f ns later",
                       edge_index, ring_delay, ring_offset));

        repeat (2) @(posedge ring_clk);

        // an update at the third edge, the first that the ring takes, must
        // be accepted once the pixel domain has left reset before it
        if (first_update) begin
            ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
            ring_quiet();
            ring_read_status(status);
            note($sformatf("after an update at ring edge 3: %s", status_text(status)));
            expect_equal("update at ring edge 3: update_pending", status.update_pending, 1);
            expect_equal("update at ring edge 3: refused_updates", status.refused_updates, 0);
            ring_wait_closed(status, "update at ring edge 3");
            expect_equal("update at ring edge 3, closed: refused_updates", status.refused_updates, 0);
            return;
        end

        for (int e = 3; e < capture_edge; e++) ring_step(1'b1, 1'b1, 1'b0, 1'b0, sdo);
        ring_read_status(status, 128, 1'b1);
        where = $sformatf("capture at ring edge %0d after release", capture_edge);
        note($sformatf("%s: %s", where, status_text(status)));
        check_status_clear(status, where);

        for (int i = 1; i <= 3; i++) begin
            ring_read_status(status, 128, 1'b1);
            where = $sformatf("capture %0d after the first", i);
            note($sformatf("%s: %s", where, status_text(status)));
            check_status_clear(status, where);
        end

        // the status is live: a line load shows in the next captures
        word           = config_default();
        word.line_load = 1'b1;
        word.line_base = 32'd7;
        apply_config(word, "line load after power-up");
        ring_wait(20);
        ring_read_status(status);
        expect_equal("line load after power-up: line_count", status.line_count, 7);
        note($sformatf("line load after power-up: %s", status_text(status)));
    endtask

    // =======================================================================
    // Test update_in_reset
    // =======================================================================

    task automatic wait_bist(input logic [3:0] tag, input longint limit, output status_t status, output bit done);
        longint start;
        start = edge_index;
        done  = 1'b0;
        while (edge_index - start < limit) begin
            ring_read_status(status, LOW_BITS);
            if (status.bist_done && status.bist_tag == tag) begin
                done = 1'b1;
                note($sformatf("BIST tag %0d done, seen %0d cycles after the release", tag, edge_index - start));
                return;
            end
        end
        fail($sformatf("BIST tag %0d not done %0d cycles after the release: %s", tag, limit, status_text(status)));
    endtask

    // The pixel-domain fields of a status read in a pixel reset
    task automatic check_pixel_fields_clear(input status_t status, input string where);
        expect_equal({where, ": bist_done"}, status.bist_done, 0);
        expect_equal({where, ": bist_tag"}, status.bist_tag, 0);
        expect_equal({where, ": bist_fail"}, status.bist_fail, 0);
        expect_equal({where, ": line_count"}, status.line_count, 0);
        expect_equal({where, ": framing_errors"}, status.framing_errors, 0);
        expect_equal({where, ": label_overflows"}, status.label_overflows, 0);
        expect_equal({where, ": table_drops"}, status.table_drops, 0);
        expect_equal({where, ": dropped_records"}, status.dropped_records, 0);
    endtask

    // An update while the pixel domain is in reset is refused and counted,
    // and the status reads reset values. The ring keeps the word, and its
    // update at the first edge that accepts one after the release starts
    // BIST, loads the line counter and enables the block.
    task automatic test_update_in_reset();
        bit           ok;
        bit           done;
        config_t      word;
        config_t      counting;
        status_t      status;
        logic [127:0] back;
        logic         sdo;
        string        base;

        if (!$value$plusargs("reload_case=%s", base)) base = "reload";
        load_case(base, ok);
        if (!ok) return;
        word      = config_t'(case_cfg[0]);
        word.bist = 1'b1;
        word.tag  = 4'd5;
        checks++;
        if (!word.enable || !word.line_load || word.line_base != 32'd4242)
            fail($sformatf("case %s: word without enable, line_load and line_base 4242: %h", base, word));
        power_up();

        // a count that the pixel reset must clear from the status
        counting           = config_default();
        counting.line_load = 1'b1;
        counting.line_base = 32'd99;
        apply_config(counting, "line load before the reset");
        ring_wait(20);
        ring_read_status(status, LOW_BITS);
        expect_equal("before the reset: line_count", status.line_count, 99);

        // word shifted in and updated with the pixel domain in reset
        @(negedge pix_clk);
        pix_rst_n = 1'b0;
        ring_wait(10);
        ring_write(word);
        ring_wait(20);
        ring_step(1'b0, 1'b0, 1'b1, 1'b0, sdo);
        for (int j = 0; j < 128; j++) begin
            ring_step(1'b1, word[j], 1'b0, 1'b0, sdo);
            back[j] = sdo;
        end
        ring_quiet();
        status = status_t'(back);
        note($sformatf("in pixel reset after the update: %s", status_text(status)));
        expect_equal("in pixel reset: update_pending", status.update_pending, 0);
        expect_equal("in pixel reset: refused_updates", status.refused_updates, 1);
        check_pixel_fields_clear(status, "in pixel reset");
        ring_wait(40);
        ring_read_status(status, LOW_BITS);
        expect_equal("in pixel reset, later: update_pending", status.update_pending, 0);
        for (int j = 0; j < 128; j++) ring_step(1'b1, word[j], 1'b0, 1'b0, sdo);
        ring_quiet();

        // release, then update at the third ring_clk edge after the third
        // pix_clk edge after the release
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        repeat (3) @(posedge pix_clk);
        repeat (2) @(posedge ring_clk);
        ring_step(1'b0, 1'b0, 1'b0, 1'b1, sdo);
        ring_quiet();
        ring_wait_closed(status, "update after the release");
        note($sformatf("transfer closed after the release: %s", status_text(status)));
        expect_equal("update after the release: refused_updates", status.refused_updates, 1);
        ring_wait(20);
        ring_read_status(status);
        note($sformatf("after the update: %s", status_text(status)));
        expect_equal("after the update: bist_tag of the run started", status.bist_tag, 5);
        expect_equal("after the update: bist_done while BIST runs", status.bist_done, 0);

        wait_bist(4'd5, BIST_CYCLES + 20000, status, done);
        ring_wait(20);
        ring_read_status(status);
        note($sformatf("after BIST: %s", status_text(status)));
        expect_equal("after BIST: bist_done", status.bist_done, 1);
        expect_equal("after BIST: bist_tag", status.bist_tag, 5);
        expect_equal("after BIST: bist_fail", status.bist_fail, 0);
        expect_equal("after BIST: line_count from line_base", status.line_count, 4242);
        expect_equal("after BIST: framing_errors", status.framing_errors, 0);
        expect_equal("after BIST: dropped_records", status.dropped_records, 0);
        expect_equal("after BIST: update_pending", status.update_pending, 0);
        expect_equal("after BIST: refused_updates", status.refused_updates, 1);

        // with enable 1 the lines are classified and counted from 4,242
        clear_received();
        host_mode = HOST_READY;
        source_start();
        source_wait_done("lines after BIST");
        pix_wait(4 * LINE_PERIOD);
        compare_records("lines after BIST", case_exp, case_records);
        ring_read_status(status);
        note($sformatf("after the lines: %0d records, %s", received_count, status_text(status)));
        expect_equal("after the lines: line_count", status.line_count, case_cnt[0]);
        expect_equal("after the lines: framing_errors", status.framing_errors, case_cnt[1]);
        expect_equal("after the lines: label_overflows", status.label_overflows, case_cnt[2]);
        expect_equal("after the lines: table_drops", status.table_drops, case_cnt[3]);
        expect_equal("after the lines: dropped_records", status.dropped_records, case_cnt[4]);
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    // clocks, the ring's phase from the seed
    initial forever #(pix_period / 2.0) pix_clk = ~pix_clk;

    initial begin
        ring_phase = 1.0 + real'((32'(plus_int("seed", 1)) * 32'd2654435761) % 4000) / 100.0;
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    end

    longint watchdog_us;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "record_gap";
        seed = plus_int("seed", 1);
        void'($urandom(seed));

        watchdog_us = plus_int("watchdog_us", 3000);
        fork
            begin
                #(real'(watchdog_us) * 1000.0);
                fail($sformatf("watchdog: %0d us without the end of test %s", watchdog_us, test_name));
                finish_bench();
            end
        join_none

        $display("RUN test=%s scales=%0d seed=%0d ring_phase=%0.2f ns", test_name, SCALES, seed, ring_phase);
        case (test_name)
            "record_gap":      test_record_gap();
            "status_powerup":  test_status_powerup();
            "update_in_reset": test_update_in_reset();
            default:           fail($sformatf("unknown test %s", test_name));
        endcase
        finish_bench();
    end

endmodule
