// Line buffer of four row slots, each a pair of 256x48 macros holding one 96-bit word column.
module gb_linebuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  gb_pkg::gb_bist_t bist,
  input  logic             bist_active,
  input  logic             bist_clear,
  output logic [7:0]       macro_fail,

  // WORDS FROM INGRESS
  input  logic             enable,             // a binned plane is on for the frame
  input  logic             half_valid,
  input  logic             word_valid,
  input  logic [95:0]      word_data,
  input  logic             word_sof,
  input  logic             word_eol,

  // COLUMN TO THE WINDOW
  output logic             column_valid,
  output logic [95:0]      row_live,
  output logic [95:0]      row_above,          // two rows up
  output logic [95:0]      row_top,            // four rows up, or two rows up at the top of the frame
  output logic [7:0]       column_word,
  output logic             column_first,
  output logic             column_last,
  output logic [2:0]       column_row_phase,   // frame row modulo 8
  output logic             column_first_block  // frame row below 8
);

  // ROW POSITION
  logic [1:0]  slot;                           // slot written by the live row
  logic [7:0]  word;
  logic [2:0]  row_phase;
  logic        first_block;
  logic        top_of_frame;
  logic        read_row;

  // SLOT ACCESS
  logic [3:0]  read_access;
  logic [3:0]  write_access;
  logic [3:0]  men_q;
  logic [3:0]  wen_q;
  logic [3:0]  ren_q;
  logic [3:0]  capture_q;
  logic [7:0]  addr_q [4];
  logic [95:0] din_q [4];
  logic [95:0] dout_q [4];
  logic [3:0]  slot_clk;

  // COLUMN PIPELINE
  logic        stage1_valid;
  logic        stage2_valid;
  logic [1:0]  stage1_slot;
  logic [1:0]  stage2_slot;
  logic        stage1_top;
  logic        stage2_top;
  logic [7:0]  stage1_word;
  logic        stage1_last;
  logic [2:0]  stage1_row_phase;
  logic        stage1_first_block;

  // ROW POSITION
  // Only rows 2, 3, 6 and 7 modulo 8 make 2x2 rows, and they read the rows two and four above them.
  // Words stop at ingress during BIST, and a row cut short by the abort must not shift the next one.
  assign top_of_frame = first_block & ~row_phase[2];
  assign read_row     = enable & row_phase[1] & ~word_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      word        <= '0;
      row_phase   <= '0;
      first_block <= 1'b0;
    end else if (bist_active | bist_clear) begin
      word        <= '0;
    end else if (half_valid & word_sof) begin
      row_phase   <= '0;
      first_block <= 1'b1;
    end else if (word_valid & word_eol) begin
      slot        <= slot + 2'd1;
      word        <= '0;
      row_phase   <= row_phase + 3'd1;
      first_block <= first_block & (row_phase != 3'd7);
    end else if (word_valid) begin
      word        <= word + 8'd1;
    end
  end

  // SLOT ACCESS
  // The read of a word column starts with the word's first half, so the oldest row is read before the live word overwrites it.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_access[s]  = half_valid & read_row & ((2'(s) == (slot ^ 2'd2)) | ((2'(s) == slot) & ~top_of_frame));
      write_access[s] = word_valid & enable & (2'(s) == slot);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[s]     <= 1'b0;
        capture_q[s] <= 1'b0;
      end else begin
        men_q[s]     <= read_access[s] | write_access[s];
        capture_q[s] <= men_q[s] & ren_q[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_access[s] | write_access[s]) begin
        wen_q[s]  <= write_access[s];
        ren_q[s]  <= read_access[s];
        addr_q[s] <= word;
      end
    end

    always_ff @(posedge clk) begin
      if (write_access[s]) begin
        din_q[s] <= word_data;
      end
    end

    gb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (men_q[s] | capture_q[s] | bist_active | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  // MACROS
  for (genvar i = 0; i < 8; i++) begin : g_lb
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [47:0] bist_din;
    logic [47:0] dout;

    gb_sram_256x48 u_sram (
      .clk       (slot_clk[i / 2]),
      .rst_n     (rst_n),
      .men       (men_q[i / 2]),
      .wen       (wen_q[i / 2]),
      .ren       (ren_q[i / 2]),
      .addr      (addr_q[i / 2]),
      .din       (din_q[i / 2][48 * (i % 2) +: 48]),
      .bist_hold (bist.hold),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout_q    (dout)
    );

    gb_mbist_collar #(.WIDTH(48)) u_collar (
      .clk             (clk),
      .rst_n           (rst_n),
      .bist            (bist),
      .dout_q          (dout),
      .macro_bist_en   (bist_en),
      .macro_bist_men  (bist_men),
      .macro_bist_wen  (bist_wen),
      .macro_bist_ren  (bist_ren),
      .macro_bist_addr (bist_addr),
      .macro_bist_din  (bist_din),
      .fail            (macro_fail[i])
    );

    assign dout_q[i / 2][48 * (i % 2) +: 48] = dout;
  end

  // COLUMN PIPELINE
  // The second stage lines the live word up with the read data of the rows above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= word_valid & enable & row_phase[1];
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage1_slot        <= slot;
      stage1_top         <= top_of_frame;
      stage1_word        <= word;
      stage1_last        <= word_eol;
      stage1_row_phase   <= row_phase;
      stage1_first_block <= first_block;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_slot        <= stage1_slot;
      stage2_top         <= stage1_top;
      column_word        <= stage1_word;
      column_first       <= stage1_word == '0;
      column_last        <= stage1_last;
      column_row_phase   <= stage1_row_phase;
      column_first_block <= stage1_first_block;
    end
  end

  // COLUMN OUTPUT
  // The rows two and four up always sit in slots that differ in the upper index bit.
  assign column_valid = stage2_valid;
  assign row_live     = din_q[stage2_slot];
  assign row_above    = dout_q[stage2_slot ^ 2'd2];
  assign row_top      = stage2_top ? row_above : dout_q[stage2_slot];

endmodule
