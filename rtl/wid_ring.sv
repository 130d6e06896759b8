// ---------------------------------------------------------------------------
// wid_ring.sv: configuration ring and its clock-domain crossings
// ---------------------------------------------------------------------------

module wid_ring (
    // ring domain
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        pix_rst_ring_n,
    input  logic        ring_sdi,
    input  logic        ring_shift,
    input  logic        ring_capture,
    input  logic        ring_update,
    output logic        ring_sdo,

    // pixel domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        line_active,
    input  logic        line_start,
    input  logic        bist_busy,

    // working configuration
    output logic        cfg_enable,
    output logic [7:0]  cfg_gain_lo,
    output logic [11:0] cfg_off_lo,
    output logic [7:0]  cfg_gain_hi,
    output logic [11:0] cfg_off_hi,
    output logic [7:0]  cfg_margin,
    output logic [3:0]  cfg_rate,
    output logic [7:0]  cfg_zone_last,
    output logic [31:0] cfg_line_base,
    output logic        cfg_line_load,
    output logic        cfg_bist_start,
    output logic [3:0]  cfg_bist_tag,

    // live status
    input  logic [31:0] stat_line_count,
    input  logic [15:0] stat_framing_errors,
    input  logic [15:0] stat_label_overflows,
    input  logic [15:0] stat_table_drops,
    input  logic [15:0] stat_dropped_records,
    input  logic        stat_bist_done,
    input  logic [3:0]  stat_bist_tag,
    input  logic [11:0] stat_bist_fail
);

    logic         cfg_req;
    logic         cfg_req_sync;
    logic         cfg_ack;
    logic         cfg_ack_sync;
    logic         pix_running;
    logic         pix_running_sync;
    logic [98:0]  shadow;

    logic         stat_req;
    logic         stat_req_sync;
    logic         stat_ack;
    logic         stat_ack_sync;
    logic [112:0] snapshot;

    // -----------------------------------------------------------------------
    // Ring domain
    // -----------------------------------------------------------------------

    wid_ring_port u_port (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .pix_rst_n     (pix_rst_ring_n),
        .test_mode     (test_mode),
        .ring_sdi      (ring_sdi),
        .ring_shift    (ring_shift),
        .ring_capture  (ring_capture),
        .ring_update   (ring_update),
        .ring_sdo      (ring_sdo),
        .cfg_req       (cfg_req),
        .cfg_ack_sync  (cfg_ack_sync),
        .pix_running   (pix_running_sync),
        .shadow        (shadow),
        .stat_req_sync (stat_req_sync),
        .stat_ack      (stat_ack),
        .snapshot      (snapshot)
    );

    // -----------------------------------------------------------------------
    // Handshake synchronizers
    // -----------------------------------------------------------------------

    // The request synchronizer has no reset, so that a request that is open
    // across a pixel-domain reset is seen in the first cycle after it.
    wid_sync2 u_cfg_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cfg_req),
        .q     (cfg_req_sync)
    );

    wid_sync2 u_cfg_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    // The pixel domain runs from its reset synchronizer's release. This
    // synchronizer has no reset either, so that the ring side knows the
    // pixel domain's state from the first edge on which it takes controls
    // after its own reset.
    assign pix_running = rst_n;

    wid_sync2 u_pix_running_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (pix_running),
        .q     (pix_running_sync)
    );

    wid_sync2 u_stat_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (stat_req),
        .q     (stat_req_sync)
    );

    wid_sync2 u_stat_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (stat_ack),
        .q     (stat_ack_sync)
    );

    // -----------------------------------------------------------------------
    // Pixel domain
    // -----------------------------------------------------------------------

    wid_ring_config u_config (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .req_sync       (cfg_req_sync),
        .ack            (cfg_ack),
        .shadow         (shadow),
        .line_active    (line_active),
        .line_start     (line_start),
        .bist_busy      (bist_busy),
        .cfg_enable     (cfg_enable),
        .cfg_gain_lo    (cfg_gain_lo),
        .cfg_off_lo     (cfg_off_lo),
        .cfg_gain_hi    (cfg_gain_hi),
        .cfg_off_hi     (cfg_off_hi),
        .cfg_margin     (cfg_margin),
        .cfg_rate       (cfg_rate),
        .cfg_zone_last  (cfg_zone_last),
        .cfg_line_base  (cfg_line_base),
        .cfg_line_load  (cfg_line_load),
        .cfg_bist_start (cfg_bist_start),
        .cfg_bist_tag   (cfg_bist_tag)
    );

    wid_ring_status u_status (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .req                  (stat_req),
        .ack_sync             (stat_ack_sync),
        .snapshot             (snapshot),
        .stat_bist_done       (stat_bist_done),
        .stat_bist_tag        (stat_bist_tag),
        .stat_bist_fail       (stat_bist_fail),
        .stat_line_count      (stat_line_count),
        .stat_framing_errors  (stat_framing_errors),
        .stat_label_overflows (stat_label_overflows),
        .stat_table_drops     (stat_table_drops),
        .stat_dropped_records (stat_dropped_records)
    );

endmodule
