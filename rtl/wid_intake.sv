// ---------------------------------------------------------------------------
// wid_intake.sv: pixel intake, line buffers and column sums
// ---------------------------------------------------------------------------

module wid_intake (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // pixel stream
    input  logic [15:0]  pix_tdata,
    input  logic         pix_tvalid,
    input  logic         pix_tuser,
    input  logic         pix_tlast,
    output logic         pix_tready,

    // configuration
    input  logic         cfg_enable,
    input  logic         cfg_line_load,
    input  logic [31:0]  cfg_line_base,
    input  logic         bist_busy,
    output logic         line_active,
    output logic         line_start,
    output logic         restart,

    // center-line stream
    output logic         col_valid,
    output logic         col_first,
    output logic         col_last,
    output logic [10:0]  col_beat,
    output logic [31:0]  col_line,
    output logic [2:0]   col_use,
    output logic [15:0]  col_center,
    output logic [19:0]  col_s3,
    output logic [21:0]  col_s5,

    // status
    output logic [31:0]  line_count,
    output logic [15:0]  framing_errors,

    // memory BIST
    input  logic [3:0]   bist_en,
    input  logic [3:0]   bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [8:0]   bist_addr,
    input  logic [63:0]  bist_din,
    output logic [255:0] lb_rdata
);

    // framing stage
    logic        beat_valid;
    logic [10:0] beat_index;
    logic [15:0] beat_data;
    logic        line_end;
    logic        frame_error;
    logic        gap_slot;
    logic        line_end_q;
    logic        frame_error_q;

    // restart and line use
    logic        enable_q;
    logic        enable_rise;
    logic        restart_now;
    logic        restart_q;
    logic        flush;
    logic [2:0]  lines_done;
    logic        line_enable;
    logic [2:0]  line_index;
    logic [2:0]  start_index;
    logic        start_emit;
    logic        emit;

    // line numbers
    logic [31:0] number_last;
    logic [31:0] number_before;
    logic        number_gclk;
    logic        count_gclk;
    logic        line_opens;

    // access stage
    logic        access_valid;
    logic        access_first;
    logic        access_last;
    logic [10:0] access_index;
    logic [15:0] access_pixels;
    logic        access_emit;

    // line-buffer access
    logic        op_read;
    logic        op_write;
    logic        ram_men;
    logic        ram_wen;
    logic        ram_ren;
    logic [8:0]  ram_addr;
    logic [63:0] assembly;
    logic [3:0]  assembly_gclk;
    logic [63:0] word [4];
    logic [3:0]  word_gclk;
    logic        word_load;
    logic [15:0] pair [4];

    // sums stage
    logic        sum_valid;
    logic        sum_first;
    logic        sum_last;
    logic [10:0] sum_index;
    logic [15:0] sum_pixels;

    // -----------------------------------------------------------------------
    // Framing
    // -----------------------------------------------------------------------

    wid_intake_frame u_frame (
        .clk         (clk),
        .rst_n       (rst_n),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .pix_tready  (pix_tready),
        .bist_busy   (bist_busy),
        .line_active (line_active),
        .line_start  (line_start),
        .beat_valid  (beat_valid),
        .beat_index  (beat_index),
        .beat_data   (beat_data),
        .line_end    (line_end),
        .frame_error (frame_error),
        .gap_slot    (gap_slot)
    );

    // -----------------------------------------------------------------------
    // Restart
    // -----------------------------------------------------------------------

    // The configuration applied at a line start is visible one cycle after
    // the framing stage, together with the line's first beat.
    assign enable_rise = cfg_enable & ~enable_q;
    assign restart_now = frame_error | enable_rise | bist_busy;
    assign flush       = frame_error | bist_busy;
    assign restart     = restart_q | bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q  <= 1'b0;
            restart_q <= 1'b1;
        end else begin
            enable_q  <= cfg_enable;
            restart_q <= restart_now;
        end
    end

    // -----------------------------------------------------------------------
    // Line use since restart
    // -----------------------------------------------------------------------

    assign line_opens  = access_valid & access_first;
    assign start_index = enable_rise ? 3'd0 : lines_done;
    assign start_emit  = cfg_enable & (start_index >= 3'd4);
    assign emit        = line_opens ? start_emit : access_emit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_done  <= 3'd0;
            line_enable <= 1'b0;
            line_index  <= 3'd0;
            access_emit    <= 1'b0;
        end else begin
            if (restart_now) begin
                lines_done <= 3'd0;
            end else if (line_end && line_enable && lines_done != 3'd6) begin
                lines_done <= lines_done + 3'd1;
            end
            if (line_opens) begin
                line_enable <= cfg_enable;
                line_index  <= start_index;
                access_emit    <= start_emit;
            end
        end
    end

    assign col_use = line_index;

    // -----------------------------------------------------------------------
    // Line numbers
    // -----------------------------------------------------------------------

    wid_clock_gate u_number_gate (
        .clk         (clk),
        .enable      (line_opens),
        .test_enable (test_mode),
        .gclk        (number_gclk)
    );

    always_ff @(posedge number_gclk) begin
        col_line     <= number_before;
        number_before <= number_last;
        number_last  <= cfg_line_load ? cfg_line_base : line_count;
    end

    // -----------------------------------------------------------------------
    // Status counters
    // -----------------------------------------------------------------------

    // Line ends are counted a cycle late to keep the framing decision off
    // the counters' carry chains. The next line's number is taken at least
    // 17 cycles after a line end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_end_q     <= 1'b0;
            frame_error_q  <= 1'b0;
            framing_errors <= 16'd0;
        end else begin
            line_end_q    <= line_end;
            frame_error_q <= frame_error;
            if (frame_error_q && framing_errors != 16'hffff) begin
                framing_errors <= framing_errors + 16'd1;
            end
        end
    end

    wid_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (cfg_line_load | line_end_q),
        .test_enable (test_mode),
        .gclk        (count_gclk)
    );

    always_ff @(posedge count_gclk or negedge rst_n) begin
        if (!rst_n) begin
            line_count <= 32'd0;
        end else begin
            if (cfg_line_load || line_end_q) begin
                line_count <= (cfg_line_load ? cfg_line_base : line_count) + {31'd0, line_end_q};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Line-buffer schedule
    // -----------------------------------------------------------------------

    // Word w+1 is read on beat 4w+1 and word w is written on beat 4w+3.
    // Word 0 of the next line is read in the first cycle of the ready window.
    assign op_read  = beat_valid & cfg_enable & (beat_index[1:0] == 2'd1) & (beat_index[10:2] != 9'd511);
    assign op_write = beat_valid & cfg_enable & (beat_index[1:0] == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_men <= 1'b0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
        end else begin
            ram_men <= (op_read | op_write | gap_slot) & ~bist_busy;
            ram_wen <= op_write & ~bist_busy;
            ram_ren <= (op_read | gap_slot) & ~bist_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (op_write) begin
            ram_addr <= beat_index[10:2];
        end else if (op_read) begin
            ram_addr <= beat_index[10:2] + 9'd1;
        end else begin
            ram_addr <= 9'd0;
        end
    end

    // new line's word, one pixel pair per beat
    for (genvar i = 0; i < 4; i++) begin : g_assembly
        wid_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_valid && beat_index[1:0] == 2'(i)),
            .test_enable (test_mode),
            .gclk        (assembly_gclk[i])
        );

        logic [15:0] pair;

        always_ff @(posedge assembly_gclk[i]) begin
            pair <= beat_data;
        end

        assign assembly[16*i +: 16] = pair;
    end

    // -----------------------------------------------------------------------
    // Access stage
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= beat_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        access_first  <= (beat_index == 11'd0);
        access_last   <= (beat_index == 11'd2047);
        access_index  <= beat_index;
        access_pixels <= beat_data;
    end

    // -----------------------------------------------------------------------
    // Line buffers
    // -----------------------------------------------------------------------

    wid_sram_sp #(
        .WORDS      (512),
        .BITS       (64),
        .INTERLEAVE (4)
    ) u_lb_ram0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (assembly),
        .rdata     (lb_rdata[63:0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    wid_sram_sp #(
        .WORDS      (512),
        .BITS       (64),
        .INTERLEAVE (4)
    ) u_lb_ram1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (word[0]),
        .rdata     (lb_rdata[127:64]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    wid_sram_sp #(
        .WORDS      (512),
        .BITS       (64),
        .INTERLEAVE (4)
    ) u_lb_ram2 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (word[1]),
        .rdata     (lb_rdata[191:128]),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    wid_sram_sp #(
        .WORDS      (512),
        .BITS       (64),
        .INTERLEAVE (4)
    ) u_lb_ram3 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ram_men),
        .wen       (ram_wen),
        .ren       (ram_ren),
        .addr      (ram_addr),
        .din       (word[2]),
        .rdata     (lb_rdata[255:192]),
        .bist_en   (bist_en[3]),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Word registers take the read word at the first beat of each word and
    // hold it for its four beats and for the write to the next buffer.
    assign word_load = access_valid & (access_index[1:0] == 2'd0);

    for (genvar k = 0; k < 4; k++) begin : g_word
        wid_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_load),
            .test_enable (test_mode),
            .gclk        (word_gclk[k])
        );

        logic [63:0] held;

        always_ff @(posedge word_gclk[k]) begin
            held <= lb_rdata[64*k +: 64];
        end

        assign word[k] = held;

        // The pair leaves the macro channel 16 bits wide, so the 64-bit
        // words never cross the channel mouth. The first pair of a word
        // comes from the read register while the word is loaded.
        logic [15:0] next_pair;
        logic [15:0] pair_q;

        always_comb begin
            case (access_index[1:0])
                2'd0:    next_pair = lb_rdata[64*k +: 16];
                2'd1:    next_pair = held[31:16];
                2'd2:    next_pair = held[47:32];
                default: next_pair = held[63:48];
            endcase
        end

        always_ff @(posedge clk) begin
            pair_q <= next_pair;
        end

        assign pair[k] = pair_q;
    end

    // -----------------------------------------------------------------------
    // Column sums
    // -----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= access_valid & emit & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        sum_first  <= access_first;
        sum_last   <= access_last;
        sum_index  <= access_index;
        sum_pixels <= access_pixels;
    end

    wid_intake_sums u_sums (
        .clk        (clk),
        .rst_n      (rst_n),
        .flush      (flush),
        .in_valid   (sum_valid),
        .in_first   (sum_first),
        .in_last    (sum_last),
        .in_beat    (sum_index),
        .in_pixels  (sum_pixels),
        .pair0      (pair[0]),
        .pair1      (pair[1]),
        .pair2      (pair[2]),
        .pair3      (pair[3]),
        .col_valid  (col_valid),
        .col_first  (col_first),
        .col_last   (col_last),
        .col_beat   (col_beat),
        .col_center (col_center),
        .col_s3     (col_s3),
        .col_s5     (col_s5)
    );

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    one_access : assert property (@(posedge clk) disable iff (!rst_n)
        !((op_read || op_write) && gap_slot));

    // A center-line beat leaves four cycles after its pixel beat is accepted.
    column_latency : assert property (@(posedge clk) disable iff (!rst_n)
        !col_valid || $past(beat_valid, 4));

endmodule
