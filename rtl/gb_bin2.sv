// 2x2 binning: job pairs dealt round robin to identical lanes of equal latency.
module gb_bin2 #(
  parameter int NUM_LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  bist_active,
  input  logic                  bist_clear,

  // JOB PAIR
  input  logic                  job_valid,
  input  logic [1:0][3:0][11:0] job_taps,
  input  logic [1:0][3:0][4:0]  job_weights,
  input  logic                  job_bin2,
  input  logic                  job_bin4,
  input  logic                  job_phase,
  input  logic                  job_second,
  input  logic                  job_half,
  input  logic [7:0]            job_word,
  input  logic                  job_frame_first,
  input  logic                  job_last,

  // 2x2 PIXEL PAIR
  output logic                  b2_valid,
  output logic [23:0]           b2_data,
  output logic                  b2_sof,
  output logic                  b2_eol,

  // PAIR TO THE 4x4 ACCUMULATOR
  output logic                  pair_valid,
  output logic                  pair_phase,
  output logic                  pair_second,
  output logic                  pair_half,
  output logic [7:0]            pair_word,
  output logic                  pair_frame_first,
  output logic                  pair_last
);

  logic                              lanes_clk;
  logic                              flush;
  logic                              accept;

  // LANES
  logic [NUM_LANES-1:0]              lane_start;
  logic [NUM_LANES-1:0][3:0][11:0]   lane_taps;
  logic [NUM_LANES-1:0][3:0][4:0]    lane_weights;
  logic [NUM_LANES-1:0]              lane_valid;
  logic [NUM_LANES-1:0][11:0]        lane_pixel;
  logic [NUM_LANES-1:0]              lane_odd;      // lane holds the odd column's job
  logic [11:0]                       even_pixel;
  logic [11:0]                       odd_pixel;

  // TAGS
  typedef struct packed {
    logic       bin2;
    logic       bin4;
    logic       phase;
    logic       second;
    logic       half;
    logic [7:0] word;
    logic       frame_first;
    logic       last;
  } tags_t;

  logic                              stage1_valid;
  logic                              stage2_valid;
  tags_t                             job_tags;
  tags_t                             stage1_tags;
  tags_t                             stage2_tags;

  // Jobs of an aborted frame are refused, and pairs already in the lanes are dropped at the outputs.
  assign flush  = bist_active | bist_clear;
  assign accept = job_valid & ~flush;

  gb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept | stage1_valid | stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  // DISPATCH
  if (NUM_LANES % 2 == 0) begin : g_even
    // With an even count each lane keeps one column color.
    localparam int PAIRS = NUM_LANES / 2;
    localparam int POINTER_BITS = (PAIRS > 1) ? $clog2(PAIRS) : 1;

    logic [POINTER_BITS-1:0] pointer;

    always_ff @(posedge lanes_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (accept) begin
        pointer <= (pointer == POINTER_BITS'(PAIRS - 1)) ? '0 : pointer + 1'b1;
      end
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_deal
      assign lane_start[lane]   = accept & (pointer == POINTER_BITS'(lane / 2));
      assign lane_taps[lane]    = job_taps[lane % 2];
      assign lane_weights[lane] = job_weights[lane % 2];
      assign lane_odd[lane]     = 1'(lane % 2);
    end
  end else begin : g_odd
    // With an odd count a lane takes the even and the odd column in turn.
    localparam int POINTER_BITS = $clog2(NUM_LANES);

    logic [POINTER_BITS-1:0] pointer;
    logic [POINTER_BITS-1:0] pointer_next;
    logic [NUM_LANES-1:0]    take_odd;
    logic [NUM_LANES-1:0]    stage1_odd;
    logic [NUM_LANES-1:0]    stage2_odd;

    assign pointer_next = (pointer == POINTER_BITS'(NUM_LANES - 1)) ? '0 : pointer + 1'b1;

    always_ff @(posedge lanes_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (accept) begin
        pointer <= (pointer_next == POINTER_BITS'(NUM_LANES - 1)) ? '0 : pointer_next + 1'b1;
      end
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_deal
      assign take_odd[lane]     = pointer_next == POINTER_BITS'(lane);
      assign lane_start[lane]   = accept & ((pointer == POINTER_BITS'(lane)) | take_odd[lane]);
      assign lane_taps[lane]    = take_odd[lane] ? job_taps[1] : job_taps[0];
      assign lane_weights[lane] = take_odd[lane] ? job_weights[1] : job_weights[0];
    end

    always_ff @(posedge lanes_clk) begin
      stage1_odd <= take_odd;
      stage2_odd <= stage1_odd;
    end

    assign lane_odd = stage2_odd;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    gb_lane u_lane (
      .clk     (lanes_clk),
      .rst_n   (rst_n),
      .start   (lane_start[lane]),
      .taps    (lane_taps[lane]),
      .weights (lane_weights[lane]),
      .valid   (lane_valid[lane]),
      .pixel   (lane_pixel[lane])
    );
  end

  // RESULTS
  always_comb begin
    even_pixel = '0;
    odd_pixel  = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      even_pixel = even_pixel | (lane_pixel[lane] & {12{lane_valid[lane] & ~lane_odd[lane]}});
      odd_pixel  = odd_pixel | (lane_pixel[lane] & {12{lane_valid[lane] & lane_odd[lane]}});
    end
  end

  // TAGS
  // Tags travel beside the lanes, whose latency they share.
  assign job_tags = '{
    bin2:        job_bin2,
    bin4:        job_bin4,
    phase:       job_phase,
    second:      job_second,
    half:        job_half,
    word:        job_word,
    frame_first: job_frame_first,
    last:        job_last
  };

  always_ff @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge lanes_clk) begin
    if (accept) begin
      stage1_tags <= job_tags;
    end
    if (stage1_valid) begin
      stage2_tags <= stage1_tags;
    end
  end

  // OUTPUTS
  assign b2_data          = {odd_pixel, even_pixel};
  assign b2_valid         = stage2_valid & stage2_tags.bin2 & ~flush;
  assign pair_valid       = stage2_valid & stage2_tags.bin4 & ~flush;
  assign pair_phase       = stage2_tags.phase;
  assign pair_second      = stage2_tags.second;
  assign pair_half        = stage2_tags.half;
  assign pair_word        = stage2_tags.word;
  assign pair_frame_first = stage2_tags.frame_first;
  assign pair_last        = stage2_tags.last;
  assign b2_sof           = pair_frame_first & ~pair_second & ~pair_half;
  assign b2_eol           = pair_last;

endmodule
