// BIST collar beside one macro: pattern expansion, pin registers and compare.
module gb_mbist_collar #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  gb_pkg::gb_bist_t bist,
  input  logic [WIDTH-1:0] dout_q,         // wrapper's capture register
  output logic             macro_bist_en,
  output logic             macro_bist_men,
  output logic             macro_bist_wen,
  output logic             macro_bist_ren,
  output logic [7:0]       macro_bist_addr,
  output logic [WIDTH-1:0] macro_bist_din,
  output logic             fail
);

  // BACKGROUND BITS
  // Even and odd data bits each take one value, so two flops drive all of A_BIST_DIN.
  function automatic logic [1:0] background(input logic [1:0] pattern, input logic parity);
    background[0] = pattern[1] ^ (pattern[0] & parity);
    background[1] = pattern[1] ^ (pattern[0] & !parity);
  endfunction

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_en  <= 1'b0;
      macro_bist_men <= 1'b0;
      macro_bist_wen <= 1'b0;
      macro_bist_ren <= 1'b0;
    end else begin
      macro_bist_en  <= bist.en;
      macro_bist_men <= bist.men;
      macro_bist_wen <= bist.wen;
      macro_bist_ren <= bist.ren;
    end
  end

  logic [1:0] din_bits;   // odd, even

  always_ff @(posedge clk) begin
    macro_bist_addr <= bist.addr;
    din_bits        <= background(bist.pattern, bist.addr[0]);
  end

  assign macro_bist_din = {(WIDTH / 2){din_bits}};

  // COMPARE PIPELINE
  // The macro reads at the edge after the pins load and the wrapper captures DOUT one edge later,
  // so the expected pattern trails the pins by two stages.
  logic       pin_read;
  logic [1:0] pin_pattern;
  logic       access_read;
  logic [1:0] access_pattern;
  logic       access_parity;
  logic       compare_read;
  logic [1:0] compare_pattern;
  logic       compare_parity;
  logic       mismatch;

  assign pin_read = macro_bist_en & macro_bist_men & macro_bist_ren & ~macro_bist_wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read  <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      access_read  <= pin_read;
      compare_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    pin_pattern     <= bist.pattern;
    access_pattern  <= pin_pattern;
    access_parity   <= macro_bist_addr[0];
    compare_pattern <= access_pattern;
    compare_parity  <= access_parity;
  end

  assign mismatch = |(dout_q ^ {(WIDTH / 2){background(compare_pattern, compare_parity)}});

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist.clear) begin
      fail <= 1'b0;
    end else if (compare_read & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
