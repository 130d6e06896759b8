// ---------------------------------------------------------------------------
// tb_packer.sv: record packer testbench with a port-level scoreboard
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_packer;

    // =======================================================================
    // Sizes and limits
    // =======================================================================

    localparam int  KEEP         = 514;
    localparam int  FIFO_WORDS   = 512;
    localparam int  BUFFER       = 2;
    localparam int  STALL_SETTLE = 4;
    localparam int  DRAIN_LIMIT  = 4000;
    localparam int  ERROR_LIMIT  = 20;
    localparam real PERIOD       = 8.585;

    // =======================================================================
    // Ports and clock
    // =======================================================================

    logic        clk        = 1'b0;
    logic        rst_n      = 1'b0;
    logic        test_mode  = 1'b0;
    logic        bist_busy  = 1'b0;
    logic        in_valid   = 1'b0;
    logic        in_marker  = 1'b0;
    logic [63:0] in_data    = '0;
    wire  [63:0] rec_tdata;
    wire         rec_tvalid;
    logic        rec_tready = 1'b0;
    wire  [15:0] dropped_records;
    logic        bist_en    = 1'b0;
    logic        bist_men   = 1'b0;
    logic        bist_wen   = 1'b0;
    logic        bist_ren   = 1'b0;
    logic [8:0]  bist_addr  = '0;
    logic [63:0] bist_din   = '0;
    wire  [63:0] fifo_rdata;

    wid_packer dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .bist_busy       (bist_busy),
        .in_valid        (in_valid),
        .in_marker       (in_marker),
        .in_data         (in_data),
        .rec_tdata       (rec_tdata),
        .rec_tvalid      (rec_tvalid),
        .rec_tready      (rec_tready),
        .dropped_records (dropped_records),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .fifo_rdata      (fifo_rdata)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // =======================================================================
    // Bookkeeping
    // =======================================================================

    int          errors       = 0;
    int          test_errors  = 0;
    int          test_number  = 0;
    string       test_name    = "";
    bit          finishing    = 1'b0;
    int unsigned seed         = 1;

    task automatic finish_bench();
        if (finishing) return;
        finishing = 1'b1;
        if (errors == 0) begin
            $display("SUMMARY %0d tests passed", test_number);
            $display("BENCH PASS");
        end else begin
            $display("SUMMARY %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        if (finishing) return;
        errors++;
        test_errors++;
        $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
        if (errors >= ERROR_LIMIT) begin
            $display("stopping after %0d errors", errors);
            finish_bench();
        end
    endtask

    task automatic note(input string message);
        $display("NOTE %s: %s", test_name, message);
    endtask

    function automatic bit chance(input int percent);
        return $urandom_range(99) < percent;
    endfunction

    // =======================================================================
    // Records
    // =======================================================================

    typedef enum int {
        FATE_OFFERED,
        FATE_STORED,
        FATE_DROPPED,
        FATE_DISCARDED,
        FATE_DELIVERED,
        FATE_OPEN,
        FATE_SKIPPED
    } fate_e;

    logic [63:0] record_data   [$];
    bit          record_marker [$];
    longint      record_edge   [$];
    fate_e       record_fate   [$];
    longint      fate_edge     [$];

    // stored and not yet delivered, oldest first
    int          pending       [$];
    int          delivered_log [$];

    // Bits 63:56 name the test and 55:32 the record, so a stale word is
    // never taken for a record of the running test. A marker has area 0.
    function automatic logic [63:0] make_record(input int index, input bit marker);
        logic [63:0] data;
        data[63:56] = 8'(test_number);
        data[55:32] = 24'(index + 1);
        data[31:0]  = $urandom;
        if (marker) begin
            data[23:0] = '0;
        end else begin
            data[9] = 1'b1;
        end
        return data;
    endfunction

    function automatic int find_record(input logic [63:0] data);
        int index;
        if (data[63:56] != 8'(test_number)) return -1;
        index = int'(data[55:32]) - 1;
        if (index < 0 || index >= record_data.size()) return -1;
        if (record_data[index] != data) return -1;
        return index;
    endfunction

    function automatic string describe(input int index);
        string kind;
        kind = record_marker[index] ? "marker" : "record";
        case (record_fate[index])
            FATE_OFFERED:   return $sformatf("%s %0d (offered, undecided)", kind, index + 1);
            FATE_STORED:    return $sformatf("%s %0d (stored at edge %0d)", kind, index + 1, fate_edge[index]);
            FATE_DROPPED:   return $sformatf("%s %0d (counted as dropped at edge %0d)", kind, index + 1, fate_edge[index]);
            FATE_DISCARDED: return $sformatf("%s %0d (discarded and counted at the BIST start, edge %0d)", kind, index + 1,
                                             fate_edge[index]);
            FATE_DELIVERED: return $sformatf("%s %0d (already delivered at edge %0d)", kind, index + 1, fate_edge[index]);
            FATE_SKIPPED:   return $sformatf("%s %0d (skipped as dropped at edge %0d)", kind, index + 1, fate_edge[index]);
            default:        return $sformatf("%s %0d (offered at edge %0d)", kind, index + 1, record_edge[index]);
        endcase
    endfunction

    function automatic string describe_data(input logic [63:0] data);
        int index;
        index = find_record(data);
        if (index < 0) return $sformatf("0x%016h, never offered", data);
        return describe(index);
    endfunction

    // =======================================================================
    // Scoreboard state
    // =======================================================================

    // Without markers every record's fate is read from dropped_records at
    // the edge after it is offered (attribute = 1). With markers a drop can
    // be counted at the offering edge too, so drops are inferred from the
    // records that the output skips.
    bit          attribute          = 1'b1;
    longint      edge_count         = 0;
    int          hold_index         = -1;
    int          current_index      = -1;
    int          delivered          = 0;
    int          last_delivered     = -1;
    int          inferred           = 0;
    int          stall_drops        = 0;
    int          most_held          = 0;
    bit          over_reported      = 1'b0;
    bit          scribble           = 1'b0;

    // previous cycle, and histories with bit k the cycle k + 1 back
    bit          prev_ready         = 1'b0;
    bit          prev_busy          = 1'b0;
    bit          prev_valid         = 1'b0;
    logic [63:0] prev_data          = '0;
    int          prev_dropped       = 0;
    int          prev_index         = -1;
    bit   [15:0] offer_history      = '0;
    bit   [15:0] busy_history       = '0;
    bit   [15:0] ready_history      = '1;

    // BIST starts
    longint      bist_edges [$];
    longint      bist_edge          = -1;
    int          bist_kept          = 0;
    int          last_pre_marker    = -1;
    int          bist_starts        = 0;
    int          taken_at_start     = 0;
    int          pulse_drops        = 0;

    task automatic decide(input int index, input fate_e fate);
        record_fate[index] = fate;
        fate_edge[index]   = edge_count;
    endtask

    task automatic clear_scoreboard();
        record_data.delete();
        record_marker.delete();
        record_edge.delete();
        record_fate.delete();
        fate_edge.delete();
        pending.delete();
        delivered_log.delete();
        bist_edges.delete();
        edge_count      = 0;
        hold_index      = -1;
        current_index   = -1;
        delivered       = 0;
        last_delivered  = -1;
        inferred        = 0;
        stall_drops     = 0;
        most_held       = 0;
        over_reported   = 1'b0;
        prev_ready      = 1'b0;
        prev_busy       = 1'b0;
        prev_valid      = 1'b0;
        prev_data       = '0;
        prev_dropped    = 0;
        prev_index      = -1;
        offer_history   = '0;
        busy_history    = '0;
        ready_history   = '1;
        bist_edge       = -1;
        bist_kept       = 0;
        last_pre_marker = -1;
        bist_starts     = 0;
        taken_at_start  = 0;
        pulse_drops     = 0;
    endtask

    // =======================================================================
    // Marker rules
    // =======================================================================

    // A marker leaves no record only if a newer marker replaced it while it
    // waited, or if a BIST start found it in the FIFO.
    function automatic bit marker_may_vanish(input int index, input int last);
        for (int k = index + 1; k <= last && k < record_data.size(); k++) begin
            if (record_marker[k]) return 1'b1;
        end
        foreach (bist_edges[k]) begin
            if (bist_edges[k] > record_edge[index]) return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic skip_to(input int index);
        for (int k = last_delivered + 1; k < index; k++) begin
            if (record_fate[k] == FATE_DELIVERED) continue;
            if (record_marker[k]) begin
                if (!marker_may_vanish(k, index)) begin
                    fail($sformatf("%s never delivered, though no newer marker replaced it and no BIST start followed",
                                   describe(k)));
                end
            end
            decide(k, FATE_SKIPPED);
            inferred++;
        end
    endtask

    // =======================================================================
    // Deliveries
    // =======================================================================

    task automatic deliver(input logic [63:0] data);
        int index;
        int position;

        index = find_record(data);
        delivered++;
        delivered_log.push_back(index);

        if (attribute) begin
            if (pending.size() > 0 && index == pending[0]) begin
                decide(index, FATE_DELIVERED);
                void'(pending.pop_front());
                return;
            end
            fail($sformatf("delivered %s, expected %s", describe_data(data),
                           pending.size() > 0 ? describe(pending[0]) : "nothing (no record stored)"));
            position = -1;
            foreach (pending[k]) begin
                if (pending[k] == index) position = k;
            end
            if (position >= 0) begin
                for (int k = 0; k < position; k++) void'(pending.pop_front());
                decide(index, FATE_DELIVERED);
                void'(pending.pop_front());
            end else if (index >= 0) begin
                decide(index, FATE_DELIVERED);
            end
            return;
        end

        if (index < 0) begin
            fail($sformatf("delivered %s", describe_data(data)));
            return;
        end
        if (record_fate[index] == FATE_DELIVERED || index <= last_delivered) begin
            fail($sformatf("delivered %s out of order or twice", describe(index)));
            return;
        end
        skip_to(index);
        decide(index, FATE_DELIVERED);
        last_delivered = index;
        if (inferred > int'(dropped_records) && dropped_records != '1) begin
            fail($sformatf("%0d records were skipped, and dropped_records counts only %0d", inferred, dropped_records));
        end
        if (bist_edge >= 0 && record_edge[index] < bist_edge && index != last_pre_marker) begin
            bist_kept++;
            if (bist_kept > BUFFER) begin
                fail($sformatf("%s, held at the BIST start at edge %0d, is the third record delivered after it",
                               describe(index), bist_edge));
            end
        end
    endtask

    // =======================================================================
    // BIST start
    // =======================================================================

    // The output buffer (head and first queued record) keeps its records,
    // and everything stored behind it is discarded and counted at the first
    // busy edge. A record written into the memory just before the start may
    // not have been read yet. Those stored before a stalled stretch without
    // writes have, so the buffer holds at least two of them.
    task automatic bist_start(input int discard);
        int  held;
        int  kept;
        int  buffered;
        int  older;
        bit  settled;

        bist_starts++;
        bist_edge = edge_count;
        bist_edges.push_back(edge_count);
        bist_kept = 0;
        last_pre_marker = -1;
        if (prev_valid && prev_ready) taken_at_start++;

        if (!attribute) begin
            foreach (record_data[k]) begin
                if (record_edge[k] >= 0 && record_edge[k] < bist_edge && record_marker[k]) last_pre_marker = k;
            end
            return;
        end

        held  = pending.size();
        kept  = held - discard;
        older = 0;
        foreach (pending[k]) begin
            if (fate_edge[pending[k]] <= edge_count - 4) older++;
        end
        buffered = (older < BUFFER) ? older : BUFFER;
        settled  = (ready_history[6:1] == '0) && (offer_history[7:4] == '0) && (busy_history[8:1] == '0);
        if (discard < 0 || kept < 0 || kept > BUFFER) begin
            fail($sformatf("BIST start with %0d records held: dropped_records counts %0d discarded, so %0d kept",
                           held, discard, kept));
            return;
        end
        if (prev_valid && kept == 0) begin
            fail($sformatf("BIST start discards %s at rec_tdata", describe(pending[0])));
        end
        if (settled && kept < buffered) begin
            fail($sformatf("BIST start after a stall keeps %0d of %0d records held, though %0d had time to reach the output buffer",
                           kept, held, buffered));
        end
        for (int k = kept; k < held; k++) decide(pending[k], FATE_DISCARDED);
        while (pending.size() > kept) void'(pending.pop_back());
    endtask

    // =======================================================================
    // Per-edge scoring
    // =======================================================================

    // At the falling edge, after the inputs of this cycle are set, for the
    // rising edge just passed: its transfer and the counter change it made
    // come from the previous cycle's values. Scoring has a single call site
    // because the compiled model inlines a task at every call.
    bit   scoring = 1'b0;
    event scored;

    always @(negedge clk) begin
        if (scoring) begin
            score();
            -> scored;
        end
    end

    task automatic score();
        int  delta;
        int  hold_part;
        int  discard;
        int  held_before;
        int  settled_offers;
        int  upper;
        bit  first_busy;

        edge_count++;
        delta       = int'(dropped_records) - prev_dropped;
        held_before = pending.size();
        first_busy  = prev_busy && !busy_history[1];
        if (prev_ready || prev_busy) stall_drops = 0;

        if (delta < 0) begin
            fail($sformatf("dropped_records fell from %0d to %0d", prev_dropped, dropped_records));
        end
        if (edge_count == 1 && (rec_tvalid !== 1'b0 || dropped_records !== '0)) begin
            fail($sformatf("after reset rec_tvalid is %b and dropped_records %0d", rec_tvalid, dropped_records));
        end

        // the record in the hold register is decided at this edge
        if (attribute) begin
            hold_part = 0;
            if (hold_index >= 0) begin
                if (prev_busy) begin
                    hold_part = 1;
                    decide(hold_index, FATE_DROPPED);
                end else if (delta >= 1) begin
                    hold_part = 1;
                    decide(hold_index, FATE_DROPPED);
                    if (held_before < FIFO_WORDS) begin
                        fail($sformatf("%s dropped with %0d records held, the FIFO not full",
                                       describe(hold_index), held_before));
                    end else if (stall_drops >= STALL_SETTLE && held_before != KEEP) begin
                        fail($sformatf("%s dropped with %0d records held after %0d drops in a stall, not %0d",
                                       describe(hold_index), held_before, stall_drops, KEEP));
                    end
                    stall_drops++;
                    if ($countones(ready_history[4:0]) == 1 && !ready_history[0] && !ready_history[4]) pulse_drops++;
                end else begin
                    decide(hold_index, FATE_STORED);
                    pending.push_back(hold_index);
                end
            end
            discard = delta - hold_part;
            if (!first_busy && discard != 0) begin
                fail($sformatf("dropped_records moved by %0d at an edge that decided %0d records", delta, hold_part));
            end
        end else begin
            discard = 0;
            if (hold_index >= 0) decide(hold_index, FATE_OPEN);
        end
        if (first_busy) bist_start(discard);

        // transfer
        if (prev_valid && prev_ready) deliver(prev_data);

        // no change while stalled
        if (prev_valid && !prev_ready) begin
            if (rec_tvalid !== 1'b1) begin
                fail("rec_tvalid fell while stalled");
            end else if (rec_tdata !== prev_data) begin
                fail($sformatf("rec_tdata changed while stalled, from %s to %s",
                               describe_data(prev_data), describe_data(rec_tdata)));
            end
        end

        // the record offered at this edge
        hold_index = prev_index;
        if (hold_index >= 0) record_edge[hold_index] = edge_count;

        // records held
        if (attribute) begin
            if (pending.size() > most_held) most_held = pending.size();
            if (pending.size() > KEEP && !over_reported) begin
                over_reported = 1'b1;
                fail($sformatf("%0d records held, more than %0d; the newest is %s",
                               pending.size(), KEEP, describe(pending[pending.size() - 1])));
            end else if (pending.size() <= KEEP) begin
                over_reported = 1'b0;
            end
            if (pending.size() > 0 && offer_history[3:0] == '0 && busy_history[3:0] == '0 && rec_tvalid !== 1'b1) begin
                fail($sformatf("rec_tvalid is low while %0d records wait and none has arrived for 4 cycles",
                               pending.size()));
            end
        end else begin
            settled_offers = record_data.size() - (current_index >= 0) - (hold_index >= 0);
            upper = settled_offers - delivered - int'(dropped_records);
            if (upper > most_held && dropped_records != '1) most_held = upper;
            if (dropped_records == '1) begin
                over_reported = 1'b0;
            end else if (upper > KEEP + 1 && !over_reported) begin
                over_reported = 1'b1;
                fail($sformatf("%0d records held, more than %0d beside a waiting marker", upper, KEEP + 1));
            end else if (upper <= KEEP + 1) begin
                over_reported = 1'b0;
            end
            if (upper < -1) begin
                fail($sformatf("dropped_records %0d counts more than the %0d records offered and not delivered",
                               dropped_records, settled_offers - delivered));
            end
        end

        // shift
        prev_ready    = rec_tready;
        prev_busy     = bist_busy;
        prev_valid    = rec_tvalid;
        prev_data     = rec_tdata;
        prev_dropped  = int'(dropped_records);
        prev_index    = current_index;
        offer_history = {offer_history[14:0], in_valid};
        busy_history  = {busy_history[14:0], bist_busy};
        ready_history = {ready_history[14:0], rec_tready};
    endtask

    // =======================================================================
    // Stimulus
    // =======================================================================

    // Inputs change a quarter period after the rising edge. bist_busy
    // reaches the memory's enables, and the macro model samples them at the
    // falling edge, so a change there would race it.
    task automatic step(input bit valid, input bit marker, input bit ready, input bit busy);
        @(posedge clk);
        #(PERIOD / 4.0);
        current_index = -1;
        if (valid) begin
            current_index = record_data.size();
            in_data = make_record(current_index, marker);
            record_data.push_back(in_data);
            record_marker.push_back(marker);
            record_edge.push_back(-1);
            record_fate.push_back(FATE_OFFERED);
            fate_edge.push_back(-1);
        end else begin
            in_data = {$urandom, $urandom};
        end
        in_valid   = valid;
        in_marker  = valid ? marker : 1'($urandom);
        rec_tready = ready;
        bist_busy  = busy;

        // the BIST port writes noise over the FIFO memory while busy
        bist_en  = scribble;
        bist_men = scribble;
        bist_wen = scribble;
        bist_ren = 1'b0;
        bist_addr = 9'($urandom);
        bist_din  = {$urandom, $urandom};

        @(scored);
    endtask

    task automatic reset_block();
        @(posedge clk);
        #(PERIOD / 4.0);
        scoring    = 1'b0;
        rst_n      = 1'b0;
        in_valid   = 1'b0;
        rec_tready = 1'b0;
        bist_busy  = 1'b0;
        scribble   = 1'b0;
        bist_en    = 1'b0;
        repeat (3) @(posedge clk);
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        clear_scoreboard();
        scoring = 1'b1;
    endtask

    // bist_busy high for length cycles; the BIST port is idle in the first
    // and last of them
    task automatic bist_window(input int length, input bit first_ready, input int density, input int ready_percent,
                               input int marker_percent = 0);
        for (int i = 0; i < length; i++) begin
            scribble = (i >= 1) && (i < length - 1);
            step(chance(density), chance(marker_percent), (i == 0) ? first_ready : chance(ready_percent), 1'b1);
        end
        scribble = 1'b0;
    endtask

    // host ready, no input, until rec_tvalid has been low for 16 cycles
    task automatic drain();
        int quiet;
        int cycles;
        quiet  = 0;
        cycles = 0;
        while (quiet < 16 && cycles < DRAIN_LIMIT) begin
            step(1'b0, 1'b0, 1'b1, 1'b0);
            quiet = rec_tvalid ? 0 : quiet + 1;
            cycles++;
        end
        if (quiet < 16) fail($sformatf("records still leave after %0d ready cycles", cycles));
    endtask

    task automatic begin_test(input string name, input bit without_markers);
        test_number++;
        test_name   = name;
        test_errors = 0;
        reset_block();
        attribute = without_markers;
    endtask

    // drain, then every record offered is delivered or counted
    task automatic finish_test();
        int offered;
        drain();
        if (attribute) begin
            if (pending.size() > 0) begin
                fail($sformatf("%0d stored records never delivered, the first %s", pending.size(), describe(pending[0])));
            end
            foreach (record_fate[k]) begin
                if (record_fate[k] == FATE_OFFERED || record_fate[k] == FATE_STORED) begin
                    fail($sformatf("%s has no outcome", describe(k)));
                    break;
                end
            end
        end else begin
            skip_to(record_data.size());
        end
        offered = record_data.size();
        if (dropped_records == '1) begin
            if (offered - delivered < int'(dropped_records)) begin
                fail($sformatf("dropped_records stopped at %0d, though only %0d of %0d records were not delivered",
                               dropped_records, offered - delivered, offered));
            end
        end else if (offered != delivered + int'(dropped_records)) begin
            fail($sformatf("%0d records offered, %0d delivered and %0d counted in dropped_records",
                           offered, delivered, dropped_records));
        end
        $display("TEST %s: %0d offered, %0d delivered, %0d dropped, at most %0d held, %0d BIST starts (%0d with a transfer at the first busy edge), %0d drops after a one-cycle ready pulse, %0d errors",
                 test_name, offered, delivered, dropped_records, most_held, bist_starts, taken_at_start, pulse_drops,
                 test_errors);
    endtask

    // =======================================================================
    // Tests
    // =======================================================================

    // A stalled host with records arriving at several densities: exactly
    // 514 kept, the rest dropped, and the held records leave one per edge.
    task automatic test_fill();
        int densities [3] = '{100, 60, 25};
        begin_test("fill", 1'b1);
        foreach (densities[d]) begin
            int start;
            start = record_data.size();
            while (record_data.size() - start < 620) step(chance(densities[d]), 1'b0, 1'b0, 1'b0);
            repeat (20) step(1'b0, 1'b0, 1'b0, 1'b0);
            if (pending.size() != KEEP) begin
                fail($sformatf("%0d records held after a stall past the full point at %0d%%, not %0d",
                               pending.size(), densities[d], KEEP));
            end
            drain();
        end
        finish_test();
    endtask

    // Single ready pulses at the full point while records keep arriving.
    // Each pulse frees one place behind a buffer of three records with the
    // memory at 510 and 511, and the records after it must be dropped.
    task automatic test_pulses();
        begin_test("pulses", 1'b1);
        for (int round = 0; round < 4; round++) begin
            int start;
            start = record_data.size();
            while (record_data.size() - start < 560) step(1'b1, 1'b0, 1'b0, 1'b0);
            repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
            for (int pulse = 0; pulse < 120; pulse++) begin
                int width;
                width = chance(75) ? 1 : $urandom_range(2, 3);
                repeat (width) step((round < 2) || chance(90), 1'b0, 1'b1, 1'b0);
                repeat ($urandom_range(1, 10)) step((round < 2) || chance(90), 1'b0, 1'b0, 1'b0);
                if (round >= 2 && chance(20)) repeat ($urandom_range(1, 6)) step(1'b0, 1'b0, 1'b0, 1'b0);
            end
            drain();
        end
        finish_test();
    endtask

    // BIST starts with the host taking the head in the first busy cycle,
    // over a range of records held and of quiet cycles before the start,
    // so that zero to three records are queued behind the head.
    task automatic test_bist_take();
        int counts  [8] = '{1, 2, 3, 4, 5, 8, 40, 530};
        int quiets  [5] = '{0, 1, 2, 4, 8};
        int lengths [4] = '{1, 2, 5, 24};
        begin_test("bist_take", 1'b1);
        foreach (counts[c]) begin
            foreach (quiets[q]) begin
                for (int first_ready = 1; first_ready >= 0; first_ready--) begin
                    foreach (lengths[l]) begin
                        repeat (counts[c]) step(1'b1, 1'b0, 1'b0, 1'b0);
                        repeat (quiets[q]) step(1'b0, 1'b0, 1'b0, 1'b0);
                        bist_window(lengths[l], 1'(first_ready), 50, 50);
                        repeat ($urandom_range(0, 4)) step(chance(50), 1'b0, chance(50), 1'b0);
                        drain();
                    end
                end
            end
        end
        finish_test();
    endtask

    // A second BIST start one to three cycles after the first ends, with
    // records arriving in between and the host taking some of them
    task automatic test_bist_repeat();
        begin_test("bist_repeat", 1'b1);
        for (int gap = 1; gap <= 3; gap++) begin
            for (int trial = 0; trial < 40; trial++) begin
                repeat ($urandom_range(1, 600)) step(chance(80), 1'b0, chance(30), 1'b0);
                repeat ($urandom_range(0, 6)) step(1'b0, 1'b0, 1'b0, 1'b0);
                bist_window($urandom_range(1, 6), chance(50), 50, 50);
                repeat (gap) step(chance(80), 1'b0, chance(50), 1'b0);
                bist_window($urandom_range(1, 6), chance(50), 50, 50);
                repeat ($urandom_range(0, 4)) step(chance(50), 1'b0, chance(50), 1'b0);
                if (chance(50)) drain();
            end
        end
        finish_test();
    endtask

    // Resets in mid-traffic: the block must come out of each one empty
    task automatic test_reset();
        for (int trial = 0; trial < 30; trial++) begin
            int length;
            begin_test($sformatf("reset_%0d", trial), 1'b1);
            length = $urandom_range(1, 1500);
            for (int i = 0; i < length; i++) begin
                if (chance(1)) begin
                    bist_window($urandom_range(1, 8), chance(50), 50, 50);
                end else begin
                    step(chance(70), 1'b0, (i % 200) > 150, 1'b0);
                end
            end
        end
        finish_test();
    endtask

    // Mixed host and input patterns with BIST starts
    task automatic test_random(input string name, input int cycles, input int marker_percent);
        int densities [6] = '{0, 5, 30, 70, 95, 100};
        int done;
        begin_test(name, marker_percent == 0);
        done = 0;
        while (done < cycles) begin
            int host;
            int density;
            int length;
            int ready_percent;
            int period;
            host          = $urandom_range(3);
            density       = densities[$urandom_range(5)];
            length        = chance(15) ? $urandom_range(600, 1200) : $urandom_range(1, 300);
            ready_percent = chance(50) ? 50 : (chance(50) ? 10 : 90);
            period        = $urandom_range(2, 12);
            for (int i = 0; i < length; i++) begin
                bit ready;
                case (host)
                    0:       ready = 1'b1;
                    1:       ready = 1'b0;
                    2:       ready = chance(ready_percent);
                    default: ready = (i % period) == 0;
                endcase
                step(chance(density), chance(marker_percent), ready, 1'b0);
            end
            done += length;
            if (chance(20)) begin
                length = chance(70) ? $urandom_range(1, 6) : $urandom_range(7, 40);
                bist_window(length, chance(50), density, 50, marker_percent);
                done += length;
            end
        end
        finish_test();
    endtask

    // Markers wait at a full FIFO, and while BIST runs, and the records
    // that arrive meanwhile are dropped
    task automatic test_markers();
        int first;
        int older;
        int newer;
        int count_before;
        int dropped_before;
        int waited_first;
        int waited_last;
        int after_bist;

        // a marker at a full FIFO, replaced by a newer one while it waits
        begin_test("marker_full", 1'b0);
        while (record_data.size() < 540) step(1'b1, 1'b0, 1'b0, 1'b0);
        repeat (12) step(1'b0, 1'b0, 1'b0, 1'b0);
        count_before = record_data.size() - delivered - int'(dropped_records);
        if (count_before != KEEP) fail($sformatf("%0d records held before the marker, not %0d", count_before, KEEP));
        older = record_data.size();
        step(1'b1, 1'b1, 1'b0, 1'b0);
        repeat (6) step(1'b0, 1'b0, 1'b0, 1'b0);
        if (int'(dropped_records) != 540 - KEEP) fail("the marker at a full FIFO was dropped");
        waited_first = record_data.size();
        dropped_before = int'(dropped_records);
        repeat (20) step(1'b1, 1'b0, 1'b0, 1'b0);
        newer = record_data.size();
        step(1'b1, 1'b1, 1'b0, 1'b0);
        repeat (10) step(1'b1, 1'b0, 1'b0, 1'b0);
        repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
        if (int'(dropped_records) != dropped_before + 31) begin
            fail($sformatf("%0d records counted while the marker waited, not 31 (30 records and the replaced marker)",
                           int'(dropped_records) - dropped_before));
        end
        waited_last = record_data.size();
        repeat (40) step(chance(70), 1'b0, 1'b1, 1'b0);
        finish_test();
        if (delivered_log.size() <= KEEP || delivered_log[KEEP] != newer) begin
            fail($sformatf("the record after the %0d held is %0d, not the waiting marker %0d",
                           KEEP, delivered_log.size() > KEEP ? delivered_log[KEEP] + 1 : 0, newer + 1));
        end
        foreach (delivered_log[k]) begin
            if (delivered_log[k] == older) fail("the replaced marker was delivered");
            if (delivered_log[k] >= waited_first && delivered_log[k] < waited_last && delivered_log[k] != newer) begin
                fail($sformatf("record %0d, which arrived while the marker waited, was delivered", delivered_log[k] + 1));
            end
        end

        // a marker offered while BIST runs enters after it, ahead of later records
        begin_test("marker_bist", 1'b0);
        repeat (10) step(1'b1, 1'b0, 1'b0, 1'b0);
        repeat (10) step(1'b0, 1'b0, 1'b0, 1'b0);
        first = record_data.size();
        for (int i = 0; i < 20; i++) begin
            scribble = (i >= 1) && (i < 19);
            step(i == 3 || (i >= 5 && i < 16), i == 3, 1'b0, 1'b1);
        end
        scribble = 1'b0;
        after_bist = record_data.size();
        repeat (5) step(1'b1, 1'b0, 1'b0, 1'b0);
        finish_test();
        if (delivered_log.size() != 8 || delivered_log[0] != 0 || delivered_log[1] != 1 || delivered_log[2] != first) begin
            string got;
            got = "";
            foreach (delivered_log[k]) got = {got, $sformatf(" %0d", delivered_log[k] + 1)};
            fail($sformatf("delivered%s, expected records 1 and 2, the marker %0d, then %0d to %0d", got, first + 1,
                           after_bist + 1, after_bist + 5));
        end else begin
            for (int k = 0; k < 5; k++) begin
                if (delivered_log[3 + k] != after_bist + k) fail($sformatf("record %0d missing after BIST", after_bist + k + 1));
            end
        end
    endtask

    // The counter stops at its maximum, also when a BIST start discards a
    // full FIFO across it. Drops are inferred here, since a drop at the
    // maximum leaves the counter as it is.
    task automatic test_saturate();
        begin_test("saturate", 1'b0);
        while (int'(dropped_records) < 65535 - 300) step(1'b1, 1'b0, 1'b0, 1'b0);
        repeat (12) step(1'b0, 1'b0, 1'b0, 1'b0);
        bist_window(4, 1'b0, 0, 0);
        if (dropped_records != '1) begin
            fail($sformatf("dropped_records is %0d after a BIST start discarded 512 records near its maximum, not 65,535",
                           dropped_records));
        end
        repeat (3000) step(chance(80), 1'b0, chance(20), 1'b0);
        if (dropped_records != '1) fail($sformatf("dropped_records left its maximum for %0d", dropped_records));
        finish_test();
    endtask

    // =======================================================================
    // Main
    // =======================================================================

    initial begin
        string only;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", only)) only = "all";
        $display("RUN test=%s seed=%0d", only, seed);

        if (only == "all" || only == "fill")      test_fill();
        if (only == "all" || only == "pulses")    test_pulses();
        if (only == "all" || only == "bist_take") test_bist_take();
        if (only == "all" || only == "bist_take") test_bist_repeat();
        if (only == "all" || only == "reset")     test_reset();
        if (only == "all" || only == "markers")   test_markers();
        if (only == "all" || only == "saturate")  test_saturate();
        if (only == "all" || only == "random") begin
            for (int round = 0; round < 10; round++) test_random($sformatf("random_%0d", round), 40000, 0);
            for (int round = 0; round < 4; round++) test_random($sformatf("random_markers_%0d", round), 40000, 3);
        end
        finish_bench();
    end

endmodule
