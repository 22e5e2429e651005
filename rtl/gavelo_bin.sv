// Gavelo-BIN: pixel binning and multi-resolution stream output engine.
module gavelo_bin #(
  parameter int NUM_LANES = 6   // 2 to 6; 6 comes nearest the planned 31,000 cells
) (
  // PIXEL INPUT
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        px_valid,
  output logic        px_ready,
  input  logic [47:0] px_data,
  input  logic        px_sof,
  input  logic        px_eol,

  // STREAM OUTPUT
  output logic [95:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic [1:0]  m_axis_tdest,
  input  logic        m_axis_tready,

  // REGISTERS
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

  import gb_pkg::*;

  // CLOCKS AND RESETS
  logic pix_rst_sync_n;
  logic apb_clk_int;
  logic apb_rst_sync_n;

  gb_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  gb_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .test_clk  (pix_clk),
    .test_mode (test_mode),
    .clk       (apb_clk_int)
  );

  gb_reset_sync u_apb_reset_sync (
    .clk       (apb_clk_int),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Scan chains are stitched in layout; the ports stand here so that RTL and layout agree.
  assign scan_out = '0;

  // REGISTERS AND CONFIGURATION
  gb_cfg_t     cfg;
  logic        cfg_loaded;
  logic        err_eol_early;
  logic        err_eol_late;
  logic        err_sof_midrow;
  logic        frame_start;

  // MEMORY BIST
  gb_bist_t    bist;
  logic        bist_active;
  logic        bist_clear;
  logic [11:0] macro_fail;
  logic [11:0] fail_map;

  // DATAPATH TO PACKER
  logic        fr_valid;
  logic [95:0] fr_data;
  logic        fr_sof;
  logic        fr_eol;
  logic        b2_valid;
  logic [23:0] b2_data;
  logic        b2_sof;
  logic        b2_eol;
  logic        b4_valid;
  logic [11:0] b4_data;
  logic        b4_sof;
  logic        b4_eol;
  logic        pk_room;

  gb_regs u_regs (
    .apb_clk        (apb_clk_int),
    .apb_rst_n      (apb_rst_sync_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_sync_n),
    .cfg            (cfg),
    .cfg_loaded     (cfg_loaded),
    .err_eol_early  (err_eol_early),
    .err_eol_late   (err_eol_late),
    .err_sof_midrow (err_sof_midrow),
    .frame_start    (frame_start),
    .bist_active    (bist_active),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .fail_map       (fail_map)
  );

  gb_mbist u_mbist (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .mbist_en    (mbist_en),
    .bist        (bist),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .macro_fail  (macro_fail),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .fail_map    (fail_map)
  );

  // DATAPATH: INGRESS, LINE BUFFER, WINDOW, LANES, 4x4 ACCUMULATOR
  logic                   frame_bin2_en;
  logic                   frame_bin4_en;
  logic [3:0][3:0][4:0]   frame_weight;
  logic [3:0]             frame_offset_x;
  logic [3:0]             frame_offset_y;
  logic                   half_valid;
  logic                   word_valid;
  logic                   column_valid;
  logic [95:0]            row_live;
  logic [95:0]            row_above;
  logic [95:0]            row_top;
  logic [7:0]             column_word;
  logic                   column_first;
  logic                   column_last;
  logic [2:0]             column_row_phase;
  logic                   column_first_block;
  logic                   job_valid;
  logic [1:0][3:0][11:0]  job_taps;
  logic [1:0][3:0][4:0]   job_weights;
  logic                   job_bin2;
  logic                   job_bin4;
  logic                   job_phase;
  logic                   job_second;
  logic                   job_half;
  logic [7:0]             job_word;
  logic                   job_frame_first;
  logic                   job_last;
  logic                   acc_read;
  logic                   acc_read_phase;
  logic [7:0]             acc_read_word;
  logic                   pair_valid;
  logic                   pair_phase;
  logic                   pair_second;
  logic                   pair_half;
  logic [7:0]             pair_word;
  logic                   pair_frame_first;
  logic                   pair_last;

  gb_ingress u_ingress (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .cfg            (cfg),
    .cfg_loaded     (cfg_loaded),
    .room           (pk_room),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .frame_bin2_en  (frame_bin2_en),
    .frame_bin4_en  (frame_bin4_en),
    .frame_weight   (frame_weight),
    .frame_offset_x (frame_offset_x),
    .frame_offset_y (frame_offset_y),
    .err_eol_early  (err_eol_early),
    .err_eol_late   (err_eol_late),
    .err_sof_midrow (err_sof_midrow),
    .frame_start    (frame_start),
    .half_valid     (half_valid),
    .word_valid     (word_valid),
    .word_data      (fr_data),
    .word_sof       (fr_sof),
    .word_eol       (fr_eol),
    .fr_valid       (fr_valid)
  );

  gb_linebuf u_linebuf (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .bist               (bist),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .macro_fail         (macro_fail[MACRO_LB0 +: 8]),
    .enable             (frame_bin2_en | frame_bin4_en),
    .half_valid         (half_valid),
    .word_valid         (word_valid),
    .word_data          (fr_data),
    .word_sof           (fr_sof),
    .word_eol           (fr_eol),
    .column_valid       (column_valid),
    .row_live           (row_live),
    .row_above          (row_above),
    .row_top            (row_top),
    .column_word        (column_word),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_row_phase   (column_row_phase),
    .column_first_block (column_first_block)
  );

  gb_window u_window (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .bist_active        (bist_active),
    .bist_clear         (bist_clear),
    .frame_weight       (frame_weight),
    .frame_offset_x     (frame_offset_x),
    .frame_offset_y     (frame_offset_y),
    .frame_bin2_en      (frame_bin2_en),
    .frame_bin4_en      (frame_bin4_en),
    .column_valid       (column_valid),
    .row_live           (row_live),
    .row_above          (row_above),
    .row_top            (row_top),
    .column_word        (column_word),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_row_phase   (column_row_phase),
    .column_first_block (column_first_block),
    .job_valid          (job_valid),
    .job_taps           (job_taps),
    .job_weights        (job_weights),
    .job_bin2           (job_bin2),
    .job_bin4           (job_bin4),
    .job_phase          (job_phase),
    .job_second         (job_second),
    .job_half           (job_half),
    .job_word           (job_word),
    .job_frame_first    (job_frame_first),
    .job_last           (job_last),
    .acc_read           (acc_read),
    .acc_read_phase     (acc_read_phase),
    .acc_read_word      (acc_read_word)
  );

  gb_bin2 #(.NUM_LANES(NUM_LANES)) u_bin2 (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .job_valid        (job_valid),
    .job_taps         (job_taps),
    .job_weights      (job_weights),
    .job_bin2         (job_bin2),
    .job_bin4         (job_bin4),
    .job_phase        (job_phase),
    .job_second       (job_second),
    .job_half         (job_half),
    .job_word         (job_word),
    .job_frame_first  (job_frame_first),
    .job_last         (job_last),
    .b2_valid         (b2_valid),
    .b2_data          (b2_data),
    .b2_sof           (b2_sof),
    .b2_eol           (b2_eol),
    .pair_valid       (pair_valid),
    .pair_phase       (pair_phase),
    .pair_second      (pair_second),
    .pair_half        (pair_half),
    .pair_word        (pair_word),
    .pair_frame_first (pair_frame_first),
    .pair_last        (pair_last)
  );

  gb_acc4 u_acc4 (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .bist             (bist),
    .bist_active      (bist_active),
    .bist_clear       (bist_clear),
    .macro_fail       (macro_fail[MACRO_ACC0 +: 2]),
    .read_request     (acc_read),
    .read_phase       (acc_read_phase),
    .read_word        (acc_read_word),
    .pair_valid       (pair_valid),
    .pair_data        (b2_data),
    .pair_phase       (pair_phase),
    .pair_second      (pair_second),
    .pair_half        (pair_half),
    .pair_word        (pair_word),
    .pair_frame_first (pair_frame_first),
    .pair_last        (pair_last),
    .b4_valid         (b4_valid),
    .b4_data          (b4_data),
    .b4_sof           (b4_sof),
    .b4_eol           (b4_eol)
  );

  // PACKER AND STAGING
  gb_packer u_packer (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .bist          (bist),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .stg_fail      (macro_fail[MACRO_STG0 +: 2]),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_sof        (fr_sof),
    .fr_eol        (fr_eol),
    .b2_valid      (b2_valid),
    .b2_data       (b2_data),
    .b2_sof        (b2_sof),
    .b2_eol        (b2_eol),
    .b4_valid      (b4_valid),
    .b4_data       (b4_data),
    .b4_sof        (b4_sof),
    .b4_eol        (b4_eol),
    .room          (pk_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tready (m_axis_tready)
  );

endmodule
