// Single-port 256x64 SRAM macro with its read capture register.
module gb_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,           // quiet-cycle checks only
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic        bist_hold,       // functional port blocked during BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout_q           // read data, valid from the cycle after the read until the next read
);

  logic        macro_men;
  logic [63:0] macro_dout;

  assign macro_men = men & ~bist_hold;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ CAPTURE
  // DOUT holds between reads, so the capture register loads every cycle and no logic sits on the read path.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  // The datasheet allows no access in the cycle before and after A_BIST_EN changes.
  logic access;
  logic access_q;
  logic bist_en_q;

  assign access = macro_men | bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      bist_en_q <= 1'b0;
    end else begin
      access_q  <= access;
      bist_en_q <= bist_en;
    end
  end

  a_quiet_before_bist_edge: assert property (@(posedge clk) disable iff (!rst_n) (bist_en != bist_en_q) |-> !access && !access_q);
  a_quiet_after_bist_edge: assert property (@(posedge clk) disable iff (!rst_n) (bist_en != bist_en_q) |=> !access);

endmodule
