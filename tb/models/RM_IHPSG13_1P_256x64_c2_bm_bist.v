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
    parameter FAULT_ADDRESS = 8'h5A;   // +sram_fault=64 puts a stuck-at-1 bit here
    parameter FAULT_BIT = 41;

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
    reg [BITS-1:0] next_word;
    integer fault_width;

    // FAULT INJECTION
    initial begin
        stuck_high = {BITS{1'b0}};
        fault_width = 0;
        if ($value$plusargs("sram_fault=%d", fault_width) && fault_width == BITS)
            stuck_high[FAULT_BIT] = 1'b1;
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

    // ACCESS
    // A write with read enable also set is a write-through: DOUT shows the new word.
    always @(posedge clock) begin
        if (enable && write) begin
            next_word = (memory[address] & ~mask) | (data & mask) | stuck;
            memory[address] <= next_word;
            if (read)
                read_data <= next_word;
        end else if (enable && read) begin
            read_data <= memory[address] | stuck;
        end
    end

    assign A_DOUT = read_data;
endmodule
