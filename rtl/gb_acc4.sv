// 4x4 binning: vertical partial sums of 2x2 pixels in ACC0 and ACC1, then the horizontal pair.
module gb_acc4 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  gb_pkg::gb_bist_t bist,
  input  logic             bist_active,
  input  logic             bist_clear,
  output logic [1:0]       macro_fail,

  // READ REQUEST FROM THE WINDOW
  input  logic             read_request,
  input  logic             read_phase,
  input  logic [7:0]       read_word,

  // 2x2 PIXEL PAIRS
  input  logic             pair_valid,
  input  logic [23:0]      pair_data,
  input  logic             pair_phase,        // accumulator of the pair's row
  input  logic             pair_second,       // second 2x2 row of the bin
  input  logic             pair_half,         // upper half of the word
  input  logic [7:0]       pair_word,
  input  logic             pair_frame_first,
  input  logic             pair_last,

  // 4x4 PIXELS
  output logic             b4_valid,
  output logic [11:0]      b4_data,
  output logic             b4_sof,
  output logic             b4_eol
);

  logic                  flush;
  logic                  acc_clk;

  // MACRO ACCESS
  logic [1:0]            read_access;
  logic [1:0]            write_access;
  logic [1:0]            men_q;
  logic [1:0]            capture_q;
  logic                  wen_q;
  logic                  ren_q;
  logic [7:0]            addr_q;
  logic [1:0]            macro_clk;
  logic [1:0][63:0]      dout_q;

  // PARTIAL SUMS
  logic [63:0]           stored;
  logic [31:0]           base;
  logic [15:0]           sum_even;
  logic [15:0]           sum_odd;
  logic [3:0][15:0]      partial;          // write data, one field per 2x2 column
  logic                  summed;
  logic                  summed_second;
  logic                  summed_frame_first;
  logic                  summed_last;

  // HORIZONTAL PAIR
  logic [11:0]           pixel_even;
  logic [11:0]           pixel_odd;
  logic                  emit;
  logic                  pixel_valid;
  logic                  pending_valid;
  logic [11:0]           pending_pixel;
  logic                  pending_last;

  assign flush = bist_active | bist_clear;

  // MACRO ACCESS
  // A first 2x2 row only writes its words and a second row only reads them, so reads and writes never meet.
  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      read_access[phase]  = read_request & ~flush & (read_phase == 1'(phase));
      write_access[phase] = pair_valid & pair_half & ~pair_second & (pair_phase == 1'(phase));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q     <= '0;
      capture_q <= '0;
    end else begin
      men_q     <= read_access | write_access;
      capture_q <= men_q & {2{ren_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_access != '0) begin
      wen_q  <= 1'b0;
      ren_q  <= 1'b1;
      addr_q <= read_word;
    end else if (write_access != '0) begin
      wen_q  <= 1'b1;
      ren_q  <= 1'b0;
      addr_q <= pair_word;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_acc
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [63:0] bist_din;

    gb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (men_q[i] | capture_q[i] | bist_active | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[i])
    );

    gb_sram_256x64 u_sram (
      .clk       (macro_clk[i]),
      .rst_n     (rst_n),
      .men       (men_q[i]),
      .wen       (wen_q),
      .ren       (ren_q),
      .addr      (addr_q),
      .din       (partial),
      .bist_hold (bist.hold),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout_q    (dout_q[i])
    );

    gb_mbist_collar #(.WIDTH(64)) u_collar (
      .clk             (clk),
      .rst_n           (rst_n),
      .bist            (bist),
      .dout_q          (dout_q[i]),
      .macro_bist_en   (bist_en),
      .macro_bist_men  (bist_men),
      .macro_bist_wen  (bist_wen),
      .macro_bist_ren  (bist_ren),
      .macro_bist_addr (bist_addr),
      .macro_bist_din  (bist_din),
      .fail            (macro_fail[i])
    );
  end

  gb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pair_valid | summed | pixel_valid | pending_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // UPDATE
  // On a first row the stored sums count as zero. The pair of the upper half completes the word that the lower half began.
  always_comb begin
    stored   = pair_second ? dout_q[pair_phase] : '0;
    base     = pair_half ? stored[63:32] : stored[31:0];
    sum_even = base[15:0] + {4'd0, pair_data[11:0]};
    sum_odd  = base[31:16] + {4'd0, pair_data[23:12]};
  end

  always_ff @(posedge acc_clk) begin
    if (pair_valid & ~pair_half) begin
      partial[0] <= sum_even;
      partial[1] <= sum_odd;
    end
    if (pair_valid & pair_half) begin
      partial[2] <= sum_even;
      partial[3] <= sum_odd;
      summed_second      <= pair_second;
      summed_frame_first <= pair_frame_first;
      summed_last        <= pair_last;
    end
  end

  // HORIZONTAL PAIR
  // Both 4x4 pixels of a word are rounded together and the odd one leaves a cycle later.
  assign emit       = summed & summed_second;
  assign pixel_even = 12'((partial[0] + partial[2] + 16'd2) >> 2);
  assign pixel_odd  = 12'((partial[1] + partial[3] + 16'd2) >> 2);

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      summed        <= 1'b0;
      pixel_valid   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      summed        <= pair_valid & pair_half;
      pixel_valid   <= emit | pending_valid;
      pending_valid <= emit;
    end
  end

  // Pixels of an aborted frame still drain from the pipeline and are dropped here.
  assign b4_valid = pixel_valid & ~flush;

  always_ff @(posedge acc_clk) begin
    if (emit) begin
      b4_data       <= pixel_even;
      b4_sof        <= summed_frame_first;
      b4_eol        <= 1'b0;
      pending_pixel <= pixel_odd;
      pending_last  <= summed_last;
    end else if (pending_valid) begin
      b4_data       <= pending_pixel;
      b4_sof        <= 1'b0;
      b4_eol        <= pending_last;
    end
  end

  // CHECKS
  a_read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) !((read_access != '0) && (write_access != '0)));
  a_one_pixel_a_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(emit && pending_valid));

endmodule
