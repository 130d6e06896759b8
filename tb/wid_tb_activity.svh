// ---------------------------------------------------------------
// wid_tb_activity.svh: filter and zone reference for activity figures
// ---------------------------------------------------------------

// ===============================================================
// Sizes
// ===============================================================
// FILTER_SCALES follows the RTL's SCALES
localparam int FILTER_SCALES = 2;
localparam int COLUMNS       = 2 * LINE_BEATS;
localparam int ZONES         = COLUMNS / 16;

longint share_sum3 [COLUMNS];
longint share_sum5 [COLUMNS];
longint share_center [COLUMNS];
longint share_mean [ZONES];
longint share_spread [ZONES];

// ===============================================================
// Pixels of the stored lines
// ===============================================================
function automatic longint stored_pixel(input int line, input int column);
  logic [15:0] pair;
  pair = line_store[line][column >> 1];
  return longint'(column[0] ? pair[15:8] : pair[7:0]);
endfunction

// columns outside the line take the edge column
function automatic int edge_column(input int column);
  if (column < 0) return 0;
  if (column >= COLUMNS) return COLUMNS - 1;
  return column;
endfunction

// round(2^20 / count), the constant of a box mean
function automatic longint reciprocal(input longint count);
  return ((longint'(1) << 21) + count) / (2 * count);
endfunction

// E(a, b) of the zone update
function automatic longint ease(input longint old_value, input longint new_value, input int rate);
  return old_value + ((new_value - old_value) >>> rate);
endfunction

// ===============================================================
// Classified pixels of the stored lines
// ===============================================================
// Stored line k is line k after a restart. Lines 4 and 5 load the zones,
// and from line 6 on the center line is classified against the zones as
// they stood before it.
task automatic classified_share(input config_t word, output longint above, output longint candidates,
                                output longint total);
  above      = 0;
  candidates = 0;
  total      = 0;
  foreach (share_mean[z]) begin
    share_mean[z]   = 0;
    share_spread[z] = 0;
  end

  for (int line_index = 4; line_index < stored_lines; line_index++) begin
    // column sums
    for (int c = 0; c < COLUMNS; c++) begin
      share_center[c] = stored_pixel(line_index - 2, c);
      share_sum3[c]   = stored_pixel(line_index - 1, c) + share_center[c] + stored_pixel(line_index - 3, c);
      share_sum5[c]   = share_sum3[c] + stored_pixel(line_index, c) + stored_pixel(line_index - 4, c);
    end

    // contrast and class
    if (line_index >= 6) begin
      for (int c = 0; c < COLUMNS; c++) begin
        longint best_x;
        longint best_mean;
        longint magnitude;
        longint mean4;
        longint spread4;
        longint threshold;
        int     zone;
        bit     center_ok;
        for (int s = 0; s < FILTER_SCALES; s++) begin
          int     center_half;
          int     surround_half;
          longint center_count;
          longint surround_count;
          longint center_box;
          longint total_box;
          longint center_mean;
          longint surround_mean;
          longint x;
          center_half    = 1 << s;
          surround_half  = 1 << (s + 1);
          center_count   = 3 * (2 * center_half + 1);
          surround_count = 5 * (2 * surround_half + 1) - center_count;
          center_box     = 0;
          total_box      = 0;
          for (int d = -center_half; d <= center_half; d++) center_box += share_sum3[edge_column(c + d)];
          for (int d = -surround_half; d <= surround_half; d++) total_box += share_sum5[edge_column(c + d)];
          center_mean   = (center_box * reciprocal(center_count)) >>> 16;
          surround_mean = ((total_box - center_box) * reciprocal(surround_count)) >>> 16;
          x             = center_mean - surround_mean;
          if (s == 0 || (x < 0 ? -x : x) > (best_x < 0 ? -best_x : best_x)) begin
            best_x    = x;
            best_mean = center_mean;
          end
        end
        zone      = c >> 4;
        magnitude = (best_x < 0) ? -best_x : best_x;
        mean4     = share_mean[zone] >>> 12;
        spread4   = share_spread[zone] >>> 12;
        threshold = ((longint'(word.gain_lo) * spread4) >>> 4) + longint'(word.off_lo);
        if (threshold > 4095) threshold = 4095;
        center_ok = (best_x > 0) ? (best_mean >= mean4 + longint'(word.margin))
                                 : (best_mean + longint'(word.margin) <= mean4);
        if (zone <= word.zone_last && magnitude > threshold) begin
          above++;
          if (center_ok) candidates++;
        end
        total++;
      end
    end

    // zone update, with the deviation taken against the mean before it
    for (int z = 0; z < ZONES; z++) begin
      longint line_sum;
      longint deviation;
      longint mean4;
      line_sum  = 0;
      deviation = 0;
      mean4     = share_mean[z] >>> 12;
      for (int j = 0; j < 16; j++) begin
        longint term;
        line_sum += share_center[16 * z + j];
        term      = (share_center[16 * z + j] << 4) - mean4;
        deviation += (term < 0) ? -term : term;
      end
      line_sum  = line_sum << 12;
      deviation = deviation << 8;
      if (line_index == 4) begin
        share_mean[z] = line_sum;
      end else if (line_index == 5) begin
        share_mean[z]   = ease(share_mean[z], line_sum, word.rate);
        share_spread[z] = deviation;
      end else begin
        share_mean[z]   = ease(share_mean[z], line_sum, word.rate);
        share_spread[z] = ease(share_spread[z], deviation, word.rate);
      end
    end
  end
endtask
