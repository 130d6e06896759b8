// ---------------------------------------------------------------
// tb_scan_shift.sv: shift a pattern through every scan chain
// ---------------------------------------------------------------
`timescale 1ns/1ps

module tb_scan_shift;

  // ===============================================================
  // Sizes
  // ===============================================================
  localparam int  CHAINS     = 8;
  localparam int  RING_CHAIN = 7;
  localparam int  WINDOW     = 32;
  localparam int  HISTORY    = 1 << 16;
  localparam real PERIOD     = 40.0;

  // ===============================================================
  // Ports
  // ===============================================================
  logic        pix_clk      = 1'b0;
  logic        ring_clk     = 1'b0;
  logic        pix_rst_n    = 1'b1;
  logic        ring_rst_n   = 1'b1;
  logic        scan_en      = 1'b1;
  logic        test_mode    = 1'b1;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;
  wire         pix_tready;
  wire  [63:0] rec_tdata;
  wire         rec_tvalid;
  wire         ring_sdo;

  hurghada_wid dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .pix_tdata    (16'h0000),
    .pix_tvalid   (1'b0),
    .pix_tuser    (1'b0),
    .pix_tlast    (1'b0),
    .pix_tready   (pix_tready),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (1'b0),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_sdi     (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_sdo     (ring_sdo),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===============================================================
  // Per-chain state
  // ===============================================================
  // The pattern is kept per chain and indexed by that chain's own shift
  // count, so a chain whose clock is stopped simply does not advance.
  bit   [HISTORY-1:0] pattern [CHAINS];
  int                 shifts  [CHAINS];
  int                 length  [CHAINS];
  int                 checked [CHAINS];
  int                 broken  [CHAINS];
  logic [WINDOW-1:0]  window  [CHAINS];
  logic               held    [CHAINS];
  bit                 holding [CHAINS];
  int                 traced  [CHAINS];
  logic [15:0]        lfsr    [CHAINS];
  int                 errors;
  int                 length_bound;

  function automatic bit next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // find the delay at which the last WINDOW outputs equal the pattern
  function automatic int find_length(input int chain);
    int now;
    int found;
    bit same;
    now   = shifts[chain];
    found = 0;
    for (int delay = 1; found == 0 && delay <= now - WINDOW + 1 && delay <= length_bound; delay++) begin
      same = 1'b1;
      for (int k = 0; k < WINDOW; k++) begin
        if (window[chain][k] !== logic'(pattern[chain][now - k - delay])) same = 1'b0;
      end
      if (same) found = delay;
    end
    return found;
  endfunction

  // one shift of a chain: judge the output, then offer the next input
  task automatic shift_chain(input int chain, input logic out);
    int now;
    now = shifts[chain];
    window[chain] = {window[chain][WINDOW-2:0], out};

    if (length[chain] == 0 && now >= WINDOW) begin
      length[chain] = find_length(chain);
    end else if (length[chain] > 0) begin
      if (out !== logic'(pattern[chain][now - length[chain]])) begin
        broken[chain]++;
        if (broken[chain] <= 3) $display("scan: chain %0d shift %0d: out %b, expected %b", chain, now, out,
                                         pattern[chain][now - length[chain]]);
      end else begin
        checked[chain]++;
      end
    end

    pattern[chain][now] = next_bit(chain);
    scan_in[chain]      = pattern[chain][now];
    shifts[chain]++;
  endtask

  // ===============================================================
  // Shift cycles
  // ===============================================================
  // One tester cycle: sample, drive, then a rising edge on the chosen
  // clocks at a quarter period. Chains on a stopped clock must hold
  // their output.
  task automatic cycle(input bit pix_on, input bit ring_on);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit on;
      on = (chain == RING_CHAIN) ? ring_on : pix_on;
      if (on) begin
        shift_chain(chain, scan_out[chain]);
        holding[chain] = 1'b0;
      end else begin
        if (holding[chain] && scan_out[chain] !== held[chain]) begin
          errors++;
          $display("scan: chain %0d moved while its clock was stopped", chain);
        end
        held[chain]    = scan_out[chain];
        holding[chain] = 1'b1;
      end
    end
    #(PERIOD / 4);
    pix_clk  = pix_on;
    ring_clk = ring_on;
    #(PERIOD / 2);
    pix_clk  = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD / 4);
  endtask

  // shift until every clocked chain has passed a window intact (whole: its
  // whole length and a window more), or the bound is reached
  function automatic int need(input int chain, input bit whole);
    return whole ? length[chain] + WINDOW : WINDOW;
  endfunction

  task automatic run_phase(input string name, input bit pix_on, input bit ring_on, input bit whole, input int limit);
    int start [CHAINS];
    int cycles;
    bit done;
    for (int chain = 0; chain < CHAINS; chain++) start[chain] = checked[chain];
    cycles = 0;
    done   = 1'b0;
    while (!done && cycles < limit) begin
      cycle(pix_on, ring_on);
      cycles++;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit on;
        on = (chain == RING_CHAIN) ? ring_on : pix_on;
        if (on && (length[chain] == 0 || checked[chain] - start[chain] < need(chain, whole))) done = 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit on;
      on = (chain == RING_CHAIN) ? ring_on : pix_on;
      if (on && (length[chain] == 0 || checked[chain] - start[chain] < need(chain, whole))) begin
        errors++;
        $display("scan: %s: chain %0d did not pass its pattern intact (length %0d, %0d bits checked)",
                 name, chain, length[chain], checked[chain] - start[chain]);
      end
    end
    $display("scan: %s: %0d cycles", name, cycles);
  endtask

  // ===============================================================
  // Sequence
  // ===============================================================
  initial begin
    int    flops;
    int    longest;
    int    shortest;
    int    total;
    int    file;
    int    chain_read;
    int    length_read;
    string lengths;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("SCAN FAIL: no +flops count");
      $finish;
    end

    // chain lengths traced in the netlist
    for (int chain = 0; chain < CHAINS; chain++) traced[chain] = -1;
    if ($value$plusargs("lengths=%s", lengths)) file = $fopen(lengths, "r");
    else file = 0;
    if (file == 0) begin
      $display("SCAN FAIL: no +lengths file");
      $finish;
    end
    while ($fscanf(file, "%d %d\n", chain_read, length_read) == 2) begin
      if (chain_read >= 0 && chain_read < CHAINS) traced[chain_read] = length_read;
    end
    $fclose(file);

    // A chain longer than this cannot be balanced with six others.
    length_bound = (flops * 12) / (10 * (CHAINS - 1)) + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 16'hACE1 + 16'h1F3 * chain;
      shifts[chain]  = 0;
      length[chain]  = 0;
      holding[chain] = 1'b0;
    end

    // Both clocks find the lengths. Each clock alone then passes its chains'
    // whole length intact, so every flip-flop of a chain is on that clock.
    #(PERIOD);
    run_phase("both clocks", 1'b1, 1'b1, 1'b0, length_bound + 3 * WINDOW);
    run_phase("ring_clk alone", 1'b0, 1'b1, 1'b1, length[RING_CHAIN] + 2 * WINDOW + 1);
    run_phase("pix_clk alone", 1'b1, 1'b0, 1'b1, length_bound + 2 * WINDOW + 1);

    // lengths, balance and count
    longest  = 0;
    shortest = HISTORY;
    total    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d (traced %0d), %0d bits checked, %0d wrong", chain, length[chain],
               traced[chain], checked[chain], broken[chain]);
      if (broken[chain] > 0 || length[chain] == 0) errors++;
      if (length[chain] != traced[chain]) begin
        errors++;
        $display("scan: chain %0d shifts through %0d flip-flops, the netlist traces %0d", chain, length[chain],
                 traced[chain]);
      end
      total += length[chain];
      if (chain != RING_CHAIN) begin
        if (length[chain] > longest) longest = length[chain];
        if (length[chain] < shortest) shortest = length[chain];
      end
    end
    $display("scan: chains 0-%0d from %0d to %0d, %0d flip-flops in chains, %0d in the netlist",
             RING_CHAIN - 1, shortest, longest, total, flops);
    if (shortest == 0 || 10 * longest > 11 * shortest) begin
      errors++;
      $display("scan: chains 0-%0d are not balanced within 10%%", RING_CHAIN - 1);
    end
    if (total != flops) begin
      errors++;
      $display("scan: %0d flip-flops of the netlist are in no chain", flops - total);
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
