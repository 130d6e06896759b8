// ---------------------------------------------------------------------------
// wid_packer_output.sv: two-entry record output buffer
// ---------------------------------------------------------------------------

module wid_packer_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // record from the FIFO read register
    input  logic        land,
    input  logic [63:0] land_data,

    // occupancy
    output logic        head_valid,
    output logic        skid_valid,

    // record stream
    output logic [63:0] rec_tdata,
    output logic        rec_tvalid,
    input  logic        rec_tready
);

    logic [63:0] head_data;
    logic [63:0] skid_data;
    // Kept apart so that each load enable is one gate from rec_tready and
    // can be buffered on its own.
    (* keep *) logic advance;
    (* keep *) logic skid_load;
    logic        skid_load_ready;
    logic        skid_load_stalled;
    logic        skid_clk;

    // rec_tready goes straight to the enables to meet its input budget. A
    // record that lands on a full, stalled buffer is dropped here and read
    // again from the FIFO.
    assign advance           = ~head_valid | rec_tready;
    assign skid_load_ready   = land & skid_valid;
    assign skid_load_stalled = land & (head_valid ^ skid_valid);
    assign skid_load         = rec_tready ? skid_load_ready : skid_load_stalled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            head_valid <= skid_valid | land;
            skid_valid <= skid_valid & land;
        end else begin
            skid_valid <= skid_valid | land;
        end
    end

    // data registers, no reset
    always_ff @(posedge clk) begin
        if (advance) begin
            head_data <= skid_valid ? skid_data : land_data;
        end
    end

    // land covers both arms of skid_load and keeps rec_tready off the gate
    wid_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (land),
        .test_enable (test_mode),
        .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (skid_load) begin
            skid_data <= land_data;
        end
    end

    assign rec_tdata  = head_data;
    assign rec_tvalid = head_valid;

endmodule
