// ---------------------------------------------------------------
// wid_tb_pixel.svh: resets, beat sources and case files
// ---------------------------------------------------------------

// ===============================================================
// Resets and waits
// ===============================================================
task automatic pix_wait(input longint cycles);
  repeat (cycles) @(negedge pix_clk);
endtask

task automatic pix_wait_until_edge(input longint target);
  while (edge_index < target) @(negedge pix_clk);
endtask

// low for the given number of rising edges, returns after the release
task automatic pix_reset(input int cycles);
  pix_reset_left = cycles;
  @(negedge pix_clk);
  while (pix_reset_left > 0 || !pix_rst_n) @(negedge pix_clk);
endtask

task automatic power_up();
  #1;
  ring_reset_assert();
  pix_reset_left = 10;
  repeat (6) @(posedge ring_clk);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  while (pix_reset_left > 0 || !pix_rst_n) @(negedge pix_clk);
  pix_wait(10);
endtask

// ===============================================================
// Record expectations
// ===============================================================
task automatic expect_none();
  expect_any       = 1'b0;
  expect_unordered = 1'b0;
  expect_end       = expect_pos;
endtask

task automatic expect_free();
  expect_any = 1'b1;
endtask

task automatic set_host(input host_e mode, input int ready_pct = 100);
  host_mode      = mode;
  host_ready_pct = ready_pct;
endtask

// wait until every expected record has arrived, then a little longer for extras
task automatic wait_records(input string where, input longint max_cycles);
  longint start;
  start = edge_index;
  while (expect_pos < expect_end && edge_index - start < max_cycles) @(negedge pix_clk);
  checks++;
  if (expect_pos < expect_end)
    fail($sformatf("%s: %0d of %0d records arrived; next expected %h", where, expect_pos, expect_end,
                   expect_mem[expect_pos]));
  pix_wait(400);
endtask

// ===============================================================
// Beat sources
// ===============================================================
// flat lines stop at a line boundary, so that no line stays open
task automatic source_stop();
  longint start;
  start = edge_index;
  while ((offer_held || (source_mode == SOURCE_FLAT && flat_beat != 0)) && edge_index - start < 3 * LINE_PERIOD)
    @(negedge pix_clk);
  source_mode = SOURCE_IDLE;
endtask

task automatic source_file_start();
  source_pos  = 0;
  source_len  = case_beats;
  source_mode = SOURCE_FILE;
endtask

task automatic source_flat(input int lines, input logic [7:0] value);
  flat_lines  = lines;
  flat_beat   = 0;
  flat_gap    = 0;
  flat_value  = value;
  source_mode = SOURCE_FLAT;
endtask

// go on for the given number of line starts, then stop before the next one
task automatic source_lines_then_stop(input int lines);
  longint first;
  longint start;
  first = lines_started;
  start = edge_index;
  while (source_mode != SOURCE_IDLE && edge_index - start < 2 * longint'(lines + 2) * LINE_PERIOD) begin
    @(negedge pix_clk);
    if (lines_started - first >= lines && !offer_held && source_mode == SOURCE_FILE &&
        source_pos < source_len && beat_mem[source_pos][17] && beat_mem[source_pos][18])
      break;
  end
  checks++;
  if (lines_started - first < lines)
    fail($sformatf("source: %0d of %0d lines sent", lines_started - first, lines));
  source_mode = SOURCE_IDLE;
endtask

task automatic source_wait_done(input string where, input longint max_cycles);
  longint start;
  start = edge_index;
  while (source_mode != SOURCE_IDLE && edge_index - start < max_cycles) @(negedge pix_clk);
  checks++;
  if (source_mode != SOURCE_IDLE)
    fail($sformatf("%s: source stalled at entry %0d of %0d", where, source_pos, source_len));
  source_mode = SOURCE_IDLE;
endtask

// wait for the next accepted line start, then the given number of edges
task automatic wait_line_start(input longint after);
  longint seen;
  longint start;
  seen  = lines_started;
  start = edge_index;
  while (lines_started == seen && edge_index - start < 3 * LINE_PERIOD) @(negedge pix_clk);
  if (lines_started == seen) fail("no line start within three line periods");
  pix_wait_until_edge(line_start_edge + after);
endtask

// ===============================================================
// Case files
// ===============================================================
logic [63:0]  case_exp [EXPECT_MAX];
logic [31:0]  case_cnt [5];
logic [127:0] case_cfg_mem [1];
int           case_beats;
int           case_lines;
int           case_records;
config_t      case_config;
string        case_name;

function automatic bit file_exists(input string path);
  int fd;
  fd = $fopen(path, "r");
  if (fd == 0) return 1'b0;
  $fclose(fd);
  return 1'b1;
endfunction

task automatic load_case(input string name, output bit ok);
  string base;
  string suffixes [4];
  ok        = 1'b1;
  base      = {"tests/cases/", name};
  case_name = name;
  suffixes  = '{".cfg", ".beats", ".exp", ".cnt"};
  foreach (suffixes[i]) begin
    if (!file_exists({base, suffixes[i]})) begin
      fail($sformatf("case file %s%s is missing", base, suffixes[i]));
      ok = 1'b0;
    end
  end
  if (!ok) return;

  // beats
  for (int i = 0; i < BEAT_MAX; i++) beat_mem[i] = 20'h10000;
  $readmemh({base, ".beats"}, beat_mem);
  case_beats = 0;
  case_lines = 0;
  while (case_beats < BEAT_MAX && beat_mem[case_beats][16] !== 1'b1) begin
    if (beat_mem[case_beats][17] && beat_mem[case_beats][18]) case_lines++;
    case_beats++;
  end

  // records
  for (int i = 0; i < EXPECT_MAX; i++) case_exp[i] = EXPECT_END;
  $readmemh({base, ".exp"}, case_exp);
  case_records = 0;
  while (case_records < EXPECT_MAX && case_exp[case_records] !== EXPECT_END) case_records++;

  // counters and configuration
  foreach (case_cnt[i]) case_cnt[i] = 32'hDEAD_BEEF;
  case_cfg_mem[0] = {4{32'hDEAD_BEEF}};
  $readmemh({base, ".cnt"}, case_cnt);
  $readmemh({base, ".cfg"}, case_cfg_mem);
  case_config = config_t'(case_cfg_mem[0]);
  if (case_beats == 0 || case_cnt[4] === 32'hDEAD_BEEF || case_cfg_mem[0] === {4{32'hDEAD_BEEF}}) begin
    fail($sformatf("case %s: empty or short case files", name));
    ok = 1'b0;
  end
  $display("CASE %s: %0d entries, %0d lines, %0d records, enable %0d, expected counters %0d %0d %0d %0d %0d",
           name, case_beats, case_lines, case_records, case_config.enable, case_cnt[0], case_cnt[1],
           case_cnt[2], case_cnt[3], case_cnt[4]);
endtask

function automatic bit is_marker(input logic [63:0] record);
  return record[23:9] == 15'd0;
endfunction

// line number of the case's first line, from its own configuration
function automatic longint case_own_base();
  return case_config.line_load ? longint'(case_config.line_base) : 0;
endfunction

// completion line of a record, counted from the case's first line
function automatic int line_offset(input logic [63:0] record);
  logic [15:0] offset;
  offset = record[63:48] - 16'(case_own_base());
  return int'(offset);
endfunction

function automatic longint saturate16(input longint value);
  return (value > 65535) ? 65535 : value;
endfunction

task automatic expect_case_records();
  for (int i = 0; i < case_records; i++) expect_mem[i] = case_exp[i];
  expect_pos       = 0;
  expect_end       = case_records;
  expect_any       = 1'b0;
  expect_unordered = 1'b0;
endtask

// longest time the stream may take, and the drain after it
function automatic longint stream_cycles();
  return 2 * longint'(case_beats) + 20 * LINE_PERIOD;
endfunction

function automatic longint drain_cycles(input int records, input int ready_pct);
  return 4 * LINE_PERIOD + longint'(records) * 100 / ((ready_pct < 1) ? 1 : ready_pct) + 1000;
endfunction

// ===============================================================
// Case runs
// ===============================================================
typedef struct {
  longint line_count;
  longint framing_errors;
  longint label_overflows;
  longint table_drops;
  longint dropped_records;
} counters_t;

longint lines_at_start;
longint framing_at_start;
longint case_line_base;
bit     case_enabled;

task automatic pix_fresh();
  source_stop();
  expect_none();
  ready_strict = 1'b0;
  pix_reset(8);
  pix_wait(8);
endtask

// configure, stream and drain one case. Without fresh the counters and
// line numbers continue, so the case's configuration gets line_load with
// base; the records' line fields then still match when base agrees with
// the case's own in bits 15:0.
task automatic case_start(input host_e host, input int ready_pct, input bit fresh,
                          input logic [31:0] base = '0);
  config_t word;
  if (fresh) pix_fresh();
  word = case_config;
  if (!fresh) begin
    word.line_load = 1'b1;
    word.line_base = base;
  end
  expect_none();
  apply_config(word);
  ready_strict     = word.enable;
  case_enabled     = word.enable;
  case_line_base   = word.line_load ? longint'(word.line_base) : 0;
  lines_at_start   = lines_ended;
  framing_at_start = framing_seen;
  set_host(host, ready_pct);
  expect_case_records();
  source_file_start();
endtask

task automatic case_finish(input int ready_pct);
  source_wait_done(case_name, stream_cycles());
  wait_records(case_name, drain_cycles(case_records, ready_pct));
endtask

task automatic read_counters(output counters_t counters, output status_t status);
  ring_wait(40);
  ring_read_status(status);
  counters.line_count      = status.line_count;
  counters.framing_errors  = status.framing_errors;
  counters.label_overflows = status.label_overflows;
  counters.table_drops     = status.table_drops;
  counters.dropped_records = status.dropped_records;
endtask

// counters against the model, on top of what was counted before the case
task automatic check_case_counters(input counters_t prior, input longint dropped_extra);
  counters_t after;
  status_t   status;
  string     where;
  read_counters(after, status);
  where = {"case ", case_name};
  expect_equal({where, ": line_count"}, after.line_count,
               (longint'(case_cnt[0]) - case_own_base() + case_line_base) & 64'hFFFF_FFFF);
  expect_equal({where, ": framing_errors"}, after.framing_errors,
               saturate16(prior.framing_errors + case_cnt[1]));
  expect_equal({where, ": label_overflows"}, after.label_overflows,
               saturate16(prior.label_overflows + case_cnt[2]));
  expect_equal({where, ": table_drops"}, after.table_drops, saturate16(prior.table_drops + case_cnt[3]));
  expect_equal({where, ": dropped_records"}, after.dropped_records,
               saturate16(prior.dropped_records + case_cnt[4] + dropped_extra));
  if (case_enabled) begin
    expect_equal({where, ": line_count against the lines the bench sent"}, after.line_count,
                 case_line_base + lines_ended - lines_at_start);
    expect_equal({where, ": framing_errors against the bench's framing"}, after.framing_errors,
                 saturate16(prior.framing_errors + framing_seen - framing_at_start));
  end
  note($sformatf("%s: %0d records matched, counters %0d %0d %0d %0d %0d", where, expect_pos,
                 after.line_count, after.framing_errors, after.label_overflows, after.table_drops,
                 after.dropped_records));
endtask

task automatic run_case(input string name, input host_e host, input int ready_pct);
  bit        ok;
  counters_t zero;
  zero = '{0, 0, 0, 0, 0};
  load_case(name, ok);
  if (!ok) return;
  case_start(host, ready_pct, 1'b1);
  case_finish(ready_pct);
  check_case_counters(zero, 0);
endtask
