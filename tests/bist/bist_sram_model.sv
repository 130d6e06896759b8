// ---------------------------------------------------------------------------
// bist_sram_model.sv: behavioural single-port macro with fault and monitor
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_sram_model #(
    parameter int WORDS = 512,
    parameter int BITS  = 64,
    parameter int AW    = 9
) (
    input  logic            A_CLK,
    input  logic            A_MEN,
    input  logic            A_WEN,
    input  logic            A_REN,
    input  logic [AW-1:0]   A_ADDR,
    input  logic [BITS-1:0] A_DIN,
    input  logic            A_DLY,
    output logic [BITS-1:0] A_DOUT,
    input  logic [BITS-1:0] A_BM,
    input  logic            A_BIST_CLK,
    input  logic            A_BIST_EN,
    input  logic            A_BIST_MEN,
    input  logic            A_BIST_WEN,
    input  logic            A_BIST_REN,
    input  logic [AW-1:0]   A_BIST_ADDR,
    input  logic [BITS-1:0] A_BIST_DIN,
    input  logic [BITS-1:0] A_BIST_BM
);

    import bist_monitor_pkg::*;

    logic [BITS-1:0] memory [WORDS];
    logic [BITS-1:0] dout;
    int              index;
    bit              faulty;
    int              fault_bit;
    int              fault_value;
    int              fault_address;
    bit              enable_last;
    bit              access_last;

    // -----------------------------------------------------------------------
    // Registration and fault
    // -----------------------------------------------------------------------

    initial begin
        string path;
        string fault_macro;
        path  = $sformatf("%m");
        index = macro_index(path);
        if (index < 0) begin
            $display("not ok  no macro name in instance path %s", path);
        end else begin
            models[index]++;
        end

        faulty        = 1'b0;
        fault_bit     = 0;
        fault_value   = 0;
        fault_address = -1;
        if ($value$plusargs("fault_macro=%s", fault_macro)) begin
            if (index >= 0 && macro_names[index] == fault_macro) begin
                faulty = 1'b1;
                void'($value$plusargs("fault_bit=%d", fault_bit));
                void'($value$plusargs("fault_value=%d", fault_value));
                void'($value$plusargs("fault_address=%d", fault_address));
                $display("fault: %s bit %0d stuck at %0d, address %0d (-1 all)",
                         path, fault_bit, fault_value, fault_address);
            end
        end
        enable_last = 1'b0;
        access_last = 1'b0;
    end

    // stuck-at cell seen on every read of the faulty word
    function automatic logic [BITS-1:0] read_word(logic [BITS-1:0] word, int address);
        logic [BITS-1:0] result;
        result = word;
        if (faulty && (fault_address < 0 || address == fault_address)) begin
            result[fault_bit] = fault_value[0];
        end
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // Access and monitor
    // -----------------------------------------------------------------------

    // Inputs are taken at the falling edge, which in a zero-delay netlist
    // holds the values from before the rising edge without racing the
    // flip-flops that drive them.
    logic            bist;
    logic            men;
    logic            wen;
    logic            ren;
    logic [AW-1:0]   address;
    logic [BITS-1:0] din;
    logic [BITS-1:0] mask;

    always @(negedge A_CLK) begin
        bist    = (A_BIST_EN === 1'b1);
        men     = bist ? A_BIST_MEN  : A_MEN;
        wen     = bist ? A_BIST_WEN  : A_WEN;
        ren     = bist ? A_BIST_REN  : A_REN;
        address = bist ? A_BIST_ADDR : A_ADDR;
        din     = bist ? A_BIST_DIN  : A_DIN;
        mask    = bist ? A_BIST_BM   : A_BM;
    end

    always @(posedge A_CLK) begin
        logic            access;
        logic [BITS-1:0] word;

        access = (men === 1'b1) && ((wen === 1'b1) || (ren === 1'b1));

        // one idle cycle on each side of an A_BIST_EN change
        if (index >= 0) begin
            if (bist != enable_last) begin
                enable_edges[index]++;
                if (access || access_last) begin
                    enable_faults[index]++;
                end
            end
            enabled[index] = bist;
            if (bist && access) begin
                if (last_access[index] >= 0.0 && $realtime - last_access[index] < shortest_gap[index]) begin
                    shortest_gap[index] = $realtime - last_access[index];
                end
                if (first_access[index] < 0.0) begin
                    first_access[index] = $realtime;
                end
                last_access[index] = $realtime;
                if (wen === 1'b1) begin
                    bist_writes[index]++;
                end else begin
                    bist_reads[index]++;
                end
            end
        end
        enable_last = bist;
        access_last = access;

        if (men === 1'b1 && wen === 1'b1) begin
            word            = (memory[address] & ~mask) | (din & mask);
            memory[address] <= word;
            // Write-through data comes from the write drivers, so a
            // planted cell fault shows only on a read
            if (ren === 1'b1) begin
                dout <= word;
            end
        end else if (men === 1'b1 && ren === 1'b1) begin
            dout <= read_word(memory[address], int'(address));
        end
    end

    assign A_DOUT = dout;

endmodule
