// Simulation model of the 256x64 single-port SRAM with bit mask and BIST port.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);
    parameter WORDS = 256;
    parameter BITS = 64;
    parameter FAULT_ADDRESS = 8'h5A;   // word of the injected stuck-at-1 bit or bridge
    parameter FAULT_BIT = 41;
    parameter FAULT_NAME = "64";
    parameter MIXED_FAULT = "bridge";   // what +sram_fault=mixed puts here

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [7:0] A_ADDR;
    input [BITS-1:0] A_DIN;
    input A_DLY;
    output [BITS-1:0] A_DOUT;
    input [BITS-1:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [BITS-1:0] A_BIST_DIN;
    input [BITS-1:0] A_BIST_BM;

    reg [BITS-1:0] memory [0:WORDS-1];
    reg [BITS-1:0] read_data;
    reg [BITS-1:0] stuck_high;
    reg [BITS-1:0] bridge_bits;
    reg [BITS-1:0] next_word;
    reg [63:0] fault_text;

    // FAULT INJECTION
    initial begin
        stuck_high = {BITS{1'b0}};
        bridge_bits = {BITS{1'b0}};
        fault_text = 0;
        if ($value$plusargs("sram_fault=%s", fault_text) && (fault_text == "all" || fault_text == FAULT_NAME
                || (fault_text == "mixed" && MIXED_FAULT == "stuck")))
            stuck_high[FAULT_BIT] = 1'b1;
        // A bridge is a wired AND between FAULT_BIT and its even/odd neighbour, which only the checkerboard
        // background sets to different values.
        if (fault_text == "bridge" || (fault_text == "mixed" && MIXED_FAULT == "bridge")) begin
            bridge_bits[FAULT_BIT] = 1'b1;
            bridge_bits[FAULT_BIT ^ 1] = 1'b1;
        end
    end

    // PORT SELECT
    wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [BITS-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [BITS-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [BITS-1:0] stuck = (address == FAULT_ADDRESS) ? stuck_high : {BITS{1'b0}};
    wire [BITS-1:0] bridge = (address == FAULT_ADDRESS) ? bridge_bits : {BITS{1'b0}};

    // ACCESS
    // A write with read enable also set is a write-through: DOUT shows the new word.
    always @(posedge clock) begin
        if (enable && write) begin
            next_word = (memory[address] & ~mask) | (data & mask) | stuck;
            if ((next_word & bridge) != bridge)
                next_word = next_word & ~bridge;
            memory[address] <= next_word;
            if (read)
                read_data <= next_word;
        end else if (enable && read) begin
            read_data <= memory[address] | stuck;
        end
    end

    assign A_DOUT = read_data;

    // PIN COUNTS
    // The testbench defines GB_MACRO_PINS and keeps the counts in its package, where it also announces a scan
    // shift. Other benches build the model without them.
`ifdef GB_MACRO_PINS
    integer pin_index = -1;

    initial pin_index = gb_macro_pins::register(BITS, $sformatf("%m"));

    always @(posedge A_CLK)
        gb_macro_pins::clock_edge(pin_index, A_MEN, A_BIST_EN);

    wire pins_free = gb_macro_pins::scan_shift;
`else
    wire pins_free = 1'b0;
`endif

    // QUIET CYCLES AROUND A_BIST_EN
    // The datasheet allows no access at the clock edge before and after A_BIST_EN changes, so such an
    // access ends the run. A change between edges comes from a reset, which leaves no macro contents in use,
    // and is not checked. Checking starts after two quiet edges, so that reset has acted on the pins.
    // A scan shift (+sram_scan_shift, or announced by the testbench) toggles the macro pins at will and is not
    // checked.
    reg scan_shift;
    reg bist_en_q;
    reg access_q;
    reg changed_q;
    reg quiet_q;
    reg armed;
    reg changed;
    realtime bist_en_time;
    realtime edge_time;

    wire access = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    wire quiet = (A_BIST_EN === 1'b0) && (A_MEN === 1'b0) && (A_BIST_MEN === 1'b0);

    initial begin
        scan_shift = $test$plusargs("sram_scan_shift");
        bist_en_q = 1'b0;
        access_q = 1'b0;
        changed_q = 1'b0;
        quiet_q = 1'b0;
        armed = 1'b0;
        bist_en_time = 0.0;
        edge_time = -1.0;
    end

    always @(posedge A_BIST_EN or negedge A_BIST_EN)
        bist_en_time = $realtime;

    always @(posedge clock) begin
        changed = (A_BIST_EN !== bist_en_q) && (bist_en_time == edge_time || bist_en_time == $realtime);
        if (!scan_shift && !pins_free && armed && ((changed && (access || access_q)) || (changed_q && access))) begin
            $display("ERROR at %0t: %m accessed at the edge before or after A_BIST_EN changed", $realtime);
            $display("BENCH FAIL");
            $finish;
        end
        bist_en_q = A_BIST_EN;
        access_q = access;
        changed_q = changed;
        armed = armed || (quiet && quiet_q);
        quiet_q = quiet;
        edge_time = $realtime;
    end
endmodule
