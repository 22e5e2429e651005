`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PIX_PERIOD = 7.1429;
  localparam real APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;   // minimum length of each reset
  localparam real RUN_NS = 2000.0;

  // CLOCKS
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(3.3);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // DEVICE UNDER TEST
  logic pix_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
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
  wire [7:0] scan_out;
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
    .m_axis_tready (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_en      (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // OUTPUTS UNDER CHECK
  typedef enum int {
    PX_READY, M_AXIS_TVALID, M_AXIS_TLAST, M_AXIS_TUSER, M_AXIS_TDEST, MBIST_DONE, MBIST_FAIL, SCAN_OUT,
    APB_PREADY, APB_PSLVERR, IRQ,
    M_AXIS_TDATA, APB_PRDATA,
    OUTPUT_COUNT
  } output_t;

  localparam int FIRST_DATA = M_AXIS_TDATA;

  string names [OUTPUT_COUNT] = '{
    "px_ready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tdest", "mbist_done", "mbist_fail",
    "scan_out", "apb_pready", "apb_pslverr", "irq", "m_axis_tdata", "apb_prdata"
  };

  int unknown_in_reset [OUTPUT_COUNT];
  int unknown_after [OUTPUT_COUNT];
  real last_unknown [OUTPUT_COUNT];
  int samples [OUTPUT_COUNT];

  function automatic void sample(output_t index, bit unknown, bit in_reset);
    samples[index]++;
    if (unknown) begin
      if (in_reset)
        unknown_in_reset[index]++;
      else
        unknown_after[index]++;
      last_unknown[index] = $realtime;
    end
  endfunction

  function automatic int unknown_bits(logic [95:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 96; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  // RESETS
  // Both are asserted 1 ns in, before the first clock edge, and held for their minimum length.
  // Outputs are judged from the first falling edge of their clock after that.
  real pix_release;
  real apb_release;
  bit judged = 1'b0;
  real ready_rise = -1.0;

  initial begin
    #(1.0);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    judged = 1'b1;
    fork
      begin
        #(RESET_CYCLES * PIX_PERIOD);
        pix_rst_n = 1'b1;
        pix_release = $realtime;
      end
      begin
        #(RESET_CYCLES * APB_PERIOD);
        apb_rst_n = 1'b1;
        apb_release = $realtime;
      end
    join
  end

  // SAMPLING
  always @(negedge pix_clk) begin
    if (judged) begin
      sample(PX_READY, $isunknown(px_ready), !pix_rst_n);
      sample(M_AXIS_TVALID, $isunknown(m_axis_tvalid), !pix_rst_n);
      sample(M_AXIS_TLAST, $isunknown(m_axis_tlast), !pix_rst_n);
      sample(M_AXIS_TUSER, $isunknown(m_axis_tuser), !pix_rst_n);
      sample(M_AXIS_TDEST, $isunknown(m_axis_tdest), !pix_rst_n);
      sample(MBIST_DONE, $isunknown(mbist_done), !pix_rst_n);
      sample(MBIST_FAIL, $isunknown(mbist_fail), !pix_rst_n);
      sample(SCAN_OUT, $isunknown(scan_out), !pix_rst_n);
      sample(M_AXIS_TDATA, $isunknown(m_axis_tdata), !pix_rst_n);
      if (ready_rise < 0.0 && pix_rst_n && px_ready === 1'b1)
        ready_rise = $realtime;
    end
  end

  always @(negedge apb_clk) begin
    if (judged) begin
      sample(APB_PREADY, $isunknown(apb_pready), !apb_rst_n);
      sample(APB_PSLVERR, $isunknown(apb_pslverr), !apb_rst_n);
      sample(IRQ, $isunknown(irq), !apb_rst_n);
      sample(APB_PRDATA, $isunknown(apb_prdata), !apb_rst_n);
    end
  end

  // RESULT
  initial begin
    int failed;
    #(RUN_NS);
    failed = 0;
    $display("pix_rst_n released at %0.1f ns, apb_rst_n at %0.1f ns, run to %0.1f ns",
             pix_release, apb_release, RUN_NS);
    if (ready_rise < 0.0)
      $display("px_ready did not rise after reset");
    else
      $display("px_ready rose at %0.1f ns, %0d pix_clk cycles after release", ready_rise,
               int'((ready_rise - pix_release) / PIX_PERIOD));
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      string verdict;
      if (samples[index] == 0)
        verdict = "NOT SAMPLED";
      else if (unknown_in_reset[index] + unknown_after[index] == 0)
        verdict = "known";
      else
        verdict = $sformatf("UNKNOWN in %0d samples in reset and %0d after, last at %0.1f ns",
                            unknown_in_reset[index], unknown_after[index], last_unknown[index]);
      $display("%s (%s): %0d samples, %s", names[index], index < FIRST_DATA ? "control" : "data",
               samples[index], verdict);
      if (index < FIRST_DATA && verdict != "known") begin
        failed++;
        $error("XCHECK FAIL: %s", names[index]);
      end
    end
    $display("at the end: scan_out %b, m_axis_tdest %b, m_axis_tdata %0d unknown bits, apb_prdata %0d unknown bits",
             scan_out, m_axis_tdest, unknown_bits(m_axis_tdata), unknown_bits(96'(apb_prdata)));
    if (failed == 0)
      $display("XCHECK PASS: %0d control outputs known through and after reset", FIRST_DATA);
    else
      $display("XCHECK FAIL: %0d control outputs unknown", failed);
    $finish;
  end

endmodule
