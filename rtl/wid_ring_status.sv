// ---------------------------------------------------------------------------
// wid_ring_status.sv: pixel-domain status snapshot sender
// ---------------------------------------------------------------------------

module wid_ring_status (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // handshake
    output logic         req,
    input  logic         ack_sync,
    output logic [112:0] snapshot,

    // live status
    input  logic         stat_bist_done,
    input  logic [3:0]   stat_bist_tag,
    input  logic [11:0]  stat_bist_fail,
    input  logic [31:0]  stat_line_count,
    input  logic [15:0]  stat_framing_errors,
    input  logic [15:0]  stat_label_overflows,
    input  logic [15:0]  stat_table_drops,
    input  logic [15:0]  stat_dropped_records
);

    logic fresh;
    logic idle;
    logic load;
    logic snapshot_clk;

    // -----------------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------------

    // After a reset the ring side can still be copying on a request that it
    // saw before the reset, so the first transfer resends the held snapshot
    // and the snapshot changes only after a complete transfer.
    assign idle = ~req & ~ack_sync;
    assign load = idle & ~fresh;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req   <= 1'b0;
            fresh <= 1'b1;
        end else if (idle) begin
            req   <= 1'b1;
            fresh <= 1'b0;
        end else if (ack_sync) begin
            req   <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Snapshot
    // -----------------------------------------------------------------------

    // Cleared by this domain's reset, so the transfer that resends it after
    // a reset carries the status at its reset values.
    wid_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gclk        (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= '0;
        end else begin
            snapshot <= {stat_dropped_records,
                         stat_table_drops,
                         stat_label_overflows,
                         stat_framing_errors,
                         stat_line_count,
                         stat_bist_fail,
                         stat_bist_tag,
                         stat_bist_done};
        end
    end

endmodule
