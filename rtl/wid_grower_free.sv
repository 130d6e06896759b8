// ---------------------------------------------------------------------------
// wid_grower_free.sv: free label set and allocation buffer
// ---------------------------------------------------------------------------

module wid_grower_free (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         restart,

    // allocation by the scan, 0 to 2 labels a cycle
    input  logic [1:0]   take,
    input  logic         wanted,
    output logic [7:0]   label0,
    output logic [7:0]   label1,
    output logic         have1,
    output logic         have2,
    output logic         search_empty,

    // line end
    input  logic         line_end,
    input  logic [255:0] release_set,
    output logic [255:0] free_now
);

    localparam int DEPTH = 8;

    // -----------------------------------------------------------------------
    // Free set at line start and search copy
    // -----------------------------------------------------------------------

    // The free set changes only at a line end or restart. Labels are handed
    // out in ascending order, so the ones allocated in a line are those at or
    // below the last label taken.
    logic [255:0] free_q;
    logic [255:0] search_q;
    logic [7:0]   last_taken;
    logic         any_taken;
    logic [255:0] above_last;
    logic [15:0]  high_above;
    logic [15:0]  high_equal;
    logic [15:0]  low_above;
    logic [255:0] free_next;
    logic         free_enable;
    logic         free_clk;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            high_above[k] = (4'(k) > last_taken[7:4]);
            high_equal[k] = (4'(k) == last_taken[7:4]);
            low_above[k]  = (4'(k) > last_taken[3:0]);
        end
    end

    for (genvar g = 0; g < 16; g++) begin : g_above
        assign above_last[16*g +: 16] = {16{high_above[g]}} | ({16{high_equal[g]}} & low_above);
    end

    assign free_now    = any_taken ? (free_q & above_last) : free_q;
    assign free_next   = restart ? {{255{1'b1}}, 1'b0} : (free_now | release_set);
    assign free_enable = restart | line_end;

    wid_clock_gate u_free_gate (
        .clk         (clk),
        .enable      (free_enable),
        .test_enable (test_mode),
        .gclk        (free_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_q <= {{255{1'b1}}, 1'b0};
        end else begin
            free_q <= free_next;
        end
    end

    // -----------------------------------------------------------------------
    // Search
    // -----------------------------------------------------------------------

    logic         found;
    logic [255:0] found_onehot;
    logic [7:0]   found_label;
    logic [3:0]   count;
    logic         push;
    logic         search_clk;

    wid_grower_lowest u_lowest (
        .bits   (search_q),
        .found  (found),
        .onehot (found_onehot),
        .index  (found_label)
    );

    assign push         = found & (count < 4'(DEPTH));
    assign search_empty = ~found;

    wid_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (restart | line_end | push),
        .test_enable (test_mode),
        .gclk        (search_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_q <= {{255{1'b1}}, 1'b0};
        end else if (restart) begin
            search_q <= {{255{1'b1}}, 1'b0};
        end else if (line_end) begin
            search_q <= free_now | release_set;
        end else if (push) begin
            search_q <= search_q & ~found_onehot;
        end
    end

    // -----------------------------------------------------------------------
    // Allocation buffer
    // -----------------------------------------------------------------------

    logic [7:0] buffer [DEPTH];
    logic [7:0] buffer_next [DEPTH];
    logic [3:0] count_after;
    logic       buffer_clk;

    assign count_after = count - 4'(take);

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (take == 2'd2) begin
                buffer_next[i] = (i + 2 < DEPTH) ? buffer[(i + 2) % DEPTH] : buffer[i];
            end else if (take == 2'd1) begin
                buffer_next[i] = (i + 1 < DEPTH) ? buffer[(i + 1) % DEPTH] : buffer[i];
            end else begin
                buffer_next[i] = buffer[i];
            end
            if (push && count_after == 4'(i)) begin
                buffer_next[i] = found_label;
            end
        end
    end

    // wanted is an early superset of take
    wid_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (wanted | push),
        .test_enable (test_mode),
        .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            buffer[i] <= buffer_next[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count      <= 4'd0;
            last_taken <= 8'd0;
            any_taken  <= 1'b0;
        end else if (restart || line_end) begin
            count      <= 4'd0;
            last_taken <= 8'd0;
            any_taken  <= 1'b0;
        end else begin
            count <= count_after + 4'(push);
            if (take == 2'd2) begin
                last_taken <= buffer[1];
                any_taken  <= 1'b1;
            end else if (take == 2'd1) begin
                last_taken <= buffer[0];
                any_taken  <= 1'b1;
            end
        end
    end

    assign label0 = buffer[0];
    assign label1 = buffer[1];
    assign have1  = (count >= 4'd1);
    assign have2  = (count >= 4'd2);

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    take_within_buffer : assert property (@(posedge clk) disable iff (!rst_n || restart)
        4'(take) <= count);

    no_take_at_line_end : assert property (@(posedge clk) disable iff (!rst_n || restart)
        !line_end || (take == 2'd0));

    take_was_wanted : assert property (@(posedge clk) disable iff (!rst_n)
        (take == 2'd0) || wanted);

endmodule
