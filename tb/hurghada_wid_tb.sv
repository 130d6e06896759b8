// ---------------------------------------------------------------
// hurghada_wid_tb.sv: self-checking top-level testbench
// ---------------------------------------------------------------
`timescale 1ns/1ps

module hurghada_wid_tb;

  // ===============================================================
  // Sizes and formats
  // ===============================================================
  localparam int          BEAT_MAX    = 1 << 20;
  localparam int          EXPECT_MAX  = 1 << 16;
  localparam int          LINE_BEATS  = 2048;
  localparam int          LINE_GAP    = 32;
  localparam int          LINE_PERIOD = LINE_BEATS + LINE_GAP;
  localparam int          WINDOW      = 16;
  localparam int          READY_SLACK = 6;
  localparam int          FIFO_KEEP   = 514;
  localparam int          ERROR_LIMIT = 12;
  localparam int          STORE_LINES = 32;
  localparam logic [63:0] EXPECT_END  = 64'hFFFF_FFFF_FFFF_FFFF;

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

  typedef enum int {SOURCE_IDLE, SOURCE_FILE, SOURCE_FLAT} source_e;
  typedef enum int {HOST_READY, HOST_RANDOM, HOST_LOW} host_e;

  // ===============================================================
  // Ports and clocks
  // ===============================================================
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

  hurghada_wid dut (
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

  // ===============================================================
  // Bookkeeping
  // ===============================================================
  int          errors;
  int          checks;
  string       test_name;
  int unsigned seed;

  bit          finishing;

  // $finish ends the run at the end of this time step, so other
  // processes may still report in it
  task automatic finish_bench();
    if (finishing) return;
    finishing = 1'b1;
    if (errors == 0) begin
      $display("SUMMARY %s: %0d checks passed, %0d records received", test_name, checks, records_seen);
      $display("BENCH PASS");
    end else begin
      $display("SUMMARY %s: %0d errors in %0d checks, %0d records received", test_name, errors, checks,
               records_seen);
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
    if (got != want)
      fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, want, want, got, got));
  endtask

  task automatic note(input string message);
    $display("CHECK %0.3f ns: %s", $realtime, message);
  endtask

  // ===============================================================
  // Pixel-side state shared with the tasks
  // ===============================================================
  longint      edge_index;
  int          pix_reset_left;
  bit          pix_low_before;
  longint      release_edge;
  longint      release_accepted;

  // beat source
  logic [19:0] beat_mem [BEAT_MAX];
  source_e     source_mode;
  int          source_pos;
  int          source_len;
  int          flat_lines;
  int          flat_beat;
  int          flat_gap;
  logic [7:0]  flat_value;
  bit          source_pause;
  bit          offer_held;
  logic [19:0] held_entry;
  bit          held_probe;
  longint      beats_accepted;

  // line tracker
  bit          in_line;
  int          line_beats;
  longint      line_end_edge;
  longint      line_start_edge;
  longint      lines_started;
  longint      lines_ended;
  longint      framing_seen;
  longint      loose_until;
  bit          ready_strict;

  // host and record stream
  host_e       host_mode;
  int          host_ready_pct;
  logic [63:0] expect_mem [EXPECT_MAX];
  int          expect_pos;
  int          expect_end;
  bit          expect_any;
  bit          expect_unordered;
  logic [63:0] received_mem [EXPECT_MAX];
  int          received_count;
  longint      records_seen;
  bit          hold_last;
  logic [63:0] hold_data;

  // throughput figure
  bit          measure_on;
  longint      measure_first;
  longint      measure_last;
  longint      measure_lines;

  // accepted lines and reported area for the activity figure
  bit          line_store_on;
  int          stored_lines;
  logic [15:0] line_store [STORE_LINES][LINE_BEATS];
  longint      stored_start_edge [STORE_LINES];
  int          store_current;
  longint      received_area;

  // ring
  real         ring_assert_time;
  bit          ring_busy;
  int          refused_expect;

  initial begin
    edge_index      = 0;
    pix_reset_left  = 0;
    pix_low_before  = 1'b0;
    release_edge    = 0;
    release_accepted = 0;
    source_mode     = SOURCE_IDLE;
    source_pos      = 0;
    source_len      = 0;
    flat_lines      = 0;
    flat_beat       = 0;
    flat_gap        = 0;
    flat_value      = 8'd128;
    source_pause    = 1'b0;
    offer_held      = 1'b0;
    held_entry      = '0;
    held_probe      = 1'b0;
    beats_accepted  = 0;
    in_line         = 1'b0;
    line_beats      = 0;
    line_end_edge   = -1000;
    line_start_edge = -1000;
    lines_started   = 0;
    lines_ended     = 0;
    framing_seen    = 0;
    loose_until     = 0;
    ready_strict    = 1'b0;
    host_mode       = HOST_READY;
    host_ready_pct  = 100;
    expect_pos      = 0;
    expect_end      = 0;
    expect_any      = 1'b0;
    expect_unordered = 1'b0;
    received_count  = 0;
    records_seen    = 0;
    hold_last       = 1'b0;
    hold_data       = '0;
    measure_on      = 1'b0;
    measure_first   = -1;
    measure_last    = -1;
    measure_lines   = 0;
    line_store_on   = 1'b0;
    stored_lines    = 0;
    store_current   = -1;
    received_area   = 0;
    ring_assert_time = 0.0;
    ring_busy       = 1'b0;
    refused_expect  = 0;
    errors          = 0;
    checks          = 0;
    finishing       = 1'b0;
  end

  // ===============================================================
  // Pixel clock process
  // ===============================================================
  // Everything that touches the pixel ports runs here at the falling
  // edge. Outputs are registered, so the values read now are the ones
  // the next rising edge sees, and inputs set now are taken at it.
  always @(negedge pix_clk) begin : pixel_side
    logic        ready_now;
    logic        valid_now;
    logic [63:0] data_now;
    logic [19:0] entry;
    bit          accept;
    bit          transfer;
    bit          window;
    bit          line_end;
    bit          line_error;
    bit          probe;
    int          store_line;

    edge_index++;

    // reset pin
    pix_low_before = !pix_rst_n;
    if (pix_reset_left > 0) begin
      pix_rst_n = 1'b0;
      pix_reset_left--;
    end else if (!pix_rst_n) begin
      pix_rst_n        = 1'b1;
      release_edge     = edge_index;
      release_accepted = beats_accepted;
    end
    if (!pix_rst_n) begin
      in_line       = 1'b0;
      store_current = -1;
      line_end_edge = -1000;
      hold_last     = 1'b0;
    end

    ready_now = pix_tready;
    valid_now = rec_tvalid;
    data_now  = rec_tdata;

    // nothing is accepted in reset
    if (!pix_rst_n && pix_low_before) begin
      if (ready_now !== 1'b0) fail($sformatf("pix_tready is %b while pix_rst_n is low", ready_now));
      if (valid_now !== 1'b0) fail($sformatf("rec_tvalid is %b while pix_rst_n is low", valid_now));
    end

    // pix_tready after release and around line ends
    if (pix_rst_n) begin
      if (edge_index < release_edge + 2) begin
        if (ready_now !== 1'b0) fail("pix_tready high before the reset synchronizer released");
        if (valid_now !== 1'b0) fail("rec_tvalid high before the reset synchronizer released");
      end else begin
        window = (edge_index >= line_end_edge + 2) && (edge_index <= line_end_edge + WINDOW + 1);
        if ($isunknown(ready_now) || $isunknown(valid_now))
          fail($sformatf("pix_tready %b rec_tvalid %b unknown after reset", ready_now, valid_now));
        else if (edge_index < release_edge + READY_SLACK || edge_index <= loose_until)
          ;
        else if (ready_strict && ready_now != !window)
          fail($sformatf("pix_tready %b at edge %0d, last line end at edge %0d", ready_now, edge_index,
                         line_end_edge));
        else if (!ready_strict && !ready_now && !window)
          fail($sformatf("pix_tready low at edge %0d outside the line-end window (last end %0d)",
                         edge_index, line_end_edge));
      end
    end

    // beat source: a refused beat is offered again unchanged, and a paused
    // source still offers one beat in the first cycle after a release
    entry = '0;
    probe = 1'b0;
    if (offer_held) begin
      entry = held_entry;
      probe = held_probe;
    end else if (source_pause) begin
      if (pix_rst_n && edge_index == release_edge) begin
        entry[17]   = 1'b1;
        entry[15:0] = 16'($urandom);
        probe       = 1'b1;
      end
    end else begin
      case (source_mode)
        SOURCE_FILE: begin
          if (source_pos < source_len) entry = beat_mem[source_pos];
          else source_mode = SOURCE_IDLE;
        end
        SOURCE_FLAT: begin
          if (flat_gap > 0) entry = '0;
          else if (flat_lines != 0) begin
            entry[17]   = 1'b1;
            entry[18]   = (flat_beat == 0);
            entry[19]   = (flat_beat == LINE_BEATS - 1);
            entry[15:0] = {flat_value, flat_value};
          end else source_mode = SOURCE_IDLE;
        end
        default: entry = '0;
      endcase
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
    accept     = pix_tvalid && (ready_now === 1'b1) && pix_rst_n;
    offer_held = pix_tvalid && !accept;
    held_entry = entry;
    held_probe = probe;

    // source position
    if (!probe && (!entry[17] || accept)) begin
      case (source_mode)
        SOURCE_FILE: source_pos++;
        SOURCE_FLAT: begin
          if (flat_gap > 0) flat_gap--;
          else if (flat_beat == LINE_BEATS - 1) begin
            flat_beat = 0;
            flat_gap  = LINE_GAP;
            if (flat_lines > 0) flat_lines--;
          end else flat_beat++;
        end
        default: ;
      endcase
    end

    // line tracker
    if (accept) begin
      beats_accepted++;
      line_end   = 1'b0;
      line_error = 1'b0;
      if (edge_index == line_end_edge + 1) begin
        // the held beat is used after the window, so a line it ends is
        // timed by the block, not by this edge
        if (pix_tuser && pix_tlast) loose_until = edge_index + 2 * WINDOW + 8;
      end
      store_line = -1;
      if (!in_line) begin
        if (pix_tuser) begin
          in_line         = 1'b1;
          line_beats      = 1;
          line_start_edge = edge_index;
          lines_started++;
          if (measure_on && measure_first < 0) measure_first = edge_index;
          if (line_store_on && stored_lines < STORE_LINES) begin
            stored_start_edge[stored_lines] = edge_index;
            stored_lines++;
            store_current = stored_lines - 1;
          end else begin
            store_current = -1;
          end
          store_line = store_current;
          if (pix_tlast) begin
            line_end   = 1'b1;
            line_error = 1'b1;
          end
        end
      end else if (pix_tuser) begin
        line_end   = 1'b1;
        line_error = 1'b1;
      end else begin
        line_beats++;
        store_line = store_current;
        if (pix_tlast) begin
          line_end   = 1'b1;
          line_error = (line_beats != LINE_BEATS);
        end else if (line_beats == LINE_BEATS) begin
          line_end   = 1'b1;
          line_error = 1'b1;
        end
      end
      if (store_line >= 0) line_store[store_line][line_beats - 1] = pix_tdata;
      if (line_end) begin
        in_line       = 1'b0;
        store_current = -1;
        line_end_edge = edge_index;
        lines_ended++;
        if (line_error) framing_seen++;
        if (measure_on) begin
          measure_last = edge_index;
          measure_lines++;
        end
      end
    end

    // host
    case (host_mode)
      HOST_READY:  rec_tready = 1'b1;
      HOST_RANDOM: rec_tready = ($urandom_range(99) < host_ready_pct);
      default:     rec_tready = 1'b0;
    endcase
    transfer = (valid_now === 1'b1) && rec_tready && pix_rst_n;

    // record stream rules
    if (hold_last && pix_rst_n) begin
      if (valid_now !== 1'b1 || data_now !== hold_data)
        fail($sformatf("rec_t* changed while waiting: valid %b data %h, held %h", valid_now, data_now,
                       hold_data));
    end
    hold_last = (valid_now === 1'b1) && !rec_tready && pix_rst_n;
    hold_data = data_now;

    // record check
    if (transfer) begin
      records_seen++;
      if ($isunknown(data_now)) fail($sformatf("record %0d has unknown bits: %h", expect_pos, data_now));
      else received_area += data_now[23:9];
      if (expect_unordered) begin
        if (received_count < EXPECT_MAX) received_mem[received_count] = data_now;
        received_count++;
      end else if (!expect_any) begin
        if (expect_pos >= expect_end)
          fail($sformatf("unexpected record %0d: %h", expect_pos, data_now));
        else if (data_now !== expect_mem[expect_pos])
          fail($sformatf("record %0d: expected %h, got %h", expect_pos, expect_mem[expect_pos], data_now));
        expect_pos++;
      end
    end
  end

  // ===============================================================
  // Ring port in reset
  // ===============================================================
  always @(negedge pix_clk or negedge ring_clk) begin
    if (!ring_rst_n && $realtime > ring_assert_time + 0.5 && ring_sdo !== 1'b0)
      fail($sformatf("ring_sdo is %b while ring_rst_n is low", ring_sdo));
  end

  // ===============================================================
  // Tasks and tests
  // ===============================================================
  `include "wid_tb_ring.svh"
  `include "wid_tb_pixel.svh"
  `include "wid_tb_activity.svh"
  `include "wid_tb_tests.svh"

  // ===============================================================
  // Run
  // ===============================================================
  longint watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($urandom(seed));
    ring_phase = 1.0 + real'($urandom_range(4000)) / 100.0;

    // clocks
    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = default_watchdog_us(test_name);
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: %0d us without the end of test %s", watchdog_us, test_name));
        finish_bench();
      end
    join_none

    $display("RUN test=%s seed=%0d pix_period=%0.3f ns ring_period=%0.1f ns ring_phase=%0.2f ns",
             test_name, seed, pix_period, ring_period, ring_phase);
    power_up();
    run_test(test_name);
    finish_bench();
  end

endmodule
