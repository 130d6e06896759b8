// ---------------------------------------------------------------------------
// wid_packer_output.sv: record output buffer and FIFO read-ahead
// ---------------------------------------------------------------------------

module wid_packer_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // record from the FIFO read register
    input  logic        land,
    input  logic [63:0] land_data,

    // BIST start: keep the two-entry output buffer, discard the read-ahead
    input  logic        trim,
    output logic [1:0]  trimmed,

    // records held: all of them, and those past the output buffer
    output logic [2:0]  held,
    output logic [1:0]  ahead,

    // record stream
    output logic [63:0] rec_tdata,
    output logic        rec_tvalid,
    input  logic        rec_tready
);

    // The head register drives rec_tdata and up to three records queue
    // behind it. The head and the first queued record are the output
    // buffer. The other two entries are the FIFO's read-ahead, which lets
    // the FIFO read for a stalled host, so that a host that becomes ready
    // finds four records waiting and the first read issued after it lands
    // in time.
    logic        head_valid;
    logic [63:0] head_data;
    logic [63:0] queue_data [3];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [1:0]  queued;
    logic [1:0]  queued_after;
    logic        queue_empty;
    logic        head_after;
    logic        advance;
    logic        from_queue;
    logic        to_queue;
    logic [2:0]  queue_clk;

    function automatic logic [1:0] wrap3(input logic [2:0] value);
        return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
    endfunction

    // rec_tready reaches only the head register's enable and the queue's
    // read side; the queue entries are written on land alone.
    assign advance      = ~head_valid | rec_tready;
    assign queue_empty  = (queued == 2'd0);
    assign from_queue   = advance & ~queue_empty;
    assign to_queue     = land & ~(advance & queue_empty);
    assign queue_write  = wrap3({1'b0, queue_read} + {1'b0, queued});

    // A trim keeps the head and the first queued record and drops the
    // read-ahead, counted from the registered state so that rec_tready
    // stays off the dropped-record adder.
    assign queued_after = trim ? {1'b0, !queue_empty} - 2'(from_queue)
                               : queued + 2'(to_queue) - 2'(from_queue);
    assign head_after   = advance ? (~queue_empty | land) : head_valid;
    assign trimmed      = trim ? ahead : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            queue_read <= 2'd0;
            queued     <= 2'd0;
        end else begin
            head_valid <= head_after;
            if (from_queue) begin
                queue_read <= wrap3({1'b0, queue_read} + 3'd1);
            end
            queued <= queued_after;
        end
    end

    // data registers, no reset
    always_ff @(posedge clk) begin
        if (advance) begin
            head_data <= queue_empty ? land_data : queue_data[queue_read];
        end
    end

    // A landing is written to the entry at the write position whether or
    // not it goes on to the head; that entry is free in either case.
    for (genvar e = 0; e < 3; e++) begin : g_queue
        logic [63:0] data;

        wid_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (land & (queue_write == 2'(e))),
            .test_enable (test_mode),
            .gclk        (queue_clk[e])
        );

        always_ff @(posedge queue_clk[e]) begin
            data <= land_data;
        end

        assign queue_data[e] = data;
    end

    assign held       = 3'(head_valid) + 3'(queued);
    assign ahead      = (queued > 2'd1) ? queued - 2'd1 : 2'd0;
    assign rec_tdata  = head_data;
    assign rec_tvalid = head_valid;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // the FIFO never lands a record on a full queue
    no_landing_when_full : assert property (@(posedge clk) disable iff (!rst_n)
        !(queued == 2'd3 && to_queue && !from_queue));

endmodule
