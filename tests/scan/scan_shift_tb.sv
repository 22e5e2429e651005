`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;   // 25 MHz
  localparam int SHOWN_ERRORS = 4;

  // CLOCKS
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) pix_clk = ~pix_clk;

  // The register clock runs at another rate, so that a chain left on it in test mode shows up.
  initial begin
    #(3.3);
    forever #(10.0) apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
  logic pix_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire px_ready;
  wire [95:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [1:0] m_axis_tdest;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire mbist_done;
  wire mbist_fail;

  gavelo_bin dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .px_valid      (1'b0),
    .px_ready      (px_ready),
    .px_data       (48'd0),
    .px_sof        (1'b0),
    .px_eol        (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tready (1'b0),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_en      (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int fill_cycles;
  int walk_start;
  int random_start;
  int stream_cycles;
  int total_cycles;

  initial begin
    int chains;
    if (!$value$plusargs("scan_chains=%d", chains))
      $fatal(1, "SCAN SHIFT FAIL: no +scan_chains, the chain trace did not run");
    if (chains != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: the netlist has %0d chains, the testbench drives %0d", chains, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value))
        $fatal(1, "SCAN SHIFT FAIL: no polarity for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    fill_cycles = (longest + 3) / 4 * 4;
    walk_start = fill_cycles + 8;
    random_start = walk_start + 2 * CHAINS + 8;
    stream_cycles = random_start + longest;
    total_cycles = stream_cycles + longest + 2;
  end

  // STIMULUS
  // 0011 repeated fills every chain, then after eight zeros one 1 walks through each chain on
  // its own cycle (chain i at walk_start + 2i), so a lost or added bit moves it. A pseudo-random
  // fill of its own for each chain follows, so that crossed chains corrupt about half their bits.
  function automatic bit stream(int chain, int cycle);
    logic [31:0] mix;
    if (cycle < 0 || cycle >= stream_cycles)
      return 1'b0;
    if (cycle < fill_cycles)
      return cycle % 4 >= 2;
    if (cycle < random_start)
      return cycle == walk_start + 2 * chain;
    mix = 32'(cycle) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    return mix[29];
  endfunction

  // SHIFT AND CHECK
  int errors [CHAINS];
  int checked [CHAINS];
  int walk_seen [CHAINS];

  initial begin
    logic expected;
    logic observed;
    int failed;

    // RESET FROM THE PINS
    #1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    @(negedge pix_clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      walk_seen[chain] = -1;
    end

    // scan_in changes at the falling edge, and after rising edge n scan_out shows bit
    // n - length + 1 of the stream.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream(chain, 0);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge pix_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ invert[chain];
        if (observed === 1'b1 && walk_seen[chain] < 0 && cycle - length[chain] + 1 >= fill_cycles + 2
            && cycle - length[chain] + 1 < random_start)
          walk_seen[chain] = cycle - (walk_start + 2 * chain) + 1;
        if (cycle - length[chain] + 1 >= 0) begin
          expected = stream(chain, cycle - length[chain] + 1);
          checked[chain]++;
          if (observed !== expected) begin
            if (errors[chain] < SHOWN_ERRORS)
              $display("chain %0d: edge %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected ^ invert[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = stream(chain, cycle + 1);
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %s", chain, length[chain], checked[chain],
               errors[chain], walk_seen[chain] < 0 ? "walking one not seen"
                                                   : $sformatf("walking one out after %0d edges", walk_seen[chain]));
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
        $error("SCAN SHIFT FAIL: chain %0d", chain);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at %0.1f ns", CHAINS, total_cycles, SHIFT_PERIOD);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
