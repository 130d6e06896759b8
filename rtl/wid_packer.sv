// ---------------------------------------------------------------------------
// wid_packer.sv: record FIFO and AXI4-Stream master
// ---------------------------------------------------------------------------

module wid_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        bist_busy,

    // records from the grower
    input  logic        in_valid,
    input  logic        in_marker,
    input  logic [63:0] in_data,

    // record stream
    output logic [63:0] rec_tdata,
    output logic        rec_tvalid,
    input  logic        rec_tready,

    // status
    output logic [15:0] dropped_records,

    // memory BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din,
    output logic [63:0] fifo_rdata
);

    logic        hold_valid;
    logic        hold_marker;
    logic [63:0] hold_data;
    logic        hold_clk;

    logic [9:0]  write_pointer;
    logic [9:0]  read_pointer;
    logic [9:0]  count;
    logic        unread;
    logic        full;

    logic        read_stage1;
    logic        read_stage2;
    logic [2:0]  held;
    logic [1:0]  ahead;
    logic [1:0]  trimmed;
    logic        land;
    logic [2:0]  occupancy;
    logic        room;

    logic        hold_write;
    logic        hold_through;
    logic        hold_wait;
    logic        hold_drop;
    logic        input_take;
    logic        input_drop;
    logic        read_issue;

    logic [9:0]  read_next;
    logic [9:0]  count_next;
    logic        ram_men;
    logic        ram_wen;
    logic        ram_ren;
    logic [8:0]  ram_addr;

    logic [9:0]  discard;
    logic [16:0] dropped_sum;

    // -----------------------------------------------------------------------
    // Read reservation
    // -----------------------------------------------------------------------

    // A read lands in the output buffer two edges after it is issued. A
    // read is issued only when the output buffer has an entry for it beside
    // the records it holds and the reads in flight, so no landing is ever
    // refused. Four entries cover the read latency: when a stalled host with
    // a full buffer becomes ready, the first read issued at the next edge
    // lands before the fourth record has left, and a ready host receives
    // one record at every edge.
    assign occupancy = held
                     + {2'd0, read_stage1}
                     + {2'd0, read_stage2};
    assign room      = (occupancy < 3'd4);

    // The FIFO holds 512 records: those in the memory and in flight, and
    // those in the output buffer's read-ahead. The sum reaches 512 only in
    // the three cases below, which keep an adder off the memory's inputs.
    assign unread = (read_pointer != write_pointer);
    assign full   = (count == 10'd512)
                  | ((count == 10'd511) & (ahead != 2'd0))
                  | ((count == 10'd510) & (ahead == 2'd2));

    // -----------------------------------------------------------------------
    // Hold register and FIFO access
    // -----------------------------------------------------------------------

    // An incoming record is written, or written and read in the same access
    // (write-through) when nothing older is waiting. It is dropped when the
    // FIFO is full. A marker that cannot enter waits in the hold register.
    assign hold_write   = hold_valid & ~bist_busy & ~full;
    assign hold_through = hold_write & ~unread & room;
    assign hold_wait    = hold_valid & hold_marker & ~hold_write;
    assign hold_drop    = hold_valid & ~hold_marker & ~hold_write;
    assign input_take   = in_valid & (~hold_wait | in_marker);
    assign input_drop   = in_valid & hold_wait;
    assign read_issue   = ~bist_busy & ~hold_write & unread & room;

    assign ram_men  = hold_write | read_issue;
    assign ram_wen  = hold_write;
    assign ram_ren  = read_issue | hold_through;
    assign ram_addr = hold_write ? write_pointer[8:0] : read_pointer[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            hold_marker <= 1'b0;
        end else if (input_take) begin
            hold_valid  <= 1'b1;
            hold_marker <= in_marker;
        end else if (!hold_wait) begin
            hold_valid  <= 1'b0;
        end
    end

    wid_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_mode),
        .gclk        (hold_clk)
    );

    // A later marker replaces a waiting one, since it carries the newer
    // upper line bits and every record in between has been dropped.
    always_ff @(posedge hold_clk) begin
        if (input_take) begin
            hold_data <= in_data;
        end
    end

    // -----------------------------------------------------------------------
    // Next state
    // -----------------------------------------------------------------------

    // rec_tready reaches none of the registers below; it drives only the
    // output buffer.
    assign land = read_stage2 & ~bist_busy;

    always_comb begin
        if (bist_busy) begin
            read_next = '0;
        end else if (ram_ren) begin
            read_next = read_pointer + 10'd1;
        end else begin
            read_next = read_pointer;
        end
    end

    // records stored and not yet in the output buffer
    always_comb begin
        if (bist_busy) begin
            count_next = '0;
        end else if (hold_write && !land) begin
            count_next = count + 10'd1;
        end else if (!hold_write && land) begin
            count_next = count - 10'd1;
        end else begin
            count_next = count;
        end
    end

    // -----------------------------------------------------------------------
    // Pointers
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (bist_busy) begin
            write_pointer <= '0;
        end else if (hold_write) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            count        <= '0;
            read_stage1  <= 1'b0;
            read_stage2  <= 1'b0;
        end else begin
            read_pointer <= read_next;
            count        <= count_next;
            read_stage1  <= ram_ren & ~bist_busy;
            read_stage2  <= read_stage1 & ~bist_busy;
        end
    end

    // -----------------------------------------------------------------------
    // FIFO memory
    // -----------------------------------------------------------------------

    wid_sram_sp #(
        .WORDS (512),
        .BITS  (64)
    ) u_fifo_ram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (hold_data),
        .rdata     (fifo_rdata),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // -----------------------------------------------------------------------
    // Output buffer
    // -----------------------------------------------------------------------

    wid_packer_output u_output (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .land         (land),
        .land_data    (fifo_rdata),
        .trim         (bist_busy),
        .trimmed      (trimmed),
        .held         (held),
        .ahead        (ahead),
        .rec_tdata    (rec_tdata),
        .rec_tvalid   (rec_tvalid),
        .rec_tready   (rec_tready)
    );

    // -----------------------------------------------------------------------
    // Dropped records
    // -----------------------------------------------------------------------

    // records stored when a BIST run starts are discarded and counted
    assign discard     = bist_busy ? count + {8'd0, trimmed} : 10'd0;
    assign dropped_sum = {1'b0, dropped_records}
                       + {7'd0, discard}
                       + {16'd0, hold_drop | input_drop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_records <= '0;
        end else if (dropped_sum[16]) begin
            dropped_records <= 16'hffff;
        end else begin
            dropped_records <= dropped_sum[15:0];
        end
    end

endmodule
