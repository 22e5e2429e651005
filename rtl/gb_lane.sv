// One 2x2 binning lane: four weighted taps, rounding and saturation.
module gb_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0][11:0] taps,
  input  logic [3:0][4:0]  weights,
  output logic             valid,
  output logic [11:0]      pixel
);

  logic [3:0][16:0] products;
  logic             products_valid;
  logic [14:0]      rounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products_valid <= 1'b0;
      valid          <= 1'b0;
    end else begin
      products_valid <= start;
      valid          <= products_valid;
    end
  end

  // MULTIPLY
  always_ff @(posedge clk) begin
    if (start) begin
      for (int tap = 0; tap < 4; tap++) begin
        products[tap] <= taps[tap] * weights[tap];
      end
    end
  end

  // ADD, ROUND AND SATURATE
  // Weights that do not add up to 16 can carry the sum to 19 bits.
  assign rounded = 15'((19'(products[0]) + 19'(products[1]) + 19'(products[2]) + 19'(products[3]) + 19'd8) >> 4);

  always_ff @(posedge clk) begin
    if (products_valid) begin
      pixel <= (rounded[14:12] != '0) ? 12'hfff : rounded[11:0];
    end
  end

endmodule
