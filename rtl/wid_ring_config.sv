// ---------------------------------------------------------------------------
// wid_ring_config.sv: pixel-domain configuration receiver
// ---------------------------------------------------------------------------

module wid_ring_config (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // handshake
    input  logic        req_sync,
    output logic        ack,
    input  logic [98:0] shadow,

    // application window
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
    output logic [3:0]  cfg_bist_tag
);

    logic started;
    logic window;
    logic apply;
    logic applied;
    logic line_load_bit;
    logic bist_bit;
    logic config_clk;

    // -----------------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------------

    // The request synchronizer keeps running through this domain's reset.
    // A request seen in the first cycle after reset was open across the
    // reset and is acknowledged without being applied.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else begin
            started <= 1'b1;
        end
    end

    assign window = line_start | ~line_active | bist_busy;
    assign apply  = started & req_sync & ~ack & window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (!started) begin
            ack <= req_sync;
        end else if (apply) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Working configuration
    // -----------------------------------------------------------------------

    // The shadow is held stable by the ring side while the request is high,
    // so it is sampled here without synchronizers.
    wid_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (apply),
        .test_enable (test_mode),
        .gclk        (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable    <= 1'b0;
            bist_bit      <= 1'b0;
            cfg_bist_tag  <= 4'd0;
            line_load_bit <= 1'b0;
            cfg_gain_lo   <= 8'h30;
            cfg_off_lo    <= 12'h040;
            cfg_gain_hi   <= 8'h60;
            cfg_off_hi    <= 12'h080;
            cfg_margin    <= 8'h10;
            cfg_rate      <= 4'd6;
            cfg_zone_last <= 8'd255;
            cfg_line_base <= 32'd0;
        end else begin
            cfg_enable    <= shadow[0];
            bist_bit      <= shadow[1];
            cfg_bist_tag  <= shadow[5:2];
            line_load_bit <= shadow[6];
            cfg_gain_lo   <= shadow[14:7];
            cfg_off_lo    <= shadow[26:15];
            cfg_gain_hi   <= shadow[34:27];
            cfg_off_hi    <= shadow[46:35];
            cfg_margin    <= shadow[54:47];
            cfg_rate      <= shadow[58:55];
            cfg_zone_last <= shadow[66:59];
            cfg_line_base <= shadow[98:67];
        end
    end

    // one-cycle commands after the apply edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied <= 1'b0;
        end else begin
            applied <= apply;
        end
    end

    assign cfg_line_load  = applied & line_load_bit;
    assign cfg_bist_start = applied & bist_bit;

endmodule
