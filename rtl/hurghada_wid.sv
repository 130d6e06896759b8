// ---------------------------------------------------------------------------
// hurghada_wid.sv: pinhole and coating-void detector, top level
// ---------------------------------------------------------------------------

module hurghada_wid #(
    parameter int SCALES = 2
) (
    // pixel stream
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic [15:0] pix_tdata,
    input  logic        pix_tvalid,
    input  logic        pix_tuser,
    input  logic        pix_tlast,
    output logic        pix_tready,

    // record stream
    output logic [63:0] rec_tdata,
    output logic        rec_tvalid,
    input  logic        rec_tready,

    // configuration ring
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_sdi,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_sdo,

    // scan
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic pix_rst_sync_n;
    logic ring_rst_sync_n;
    logic pix_rst_ring_n;

    wid_reset_sync u_pix_rst_sync (
        .clk       (pix_clk),
        .rst_in_n  (pix_rst_n),
        .test_mode (test_mode),
        .rst_out_n (pix_rst_sync_n)
    );

    wid_reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // The pixel-domain reset as the ring domain sees it: the ring refuses
    // updates and clears its status copy while it is asserted.
    wid_reset_sync u_pix_rst_ring_sync (
        .clk       (ring_clk),
        .rst_in_n  (pix_rst_n),
        .test_mode (test_mode),
        .rst_out_n (pix_rst_ring_n)
    );

    // -----------------------------------------------------------------------
    // Configuration and status
    // -----------------------------------------------------------------------

    logic        cfg_enable;
    logic [7:0]  cfg_gain_lo;
    logic [11:0] cfg_off_lo;
    logic [7:0]  cfg_gain_hi;
    logic [11:0] cfg_off_hi;
    logic [7:0]  cfg_margin;
    logic [3:0]  cfg_rate;
    logic [7:0]  cfg_zone_last;
    logic [31:0] cfg_line_base;
    logic        cfg_line_load;
    logic        cfg_bist_start;
    logic [3:0]  cfg_bist_tag;

    logic        line_active;
    logic        line_start;

    logic [31:0] stat_line_count;
    logic [15:0] stat_framing_errors;
    logic [15:0] stat_label_overflows;
    logic [15:0] stat_table_drops;
    logic [15:0] stat_dropped_records;
    logic        stat_bist_done;
    logic [3:0]  stat_bist_tag;
    logic [11:0] stat_bist_fail;

    // -----------------------------------------------------------------------
    // Pipeline control
    // -----------------------------------------------------------------------

    logic        restart;
    logic        bist_busy;

    // intake to filter and tracker
    logic        col_valid;
    logic        col_first;
    logic        col_last;
    logic [10:0] col_beat;
    logic [31:0] col_line;
    logic [2:0]  col_use;
    logic [15:0] col_center;
    logic [19:0] col_s3;
    logic [21:0] col_s5;

    // tracker to filter
    logic        thr_valid;
    logic [7:0]  thr_zone;
    logic [11:0] thr_lo;
    logic [11:0] thr_hi;
    logic [11:0] thr_mean;

    // filter to grower
    logic        cls_valid;
    logic        cls_first;
    logic        cls_last;
    logic [31:0] cls_line;
    logic [1:0]  cls_cand;
    logic [1:0]  cls_seed;
    logic [1:0]  cls_pol;
    logic [15:0] cls_peak;

    // grower to packer
    logic        gr_rec_valid;
    logic        gr_rec_marker;
    logic [63:0] gr_rec_data;

    // -----------------------------------------------------------------------
    // Memory BIST buses
    // -----------------------------------------------------------------------

    logic         bist_wen;
    logic         bist_ren;
    logic [8:0]   bist_addr;
    logic [63:0]  bist_din;
    logic [11:0]  bist_en;
    logic [11:0]  bist_men;

    logic [255:0] lb_rdata;
    logic [47:0]  zone_rdata;
    logic [127:0] label_rdata;
    logic [127:0] region_rdata;
    logic [63:0]  fifo_rdata;

    // -----------------------------------------------------------------------
    // Units
    // -----------------------------------------------------------------------

    wid_intake u_intake (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .pix_tdata       (pix_tdata),
        .pix_tvalid      (pix_tvalid),
        .pix_tuser       (pix_tuser),
        .pix_tlast       (pix_tlast),
        .pix_tready      (pix_tready),
        .cfg_enable      (cfg_enable),
        .cfg_line_load   (cfg_line_load),
        .cfg_line_base   (cfg_line_base),
        .bist_busy       (bist_busy),
        .line_active     (line_active),
        .line_start      (line_start),
        .restart         (restart),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_last        (col_last),
        .col_beat        (col_beat),
        .col_line        (col_line),
        .col_use         (col_use),
        .col_center      (col_center),
        .col_s3          (col_s3),
        .col_s5          (col_s5),
        .line_count      (stat_line_count),
        .framing_errors  (stat_framing_errors),
        .bist_en         (bist_en[3:0]),
        .bist_men        (bist_men[3:0]),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .lb_rdata        (lb_rdata)
    );

    wid_tracker u_tracker (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .restart         (restart),
        .cfg_gain_lo     (cfg_gain_lo),
        .cfg_off_lo      (cfg_off_lo),
        .cfg_gain_hi     (cfg_gain_hi),
        .cfg_off_hi      (cfg_off_hi),
        .cfg_rate        (cfg_rate),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_last        (col_last),
        .col_beat        (col_beat),
        .col_use         (col_use),
        .col_center      (col_center),
        .thr_valid       (thr_valid),
        .thr_zone        (thr_zone),
        .thr_lo          (thr_lo),
        .thr_hi          (thr_hi),
        .thr_mean        (thr_mean),
        .bist_en         (bist_en[4]),
        .bist_men        (bist_men[4]),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr[7:0]),
        .bist_din        (bist_din[47:0]),
        .zone_rdata      (zone_rdata)
    );

    wid_filter #(
        .SCALES          (SCALES)
    ) u_filter (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .restart         (restart),
        .cfg_margin      (cfg_margin),
        .cfg_zone_last   (cfg_zone_last),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_last        (col_last),
        .col_beat        (col_beat),
        .col_line        (col_line),
        .col_use         (col_use),
        .col_center      (col_center),
        .col_s3          (col_s3),
        .col_s5          (col_s5),
        .thr_valid       (thr_valid),
        .thr_zone        (thr_zone),
        .thr_lo          (thr_lo),
        .thr_hi          (thr_hi),
        .thr_mean        (thr_mean),
        .cls_valid       (cls_valid),
        .cls_first       (cls_first),
        .cls_last        (cls_last),
        .cls_line        (cls_line),
        .cls_cand        (cls_cand),
        .cls_seed        (cls_seed),
        .cls_pol         (cls_pol),
        .cls_peak        (cls_peak)
    );

    wid_grower u_grower (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .restart         (restart),
        .cls_valid       (cls_valid),
        .cls_first       (cls_first),
        .cls_last        (cls_last),
        .cls_line        (cls_line),
        .cls_cand        (cls_cand),
        .cls_seed        (cls_seed),
        .cls_pol         (cls_pol),
        .cls_peak        (cls_peak),
        .rec_valid       (gr_rec_valid),
        .rec_marker      (gr_rec_marker),
        .rec_data        (gr_rec_data),
        .label_overflows (stat_label_overflows),
        .table_drops     (stat_table_drops),
        .label_bist_en   (bist_en[8:5]),
        .label_bist_men  (bist_men[8:5]),
        .region_bist_en  (bist_en[10:9]),
        .region_bist_men (bist_men[10:9]),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .label_rdata     (label_rdata),
        .region_rdata    (region_rdata)
    );

    wid_packer u_packer (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .bist_busy       (bist_busy),
        .in_valid        (gr_rec_valid),
        .in_marker       (gr_rec_marker),
        .in_data         (gr_rec_data),
        .rec_tdata       (rec_tdata),
        .rec_tvalid      (rec_tvalid),
        .rec_tready      (rec_tready),
        .dropped_records (stat_dropped_records),
        .bist_en         (bist_en[11]),
        .bist_men        (bist_men[11]),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .fifo_rdata      (fifo_rdata)
    );

    wid_ring u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_sync_n),
        .pix_rst_ring_n  (pix_rst_ring_n),
        .ring_sdi        (ring_sdi),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_sdo        (ring_sdo),
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .line_active     (line_active),
        .line_start      (line_start),
        .bist_busy       (bist_busy),
        .cfg_enable      (cfg_enable),
        .cfg_gain_lo     (cfg_gain_lo),
        .cfg_off_lo      (cfg_off_lo),
        .cfg_gain_hi     (cfg_gain_hi),
        .cfg_off_hi      (cfg_off_hi),
        .cfg_margin      (cfg_margin),
        .cfg_rate        (cfg_rate),
        .cfg_zone_last   (cfg_zone_last),
        .cfg_line_base   (cfg_line_base),
        .cfg_line_load   (cfg_line_load),
        .cfg_bist_start  (cfg_bist_start),
        .cfg_bist_tag    (cfg_bist_tag),
        .stat_line_count      (stat_line_count),
        .stat_framing_errors  (stat_framing_errors),
        .stat_label_overflows (stat_label_overflows),
        .stat_table_drops     (stat_table_drops),
        .stat_dropped_records (stat_dropped_records),
        .stat_bist_done       (stat_bist_done),
        .stat_bist_tag        (stat_bist_tag),
        .stat_bist_fail       (stat_bist_fail)
    );

    wid_bist u_bist (
        .clk             (pix_clk),
        .rst_n           (pix_rst_sync_n),
        .test_mode       (test_mode),
        .start           (cfg_bist_start),
        .start_tag       (cfg_bist_tag),
        .line_active     (line_active),
        .busy            (bist_busy),
        .done            (stat_bist_done),
        .tag             (stat_bist_tag),
        .fail            (stat_bist_fail),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .lb_rdata        (lb_rdata),
        .zone_rdata      (zone_rdata),
        .label_rdata     (label_rdata),
        .region_rdata    (region_rdata),
        .fifo_rdata      (fifo_rdata)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // Chains are stitched after placement; the outputs stay low until then.
    assign scan_out = '0;

endmodule
