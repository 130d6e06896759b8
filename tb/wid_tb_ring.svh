// ---------------------------------------------------------------
// wid_tb_ring.svh: ring transactions, configuration and status
// ---------------------------------------------------------------

// ===============================================================
// Configuration word
// ===============================================================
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

function automatic config_t config_counting(input logic [31:0] base);
  config_t word;
  word           = config_default();
  word.enable    = 1'b1;
  word.line_load = 1'b1;
  word.line_base = base;
  return word;
endfunction

function automatic config_t config_bist(input logic [3:0] tag, input bit enable);
  config_t word;
  word        = config_default();
  word.enable = enable;
  word.bist   = 1'b1;
  word.tag    = tag;
  return word;
endfunction

function automatic string status_text(input status_t status);
  string text_bist;
  string text_counts;
  text_bist   = $sformatf("done %0d tag %0d fail %03h pending %0d refused %0d", status.bist_done,
                          status.bist_tag, status.bist_fail, status.update_pending, status.refused_updates);
  text_counts = $sformatf("lines %0d framing %0d overflows %0d table_drops %0d dropped %0d",
                          status.line_count, status.framing_errors, status.label_overflows,
                          status.table_drops, status.dropped_records);
  return {text_bist, " ", text_counts};
endfunction

// ===============================================================
// Ring cycles
// ===============================================================
task automatic ring_claim();
  while (ring_busy) @(negedge ring_clk);
  ring_busy = 1'b1;
endtask

task automatic ring_release();
  ring_busy = 1'b0;
endtask

// drive one cycle's controls at the falling edge; sdo is bit 0 before the next rising edge
task automatic ring_step(input bit shift, input bit sdi, input bit capture, input bit update,
                         output logic sdo);
  @(negedge ring_clk);
  sdo          = ring_sdo;
  ring_shift   = shift;
  ring_sdi     = sdi;
  ring_capture = capture;
  ring_update  = update;
endtask

task automatic ring_quiet();
  @(negedge ring_clk);
  ring_shift   = 1'b0;
  ring_sdi     = 1'b0;
  ring_capture = 1'b0;
  ring_update  = 1'b0;
endtask

task automatic ring_wait(input int cycles);
  repeat (cycles) @(negedge ring_clk);
endtask

// 128 shifts: word_in enters bit 0 first, word_out is the old content
task automatic ring_exchange(input logic [127:0] word_in, output logic [127:0] word_out);
  logic bit_out;
  for (int j = 0; j < 128; j++) begin
    ring_step(1'b1, word_in[j], 1'b0, 1'b0, bit_out);
    word_out[j] = bit_out;
  end
endtask

// LOW_BITS covers bist_done to line_count, enough for polling
localparam int LOW_BITS = 58;

// rising ring_clk edges of the last status capture and the last update
real status_time;
real update_time;

task automatic ring_read_status(output status_t status, input int bits = 128);
  logic [127:0] word;
  logic         bit_out;
  ring_claim();
  ring_step(1'b0, 1'b0, 1'b1, 1'b0, bit_out);
  status_time = $realtime + ring_period / 2.0;
  word = '0;
  for (int j = 0; j < bits; j++) begin
    ring_step(1'b1, 1'b0, 1'b0, 1'b0, bit_out);
    word[j] = bit_out;
  end
  ring_quiet();
  ring_release();
  status = status_t'(word);
  checks++;
  if (bits == 128 && status.zero !== 6'd0) fail($sformatf("status bits 127:122 are %b", status.zero));
  if ($isunknown(word)) fail($sformatf("status word has unknown bits: %h", word));
endtask

task automatic ring_write(input logic [127:0] word);
  logic [127:0] old;
  logic         bit_out;
  ring_claim();
  ring_exchange(word, old);
  ring_step(1'b0, 1'b0, 1'b0, 1'b1, bit_out);
  update_time = $realtime + ring_period / 2.0;
  ring_quiet();
  ring_release();
endtask

// poll until the configuration transfer has closed
task automatic ring_wait_closed(output status_t status, input int polls = 8);
  ring_wait(20);
  for (int i = 0; i < polls; i++) begin
    ring_read_status(status, LOW_BITS);
    if (!status.update_pending) return;
  end
  fail($sformatf("update_pending still high after %0d status reads", polls));
endtask

task automatic check_refused(input status_t status, input string where);
  expect_equal({where, ": refused_updates"}, status.refused_updates, refused_expect);
endtask

// write, update and wait until the pixel domain has taken it
task automatic apply_config(input config_t word);
  status_t status;
  apply_config_status(word, status);
endtask

task automatic apply_config_status(input config_t word, output status_t status);
  ring_write(word);
  ring_wait_closed(status);
  check_refused(status, "configuration write");
endtask

// ===============================================================
// Ring reset
// ===============================================================
// Low from a falling edge for the given number of rising edges. The ring
// takes accesses from the third rising edge after the release, so with
// shift_in set the first shift is driven for exactly that edge.
task automatic ring_reset(input int cycles, input bit shift_in, input logic [127:0] word_in,
                          output logic [127:0] word_out);
  ring_claim();
  @(negedge ring_clk);
  ring_reset_assert();
  repeat (cycles) @(posedge ring_clk);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  word_out   = '0;
  if (shift_in) begin
    ring_wait(1);
    ring_exchange(word_in, word_out);
    ring_quiet();
  end
  ring_release();
endtask

task automatic ring_reset_assert();
  ring_rst_n       = 1'b0;
  ring_assert_time = $realtime;
  ring_shift       = 1'b0;
  ring_sdi         = 1'b0;
  ring_capture     = 1'b0;
  ring_update      = 1'b0;
  refused_expect   = 0;
endtask

// assert at once (off the ring clock) and release after cycles rising edges
task automatic ring_reset_now(input int cycles);
  ring_claim();
  ring_reset_assert();
  repeat (cycles) @(posedge ring_clk);
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  ring_release();
endtask

// after a ring reset the shift register reads zero, and what went in
// from the first usable cycle on comes back whole
task automatic check_ring_after_reset(input logic [127:0] word_in, input logic [127:0] word_out,
                                      input string where);
  logic [127:0] back;
  status_t      status;
  checks++;
  if (word_out !== '0) fail($sformatf("%s: ring after reset reads %h, not zero", where, word_out));
  ring_claim();
  ring_exchange('0, back);
  ring_quiet();
  ring_release();
  checks++;
  if (back !== word_in)
    fail($sformatf("%s: word shifted in from the third edge after reset: expected %h, got %h", where,
                   word_in, back));
  ring_read_status(status);
  expect_equal({where, ": refused_updates after ring reset"}, status.refused_updates, 0);
  expect_equal({where, ": update_pending after ring reset"}, status.update_pending, 0);
  note($sformatf("%s: ring cleared, shift from the third edge kept, counters clear", where));
endtask
