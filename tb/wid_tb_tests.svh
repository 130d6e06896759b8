// ---------------------------------------------------------------
// wid_tb_tests.svh: test sequences selected by +test
// ---------------------------------------------------------------

// ===============================================================
// Helpers
// ===============================================================
// comma-separated case names from +cases, else the test's own list
task automatic get_cases(input string fallback, ref string names[$]);
  string list_text;
  int    first;
  if (!$value$plusargs("cases=%s", list_text)) list_text = fallback;
  names.delete();
  first = 0;
  for (int i = 0; i <= list_text.len(); i++) begin
    if (i == list_text.len() || list_text.getc(i) == ",") begin
      if (i > first) names.push_back(list_text.substr(first, i - 1));
      first = i + 1;
    end
  end
endtask

function automatic int plus_int(input string name, input int fallback);
  int value;
  if ($value$plusargs({name, "=%d"}, value)) return value;
  return fallback;
endfunction

function automatic logic [127:0] random_word();
  return {$urandom, $urandom, $urandom, $urandom};
endfunction

task automatic wait_bist_done(input logic [3:0] tag, input int polls, output status_t status,
                              output longint cycles, input int bits = LOW_BITS);
  longint start;
  start = edge_index;
  for (int i = 0; i < polls; i++) begin
    ring_read_status(status, bits);
    if (status.bist_done && status.bist_tag == tag) begin
      cycles = edge_index - start;
      return;
    end
  end
  cycles = edge_index - start;
  fail($sformatf("BIST with tag %0d not done after %0d status reads: done %0d tag %0d fail %03h", tag, polls,
                 status.bist_done, status.bist_tag, status.bist_fail));
endtask

// expected line_count kept by the bench while a counting configuration runs
longint count_base;
longint count_ref;

function automatic longint count_expected();
  return count_base + lines_ended - count_ref;
endfunction

// write a counting configuration during a line; it applies at the next line start
task automatic write_at_line(input logic [31:0] base);
  longint next_start;
  wait_line_start(300);
  next_start = line_start_edge + LINE_PERIOD;
  ring_write(config_counting(base));
  pix_wait_until_edge(next_start + 10);
  count_base = base;
  count_ref  = lines_ended;
endtask

task automatic check_count(input string where);
  status_t status;
  longint  expected;
  ring_wait(30);
  expected = count_expected();
  ring_read_status(status, LOW_BITS);
  expect_equal({where, ": line_count"}, status.line_count, expected);
  expect_equal({where, ": update_pending"}, status.update_pending, 0);
  check_refused(status, where);
endtask

// pixel counters right after a pixel reset
task automatic check_pixel_counters_clear(input string where);
  status_t status;
  ring_wait(30);
  ring_read_status(status);
  expect_equal({where, ": line_count"}, status.line_count, 0);
  expect_equal({where, ": framing_errors"}, status.framing_errors, 0);
  expect_equal({where, ": label_overflows"}, status.label_overflows, 0);
  expect_equal({where, ": table_drops"}, status.table_drops, 0);
  expect_equal({where, ": dropped_records"}, status.dropped_records, 0);
  expect_equal({where, ": update_pending"}, status.update_pending, 0);
  check_refused(status, where);
endtask

// the beat held through the reset is taken within the synchronizer delay
task automatic check_first_access(input string where);
  pix_wait_until_edge(release_edge + READY_SLACK + 1);
  checks++;
  if (beats_accepted == release_accepted)
    fail($sformatf("%s: the beat offered from the first cycle after reset was not taken", where));
  else
    note($sformatf("%s: beat offered in the first cycle after reset taken", where));
endtask

// about twice each run's simulated time
function automatic longint default_watchdog_us(input string name);
  case (name)
    "workload":       return 2000;
    "pinholes":       return 1000;
    "texture":        return 2000;
    "framing":        return 1200;
    "backpressure":   return 3000;
    "ring":           return 800;
    "config":         return 4000;
    "bist":           return 8000 + 3000 * plus_int("bist_traffic", 0);
    "reset_domains":  return 3500;
    "reset_transfer": return 4000;
    "reset_min":      return 1000 * plus_int("rounds", 3) + 500;
    default:          return 1000;
  endcase
endfunction

// ===============================================================
// Tests
// ===============================================================
task automatic run_test(input string name);
  case (name)
    "workload":       test_workload();
    "pinholes":       test_cases("pinholes", HOST_RANDOM, 70);
    "texture":        test_cases("textures,labels,last_label", HOST_RANDOM, 60);
    "framing":        test_cases("framing", HOST_READY, 100);
    "backpressure":   test_backpressure();
    "ring":           test_ring();
    "config":         test_config();
    "bist":           test_bist();
    "reset_domains":  test_reset_domains();
    "reset_transfer": test_reset_transfer();
    "reset_min":      test_reset_min();
    default:          fail($sformatf("unknown test %s", name));
  endcase
endtask

// ---------------------------------------------------------------
// Model cases in turn
// ---------------------------------------------------------------
task automatic test_cases(input string fallback, input host_e host, input int ready_pct);
  string names[$];
  int    bright;
  get_cases(fallback, names);
  foreach (names[i]) begin
    run_case(names[i], host, ready_pct);
    bright = 0;
    for (int r = 0; r < case_records; r++) bright += case_exp[r][0];
    note($sformatf("case %s: %0d bright and %0d dark records in model order", names[i], bright,
                   case_records - bright));
  end
endtask

// ---------------------------------------------------------------
// Workload and throughput
// ---------------------------------------------------------------
task automatic test_workload();
  string     names[$];
  bit        ok;
  counters_t zero;
  longint    total;
  longint    mean;
  zero = '{0, 0, 0, 0, 0};
  get_cases("workload", names);
  load_case(names[0], ok);
  if (!ok) return;

  // beats every cycle, host always ready
  measure_first = -1;
  measure_last  = -1;
  measure_lines = 0;
  measure_on    = 1'b1;
  stored_lines  = 0;
  line_store_on = 1'b1;
  received_area = 0;
  case_start(HOST_READY, 100, 1'b1);
  case_finish(100);
  measure_on    = 1'b0;
  line_store_on = 1'b0;
  checks++;
  if (measure_lines == 0) begin
    fail("workload: no complete line");
  end else begin
    total = measure_last - measure_first + 1 + LINE_GAP;
    mean  = (total + measure_lines - 1) / measure_lines;
    $display("FIGURE line_cycles %0d", mean);
    $display("FIGURE cycles %0d", total);
    $display("FIGURE workload_start_ns %0d", longint'(real'(measure_first) * pix_period));
    $display("FIGURE workload_end_ns %0d", longint'(real'(measure_last + LINE_GAP) * pix_period));
    if (total != longint'(LINE_PERIOD) * measure_lines)
      fail($sformatf("workload: %0d cycles for %0d lines, not %0d a line", total, measure_lines,
                     LINE_PERIOD));
    else
      note($sformatf("workload: %0d lines in %0d cycles, %0d a line", measure_lines, total, mean));
  end
  check_case_counters(zero, 0);
  workload_activity(case_config);

  // the same stream against a random host
  if (plus_int("random_phase", 0)) begin
    case_start(HOST_RANDOM, 50, 1'b1);
    case_finish(50);
    check_case_counters(zero, 0);
  end
endtask

// Peak activity over the classified lines (lines 6 on after the restart),
// from the pixels the block accepted and the configured thresholds. Every
// reported pixel is a candidate, so the records' areas bound the count.
task automatic workload_activity(input config_t word);
  longint above;
  longint candidates;
  longint total;
  expect_equal("workload: lines stored for the activity figure", stored_lines, measure_lines);
  checks++;
  if (stored_lines < 7) begin
    fail($sformatf("workload: %0d lines, none classified", stored_lines));
    return;
  end
  classified_share(word, above, candidates, total);
  $display("FIGURE low_share_pct %0.2f", 100.0 * real'(above) / real'(total));
  $display("FIGURE candidate_share_pct %0.2f", 100.0 * real'(candidates) / real'(total));
  $display("FIGURE classified_from_ns %0d", longint'(real'(stored_start_edge[6]) * pix_period));
  $display("FIGURE classified_to_ns %0d", longint'(real'(measure_last + LINE_GAP) * pix_period));
  checks++;
  if (received_area > candidates)
    fail($sformatf("workload: records hold %0d pixels, more than the %0d candidates of the classified lines",
                   received_area, candidates));
  note($sformatf("workload: %0d classified lines, %0d of %0d pixels above the low threshold, %0d candidates",
                 stored_lines - 6, above, total, candidates));
  note($sformatf("workload: %0d pixels in records", received_area));
endtask

// ---------------------------------------------------------------
// Back-pressure
// ---------------------------------------------------------------
// first marker due after the FIFO is full, -1 for none
function automatic int marker_after_full();
  for (int i = FIFO_KEEP; i < case_records; i++)
    if (is_marker(case_exp[i])) return i;
  return -1;
endfunction

// rec_tready held low while the FIFO fills and the line count wraps. The
// first 514 records stay, the marker waits while later records are dropped
// and counted, and once rec_tready rises it leaves ahead of the records of
// the lines that follow.
task automatic fifo_full_case(input string name);
  bit        ok;
  counters_t zero;
  counters_t held;
  status_t   status;
  int        marker;
  int        resume;
  int        release_line;
  longint    first_line;
  longint    dropped;
  zero = '{0, 0, 0, 0, 0};
  load_case(name, ok);
  if (!ok) return;
  marker = marker_after_full();
  checks++;
  if (marker < 0) begin
    fail($sformatf("case %s has no line wrap after its first %0d records", name, FIFO_KEEP));
    return;
  end

  // The records of completion line n leave during center line n+1, which
  // arrives with input line n+3. rec_tready rises in the middle of input
  // line wrap+4, so the records from completion line wrap+2 on are the
  // first that find room.
  release_line = line_offset(case_exp[marker]) + 4;
  resume       = marker + 1;
  while (resume < case_records && line_offset(case_exp[resume]) < release_line - 2) resume++;
  dropped = resume - FIFO_KEEP - 1;
  checks++;
  if (resume >= case_records) fail($sformatf("case %s has no record after line %0d", name, release_line - 2));

  case_start(HOST_LOW, 0, 1'b1);
  first_line = lines_started;
  for (int i = 0; i < FIFO_KEEP; i++) expect_mem[i] = case_exp[i];
  expect_mem[FIFO_KEEP] = case_exp[marker];
  for (int i = resume; i < case_records; i++) expect_mem[FIFO_KEEP + 1 + i - resume] = case_exp[i];
  expect_end = FIFO_KEEP + 1 + case_records - resume;
  expect_pos = 0;

  // full FIFO, marker waiting
  while (lines_started - first_line <= release_line && source_mode != SOURCE_IDLE) @(negedge pix_clk);
  checks++;
  if (lines_started - first_line <= release_line) begin
    fail($sformatf("case %s ended before line %0d", name, release_line));
    return;
  end
  pix_wait_until_edge(line_start_edge + 600);
  checks++;
  if (rec_tvalid !== 1'b1) fail("FIFO full: rec_tvalid low while records are held");
  expect_equal("FIFO full: records taken while rec_tready low", expect_pos, 0);
  read_counters(held, status);
  expect_equal("FIFO full: dropped_records with the marker waiting", held.dropped_records,
               saturate16(case_cnt[4] + dropped));
  expect_equal("FIFO full: counters read within the release line", lines_started - first_line, release_line + 1);

  // release in mid-stream
  set_host(HOST_RANDOM, 40);
  case_finish(40);
  note($sformatf("FIFO full: %0d records kept, marker %0d sent after them, %0d dropped, %0d records after it",
                 FIFO_KEEP, marker, dropped, case_records - resume));
  check_case_counters(zero, dropped);
endtask

task automatic test_backpressure();
  string names[$];
  get_cases("fifo,saturate,marker,marker_gap", names);
  foreach (names[i]) begin
    if (i == 0) fifo_full_case(names[i]);
    else run_case(names[i], HOST_RANDOM, 40);
  end
endtask

// ---------------------------------------------------------------
// Ring: shift path, status, precedence, refused update
// ---------------------------------------------------------------
task automatic test_ring();
  logic [127:0] first_word;
  logic [127:0] second_word;
  logic [127:0] back;
  logic [127:0] plain;
  logic         bit_out;
  status_t      status;
  status_t      captured;
  config_t      word;
  config_t      shifted;
  longint       next_start;

  // shift path after reset: zeros out, then 128 bits back in order
  first_word  = random_word();
  second_word = random_word();
  ring_claim();
  ring_exchange(first_word, back);
  ring_quiet();
  ring_release();
  checks++;
  if (back !== '0) fail($sformatf("ring after reset reads %h", back));
  ring_claim();
  ring_exchange(second_word, back);
  ring_quiet();
  ring_release();
  checks++;
  if (back !== first_word) fail($sformatf("ring shift path: wrote %h, read %h", first_word, back));
  else note("ring: 128-bit shift path, bit 0 at ring_sdo");

  // status after reset
  ring_read_status(status);
  expect_equal("status after reset: line_count", status.line_count, 0);
  expect_equal("status after reset: framing_errors", status.framing_errors, 0);
  expect_equal("status after reset: label_overflows", status.label_overflows, 0);
  expect_equal("status after reset: table_drops", status.table_drops, 0);
  expect_equal("status after reset: dropped_records", status.dropped_records, 0);
  expect_equal("status after reset: update_pending", status.update_pending, 0);
  expect_equal("status after reset: refused_updates", status.refused_updates, 0);
  expect_equal("status after reset: bist_fail", status.bist_fail, 0);
  note($sformatf("status after reset: %s", status_text(status)));

  // capture and shift together: capture wins
  plain = status;
  ring_claim();
  ring_exchange(first_word, back);
  ring_step(1'b1, 1'b1, 1'b1, 1'b0, bit_out);
  ring_exchange('0, back);
  ring_quiet();
  ring_release();
  checks++;
  if (back !== plain) fail($sformatf("capture with shift: expected status %h, got %h", plain, back));
  else note("ring: capture wins over shift");

  // update with shift: the shadow takes the ring from before the edge
  word              = config_counting(32'h0005_5A3C);
  word.gain_lo[0]   = 1'b1;
  word.tag          = 4'd6;
  word.line_base[0] = 1'b0;
  shifted           = config_t'({1'b0, word[127:1]});
  checks++;
  if (!shifted.line_load || shifted.line_base == word.line_base || shifted.bist)
    fail("ring test word does not tell the shifted word apart");
  ring_claim();
  ring_exchange(word, back);
  ring_step(1'b1, 1'b0, 1'b0, 1'b1, bit_out);
  ring_exchange('0, back);
  ring_quiet();
  ring_release();
  checks++;
  if (back !== shifted) fail($sformatf("update with shift: ring holds %h, not %h", back, shifted));
  ring_wait_closed(status);
  expect_equal("update with shift: line_count from the word before the edge", status.line_count,
               word.line_base);
  note("ring: update with shift takes the word before the edge, shift still done");

  // update with capture: the shadow takes the ring, the ring gets status
  word = config_counting(32'h0001_2345);
  ring_claim();
  ring_exchange(word, back);
  ring_step(1'b0, 1'b0, 1'b1, 1'b1, bit_out);
  ring_exchange('0, back);
  ring_quiet();
  ring_release();
  captured = status_t'(back);
  expect_equal("update with capture: captured zero field", captured.zero, 0);
  expect_equal("update with capture: captured line_count", captured.line_count, 32'h0005_5A3C);
  ring_wait_closed(status);
  expect_equal("update with capture: line_count from the shifted word", status.line_count, 32'h0001_2345);
  note("ring: update with capture takes the word before the edge, capture loads status");

  // line_load and enable: lines count on from line_base
  source_flat(3, 8'd128);
  ready_strict = 1'b1;
  source_wait_done("flat lines", 4 * LINE_PERIOD);
  pix_wait(100);
  ring_read_status(status);
  expect_equal("three lines after line_load", status.line_count, 32'h0001_2345 + 3);

  // two updates 1 us apart: the first arrives whole, the second is refused
  source_flat(-1, 8'd128);
  wait_line_start(100);
  next_start = line_start_edge + LINE_PERIOD;
  word       = config_counting(32'h00C0_FFEE);
  ring_write(word);
  ring_claim();
  for (int j = 0; j < 19; j++) ring_step(1'b1, 1'($urandom), 1'b0, 1'b0, bit_out);
  ring_step(1'b0, 1'b0, 1'b0, 1'b1, bit_out);
  ring_quiet();
  ring_release();
  refused_expect++;
  ring_read_status(status);
  checks++;
  if (edge_index >= next_start) fail("refused-update check ran past the line start");
  expect_equal("second update: update_pending while the first waits", status.update_pending, 1);
  check_refused(status, "second update 1 us after the first");
  pix_wait_until_edge(next_start + 10);
  count_base = word.line_base;
  count_ref  = lines_ended;
  check_count("first update applied at the line end");
  wait_line_start(600);
  check_count("one line later");
  source_stop();
  note("ring: second update refused and counted, first applied whole at the line end");

  // update while the pixel domain is held in reset: no port accepts a transfer while the logic
  // behind it is in reset, so each update is refused and counted and update_pending stays low
  pix_wait(100);
  pix_reset_left = 2400;
  pix_wait(20);
  ring_write(config_counting(32'h0BAD_0001));
  refused_expect++;
  ring_read_status(status);
  expect_equal("update during pixel reset: update_pending", status.update_pending, 0);
  check_refused(status, "update during pixel reset");
  ring_claim();
  ring_step(1'b0, 1'b0, 1'b0, 1'b1, bit_out);
  ring_quiet();
  ring_release();
  refused_expect++;
  checks++;
  if (pix_reset_left == 0 || pix_rst_n) fail("update during pixel reset: the reset ended before the second update");
  while (pix_reset_left > 0 || !pix_rst_n) @(negedge pix_clk);
  ring_wait_closed(status);
  expect_equal("update during pixel reset: not applied", status.line_count, 0);
  check_refused(status, "second update during pixel reset");
  apply_config(config_counting(32'h0000_7777));
  ring_read_status(status);
  expect_equal("update after pixel reset: applied", status.line_count, 32'h0000_7777);
  note("ring: updates during a pixel reset are refused and counted, the next update after it is applied");
endtask

// ---------------------------------------------------------------
// Configuration fields
// ---------------------------------------------------------------
// Fields that the model cases leave at one value are checked by what
// they must do to a case: zone_last removes the regions above it,
// the largest high threshold removes every seed but no label, the
// largest low threshold removes every candidate, enable 0 everything.
task automatic config_variant(input string name, input config_t word, input bit subset,
                              input longint overflows, input longint drops, input int lines = 0);
  counters_t counters;
  status_t   status;
  int        kept;
  int        used [];
  bit        found;
  pix_fresh();
  apply_config(word);
  ready_strict = word.enable;
  set_host(HOST_RANDOM, 80);
  expect_none();
  expect_pos       = 0;
  expect_end       = 0;
  received_count   = 0;
  expect_unordered = subset;
  lines_at_start   = lines_ended;
  framing_at_start = framing_seen;
  source_file_start();
  if (lines > 0) source_lines_then_stop(lines);
  else source_wait_done(name, stream_cycles());
  pix_wait(4 * LINE_PERIOD);
  expect_unordered = 1'b0;

  // records: the regions wholly in zones up to zone_last, completion lines in order
  kept = 0;
  used = new[received_count];
  foreach (used[i]) used[i] = 0;
  if (subset) begin
    for (int r = 0; r < case_records; r++) begin
      if (case_exp[r][35:28] <= word.zone_last) begin
        kept++;
        found = 1'b0;
        for (int i = 0; i < received_count && !found; i++) begin
          if (!used[i] && received_mem[i] === case_exp[r]) begin
            used[i] = 1;
            found   = 1'b1;
          end
        end
        checks++;
        if (!found) fail($sformatf("%s: record %h of zones up to %0d missing", name, case_exp[r], word.zone_last));
      end
    end
    for (int i = 1; i < received_count; i++) begin
      checks++;
      if (received_mem[i][63:48] < received_mem[i - 1][63:48])
        fail($sformatf("%s: record %h after %h of a later line", name, received_mem[i], received_mem[i - 1]));
    end
  end
  expect_equal({name, ": records"}, received_count, kept);

  read_counters(counters, status);
  expect_equal({name, ": label_overflows"}, counters.label_overflows, overflows);
  expect_equal({name, ": table_drops"}, counters.table_drops, drops);
  expect_equal({name, ": dropped_records"}, counters.dropped_records, 0);
  if (word.enable && lines == 0) begin
    expect_equal({name, ": line_count"}, counters.line_count, case_cnt[0]);
    expect_equal({name, ": framing_errors"}, counters.framing_errors, case_cnt[1]);
  end
  if (word.enable) begin
    expect_equal({name, ": line_count against the lines the bench sent"}, counters.line_count,
                 lines_ended - lines_at_start);
    expect_equal({name, ": framing_errors against the bench's framing"}, counters.framing_errors,
                 framing_seen - framing_at_start);
  end
  note($sformatf("%s: %0d records as required", name, kept));
endtask

task automatic test_config();
  string   names[$];
  string   zone_case;
  string   texture_case;
  string   quiet_case;
  bit      ok;
  config_t word;
  int      straddle;

  // model cases with other configurations, when given
  get_cases("", names);
  foreach (names[i]) run_case(names[i], HOST_RANDOM, 80);

  // zone_last
  zone_case = "pinholes";
  void'($value$plusargs("zone_case=%s", zone_case));
  load_case(zone_case, ok);
  if (!ok) return;
  word           = case_config;
  word.zone_last = 8'd127;
  straddle       = 0;
  for (int r = 0; r < case_records; r++)
    if (case_exp[r][47:40] <= word.zone_last && case_exp[r][35:28] > word.zone_last) straddle++;
  checks++;
  if (straddle != 0) fail($sformatf("case %s has %0d regions across zone 127", zone_case, straddle));
  config_variant({zone_case, " with zone_last 127"}, word, 1'b1, case_cnt[2], case_cnt[3]);

  // thresholds
  texture_case = "textures";
  void'($value$plusargs("texture_case=%s", texture_case));
  load_case(texture_case, ok);
  if (!ok) return;
  word         = case_config;
  word.gain_hi = 8'hFF;
  word.off_hi  = 12'hFFF;
  config_variant({texture_case, " with the largest high threshold"}, word, 1'b0, case_cnt[2], case_cnt[3]);
  word         = case_config;
  word.gain_lo = 8'hFF;
  word.off_lo  = 12'hFFF;
  config_variant({texture_case, " with the largest low threshold, 12 lines"}, word, 1'b0, 0, 0, 12);

  // enable 0
  quiet_case = "pinholes";
  void'($value$plusargs("disable_case=%s", quiet_case));
  load_case(quiet_case, ok);
  if (!ok) return;
  checks++;
  if (case_records == 0) fail($sformatf("case %s has no record to suppress", quiet_case));
  word        = case_config;
  word.enable = 1'b0;
  config_variant({quiet_case, " with enable 0, 12 lines"}, word, 1'b0, 0, 0, 12);
endtask

// ---------------------------------------------------------------
// Memory BIST
// ---------------------------------------------------------------
// The group order is not visible at the ports; the netlist BIST
// script checks it. A planted macro fault needs a changed macro model,
// so that script covers the fail bits too.

// March C- makes ten accesses to each of the deepest macro's 512 words,
// for each of two backgrounds and in each of the seven groups
localparam longint BIST_ACCESSES = 7 * 2 * 10 * 512;
localparam longint BIST_SLACK    = 400;

task automatic test_bist();
  string       names[$];
  bit          ok;
  status_t     status;
  counters_t   held;
  counters_t   after;
  longint      cycles;
  int          marker;
  logic [63:0] first_out [3];
  logic [31:0] range_base;
  real         bist_from;
  real         bist_cycles;
  get_cases("fifo,pinholes", names);

  // no pixel traffic: starts at once
  apply_config(config_bist(4'd5, 1'b0));
  bist_from = update_time;
  ring_read_status(status);
  expect_equal("BIST without traffic: bist_done while running", status.bist_done, 0);
  expect_equal("BIST without traffic: bist_tag while running", status.bist_tag, 5);

  // beats offered during BIST are taken; a second bist request is ignored
  source_flat(2, 8'd90);
  apply_config(config_bist(4'd7, 1'b0));
  wait_bist_done(4'd5, 4000, status, cycles, 5);
  expect_equal("BIST without traffic: bist_fail", status.bist_fail, 0);

  // Activity window of the run, from the update edge to the capture that
  // shows done. It starts before the run by the configuration crossing and
  // ends after it by the status crossing and the poll interval, which with
  // the idle cycles between groups come to at most BIST_SLACK cycles.
  bist_cycles = (status_time - bist_from) / pix_period;
  $display("FIGURE bist_from_ns %0d", longint'(bist_from));
  $display("FIGURE bist_to_ns %0d", longint'(status_time));
  checks++;
  if (bist_cycles < real'(BIST_ACCESSES) || bist_cycles > real'(BIST_ACCESSES + BIST_SLACK))
    fail($sformatf("BIST tag 5 took %0.0f cycles from update to done, not %0d to %0d", bist_cycles,
                   BIST_ACCESSES, BIST_ACCESSES + BIST_SLACK));
  note($sformatf("BIST tag 5 done %0.0f cycles after its update, no fail bit", bist_cycles));
  source_stop();
  pix_wait(4000);
  ring_read_status(status);
  expect_equal("bist during BIST ignored: bist_done", status.bist_done, 1);
  expect_equal("bist during BIST ignored: bist_tag", status.bist_tag, 5);

  // rec_tready low with records offered and the wrap marker waiting at the
  // full FIFO: BIST discards the FIFO and keeps the marker waiting
  load_case(names[0], ok);
  if (!ok) return;
  marker = marker_after_full();
  checks++;
  if (marker < 0) begin
    fail($sformatf("case %s has no line wrap after its first %0d records", names[0], FIFO_KEEP));
    return;
  end
  first_out  = '{case_exp[0], case_exp[1], case_exp[marker]};
  range_base = {case_exp[marker][27:24], case_exp[marker][47:36], 16'd0};
  case_start(HOST_LOW, 0, 1'b1);
  source_wait_done(names[0], stream_cycles());
  pix_wait(LINE_PERIOD);
  checks++;
  if (rec_tvalid !== 1'b1) fail("BIST hold: no record offered before BIST");
  read_counters(held, status);
  expect_equal("BIST hold: dropped_records with the marker waiting", held.dropped_records,
               saturate16(case_cnt[4] + case_records - FIFO_KEEP - 1));
  ready_strict = 1'b0;
  apply_config(config_bist(4'd9, 1'b1));
  wait_bist_done(4'd9, 600, status, cycles);
  expect_equal("BIST with records held: bist_fail", status.bist_fail, 0);
  read_counters(after, status);
  expect_equal("BIST with records held: FIFO records discarded and counted", after.dropped_records,
               saturate16(held.dropped_records + FIFO_KEEP - 2));
  checks++;
  if (rec_tvalid !== 1'b1) fail("BIST hold: offered record gone after BIST");

  // The pipeline restarts after BIST. A second case runs from line 0 in the
  // marker's range of 65,536 lines, so that no further marker is due, and
  // its records queue behind the marker.
  load_case(names[names.size() - 1], ok);
  if (!ok) return;
  case_start(HOST_LOW, 0, 1'b0, range_base);
  foreach (first_out[i]) expect_mem[i] = first_out[i];
  for (int i = 0; i < case_records; i++) expect_mem[3 + i] = case_exp[i];
  expect_end = 3 + case_records;
  expect_pos = 0;
  source_wait_done(case_name, stream_cycles());
  pix_wait(LINE_PERIOD);
  set_host(HOST_RANDOM, 70);
  wait_records("records held through BIST, the marker and the next case", drain_cycles(expect_end, 70));
  note($sformatf("BIST with rec_tready low: the output buffer's two records, the marker and %0d records of %s",
                 case_records, case_name));
  check_case_counters(after, 0);

  // repeated BIST during traffic returns the new tag
  if (plus_int("bist_traffic", 0)) begin
    source_flat(-1, 8'd128);
    ready_strict = 1'b0;
    wait_line_start(500);
    ring_write(config_bist(4'd12, 1'b1));
    wait_bist_done(4'd12, 600, status, cycles);
    expect_equal("BIST during traffic: bist_fail", status.bist_fail, 0);
    source_stop();
    note($sformatf("BIST tag 12 during traffic done after about %0d cycles", cycles));
  end
endtask

// ---------------------------------------------------------------
// Minimum-length resets of each domain in traffic
// ---------------------------------------------------------------
bit ring_activity_on;

task automatic ring_random_activity();
  logic bit_out;
  while (ring_activity_on) begin
    ring_claim();
    case ($urandom_range(2))
      0: ring_step(1'b0, 1'b0, 1'b1, 1'b0, bit_out);
      1: repeat (1 + $urandom_range(150)) ring_step(1'b1, 1'($urandom), 1'b0, 1'b0, bit_out);
      default: ring_step(1'b0, 1'b0, 1'b0, 1'b0, bit_out);
    endcase
    ring_quiet();
    ring_release();
    ring_wait($urandom_range(10));
  end
endtask

// One reset of 4 cycles (kind 0 pixel, 1 ring, 2 both) at a random point
// of a case, with ring traffic and, if asked, a BIST run in progress.
// A ring reset alone must leave the case untouched. After a pixel reset
// the held beat is taken, the counters are clear, the case from its start
// gives no record in the reset configuration, and a configuration write
// without any further reset brings the model's records back.
task automatic reset_round(input int kind, input bit with_bist, input string where);
  counters_t    zero;
  logic [127:0] word_in;
  logic [127:0] word_out;
  int           ready_pct;
  zero      = '{0, 0, 0, 0, 0};
  ready_pct = 30 + $urandom_range(70);
  case_start(HOST_RANDOM, ready_pct, 1'b1);
  ring_activity_on = 1'b1;
  fork
    ring_random_activity();
  join_none
  pix_wait(LINE_PERIOD + $urandom_range(case_beats * 3 / 4));
  if (with_bist && kind != 1) begin
    expect_free();
    ready_strict = 1'b0;
    ring_write(config_bist(4'($urandom), 1'b1));
    pix_wait($urandom_range(2 * LINE_PERIOD));
  end
  ring_activity_on = 1'b0;
  word_in          = random_word();

  if (kind == 1) begin
    ring_reset(4, 1'b1, word_in, word_out);
    check_ring_after_reset(word_in, word_out, where);
    case_finish(ready_pct);
    check_case_counters(zero, 0);
  end else begin
    expect_none();
    ready_strict = 1'b0;
    source_pause = 1'b1;
    if (kind == 0) begin
      pix_reset(4);
    end else begin
      fork
        begin
          pix_wait($urandom_range(5));
          pix_reset(4);
        end
        ring_reset(4, 1'b1, word_in, word_out);
      join
    end
    check_first_access(where);
    if (kind == 2) check_ring_after_reset(word_in, word_out, where);
    check_pixel_counters_clear(where);

    // reset configuration: enable 0
    source_pause = 1'b0;
    source_file_start();
    source_lines_then_stop(11);
    pix_wait(LINE_PERIOD / 2);
    note($sformatf("%s: no record from 11 case lines in the reset configuration", where));

    // no further reset before the case runs again
    case_start(HOST_RANDOM, ready_pct, 1'b0);
    case_finish(ready_pct);
    check_case_counters(zero, 0);
  end
  note(where);
endtask

task automatic test_reset_domains();
  string names[$];
  bit    ok;
  get_cases("pinholes", names);
  load_case(names[0], ok);
  if (!ok) return;
  reset_round(1, 1'b0, "minimum ring reset in traffic");
  reset_round(0, 1'b0, "minimum pixel reset in traffic");
  reset_round(2, 1'b1, "minimum joint reset in traffic and BIST");
endtask

// ---------------------------------------------------------------
// Resets across configuration transfers
// ---------------------------------------------------------------
task automatic test_reset_transfer();
  int           trials;
  int           deltas[$];
  logic [127:0] back;
  logic [127:0] word_out;
  logic         bit_out;
  status_t      status;
  real          update_time;
  real          start_time;
  longint       next_start;
  longint       end_edge;
  bit           applied;

  // pixel reset at every pixel cycle of a transfer, no line in progress
  trials = plus_int("pix_offsets", 36);
  for (int k = 0; k < trials; k++) begin
    ring_claim();
    @(negedge ring_clk);
    update_time = $realtime + 129.5 * ring_period;
    fork
      begin
        ring_exchange(config_counting(32'd1000 + k), back);
        ring_step(1'b0, 1'b0, 1'b0, 1'b1, bit_out);
        ring_quiet();
      end
      begin
        start_time = update_time + real'(k - 1) * pix_period;
        if (start_time > $realtime) #(start_time - $realtime);
        pix_reset(4);
      end
    join
    ring_release();
    ring_wait_closed(status);
    expect_equal($sformatf("pixel reset %0d cycles after update: line_count", k), status.line_count, 0);
    check_refused(status, "pixel reset in transfer");
    apply_config_status(config_counting(32'd5000 + k), status);
    expect_equal($sformatf("pixel reset %0d cycles after update: next update", k), status.line_count,
                 5000 + k);
  end
  note($sformatf("pixel reset at %0d offsets across a transfer: reset configuration kept, next update applied",
                 trials));

  // ring reset before and after the line end that takes the update
  deltas = '{-400, -150, -100, -60, 60, 100, 150, 200, 250, 300, 400, 600};
  apply_config(config_counting(32'd0));
  count_base = 0;
  count_ref  = lines_ended;
  source_flat(-1, 8'd128);
  ready_strict = 1'b1;
  foreach (deltas[i]) begin
    wait_line_start(300);
    end_edge   = line_start_edge + LINE_BEATS - 1;
    next_start = line_start_edge + LINE_PERIOD;
    ring_write(config_counting(32'd20000 + 100 * i));
    pix_wait_until_edge(end_edge + deltas[i] / 8 - 8);
    @(negedge pix_clk);
    start_time = $realtime + real'(end_edge - edge_index) * pix_period + pix_period / 2.0 + deltas[i];
    if (start_time > $realtime) #(start_time - $realtime);
    $display("ring_rst_n low at %0.3f ns, line end taken at edge %0d (%0.3f ns)", $realtime, end_edge,
             start_time - deltas[i]);
    ring_reset_now(4);
    applied = (deltas[i] > 0);
    pix_wait_until_edge(next_start + 10);
    if (applied) begin
      count_base = 20000 + 100 * i;
      count_ref  = lines_ended;
    end
    check_count($sformatf("ring reset %0d ns from the line end, applied %0d", deltas[i], applied));
  end
  note("ring reset in each phase of a transfer: abandoned before the line end, kept after");

  // ring reset after one and after two updates
  ring_reset(4, 1'b0, '0, word_out);
  write_at_line(32'd30000);
  wait_line_start(900);
  ring_reset(4, 1'b0, '0, word_out);
  wait_line_start(900);
  check_count("ring reset after one update");
  write_at_line(32'd31000);
  write_at_line(32'd32000);
  wait_line_start(900);
  ring_reset(4, 1'b0, '0, word_out);
  wait_line_start(900);
  wait_line_start(900);
  check_count("ring reset after two updates");
  source_stop();
  note("ring reset after one and two updates: pixel domain keeps its configuration");

  // pixel reset after one and after two updates
  pix_wait(LINE_PERIOD);
  ready_strict = 1'b0;
  apply_config(config_counting(32'd40000));
  pix_reset(4);
  check_pixel_counters_clear("pixel reset after one update");
  ring_wait(60);
  check_pixel_counters_clear("pixel reset after one update, later");
  apply_config(config_counting(32'd41000));
  apply_config(config_counting(32'd42000));
  ring_read_status(status);
  expect_equal("second of two updates applied", status.line_count, 42000);
  pix_reset(4);
  check_pixel_counters_clear("pixel reset after two updates");
  ring_wait(60);
  check_pixel_counters_clear("pixel reset after two updates, later");
  note("pixel reset after one and two updates: reset configuration until the next update");
endtask

// ---------------------------------------------------------------
// More rounds from other random states
// ---------------------------------------------------------------
task automatic test_reset_min();
  string names[$];
  bit    ok;
  int    kind;
  int    rounds;
  get_cases("pinholes", names);
  load_case(names[0], ok);
  if (!ok) return;
  rounds = plus_int("rounds", 3);
  for (int round = 0; round < rounds; round++) begin
    kind = (seed + round) % 3;
    reset_round(kind, 1'($urandom), $sformatf("random reset round %0d kind %0d", round, kind));
  end
endtask
