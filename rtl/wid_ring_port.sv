// ---------------------------------------------------------------------------
// wid_ring_port.sv: ring shift register, shadow and status copy
// ---------------------------------------------------------------------------

module wid_ring_port (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         pix_rst_n,
    input  logic         test_mode,

    // ring ports
    input  logic         ring_sdi,
    input  logic         ring_shift,
    input  logic         ring_capture,
    input  logic         ring_update,
    output logic         ring_sdo,

    // configuration handshake
    output logic         cfg_req,
    input  logic         cfg_ack_sync,
    input  logic         pix_running,
    output logic [98:0]  shadow,

    // status handshake
    input  logic         stat_req_sync,
    output logic         stat_ack,
    input  logic [112:0] snapshot
);

    logic [127:0] ring;
    logic [127:0] status_word;
    logic [112:0] status_copy;
    logic [7:0]   refused_updates;
    logic         update_pending;
    logic         update_accept;
    logic         update_refuse;
    logic         copy_load;
    logic         shadow_clk;
    logic         copy_clk;

    // -----------------------------------------------------------------------
    // Shift register
    // -----------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring <= '0;
        end else if (ring_capture) begin
            ring <= status_word;
        end else if (ring_shift) begin
            ring <= {ring_sdi, ring[127:1]};
        end
    end

    assign ring_sdo = ring[0];

    // -----------------------------------------------------------------------
    // Configuration transfer
    // -----------------------------------------------------------------------

    // Open from the accepted update until both levels are low again. An
    // update is also refused while the pixel domain is in reset, as seen
    // through the synchronizer of its running level.
    assign update_pending = cfg_req | cfg_ack_sync;
    assign update_accept  = ring_update & ~update_pending & pix_running;
    assign update_refuse  = ring_update & ~update_accept;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_req <= 1'b0;
        end else if (update_accept) begin
            cfg_req <= 1'b1;
        end else if (cfg_ack_sync) begin
            cfg_req <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            refused_updates <= '0;
        end else if (update_refuse && refused_updates != 8'hff) begin
            refused_updates <= refused_updates + 8'd1;
        end
    end

    // shadow registers, no reset
    wid_clock_gate u_shadow_gate (
        .clk         (ring_clk),
        .enable      (update_accept),
        .test_enable (test_mode),
        .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        shadow <= ring[98:0];
    end

    // -----------------------------------------------------------------------
    // Status copy
    // -----------------------------------------------------------------------

    assign copy_load = stat_req_sync & ~stat_ack;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            stat_ack <= 1'b0;
        end else if (copy_load) begin
            stat_ack <= 1'b1;
        end else if (!stat_req_sync) begin
            stat_ack <= 1'b0;
        end
    end

    // Copy of the pixel-domain snapshot. The pixel-domain reset clears it,
    // so a capture before the first snapshot crosses returns the fields at
    // their reset values. A ring reset alone leaves it.
    wid_clock_gate u_copy_gate (
        .clk         (ring_clk),
        .enable      (copy_load),
        .test_enable (test_mode),
        .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            status_copy <= '0;
        end else begin
            status_copy <= snapshot;
        end
    end

    // status word
    assign status_word = {6'd0,
                          status_copy[112:17],
                          refused_updates,
                          update_pending,
                          status_copy[16:0]};

endmodule
