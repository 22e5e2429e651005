module gavelo_bin_tb;

  // CASE FILE LIMITS
  localparam int MAX_BEATS = 16384;
  localparam int MAX_PLANE_BEATS = 8192;
  localparam int MAX_CONFIGS = 32;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_APB = 512;
  localparam int CONFIG_WORDS = 8;
  localparam int SEGMENT_WORDS = 12;
  localparam logic [31:0] MAGIC = 32'h6A7E0001;

  // The register run starts this many frames, enough to carry FRAME_COUNT past bit 14.
  localparam int FRAME_RUN = 16400;

  // Inputs change 1 ns after the edge of their clock. Part of the design runs on gated and muxed copies of
  // the clocks, which the simulator may evaluate after inputs driven at the edge itself have moved.
  localparam real DRIVE_DELAY = 1.0;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERROR = 12'h014;
  localparam logic [11:0] REG_IRQ_EN = 12'h018;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h020;
  localparam logic [11:0] REG_WEIGHT0 = 12'h040;
  localparam logic [11:0] REG_OFFSET = 12'h050;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_LOADED = 32'h2;
  localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h8;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h10;

  // CLOCKS
  real pix_period = 7.1429;
  real apb_period = 20.0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The register clock starts 3.3 ns late and its ratio to pix_clk is not an integer, so the phase moves.
  initial begin
    #(3.3);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
  logic pix_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic px_valid = 1'b0;
  logic px_ready;
  logic [47:0] px_data = '0;
  logic px_sof = 1'b0;
  logic px_eol = 1'b0;
  logic [95:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [1:0] m_axis_tdest;
  logic m_axis_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic mbist_done;
  logic mbist_fail;

  gavelo_bin dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .px_valid(px_valid),
    .px_ready(px_ready),
    .px_data(px_data),
    .px_sof(px_sof),
    .px_eol(px_eol),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // RESULTS
  string test_name = "";
  bit trace = 1'b0;
  int errors = 0;
  int reported = 0;
  int received [3];
  int odd_transfers = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20)
      $display("ERROR at %0t ns: %s", $realtime / 1000.0, message);
    reported++;
  endtask

  task automatic finish_run();
    take_pin_errors();
    $display("beats checked: full resolution %0d, 2x2 %0d, 4x4 %0d", received[0], received[1], received[2]);
    if (odd_transfers > 0)
      $display("%0d APB transfers without exactly one wait state", odd_transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // BENCH RANDOM NUMBERS
  // xorshift32, so that a run repeats exactly whatever the simulator does with $urandom
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // CASE DATA
  logic [31:0] info [0:15];
  logic [63:0] stimulus [0:MAX_BEATS-1];
  logic [97:0] plane0 [0:MAX_PLANE_BEATS-1];
  logic [97:0] plane1 [0:MAX_PLANE_BEATS-1];
  logic [97:0] plane2 [0:MAX_PLANE_BEATS-1];
  logic [31:0] configs [0:MAX_CONFIGS*CONFIG_WORDS-1];
  logic [31:0] segments [0:MAX_SEGMENTS*SEGMENT_WORDS-1];
  logic [127:0] rows [0:MAX_ROWS-1];
  logic [127:0] apb_script [0:MAX_APB-1];
  int beat_count = 0;
  int plane_count [3];
  int config_count = 0;
  int segment_count = 0;
  int row_count = 0;
  int apb_count = 0;

  // A short file leaves the sentinel in its last entry.
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    if (info[0] !== MAGIC) begin
      fail({"cannot read ", folder, "info.hex"});
      finish_run();
    end
    beat_count = info[1];
    plane_count[0] = info[2];
    plane_count[1] = info[3];
    plane_count[2] = info[4];
    config_count = info[5];
    segment_count = info[6];
    row_count = info[7];
    apb_count = info[8];
    if (beat_count > MAX_BEATS || plane_count[0] > MAX_PLANE_BEATS || plane_count[1] > MAX_PLANE_BEATS
        || plane_count[2] > MAX_PLANE_BEATS || config_count > MAX_CONFIGS || segment_count > MAX_SEGMENTS
        || row_count > MAX_ROWS || apb_count > MAX_APB) begin
      fail({"case ", name, " exceeds the bench's arrays"});
      finish_run();
    end

    if (beat_count > 0) begin
      stimulus[beat_count-1] = '1;
      $readmemh({folder, "stimulus.hex"}, stimulus, 0, beat_count - 1);
      if (&stimulus[beat_count-1]) fail({folder, "stimulus.hex is short"});
    end
    if (plane_count[0] > 0) begin
      plane0[plane_count[0]-1] = '1;
      $readmemh({folder, "plane0.hex"}, plane0, 0, plane_count[0] - 1);
      if (&plane0[plane_count[0]-1]) fail({folder, "plane0.hex is short"});
    end
    if (plane_count[1] > 0) begin
      plane1[plane_count[1]-1] = '1;
      $readmemh({folder, "plane1.hex"}, plane1, 0, plane_count[1] - 1);
      if (&plane1[plane_count[1]-1]) fail({folder, "plane1.hex is short"});
    end
    if (plane_count[2] > 0) begin
      plane2[plane_count[2]-1] = '1;
      $readmemh({folder, "plane2.hex"}, plane2, 0, plane_count[2] - 1);
      if (&plane2[plane_count[2]-1]) fail({folder, "plane2.hex is short"});
    end
    if (config_count > 0) begin
      configs[config_count*CONFIG_WORDS-1] = '1;
      $readmemh({folder, "configs.hex"}, configs, 0, config_count * CONFIG_WORDS - 1);
      if (&configs[config_count*CONFIG_WORDS-1]) fail({folder, "configs.hex is short"});
    end
    if (segment_count > 0) begin
      segments[segment_count*SEGMENT_WORDS-1] = '1;
      $readmemh({folder, "segments.hex"}, segments, 0, segment_count * SEGMENT_WORDS - 1);
      if (&segments[segment_count*SEGMENT_WORDS-1]) fail({folder, "segments.hex is short"});
    end
    if (row_count > 0) begin
      rows[row_count-1] = '1;
      $readmemh({folder, "rows.hex"}, rows, 0, row_count - 1);
      if (&rows[row_count-1]) fail({folder, "rows.hex is short"});
    end
    if (apb_count > 0) begin
      apb_script[apb_count-1] = '1;
      $readmemh({folder, "apb.hex"}, apb_script, 0, apb_count - 1);
      if (&apb_script[apb_count-1]) fail({folder, "apb.hex is short"});
    end
  endtask

  function automatic int segment_word(input int segment, input int word);
    return segments[segment*SEGMENT_WORDS+word];
  endfunction

  function automatic int segment_first_beat(input int segment);
    return segment_word(segment, 0);
  endfunction

  function automatic int segment_last_beat(input int segment);
    return segment_word(segment, 1);
  endfunction

  function automatic int segment_config(input int segment);
    return segment_word(segment, 2);
  endfunction

  function automatic int segment_plane_first(input int segment, input int plane);
    return segment_word(segment, 3 + plane);
  endfunction

  function automatic int segment_plane_end(input int segment, input int plane);
    return segment_word(segment, 6 + plane);
  endfunction

  function automatic int segment_errors(input int segment);
    return segment_word(segment, 9);
  endfunction

  function automatic int segment_frames(input int segment);
    return segment_word(segment, 10);
  endfunction

  function automatic bit segment_clears(input int segment);
    return (segment_word(segment, 11) & 2) != 0;
  endfunction

  function automatic bit segment_fresh(input int segment);
    return (segment_word(segment, 11) & 1) != 0;
  endfunction

  function automatic int config_width(input int index);
    return configs[index*CONFIG_WORDS+1];
  endfunction

  // PIXEL CYCLE COUNT
  // Every reader at an edge sees the count before that edge, which numbers the edge.
  int unsigned cycle = 0;

  always @(posedge pix_clk)
    cycle <= cycle + 1;

  // ACCEPTED FRAME STARTS
  int unsigned frames_accepted = 0;

  always @(posedge pix_clk)
    if (pix_rst_n === 1'b1 && px_valid === 1'b1 && px_ready === 1'b1 && px_sof === 1'b1)
      frames_accepted <= frames_accepted + 1;

  // REGISTER CYCLE COUNT
  // Numbered like the pixel cycles, with the frame starts seen at each of the last sixteen edges.
  int unsigned apb_edge = 0;
  int unsigned frames_at_edge [16];

  always @(posedge apb_clk) begin
    apb_edge <= apb_edge + 1;
    frames_at_edge[apb_edge % 16] <= frames_accepted;
  end

  // RESET STATE
  bit checks_on = 1'b0;

  // OUTPUT CHECKER
  // Two candidate expectations run side by side where either of two configurations is allowed.
  int exp_ptr [2][3];
  int exp_end [2][3];
  bit candidate_on [2];
  bit candidate_ok [2];
  bit latency_on = 1'b0;
  int max_latency = 0;
  int latency_count = 0;
  bit bist_quiet = 1'b0;
  int quiet_beats = 0;
  int quiet_allowed = 0;
  bit ready_must_stay = 1'b0;
  bit ready_fell = 1'b0;
  int unsigned pad_from = 0;
  int unsigned accept_cycle [MAX_BEATS];
  logic previous_valid = 1'b0;
  logic previous_taken = 1'b0;
  logic [99:0] previous_beat = '0;

  initial begin
    for (int c = 0; c < 2; c++) begin
      candidate_on[c] = (c == 0);
      candidate_ok[c] = (c == 0);
      for (int p = 0; p < 3; p++) begin
        exp_ptr[c][p] = 0;
        exp_end[c][p] = 0;
      end
    end
    for (int p = 0; p < 3; p++)
      received[p] = 0;
  end

  function automatic logic [97:0] expected_beat(input int plane, input int index);
    case (plane)
      0: return plane0[index];
      1: return plane1[index];
      default: return plane2[index];
    endcase
  endfunction

  function automatic void expect_segment(input int segment);
    for (int p = 0; p < 3; p++) begin
      exp_ptr[0][p] = segment_plane_first(segment, p);
      exp_end[0][p] = segment_plane_end(segment, p);
    end
    candidate_on[0] = 1'b1;
    candidate_ok[0] = 1'b1;
    candidate_on[1] = 1'b0;
    candidate_ok[1] = 1'b0;
  endfunction

  function automatic void expect_either(input int first, input int second);
    for (int p = 0; p < 3; p++) begin
      exp_ptr[0][p] = segment_plane_first(first, p);
      exp_end[0][p] = segment_plane_end(first, p);
      exp_ptr[1][p] = segment_plane_first(second, p);
      exp_end[1][p] = segment_plane_end(second, p);
    end
    candidate_on[0] = 1'b1;
    candidate_ok[0] = 1'b1;
    candidate_on[1] = 1'b1;
    candidate_ok[1] = 1'b1;
  endfunction

  // Continue into the next segment without a reset in between.
  function automatic void extend_segment(input int segment);
    for (int p = 0; p < 3; p++)
      exp_end[0][p] = segment_plane_end(segment, p);
  endfunction

  function automatic bit drained();
    for (int c = 0; c < 2; c++) begin
      if (candidate_on[c] && candidate_ok[c] && exp_ptr[c][0] == exp_end[c][0]
          && exp_ptr[c][1] == exp_end[c][1] && exp_ptr[c][2] == exp_end[c][2])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take_beat();
    logic [97:0] beat;
    int plane;
    bit matched;
    plane = m_axis_tdest;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tdest == 2'd3) begin
      fail("beat with TDEST 3");
      return;
    end
    received[plane]++;
    matched = 1'b0;
    if (trace)
      $display("%0t out plane %0d user %0b last %0b %h", $realtime, plane, beat[97], beat[96], beat[95:0]);
    for (int c = 0; c < 2; c++) begin
      if (candidate_on[c] && candidate_ok[c]) begin
        if (exp_ptr[c][plane] < exp_end[c][plane] && expected_beat(plane, exp_ptr[c][plane]) == beat) begin
          exp_ptr[c][plane]++;
          matched = 1'b1;
        end else begin
          candidate_ok[c] = 1'b0;
        end
      end
    end
    if (!matched) begin
      logic [97:0] wanted;
      wanted = expected_beat(plane, exp_ptr[0][plane]);
      if (exp_ptr[0][plane] >= exp_end[0][plane])
        fail($sformatf("plane %0d: unexpected beat %0d (user %0b last %0b data %h)", plane,
                       exp_ptr[0][plane], beat[97], beat[96], beat[95:0]));
      else
        fail($sformatf("plane %0d beat %0d: got user %0b last %0b data %h, expected user %0b last %0b data %h",
                       plane, exp_ptr[0][plane], beat[97], beat[96], beat[95:0],
                       wanted[97], wanted[96], wanted[95:0]));
      // resynchronise on the primary candidate to avoid a cascade
      candidate_on[0] = 1'b1;
      candidate_ok[0] = 1'b1;
      if (exp_ptr[0][plane] < exp_end[0][plane])
        exp_ptr[0][plane]++;
    end
  endtask

  always @(posedge pix_clk) begin
    if (checks_on && !pix_rst_n) begin
      if (px_ready !== 1'b0 || m_axis_tvalid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("px_ready, m_axis_tvalid, mbist_done or mbist_fail not low during pix_rst_n");
      previous_valid <= 1'b0;
      previous_taken <= 1'b0;
    end else if (checks_on) begin
      if ($isunknown({px_ready, m_axis_tvalid, mbist_done, mbist_fail}))
        fail("unknown level on px_ready, m_axis_tvalid, mbist_done or mbist_fail");
      if (ready_must_stay && px_ready !== 1'b1)
        fail("px_ready fell without back-pressure");
      if (pad_from != 0 && (cycle == pad_from || cycle == pad_from + 1) && px_ready !== 1'b0)
        fail("px_ready high while a row is padded");
      if (px_valid && !px_ready)
        ready_fell = 1'b1;

      // held beat must not change
      if (previous_valid && !previous_taken
          && (m_axis_tvalid !== 1'b1 || previous_beat != {m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata}))
        fail("stream beat changed or withdrawn before it was accepted");

      // first presentation of a beat
      if (m_axis_tvalid && (!previous_valid || previous_taken)) begin
        if (bist_quiet) begin
          fail("beat presented during memory BIST");
        end
        if (latency_on && m_axis_tdest == 2'd0) begin
          int word;
          int latency;
          word = exp_ptr[0][0];
          latency = int'(cycle) - 1 - int'(accept_cycle[2*word]);
          if (latency > max_latency)
            max_latency = latency;
          latency = int'(cycle) - 1 - int'(accept_cycle[2*word+1]);
          if (latency > max_latency)
            max_latency = latency;
          latency_count++;
        end
      end

      if (m_axis_tvalid && m_axis_tready) begin
        if (bist_quiet) begin
          quiet_beats++;
          if (quiet_beats > quiet_allowed)
            fail("beat sent during memory BIST beyond the one already presented");
        end
        take_beat();
      end
      previous_valid <= m_axis_tvalid;
      previous_taken <= m_axis_tvalid && m_axis_tready;
      previous_beat <= {m_axis_tdest, m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  // Register-side outputs during apb_rst_n and the three edges after it.
  int apb_edges_after_release = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_edges_after_release = 0;
      if (checks_on && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0 || irq !== 1'b0))
        fail("apb_pready, apb_pslverr, apb_prdata or irq not low during apb_rst_n");
    end else begin
      apb_edges_after_release++;
      if (checks_on && apb_edges_after_release <= 3 && apb_pready !== 1'b0)
        fail("apb_pready high within three apb_clk edges of the release of apb_rst_n");
      if (checks_on && $isunknown({irq, apb_pready}))
        fail("unknown level on irq or apb_pready");
    end
  end

  bit drain_failed = 1'b0;

  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (!drained()) begin
      @(posedge pix_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: output not complete after %0d cycles, planes at %0d/%0d %0d/%0d %0d/%0d", what, limit,
                       exp_ptr[0][0], exp_end[0][0], exp_ptr[0][1], exp_end[0][1], exp_ptr[0][2], exp_end[0][2]));
        for (int p = 0; p < 3; p++)
          exp_ptr[0][p] = exp_end[0][p];
        candidate_on[0] = 1'b1;
        candidate_ok[0] = 1'b1;
        candidate_on[1] = 1'b0;
        drain_failed = 1'b1;
        return;
      end
    end
  endtask

  // M_AXIS_TREADY PATTERNS
  int tready_percent = 100;

  always @(posedge pix_clk) begin
    #(DRIVE_DELAY);
    m_axis_tready = (random_below(100) < tready_percent);
  end

  // PIXEL DRIVER
  int driver_index = 0;
  bit driver_abort = 1'b0;

  realtime pix_drive_time = -1.0;

  task automatic pix_drive_point();
    if ($realtime != pix_drive_time) begin
      @(posedge pix_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic drive_one(input int index);
    logic [63:0] word;
    int gap;
    bit accepted;
    word = stimulus[index];
    gap = word[63:52];
    pix_drive_point();
    if (gap > 0) begin
      px_valid = 1'b0;
      repeat (gap) @(posedge pix_clk);
      #(DRIVE_DELAY);
      if (gap >= 100)
        check_rows(index);
    end
    px_valid = 1'b1;
    px_data = word[47:0];
    px_sof = word[48];
    px_eol = word[49];
    do begin
      @(posedge pix_clk);
      accepted = px_ready === 1'b1 && pix_rst_n === 1'b1;
      if (accepted) begin
        accept_cycle[index] = cycle;
        // The next beat can still be parked at the following edge, but px_ready must be low at the two after.
        if (word[50])
          pad_from = cycle + 2;
      end
      #(DRIVE_DELAY);
    end while (!accepted);
    driver_index = index + 1;
    if (trace)
      $display("%0t in %0d sof %0b eol %0b %h", $realtime, index, word[48], word[49], word[47:0]);
    px_valid = 1'b0;
    pix_drive_time = $realtime;
  endtask

  task automatic drive_range(input int first, input int last);
    for (int i = first; i < last; i++) begin
      if (driver_abort)
        break;
      drive_one(i);
    end
  endtask

  task automatic drive_segment(input int segment);
    drive_range(segment_first_beat(segment), segment_last_beat(segment));
  endtask

  // One beat that the stimulus file does not hold
  task automatic drive_beat(input logic [47:0] data, input bit sof, input bit eol);
    pix_drive_point();
    px_valid = 1'b1;
    px_data = data;
    px_sof = sof;
    px_eol = eol;
    do
      @(posedge pix_clk);
    while (px_ready !== 1'b1 || pix_rst_n !== 1'b1);
    #(DRIVE_DELAY);
    px_valid = 1'b0;
    pix_drive_time = $realtime;
  endtask

  task automatic stop_driving();
    pix_drive_point();
    px_valid = 1'b0;
    px_sof = 1'b0;
    px_eol = 1'b0;
    pix_drive_time = $realtime;
  endtask

  // After a long gap every row completed before it must have left in full.
  task automatic check_rows(input int index);
    int row;
    row = -1;
    for (int r = 0; r < row_count; r++)
      if (int'(rows[r][127:96]) <= index)
        row = r;
    if (row < 0)
      return;
    for (int p = 0; p < 3; p++) begin
      if (exp_ptr[0][p] != int'(rows[row][95-32*p -: 32]))
        fail($sformatf("plane %0d has %0d beats after a blanking gap before beat %0d, expected %0d",
                       p, exp_ptr[0][p], index, rows[row][95-32*p -: 32]));
    end
  endtask

  // APB MASTER
  realtime apb_done_time = -1.0;
  realtime apb_release_time = 0.0;
  int unsigned apb_done_edge = 0;   // edge at which the last transfer saw apb_pready

  always @(posedge apb_rst_n)
    apb_release_time = $realtime;


  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    bit settled;
    realtime start;
    waited = 0;
    if ($realtime != apb_done_time) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
    end
    start = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(random_below(32'hFFFFFFFF));
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      apb_done_edge = apb_edge;
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB transfer to %03h not finished", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    settled = apb_rst_n === 1'b1 && start - apb_release_time > 3.0 * apb_period;
    if (settled && waited != 1) begin
      if (odd_transfers == 0)
        fail($sformatf("APB transfer to %03h took %0d wait states, not one", address, waited));
      else
        errors++;
      odd_transfers++;
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done_time = $realtime;
    if (trace)
      $display("%0t apb %s %03h %08h -> %08h err %0b waits %0d", $realtime, write ? "write" : "read ",
               address, data, read_data, error, waited);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write %08h to %03h: pslverr %0b, expected %0b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h answered pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read %03h = %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic apb_idle(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // CONFIGURATION
  task automatic write_config(input int index);
    apb_write(REG_CTRL, configs[index*CONFIG_WORDS]);
    apb_write(REG_WIDTH, configs[index*CONFIG_WORDS+1]);
    for (int c = 0; c < 4; c++)
      apb_write(REG_WEIGHT0 + 12'(4 * c), configs[index*CONFIG_WORDS+2+c]);
    apb_write(REG_OFFSET, configs[index*CONFIG_WORDS+6]);
  endtask

  // With the COMMIT's edge given, STATUS.BUSY must last 7 to 10 apb_clk cycles, counted from the COMMIT's
  // access cycle. A read shows BUSY as it was in its own access cycle, so a read whose transfer ends k edges
  // after the COMMIT's shows BUSY high exactly when BUSY lasts more than k cycles.
  task automatic wait_not_busy(input int commit_edge = -1);
    logic [31:0] status;
    int after;
    // a random start puts the reads at every offset from the COMMIT
    if (commit_edge >= 0) begin
      repeat (random_below(3))
        @(posedge apb_clk);
      #(DRIVE_DELAY);
      apb_done_time = $realtime;
    end
    for (int i = 0; i < 100; i++) begin
      apb_read(REG_STATUS, status);
      after = int'(apb_done_edge) - commit_edge;
      if (commit_edge >= 0 && (status & STATUS_BUSY) != 0 && after >= 10)
        fail($sformatf("STATUS.BUSY lasted at least %0d apb_clk cycles, the specification's limit is 10", after + 1));
      if (commit_edge >= 0 && (status & STATUS_BUSY) == 0 && after < 7)
        fail($sformatf("STATUS.BUSY lasted at most %0d apb_clk cycles, the specification's minimum is 7", after));
      if ((status & STATUS_BUSY) == 0)
        return;
    end
    fail("STATUS.BUSY stuck high");
  endtask

  task automatic commit(input logic [31:0] bits = 32'h1);
    apb_write(REG_COMMIT, bits);
    wait_not_busy(int'(apb_done_edge));
  endtask

  task automatic apply_config(input int index);
    write_config(index);
    commit();
  endtask

  task automatic wait_loaded();
    int waited = 0;
    while (px_ready !== 1'b1) begin
      @(posedge pix_clk);
      waited++;
      if (waited > 2000) begin
        fail("px_ready did not rise after reset");
        return;
      end
    end
  endtask

  // Status of the pixel domain after a segment, once the synchronizers have caught up.
  task automatic check_status(input int segment);
    apb_idle(4);
    apb_expect(REG_ERROR, segment_errors(segment));
    apb_expect(REG_FRAME_COUNT, segment_frames(segment));
  endtask

  // RESETS
  // A reset is asserted at any phase and held for exactly its minimum length unless told otherwise.
  task automatic initial_reset(input bit minimum);
    #(1.0);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(minimum ? 4.0 * pix_period : 20.0 * pix_period);
        pix_rst_n = 1'b1;
      end
      begin
        #(minimum ? 4.0 * apb_period : 8.0 * apb_period);
        apb_rst_n = 1'b1;
      end
      // Flops start in any state, so outputs are judged once both clocks have ticked in reset.
      begin
        fork
          repeat (2) @(posedge pix_clk);
          repeat (2) @(posedge apb_clk);
        join
        checks_on = 1'b1;
      end
    join
    wait_loaded();
  endtask

  task automatic pulse_pix_reset(input real length_cycles);
    pix_rst_n = 1'b0;
    #(length_cycles * pix_period);
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_cycles);
    apb_rst_n = 1'b0;
    #(length_cycles * apb_period);
    apb_rst_n = 1'b1;
  endtask

  // Status registers of the pixel domain while pix_rst_n is held. By the last read the register side is
  // waiting to send the snapshot again, so STATUS.BUSY is high.
  task automatic check_pixel_status_cleared();
    apb_idle(3);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_FRAME_COUNT, 32'h0);
    apb_expect(REG_BIST_FAIL_MAP, 32'h0);
    apb_expect(REG_STATUS, STATUS_BUSY, 32'h1F);
  endtask

  task automatic check_reset_registers();
    apb_expect(REG_ID, 32'h47420001);
    apb_expect(REG_CTRL, 32'h7);
    apb_expect(REG_WIDTH, 32'h800);
    apb_expect(REG_COMMIT, 32'h0);
    apb_expect(REG_IRQ_EN, 32'h0);
    for (int c = 0; c < 4; c++)
      apb_expect(REG_WEIGHT0 + 12'(4 * c), 32'h04040404);
    apb_expect(REG_OFFSET, 32'h0);
  endtask

  // WATCHDOG
  real watchdog_us = 2000.0;

  initial begin
    #(1000.0);
    #(watchdog_us * 1000.0 - 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // TEST HELPERS
  task automatic at_random_phase(input real period);
    #(period * real'(random_below(1000)) / 1000.0);
  endtask

  task automatic wait_pix(input int count);
    repeat (count) @(posedge pix_clk);
  endtask

  // Pixel reset in mid-traffic: the driver holds its beat through the reset, the checker moves on to
  // the next segment, and an APB transfer starts in the first apb_clk cycle after the release.
  task automatic pixel_reset_mid_traffic(input int next_segment, input real length_cycles, input bit read_status);
    at_random_phase(pix_period);
    driver_abort = 1'b1;
    pix_rst_n = 1'b0;
    expect_segment(next_segment);
    fork
      begin
        #(length_cycles * pix_period);
        pix_rst_n = 1'b1;
      end
      if (read_status)
        check_pixel_status_cleared();
    join
    apb_done_time = -1.0;
    apb_expect(REG_ID, 32'h47420001);
    apb_expect(REG_STATUS, 32'h0, 32'h1C);
  endtask

  // Register reset with the release just after an apb_clk edge and a transfer set up at once.
  task automatic register_reset(input real length_cycles, input bit quick_access);
    at_random_phase(apb_period);
    apb_rst_n = 1'b0;
    #(length_cycles * apb_period);
    if (quick_access) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
    end
    apb_rst_n = 1'b1;
    if (quick_access) begin
      apb_done_time = $realtime;
      apb_write(REG_IRQ_EN, 32'h5);
    end
  endtask

  task automatic wait_bist_done(input int limit);
    int waited = 0;
    while (mbist_done !== 1'b1) begin
      @(posedge pix_clk);
      waited++;
      if (waited > limit) begin
        fail("mbist_done did not rise");
        return;
      end
    end
  endtask

  task automatic check_irq(input logic level, input string what);
    apb_idle(3);
    if (irq !== level)
      fail($sformatf("irq is %b, expected %b (%s)", irq, level, what));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int first;
    int last;
    real mean;
    watchdog_us = 250.0;
    load_case("workload");
    tready_percent = 100;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    drive_segment(0);
    stop_driving();
    wait_drained(20000, "workload");
    check_status(0);
    if (drain_failed) begin
      fail("row time not measured, the frame did not leave");
      return;
    end

    first = int'(rows[0][127:96]) - 1;
    last = int'(rows[row_count-1][127:96]) - 1;
    mean = real'(accept_cycle[last] - accept_cycle[first]) / real'(row_count - 1);
    if (mean == real'(int'(mean)))
      $display("FIGURE row_cycles %0d", int'(mean));
    else
      $display("FIGURE row_cycles %0.2f", mean);
    if (mean > 512.0)
      fail($sformatf("mean row time %0.2f cycles, the specification's limit is 512", mean));
  endtask

  // LATENCY
  task automatic test_latency();
    watchdog_us = 60.0;
    load_case("latency");
    tready_percent = 100;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    latency_on = 1'b1;
    drive_segment(0);
    stop_driving();
    wait_drained(2000, "latency");
    latency_on = 1'b0;
    check_status(0);
    if (latency_count != plane_count[0]) begin
      fail($sformatf("latency measured on %0d of %0d beats", latency_count, plane_count[0]));
      return;
    end
    $display("FIGURE fullres_latency %0d", max_latency);
    if (max_latency > 5)
      fail($sformatf("full-resolution latency %0d cycles, the specification's limit is 5", max_latency));
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    watchdog_us = 250.0;
    load_case("backpressure");
    tready_percent = 60;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    extend_segment(1);
    fork
      begin
        drive_segment(0);
        drive_segment(1);
        stop_driving();
      end
      begin
        wait (driver_index >= segment_first_beat(1) + 300);
        tready_percent = 0;
        ready_fell = 1'b0;
        wait_pix(3000);
        if (!ready_fell)
          fail("px_ready did not fall during a long stall");
        tready_percent = 30;
        wait_pix(2000);
        tready_percent = 100;
      end
    join
    tready_percent = 0;
    wait_pix(1500);
    tready_percent = 100;
    wait_drained(20000, "backpressure");
    check_status(1);
  endtask

  // BLANKING
  task automatic test_blanking();
    watchdog_us = 300.0;
    blanking_frames();
  endtask

  task automatic blanking_frames();
    load_case("blanking");
    tready_percent = 100;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    extend_segment(1);
    drive_segment(0);
    drive_segment(1);
    stop_driving();
    wait_pix(2500);
    check_rows(beat_count);
    if (!drained())
      fail("last rows of the frame did not leave during frame blanking");
    wait_drained(100, "blanking");
    check_status(1);
  endtask

  // CONFIGURATION COMMITS
  // The second COMMIT ends six apb_clk cycles after the first, inside the specification's BUSY time
  // of about ten, so it must be refused, and the weight written between them must stay out of the snapshot.
  task automatic refused_commit();
    apb_write(REG_WEIGHT0, 32'h1F001F00);
    apb_write(REG_COMMIT, 32'h1, 1'b1);
    wait_not_busy();
    apb_expect(REG_WEIGHT0, 32'h1F001F00);
  endtask

  task automatic test_commits();
    int last;
    int unsigned commit_edge;
    watchdog_us = 150.0;
    load_case("commits");
    last = segment_count - 4;
    tready_percent = 70;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    for (int s = 0; s < last; s++) begin
      extend_segment(s);
      fork
        drive_segment(s);
        if (s + 1 < last) begin
          int first;
          int last;
          first = segment_first_beat(s);
          last = segment_last_beat(s);
          wait (driver_index >= (first + last) / 2);
          write_config(segment_config(s + 1));
          wait (driver_index >= last - config_width(segment_config(s)) / 4);
          apb_write(REG_COMMIT, 32'h1);
          commit_edge = apb_done_edge;
          if (s == 2)
            refused_commit();
          wait_not_busy(int'(commit_edge));
        end
      join
    end
    stop_driving();
    wait_drained(20000, "commits");

    // a frame that starts while STATUS.BUSY is high
    apply_config(segment_config(last));
    expect_segment(last);
    drive_segment(last);
    stop_driving();
    wait_drained(5000, "frame before the racing COMMIT");
    write_config(segment_config(last + 2));
    apb_write(REG_COMMIT, 32'h1);
    expect_either(last + 1, last + 2);
    drive_segment(last + 1);
    stop_driving();
    wait_not_busy();
    wait_drained(5000, "frame that started during STATUS.BUSY");
    expect_segment(last + 3);
    drive_segment(last + 3);
    stop_driving();
    wait_drained(5000, "frame after the racing COMMIT");
    check_status(last + 3);
  endtask

  // MARKER ERRORS
  task automatic test_markers();
    logic [31:0] enables [12] = '{32'h1, 32'h1, 32'h2, 32'h4, 32'h4, 32'h1, 32'h2, 32'h3, 32'h7, 32'h4, 32'h5, 32'h3};
    watchdog_us = 150.0;
    load_case("markers");
    tready_percent = 90;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    expect_segment(0);
    for (int s = 0; s < segment_count; s++) begin
      apb_write(REG_IRQ_EN, enables[s % 12]);
      extend_segment(s);
      drive_segment(s);
      stop_driving();
      wait_drained(5000, $sformatf("markers segment %0d", s));
      check_status(s);
      check_irq((segment_errors(s) & enables[s % 12]) != 0, $sformatf("markers segment %0d", s));
      // a COMMIT without CLEAR_ERRORS leaves ERROR set
      if (s == 1 || s == 2) begin
        commit(32'h1);
        apb_idle(4);
        apb_expect(REG_ERROR, segment_errors(s));
      end
      // a working register that CLEAR_ERRORS alone must not apply
      if (s == 4)
        apb_write(REG_WIDTH, 32'd128);
      if (segment_clears(s)) begin
        commit(32'h2);
        apb_idle(4);
        apb_expect(REG_ERROR, 32'h0);
        check_irq(1'b0, "after CLEAR_ERRORS");
      end
    end
  endtask

  // WIDTHS
  task automatic test_widths();
    watchdog_us = 150.0;
    load_case("widths");
    tready_percent = 85;
    initial_reset(1'b0);
    expect_segment(0);
    for (int s = 0; s < segment_count; s++) begin
      apply_config(segment_config(s));
      extend_segment(s);
      drive_segment(s);
    end
    stop_driving();
    wait_drained(20000, "widths");
    check_status(segment_count - 1);
  endtask

  // RESETS ALONE AND TOGETHER IN MID-TRAFFIC
  task automatic test_resets();
    watchdog_us = 200.0;
    load_case("resets");
    tready_percent = 100;
    initial_reset(1'b0);

    // pixel reset after an odd number of COMMITs, with EOL_EARLY set and a frame counted
    apply_config(segment_config(0));
    expect_segment(0);
    fork
      drive_segment(0);
      begin
        wait (driver_index >= segment_first_beat(0) + 200);
        apb_expect(REG_ERROR, 32'h1);
        apb_expect(REG_FRAME_COUNT, 32'h1);
        pixel_reset_mid_traffic(1, 60.0, 1'b1);
      end
    join
    driver_abort = 1'b0;
    drive_segment(1);
    stop_driving();
    wait_drained(5000, "frame after the first pixel reset");
    check_status(1);
    apb_expect(REG_STATUS, STATUS_LOADED);

    // pixel reset after an even number of COMMITs
    apply_config(segment_config(2));
    expect_segment(2);
    fork
      drive_segment(2);
      begin
        wait (driver_index >= segment_first_beat(2) + 150);
        pixel_reset_mid_traffic(3, 8.0, 1'b0);
      end
    join
    driver_abort = 1'b0;
    drive_segment(3);
    stop_driving();
    wait_drained(5000, "frame after the second pixel reset");
    check_status(3);

    // register reset in mid-frame: traffic goes on unbroken
    expect_segment(4);
    ready_must_stay = 1'b1;
    fork
      drive_segment(4);
      begin
        wait (driver_index >= segment_first_beat(4) + 150);
        register_reset(6.0, 1'b1);
        apb_expect(REG_IRQ_EN, 32'h5);
        apb_expect(REG_STATUS, STATUS_LOADED, 32'h1F);
        apb_expect(REG_ERROR, 32'h0);
        apb_expect(REG_FRAME_COUNT, segment_frames(4));
        apb_write(REG_IRQ_EN, 32'h0);
        check_reset_registers();
      end
    join
    stop_driving();
    wait_drained(5000, "frame across the register reset");
    ready_must_stay = 1'b0;
    check_status(4);

    // the pixel side keeps its configuration until the next COMMIT
    extend_segment(5);
    drive_segment(5);
    stop_driving();
    wait_drained(5000, "frame after the register reset");
    apply_config(segment_config(6));
    extend_segment(6);
    drive_segment(6);
    stop_driving();
    wait_drained(5000, "frame after a new COMMIT");

    // register reset during a configuration transfer: old or new configuration, never a mix
    write_config(segment_config(8));
    apb_write(REG_COMMIT, 32'h1);
    apb_idle(1 + random_below(3));
    register_reset(5.0, 1'b0);
    apb_idle(4);
    check_reset_registers();
    expect_either(7, 8);
    drive_segment(7);
    stop_driving();
    wait_drained(5000, "frame after a register reset during a transfer");
    check_status(7);

    // both resets in mid-frame
    apply_config(segment_config(9));
    expect_segment(9);
    fork
      drive_segment(9);
      begin
        wait (driver_index >= segment_first_beat(9) + 100);
        at_random_phase(pix_period);
        driver_abort = 1'b1;
        pix_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        expect_segment(10);
        fork
          begin
            #(10.0 * pix_period);
            pix_rst_n = 1'b1;
          end
          begin
            #(5.0 * apb_period);
            @(posedge apb_clk);
            #(DRIVE_DELAY);
            apb_rst_n = 1'b1;
            apb_done_time = $realtime;
            apb_expect(REG_ID, 32'h47420001);
          end
        join
      end
    join
    driver_abort = 1'b0;
    check_reset_registers();
    drive_segment(10);
    stop_driving();
    wait_drained(10000, "frame after both resets");
    check_status(10);
    apb_expect(REG_STATUS, STATUS_LOADED);
  endtask

  // MINIMUM-LENGTH RESETS ACROSS A CONFIGURATION TRANSFER
  task automatic test_reset_sweep();
    int frames;
    int sweep_end;
    watchdog_us = 1300.0;
    load_case("reset_sweep");
    tready_percent = 100;
    initial_reset(1'b1);
    frames = 0;
    sweep_end = 40;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < sweep_end; offset += (kind == 2 ? 3 : 1)) begin
        apply_config(segment_config(1));
        write_config(segment_config(2));
        apb_write(REG_COMMIT, 32'h1);
        wait_pix(offset);
        #(pix_period * real'((offset * 7) % 10) / 10.0);

        if (kind != 1) begin
          px_valid = 1'b1;
          px_data = stimulus[segment_first_beat(0)][47:0];
          px_sof = 1'b0;
          px_eol = 1'b0;
        end
        case (kind)
          0: pulse_pix_reset(4.0);
          1: pulse_apb_reset(4.0);
          default: begin
            fork
              pulse_pix_reset(4.0);
              pulse_apb_reset(4.0);
            join
          end
        endcase
        apb_done_time = -1.0;
        apb_expect(REG_ID, 32'h47420001);

        case (kind)
          0: begin
            expect_segment(2);
            drive_segment(0);
            drive_segment(1);
            frames = 1;
          end
          1: begin
            expect_either(1, 2);
            drive_segment(1);
            frames++;
          end
          default: begin
            expect_segment(3);
            drive_segment(0);
            drive_segment(3);
            frames = 1;
          end
        endcase
        stop_driving();
        wait_drained(5000, $sformatf("reset kind %0d offset %0d", kind, offset));
        apb_idle(4);
        apb_expect(REG_FRAME_COUNT, frames);
        apb_expect(REG_ERROR, 32'h0);
      end
    end
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [31:0] flags;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    bit error;
    int unsigned commit_edge;
    watchdog_us = 60.0 + FRAME_RUN * 16 * 8.0e-3;
    load_case("apb");
    tready_percent = 100;
    initial_reset(1'b0);
    at_random_phase(pix_period);
    pix_rst_n = 1'b0;
    apb_idle(3);
    for (int i = 0; i < apb_count; i++) begin
      flags = apb_script[i][127:96];
      address = apb_script[i][95:64];
      data = apb_script[i][63:32];
      mask = apb_script[i][31:0];
      if ((flags & 4) && pix_rst_n === 1'b0) begin
        pix_rst_n = 1'b1;
        wait_loaded();
        apb_idle(4);
      end
      apb_transfer(flags[0], address[11:0], data, value, error);
      if (error !== flags[1])
        fail($sformatf("%s %03h: pslverr %0b, expected %0b", flags[0] ? "write" : "read", address, error, flags[1]));
      if (!flags[0] && ((value & mask) !== (data & mask)))
        fail($sformatf("read %03h = %08h, expected %08h", address, value, data));
    end

    // COMMIT rules
    apb_write(REG_COMMIT, 32'h1);
    commit_edge = apb_done_edge;
    apb_write(REG_COMMIT, 32'h1, 1'b1);
    apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
    wait_not_busy(int'(commit_edge));
    apb_write(REG_COMMIT, 32'h0);
    apb_expect(REG_STATUS, STATUS_LOADED);
    apb_expect(REG_COMMIT, 32'h0);

    // no interrupt without a cause
    apb_write(REG_IRQ_EN, 32'hF);
    check_irq(1'b0, "IRQ_EN set with no error and no BIST");
    apb_write(REG_IRQ_EN, 32'h0);

    count_frames(FRAME_RUN);
  endtask

  // FRAME COUNT
  // Frames of one 64-pixel row with every plane off take 16 cycles each. A read taken while frames start
  // must lie between the count three apb_clk edges before the transfer and the count when it ends.
  task automatic check_frame_count(input logic [31:0] start, input int unsigned base, input bit allow_zero);
    int unsigned lowest;
    int unsigned highest;
    logic [31:0] value;
    logic [15:0] offset;
    lowest = frames_at_edge[(apb_edge - 3) % 16];
    apb_read(REG_FRAME_COUNT, value);
    highest = frames_accepted;
    offset = value[15:0] - 16'(start + lowest - base);
    if ((value[31:16] != 16'h0 || offset > highest - lowest) && !(allow_zero && value == 32'h0))
      fail($sformatf("FRAME_COUNT read %0d while %0d to %0d frames had started", value,
                     (start + lowest - base) % 65536, (start + highest - base) % 65536));
  endtask

  task automatic count_frames(input int total);
    bit counting;
    bit register_reset_done;
    int unsigned base;
    logic [31:0] start;
    int reads;
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_WIDTH, 32'd64);
    commit();
    apb_read(REG_FRAME_COUNT, start);
    base = frames_accepted;
    counting = 1'b1;
    register_reset_done = 1'b0;
    reads = 0;
    fork
      begin
        for (int frame = 0; frame < total; frame++) begin
          for (int beat = 0; beat < 16; beat++)
            drive_beat({16'(frame), 32'(beat)}, beat == 0, beat == 15);
        end
        stop_driving();
        counting = 1'b0;
      end
      while (counting) begin
        check_frame_count(start, base, 1'b0);
        reads++;
        apb_idle(random_below(24));

        // A register reset in mid-count, held over several frames and read at once. The register reset also
        // clears the synchronizer that FRAME_COUNT passes, so the first transfer reads zero where the
        // specification asks for the count. Zero is let through for that transfer only.
        if (!register_reset_done && frames_accepted - base >= total / 2) begin
          register_reset_done = 1'b1;
          at_random_phase(apb_period);
          apb_rst_n = 1'b0;
          #(20.0 * apb_period);
          @(posedge apb_clk);
          #(DRIVE_DELAY);
          apb_rst_n = 1'b1;
          apb_done_time = $realtime;
          check_frame_count(start, base, 1'b1);
          check_frame_count(start, base, 1'b0);
        end
      end
    join
    apb_idle(4);
    apb_expect(REG_FRAME_COUNT, (start + frames_accepted - base) % 65536);
    if (frames_accepted - base != total)
      fail($sformatf("%0d frame starts accepted, %0d driven", frames_accepted - base, total));
    $display("FRAME_COUNT read %0d times over %0d frames", reads, total);
  endtask

  // MEMORY BIST
  task automatic test_bist();
    watchdog_us = 250.0;
    load_case("bist");
    tready_percent = 100;
    initial_reset(1'b0);
    apb_write(REG_IRQ_EN, 32'h8);

    // entry mid-frame, exit after done
    apply_config(segment_config(0));
    expect_segment(0);
    fork
      drive_segment(0);
      begin
        wait (driver_index >= segment_first_beat(0) + 150);
        tready_percent = 50;
        at_random_phase(pix_period);
        mbist_en = 1'b1;
        driver_abort = 1'b1;
        wait_pix(6);
        if (px_ready !== 1'b0)
          fail("px_ready still high after BIST entry");
        quiet_allowed = m_axis_tvalid ? 1 : 0;
        quiet_beats = 0;
        bist_quiet = 1'b1;
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
          fail("mbist_done or mbist_fail high at BIST entry");
        apb_expect(REG_STATUS, STATUS_LOADED | STATUS_BIST_ACTIVE, 32'h1E);
        wait_bist_done(60000);
        if (mbist_fail !== 1'b0)
          fail("mbist_fail high with fault-free memories");
        apb_idle(3);
        apb_expect(REG_STATUS, STATUS_LOADED | STATUS_BIST_ACTIVE | STATUS_BIST_DONE, 32'h1E);
        apb_expect(REG_BIST_FAIL_MAP, 32'h0);
        check_irq(1'b1, "BIST_DONE with IRQ_EN[3]");
        tready_percent = 100;
        at_random_phase(pix_period);
        mbist_en = 1'b0;
        wait (px_ready === 1'b1);
        @(posedge pix_clk);
        bist_quiet = 1'b0;
        expect_segment(1);
      end
    join
    driver_abort = 1'b0;
    if (mbist_done !== 1'b1)
      fail("mbist_done did not hold after BIST exit");
    apb_idle(3);
    apb_expect(REG_STATUS, STATUS_LOADED | STATUS_BIST_DONE, 32'h1E);
    check_irq(1'b1, "BIST_DONE after exit");
    apb_write(REG_IRQ_EN, 32'h0);
    check_irq(1'b0, "IRQ_EN cleared");
    drive_segment(1);
    stop_driving();
    wait_drained(5000, "frame after BIST");
    check_status(1);

    // COMMIT with BIST entry close behind, exit before done
    write_config(segment_config(2));
    apb_write(REG_COMMIT, 32'h1);
    mbist_en = 1'b1;
    wait_not_busy(int'(apb_done_edge));
    wait_pix(6);
    bist_quiet = 1'b1;
    quiet_allowed = 0;
    quiet_beats = 0;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail did not fall at BIST entry");
    wait_pix(800);
    if (mbist_done !== 1'b0)
      fail("mbist_done rose too early to test an exit before done");
    at_random_phase(pix_period);
    mbist_en = 1'b0;
    wait (px_ready === 1'b1);
    @(posedge pix_clk);
    bist_quiet = 1'b0;
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after an exit before done");
    apb_idle(3);
    apb_expect(REG_STATUS, STATUS_LOADED, 32'h1F);
    apb_expect(REG_BIST_FAIL_MAP, 32'h0);
    expect_segment(2);
    drive_segment(2);
    stop_driving();
    wait_drained(5000, "frame after an early BIST exit");
    check_status(2);

    // pixel reset during BIST
    mbist_en = 1'b1;
    wait_pix(300);
    at_random_phase(pix_period);
    pix_rst_n = 1'b0;
    wait_pix(3);
    mbist_en = 1'b0;
    wait_pix(20);
    pix_rst_n = 1'b1;
    wait_loaded();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after a pixel reset during BIST");
    apb_idle(4);
    apb_expect(REG_STATUS, STATUS_LOADED, 32'h1F);
    apb_expect(REG_BIST_FAIL_MAP, 32'h0);
    expect_segment(3);
    drive_segment(3);
    stop_driving();
    wait_drained(5000, "frame after a pixel reset during BIST");
    check_status(3);

    // mbist_en dropped again after 1 to 16 cycles, under back-pressure
    tready_percent = 40;
    for (int length = 1; length <= 16; length++) begin
      at_random_phase(pix_period);
      mbist_en = 1'b1;
      wait_pix(length);
      mbist_en = 1'b0;
      wait_pix(4);
      wait (px_ready === 1'b1);
      if (mbist_done !== 1'b0)
        fail($sformatf("mbist_done high after a BIST left after %0d cycles", length));
    end
    expect_segment(4);
    drive_segment(4);
    stop_driving();
    tready_percent = 100;
    wait_drained(5000, "frame after a BIST left during its entry");
    check_status(4);
  endtask

  // MEMORY BIST WITH FAULTY MACROS
  // Edges from a request to mbist_done, counted from the first edge after the request.
  task automatic time_bist(output int edges);
    int first;
    @(posedge pix_clk);
    first = int'(cycle);
    wait_bist_done(60000);
    edges = int'(cycle) - first;
  endtask

  task automatic check_bist_result(input logic [31:0] fail_map, input string what);
    if (mbist_fail !== 1'b1)
      fail({"mbist_fail low with a faulty bit in a macro, ", what});
    apb_idle(3);
    apb_expect(REG_BIST_FAIL_MAP, fail_map);
    apb_expect(REG_STATUS, STATUS_BIST_ACTIVE | STATUS_BIST_DONE | STATUS_BIST_FAIL, 32'h1C);
  endtask

  // March C- makes ten accesses to every word in each background, and a single-port macro takes one a cycle.
  localparam int MARCH_EDGES = 2 * 10 * 256;

  // With +sram_fault=mixed the line-buffer and staging macros have a stuck-at-1 bit and the accumulators a
  // bridge. Only the checkerboard background finds the bridge, while a stuck-at bit is found in either
  // background, so a test without the solid background shows only in its length. The frame after BIST has the
  // full-resolution plane alone, which uses no macro.
  task automatic test_bist_fault();
    string fault;
    logic [31:0] fail_map;
    int enable_edges;
    int release_edges;
    watchdog_us = 250.0;
    fault = "";
    void'($value$plusargs("sram_fault=%s", fault));
    case (fault)
      "48": fail_map = 32'hCFF;
      "64": fail_map = 32'h300;
      "all": fail_map = 32'hFFF;
      "bridge": fail_map = 32'hFFF;
      "mixed": fail_map = 32'hFFF;
      default: begin
        fail("test bist_fault needs +sram_fault=48, 64, all, bridge or mixed");
        return;
      end
    endcase
    load_case("latency");
    if (configs[segment_config(0)*CONFIG_WORDS] != 32'h1) begin
      fail("case latency no longer has the full-resolution plane alone");
      return;
    end
    tready_percent = 100;
    initial_reset(1'b0);
    apply_config(segment_config(0));
    apb_write(REG_IRQ_EN, 32'h8);

    // requested by mbist_en
    quiet_allowed = 0;
    quiet_beats = 0;
    bist_quiet = 1'b1;
    at_random_phase(pix_period);
    mbist_en = 1'b1;
    time_bist(enable_edges);
    if (enable_edges < MARCH_EDGES)
      fail($sformatf("BIST done %0d edges after mbist_en, March C- in two backgrounds needs %0d", enable_edges,
                     MARCH_EDGES));
    check_bist_result(fail_map, "after mbist_en");
    apb_expect(REG_STATUS, STATUS_LOADED, STATUS_LOADED);
    check_irq(1'b1, "BIST_DONE with IRQ_EN[3]");

    // exit after done and a frame without a new commit
    at_random_phase(pix_period);
    mbist_en = 1'b0;
    wait (px_ready === 1'b1);
    @(posedge pix_clk);
    bist_quiet = 1'b0;
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1)
      fail("mbist_done and mbist_fail did not hold after BIST exit");
    apb_idle(3);
    apb_expect(REG_STATUS, STATUS_LOADED | STATUS_BIST_DONE | STATUS_BIST_FAIL, 32'h1F);
    apb_expect(REG_BIST_FAIL_MAP, fail_map);
    check_irq(1'b1, "BIST_DONE after exit");
    expect_segment(0);
    drive_segment(0);
    stop_driving();
    wait_drained(2000, "frame after BIST");
    check_status(0);

    // A pixel reset clears the result. With mbist_en already high at its release, the test starts once the
    // two-flop reset synchronizer has let go, so it ends at least two edges later than one started by mbist_en.
    at_random_phase(pix_period);
    pix_rst_n = 1'b0;
    wait_pix(2);
    at_random_phase(pix_period);
    mbist_en = 1'b1;
    check_pixel_status_cleared();
    check_irq(1'b0, "during a pixel reset");
    at_random_phase(pix_period);
    pix_rst_n = 1'b1;
    time_bist(release_edges);
    if (release_edges < enable_edges + 2)
      fail($sformatf("BIST started by a pixel reset release took %0d edges, by mbist_en %0d", release_edges,
                     enable_edges));
    check_bist_result(fail_map, "after a pixel reset");

    // an exit before done leaves no result
    mbist_en = 1'b0;
    wait (px_ready === 1'b1);
    at_random_phase(pix_period);
    mbist_en = 1'b1;
    wait_pix(900);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail did not fall at BIST entry");
    at_random_phase(pix_period);
    mbist_en = 1'b0;
    wait (px_ready === 1'b1);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail high after an exit before done");
    apb_idle(3);
    apb_expect(REG_BIST_FAIL_MAP, 32'h0);
    apb_expect(REG_STATUS, STATUS_LOADED, 32'h1E);
    check_irq(1'b0, "after an exit before done");
  endtask

  // MACRO PINS
  // Each SRAM model counts the edges at its A_CLK pin and the accesses (A_MEN high at an edge) in the
  // package gb_macro_pins, and checks its BIST entry there (G7). Ten models are 256x48, the line-buffer and
  // staging macros, and two are 256x64, the accumulators. The edges that a pix_clk edge passes are read at
  // the falling edge after it.
  localparam int MACROS = 12;
  localparam int SCAN_EDGES = 16;

  int unsigned pins_seen_edges [MACROS] = '{default: 0};
  int unsigned pins_seen_accesses [MACROS] = '{default: 0};

  initial begin
    int narrow;
    int wide;
    #(0.5);
    narrow = 0;
    wide = 0;
    for (int i = 0; i < gb_macro_pins::count && i < gb_macro_pins::MAX_MACROS; i++) begin
      if (gb_macro_pins::bits[i] == 48)
        narrow++;
      if (gb_macro_pins::bits[i] == 64)
        wide++;
    end
    if (gb_macro_pins::count != MACROS || narrow != 10 || wide != 2)
      fail($sformatf("%0d SRAM models reported their pins, %0d of 256x48 and %0d of 256x64; expected 10 and 2",
                     gb_macro_pins::count, narrow, wide));
  end

  always @(checks_on)
    gb_macro_pins::checking = checks_on;

  task automatic take_pin_errors();
    while (gb_macro_pins::messages.size() > 0)
      fail(gb_macro_pins::messages.pop_front());
  endtask

  function automatic int unsigned kind_total(input int unsigned counts [MACROS], input int width);
    int unsigned total = 0;
    for (int i = 0; i < MACROS; i++)
      if (gb_macro_pins::bits[i] == width)
        total += counts[i];
    return total;
  endfunction

  function automatic int unsigned kind_fewest(input int unsigned counts [MACROS], input int width);
    int unsigned fewest = '1;
    for (int i = 0; i < MACROS; i++)
      if (gb_macro_pins::bits[i] == width && counts[i] < fewest)
        fewest = counts[i];
    return fewest;
  endfunction

  function automatic string kind_counts(input int unsigned counts [MACROS]);
    return $sformatf("256x48 %0d 256x64 %0d", kind_total(counts, 48), kind_total(counts, 64));
  endfunction

  // MACRO CLOCK GATING
  // The rules G1 to G6 and G8 are checked only where gating_on is set. A frame's window runs from the
  // edge that takes its first beat to the next such edge, a reset or a scan shift.
  bit gating_on = 1'b0;
  int gating_segment = -1;               // segment of the last frame started
  bit edge_reset_low = 1'b0;             // pix_rst_n low at the last pix_clk edge
  bit edge_first_beat = 1'b0;            // the last pix_clk edge took a frame's first beat

  int reset_edges = 0;                   // G1: edges in pix_rst_n low
  bit release_open = 1'b0;               // G2: from the release to the next first beat
  int release_edges = 0;
  bit blank_open = 1'b0;                 // G3: from a drain to the next first beat
  int blank_edges = 0;
  int blank_frame = 0;
  logic [2:0] blank_ctrl = '0;
  bit scan_open = 1'b0;                  // G8
  int scan_edges = 0;
  bit rule_reported = 1'b0;              // one failure of G1, G2, G3 or G8 a window
  int unsigned window_early [MACROS] = '{default: 0};   // G2: at the first two edges after the release
  int unsigned window_edges [MACROS] = '{default: 0};

  bit frame_open = 1'b0;
  int frame_number = 0;
  bit frame_after_drain = 1'b0;          // the frames before it had drained when it started
  bit frame_drained = 1'b0;
  logic [2:0] frame_ctrl = '0;
  int frame_rows = 0;
  int frame_end [3] = '{default: 0};
  int unsigned frame_edges [MACROS] = '{default: 0};
  int unsigned frame_accesses [MACROS] = '{default: 0};

  always @(posedge pix_clk) begin
    edge_reset_low = pix_rst_n !== 1'b1;
    edge_first_beat = pix_rst_n === 1'b1 && px_valid === 1'b1 && px_ready === 1'b1 && px_sof === 1'b1;
  end

  always @(negedge pix_clk) begin
    int unsigned passed [MACROS];
    int unsigned taken [MACROS];
    for (int i = 0; i < MACROS; i++) begin
      passed[i] = gb_macro_pins::edges[i] - pins_seen_edges[i];
      taken[i] = gb_macro_pins::accesses[i] - pins_seen_accesses[i];
      pins_seen_edges[i] = gb_macro_pins::edges[i];
      pins_seen_accesses[i] = gb_macro_pins::accesses[i];
    end
    take_pin_errors();
    if (gating_on)
      gating_edge(passed, taken);
  end

  function automatic void clear_counts(output int unsigned counts [MACROS]);
    for (int i = 0; i < MACROS; i++)
      counts[i] = 0;
  endfunction

  function automatic bit frame_has_drained();
    for (int p = 0; p < 3; p++)
      if (exp_ptr[0][p] < frame_end[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // G4, G5 and G6 over the frame's window
  task automatic close_frame();
    if (!frame_open)
      return;
    frame_open = 1'b0;
    $display("clock_gating: frame %0d CTRL 0x%0h, %0d rows: macro edges %s, accesses %s, fewest edges on one macro 256x48 %0d 256x64 %0d",
             frame_number, frame_ctrl, frame_rows, kind_counts(frame_edges), kind_counts(frame_accesses),
             kind_fewest(frame_edges, 48), kind_fewest(frame_edges, 64));
    if (frame_after_drain && frame_ctrl[2:1] == 2'b00 && kind_total(frame_edges, 48) + kind_total(frame_edges, 64) != 0)
      fail($sformatf("G4: frame %0d with BIN2_EN and BIN4_EN off passed macro clock edges %s",
                     frame_number, kind_counts(frame_edges)));
    if (frame_after_drain && !frame_ctrl[2] && kind_total(frame_edges, 64) != 0)
      fail($sformatf("G5: frame %0d with BIN4_EN off passed %0d clock edges to the 256x64 macros",
                     frame_number, kind_total(frame_edges, 64)));
    if (frame_rows >= 8) begin
      for (int i = 0; i < MACROS; i++) begin
        if (((frame_ctrl[2:1] != 2'b00 && gb_macro_pins::bits[i] == 48) || (frame_ctrl[2] && gb_macro_pins::bits[i] == 64))
            && (frame_edges[i] == 0 || frame_accesses[i] == 0))
          fail($sformatf("G6: %s (256x%0d) had %0d clock edges and %0d accesses in frame %0d, CTRL 0x%0h",
                         gb_macro_pins::names[i], gb_macro_pins::bits[i], frame_edges[i], frame_accesses[i],
                         frame_number, frame_ctrl));
      end
    end
  endtask

  task automatic open_frame(input bit after_drain);
    int config_index;
    gating_segment++;
    frame_number++;
    config_index = segment_config(gating_segment);
    frame_open = 1'b1;
    frame_after_drain = after_drain;
    frame_drained = 1'b0;
    frame_ctrl = configs[config_index*CONFIG_WORDS][2:0];
    frame_rows = (segment_last_beat(gating_segment) - segment_first_beat(gating_segment)) * 4 / config_width(config_index);
    for (int p = 0; p < 3; p++)
      frame_end[p] = segment_plane_end(gating_segment, p);
    clear_counts(frame_edges);
    clear_counts(frame_accesses);
  endtask

  task automatic close_release();
    if (!release_open)
      return;
    release_open = 1'b0;
    $display("clock_gating: %0d pix_clk edges from the release of pix_rst_n to the next first beat: macro edges at the first two %s, after them %s",
             release_edges, kind_counts(window_early), kind_counts(window_edges));
  endtask

  task automatic close_blank();
    if (!blank_open)
      return;
    blank_open = 1'b0;
    $display("clock_gating: %0d pix_clk edges of blanking after frame %0d drained: macro edges %s",
             blank_edges, blank_frame, kind_counts(window_edges));
  endtask

  task automatic close_windows();
    close_frame();
    close_release();
    close_blank();
  endtask

  task automatic gating_edge(input int unsigned passed [MACROS], input int unsigned taken [MACROS]);
    bit after_drain;
    // G1, from the second edge in reset
    if (edge_reset_low) begin
      if (reset_edges == 0) begin
        close_windows();
        clear_counts(window_edges);
        rule_reported = 1'b0;
      end
      reset_edges++;
      for (int i = 0; i < MACROS && reset_edges >= 2; i++) begin
        window_edges[i] += passed[i];
        if (passed[i] != 1 && !rule_reported) begin
          fail($sformatf("G1: %s passed %0d clock edges at pix_clk edge %0d of pix_rst_n low, expected 1",
                         gb_macro_pins::names[i], passed[i], reset_edges));
          rule_reported = 1'b1;
        end
      end
      return;
    end
    if (reset_edges > 0) begin
      $display("clock_gating: %0d pix_clk edges in pix_rst_n low: macro edges from the second one %s",
               reset_edges, kind_counts(window_edges));
      reset_edges = 0;
      release_open = 1'b1;
      release_edges = 0;
      clear_counts(window_early);
      clear_counts(window_edges);
      rule_reported = 1'b0;
    end

    // G8
    if (scan_open) begin
      scan_edges++;
      for (int i = 0; i < MACROS; i++) begin
        window_edges[i] += passed[i];
        if (passed[i] != 1 && !rule_reported) begin
          fail($sformatf("G8: %s passed %0d clock edges at pix_clk edge %0d of scan shift, expected 1",
                         gb_macro_pins::names[i], passed[i], scan_edges));
          rule_reported = 1'b1;
        end
      end
      return;
    end

    if (edge_first_beat) begin
      after_drain = blank_open || release_open;
      close_windows();
      open_frame(after_drain);
    end

    // G2
    if (release_open) begin
      release_edges++;
      for (int i = 0; i < MACROS; i++) begin
        if (release_edges <= 2) begin
          window_early[i] += passed[i];
        end else begin
          window_edges[i] += passed[i];
          if (passed[i] != 0 && !rule_reported) begin
            fail($sformatf("G2: %s passed a clock edge at pix_clk edge %0d after the release of pix_rst_n, before a first beat",
                           gb_macro_pins::names[i], release_edges));
            rule_reported = 1'b1;
          end
        end
      end
    end

    if (frame_open) begin
      for (int i = 0; i < MACROS; i++) begin
        frame_edges[i] += passed[i];
        frame_accesses[i] += taken[i];
      end
      if (!frame_drained && frame_has_drained()) begin
        frame_drained = 1'b1;
        blank_open = 1'b1;
        blank_edges = 0;
        blank_frame = frame_number;
        blank_ctrl = frame_ctrl;
        clear_counts(window_edges);
        rule_reported = 1'b0;
      end
    end

    // G3, from the edge that drained the frame
    if (blank_open) begin
      blank_edges++;
      for (int i = 0; i < MACROS; i++) begin
        window_edges[i] += passed[i];
        if (passed[i] != 0 && !rule_reported) begin
          fail($sformatf("G3: %s passed a clock edge %0d pix_clk edges after the edge that drained frame %0d (CTRL 0x%0h)",
                         gb_macro_pins::names[i], blank_edges - 1, blank_frame, blank_ctrl));
          rule_reported = 1'b1;
        end
      end
    end
  endtask

  // Raise a test pin between pix_clk edges, a quarter period after a falling edge.
  task automatic between_edges();
    @(negedge pix_clk);
    #(pix_period / 4.0);
  endtask

  // The last segments of case clock_gating are the frames that BIST entries cut, and one after them.
  localparam int BIST_CUTS = 4;

  task automatic test_clock_gating();
    logic [31:0] frames_before;
    int first_cut;
    int beats_per_row;
    watchdog_us = 400.0;
    gating_on = 1'b1;
    blanking_frames();

    // DRAINED FRAMES OF EACH CTRL VALUE
    // A fresh segment follows a pixel reset in the blanking before it. Until then FRAME_COUNT goes on from
    // the frames above.
    apb_read(REG_FRAME_COUNT, frames_before);
    load_case("clock_gating");
    first_cut = segment_count - BIST_CUTS - 1;
    gating_segment = -1;
    expect_segment(0);
    for (int s = 0; s < first_cut; s++) begin
      if (s > 0 && segment_fresh(s)) begin
        wait_pix(20);
        at_random_phase(pix_period);
        pulse_pix_reset(8.0);
        wait_loaded();
        apb_done_time = -1.0;
        wait_not_busy();
        frames_before = 0;
        expect_segment(s);
      end else begin
        extend_segment(s);
      end
      apply_config(segment_config(s));
      drive_segment(s);
      stop_driving();
      wait_drained(5000, $sformatf("clock_gating segment %0d", s));
      apb_idle(4);
      apb_expect(REG_ERROR, segment_errors(s));
      apb_expect(REG_FRAME_COUNT, segment_frames(s) + frames_before);
    end
    wait_pix(20);

    // BIST ENTRIES IN 4x4 ROWS
    // Each entry comes in the middle of input row 2 or 3, where an accumulator takes an update every other
    // cycle, and at either parity, so that some entry finds an update request in flight (G7). mbist_en falls
    // again after four cycles, so each BIST ends during its entry. G1 to G6 do not hold across BIST, so their
    // checks rest meanwhile.
    close_windows();
    gating_on = 1'b0;
    apply_config(segment_config(first_cut));
    beats_per_row = config_width(segment_config(first_cut)) / 4;
    for (int cut = 0; cut < BIST_CUTS; cut++) begin
      // The driver stopped past the beat where the last entry cut its frame.
      expect_segment(first_cut + cut);
      driver_index = segment_first_beat(first_cut + cut);
      fork
        drive_segment(first_cut + cut);
        begin
          wait (driver_index >= segment_first_beat(first_cut + cut) + (2 + cut / 2) * beats_per_row + beats_per_row / 2);
          wait_pix(cut % 2);
          #(DRIVE_DELAY);
          mbist_en = 1'b1;
          driver_abort = 1'b1;
          wait_pix(4);
          mbist_en = 1'b0;
          wait_pix(4);
          wait (px_ready === 1'b1);
        end
      join
      driver_abort = 1'b0;
    end
    expect_segment(first_cut + BIST_CUTS);
    drive_segment(first_cut + BIST_CUTS);
    stop_driving();
    wait_drained(5000, "clock_gating frame after the BIST entries");
    apb_idle(4);
    apb_expect(REG_ERROR, segment_errors(first_cut + BIST_CUTS));
    apb_expect(REG_FRAME_COUNT, segment_frames(first_cut + BIST_CUTS) + frames_before);
    wait_pix(20);

    // SCAN SHIFT
    // In a netlist the shift moves the real chains and scrambles every flop, so the output and pin checks stop
    // first, and the run ends in reset.
    checks_on = 1'b0;
    gating_on = 1'b1;
    gb_macro_pins::scan_shift = 1'b1;
    between_edges();
    test_mode = 1'b1;
    between_edges();
    scan_en = 1'b1;
    clear_counts(window_edges);
    rule_reported = 1'b0;
    scan_edges = 0;
    scan_open = 1'b1;
    wait (scan_edges == SCAN_EDGES);
    scan_open = 1'b0;
    $display("clock_gating: %0d pix_clk edges of scan shift: macro edges %s", scan_edges, kind_counts(window_edges));
    gating_on = 1'b0;
    between_edges();
    scan_en = 1'b0;
    between_edges();
    test_mode = 1'b0;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "blanking": test_blanking();
      "commits": test_commits();
      "markers": test_markers();
      "widths": test_widths();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "apb": test_apb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "clock_gating": test_clock_gating();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing more may leave once every expected beat is in
    wait_pix(300);
    if (!drained())
      fail("expected beats still missing at the end of the run");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    trace = $test$plusargs("trace");
    $display("test %s, pix_clk %0.4f ns", test_name, pix_period);
    run_test();
    finish_run();
  end

endmodule
