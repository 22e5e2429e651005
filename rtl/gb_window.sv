// Pixel window of three same-color rows by ten columns, with the 2x2 tap selection.
module gb_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,
  input  logic                  bist_clear,
  input  logic [3:0][3:0][4:0]  frame_weight,
  input  logic [3:0]            frame_offset_x,
  input  logic [3:0]            frame_offset_y,
  input  logic                  frame_bin2_en,
  input  logic                  frame_bin4_en,

  // COLUMN FROM THE LINE BUFFER
  input  logic                  column_valid,
  input  logic [95:0]           row_live,
  input  logic [95:0]           row_above,
  input  logic [95:0]           row_top,
  input  logic [7:0]            column_word,
  input  logic                  column_first,
  input  logic                  column_last,
  input  logic [2:0]            column_row_phase,
  input  logic                  column_first_block,

  // JOB PAIR TO THE LANES
  output logic                  job_valid,
  output logic [1:0][3:0][11:0] job_taps,            // [column color][tap]
  output logic [1:0][3:0][4:0]  job_weights,
  output logic                  job_bin2,
  output logic                  job_bin4,
  output logic                  job_phase,           // 2x2 row modulo 2
  output logic                  job_second,          // second 2x2 row of a 4x4 bin
  output logic                  job_half,            // upper half of the word column
  output logic [7:0]            job_word,
  output logic                  job_frame_first,     // first word column of the frame's first 2x2 or 4x4 row
  output logic                  job_last,            // last job pair of the row

  // READ OF THE 4x4 PARTIAL SUMS
  output logic                  acc_read,
  output logic                  acc_read_phase,
  output logic [7:0]            acc_read_word
);

  localparam int ROWS = 3;

  logic                         frame_first;

  // FRAME SETTINGS
  logic [3:0][3:0][4:0]         weight;
  logic [3:0]                   offset_x;
  logic [3:0]                   offset_y;
  logic                         bin2_en;
  logic                         bin4_en;

  // WINDOW
  logic [ROWS-1:0][9:0][11:0]   pixels;          // rows live, above, top; columns from two left of the word
  logic [ROWS-1:0][7:0][11:0]   incoming;
  logic                         first_half;
  logic                         second_half;
  logic [7:0]                   word;
  logic                         last;
  logic                         phase;           // row modulo 2
  logic                         second;          // row 6 or 7 modulo 8
  logic                         first_block;

  // TAP SELECTION
  logic [1:0][3:0][11:0]        taps;

  // FRAME SETTINGS
  // Settings are taken with the frame's first column, so the previous frame's tail keeps its own.
  assign frame_first = column_first_block & (column_row_phase == 3'd2) & (column_word == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight   <= '0;
      offset_x <= '0;
      offset_y <= '0;
      bin2_en  <= 1'b0;
      bin4_en  <= 1'b0;
    end else if (column_valid & frame_first) begin
      weight   <= frame_weight;
      offset_x <= frame_offset_x;
      offset_y <= frame_offset_y;
      bin2_en  <= frame_bin2_en;
      bin4_en  <= frame_bin4_en;
    end
  end

  // WINDOW LOAD
  // Left of the frame the halo repeats the row's first two pixels, which are the nearest of the same color.
  assign incoming[0] = row_live;
  assign incoming[1] = row_above;
  assign incoming[2] = row_top;

  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int row = 0; row < ROWS; row++) begin
        pixels[row][9:2] <= incoming[row];
        pixels[row][1:0] <= column_first ? incoming[row][1:0] : pixels[row][9:8];
      end
      word        <= column_word;
      last        <= column_last;
      phase       <= column_row_phase[0];
      second      <= column_row_phase[2];
      first_block <= column_first_block;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= column_valid & ~(bist_active | bist_clear);
      second_half <= first_half;
    end
  end

  // TAP SELECTION
  // Offsets move the footprint up by one same-color row (top and above instead of above and live) and left by two columns.
  always_comb begin
    for (int color_column = 0; color_column < 2; color_column++) begin
      logic [1:0]          color;
      logic [9:0][11:0]    upper;
      logic [9:0][11:0]    lower;
      logic [3:0]          left;

      color = {phase, 1'(color_column)};
      upper = offset_y[color] ? pixels[2] : pixels[1];
      lower = offset_y[color] ? pixels[1] : pixels[0];
      left  = 4'(4 * int'(second_half) + color_column + 2 - 2 * int'(offset_x[color]));
      taps[color_column][0] = upper[left];
      taps[color_column][1] = upper[left + 4'd2];
      taps[color_column][2] = lower[left];
      taps[color_column][3] = lower[left + 4'd2];
    end
  end

  // JOB PAIR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= first_half | second_half;
    end
  end

  always_ff @(posedge clk) begin
    if (first_half | second_half) begin
      job_taps        <= taps;
      job_weights[0]  <= weight[{phase, 1'b0}];
      job_weights[1]  <= weight[{phase, 1'b1}];
      job_bin2        <= bin2_en;
      job_bin4        <= bin4_en;
      job_phase       <= phase;
      job_second      <= second;
      job_half        <= second_half;
      job_word        <= word;
      job_frame_first <= first_block & ~phase & (word == '0);
      job_last        <= last & second_half;
    end
  end

  // READ OF THE 4x4 PARTIAL SUMS
  // The read leaves with the window load so that its data meets the lanes' first pair of the word.
  assign acc_read       = first_half & bin4_en & second;
  assign acc_read_phase = phase;
  assign acc_read_word  = word;

endmodule
