// ---------------------------------------------------------------------------
// tb_bist_fault.sv: BIST run through the ring with one faulty macro
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_bist_fault;

    import bist_monitor_pkg::*;

    localparam real PIX_PERIOD  = 8.585;
    localparam real RING_PERIOD = 50.0;
    localparam logic [3:0] TAG  = 4'hb;

    function automatic int depth(int k);
        case (k)
            4, 9, 10: depth = 256;
            default:  depth = 512;
        endcase
    endfunction

    function automatic int group_of(int k);
        case (k)
            0, 1:         group_of = 0;
            2, 3:         group_of = 1;
            4, 9, 10, 11: group_of = 2;
            default:      group_of = k - 2;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic        pix_clk      = 1'b0;
    logic        pix_rst_n    = 1'b1;
    logic [15:0] pix_tdata    = '0;
    logic        pix_tvalid   = 1'b0;
    logic        pix_tuser    = 1'b0;
    logic        pix_tlast    = 1'b0;
    logic        pix_tready;
    logic [63:0] rec_tdata;
    logic        rec_tvalid;
    logic        rec_tready   = 1'b1;
    logic        ring_clk     = 1'b0;
    logic        ring_rst_n   = 1'b1;
    logic        ring_sdi     = 1'b0;
    logic        ring_shift   = 1'b0;
    logic        ring_capture = 1'b0;
    logic        ring_update  = 1'b0;
    logic        ring_sdo;
    logic        scan_en      = 1'b0;
    logic        test_mode    = 1'b0;
    logic [7:0]  scan_in      = '0;
    logic [7:0]  scan_out;

    hurghada_wid dut (.*);

    always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

    initial begin
        #3.3;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    int errors = 0;

    task automatic expect_true(bit condition, string message);
        if (condition) begin
            $display("ok      %s", message);
        end else begin
            $display("not ok  %s", message);
            errors++;
        end
    endtask

    // at most one group enabled at any edge
    int mixed_groups = 0;

    always @(posedge pix_clk) begin
        int group;
        group = -1;
        for (int k = 0; k < MACROS; k++) begin
            if (enabled[k]) begin
                if (group >= 0 && group != group_of(k)) begin
                    mixed_groups++;
                end
                group = group_of(k);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Ring host
    // -----------------------------------------------------------------------

    task automatic ring_write(logic [127:0] word);
        @(negedge ring_clk);
        for (int i = 0; i < 128; i++) begin
            ring_sdi   = word[i];
            ring_shift = 1'b1;
            @(negedge ring_clk);
        end
        ring_shift  = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    task automatic ring_read(output logic [127:0] word);
        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
        for (int i = 0; i < 128; i++) begin
            word[i]    = ring_sdo;
            ring_shift = 1'b1;
            ring_sdi   = 1'b0;
            @(negedge ring_clk);
        end
        ring_shift = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Test
    // -----------------------------------------------------------------------

    initial begin
        logic [127:0] config_word;
        logic [127:0] status;
        string        fault_macro;
        int           fault_index;
        int           polls;
        realtime      start_time;
        realtime      cycle;

        fault_index = -1;
        if ($value$plusargs("fault_macro=%s", fault_macro)) begin
            for (int k = 0; k < MACROS; k++) begin
                if (macro_names[k] == fault_macro) begin
                    fault_index = k;
                end
            end
        end
        if (fault_index < 0) begin
            $fatal(1, "no known +fault_macro given");
        end

        // both resets
        #1;
        pix_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        pix_rst_n  = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);

        // Counting starts after reset, because flip-flops without a reset
        // and the models' own registers may start at any value.
        clear();
        mixed_groups = 0;

        // clock period as simulated, after rounding to the time precision
        @(posedge pix_clk);
        cycle = $realtime;
        @(posedge pix_clk);
        cycle = $realtime - cycle;

        // the status copy holds a full snapshot after two transfers
        #5us;

        for (int k = 0; k < MACROS; k++) begin
            expect_true(models[k] == 1, $sformatf("one model for %s", macro_names[k]));
        end

        ring_read(status);
        expect_true(status[0] == 1'b0 && status[16:5] == '0, "status after reset: not done, no fail");

        // enable 0, bist 1, tag, reset values in the other fields
        config_word        = '0;
        config_word[1]     = 1'b1;
        config_word[5:2]   = TAG;
        config_word[14:7]  = 8'h30;
        config_word[26:15] = 12'h040;
        config_word[34:27] = 8'h60;
        config_word[46:35] = 12'h080;
        config_word[54:47] = 8'h10;
        config_word[58:55] = 4'd6;
        config_word[66:59] = 8'd255;
        start_time = $realtime;
        ring_write(config_word);

        // poll until done with the own tag
        polls = 0;
        do begin
            #20us;
            ring_read(status);
            polls++;
        end while (!(status[0] == 1'b1 && status[4:1] == TAG) && polls < 400);

        expect_true(status[0] == 1'b1 && status[4:1] == TAG,
                    $sformatf("BIST done with tag %h after %0.0f us", status[4:1], ($realtime - start_time) / 1000.0));
        expect_true(status[16:5] == (12'd1 << fault_index),
                    $sformatf("fail bits %b: only %s", status[16:5], macro_names[fault_index]));

        // accesses per macro
        // A 512-word macro is accessed in every cycle of its group, a
        // 256-word one in every cycle of the lower half of each sweep.
        for (int k = 0; k < MACROS; k++) begin
            bit back_to_back;
            bit no_pause;
            back_to_back = shortest_gap[k] > cycle - 0.5 && shortest_gap[k] < cycle + 0.5;
            no_pause     = depth(k) < 512
                        || last_access[k] - first_access[k] < (20 * depth(k) - 1) * cycle + 0.5;
            expect_true(bist_reads[k] == 10 * depth(k) && bist_writes[k] == 10 * depth(k),
                        $sformatf("%-14s %0d reads, %0d writes", macro_names[k], bist_reads[k], bist_writes[k]));
            expect_true(back_to_back && no_pause, $sformatf("%-14s one access a cycle", macro_names[k]));
            expect_true(enable_edges[k] == 2 && enable_faults[k] == 0,
                        $sformatf("%-14s one enable window, idle cycle at each change", macro_names[k]));
        end

        // run length from the first to the last access
        begin
            realtime run_start;
            realtime run_end;
            run_start = 1.0e15;
            run_end   = 0.0;
            for (int k = 0; k < MACROS; k++) begin
                if (first_access[k] >= 0.0 && first_access[k] < run_start) begin
                    run_start = first_access[k];
                end
                if (last_access[k] > run_end) begin
                    run_end = last_access[k];
                end
            end
            $display("BIST accesses span %0.0f cycles", (run_end - run_start) / cycle + 1.0);
        end

        // group order
        for (int g = 0; g < 6; g++) begin
            realtime group_end;
            realtime next_start;
            group_end  = 0.0;
            next_start = 1.0e15;
            for (int k = 0; k < MACROS; k++) begin
                if (group_of(k) == g && last_access[k] > group_end) begin
                    group_end = last_access[k];
                end
                if (group_of(k) == g + 1 && first_access[k] < next_start) begin
                    next_start = first_access[k];
                end
            end
            expect_true(group_end < next_start, $sformatf("group %0d ends before group %0d starts", g, g + 1));
        end
        expect_true(mixed_groups == 0, "never two groups enabled together");

        if (errors == 0) begin
            $display("BIST FAULT TEST PASS");
            $finish;
        end else begin
            $fatal(1, "BIST FAULT TEST FAIL (%0d errors)", errors);
        end
    end

endmodule
