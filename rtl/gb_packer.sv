// Output packer: plane arbitration, staging FIFO and AXI4-Stream register slice.
module gb_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  gb_pkg::gb_bist_t bist,
  input  logic             bist_active,
  input  logic             bist_clear,
  output logic [1:0]       stg_fail,
  input  logic             fr_valid,
  input  logic [95:0]      fr_data,
  input  logic             fr_sof,
  input  logic             fr_eol,
  input  logic             b2_valid,
  input  logic [23:0]      b2_data,
  input  logic             b2_sof,
  input  logic             b2_eol,
  input  logic             b4_valid,
  input  logic [11:0]      b4_data,
  input  logic             b4_sof,
  input  logic             b4_eol,
  output logic             room,
  output logic [95:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  output logic [1:0]       m_axis_tdest,
  input  logic             m_axis_tready
);

  import gb_pkg::*;

  // FULL-RESOLUTION FIFO
  localparam int FULL_DEPTH  = 8;
  localparam int FULL_MARGIN = 8;

  // STAGING REGIONS
  // A 2x2 row (up to 128 beats) is read only once it is complete, and the 4x4 row made beside it
  // waits for it, so the regions are sized from the sustained workload's peaks plus the room margins.
  localparam logic [7:0] BIN2_LAST   = 8'd147;   // 2x2 region: addresses 0 to 147
  localparam logic [7:0] BIN4_FIRST  = 8'd148;   // 4x4 region: addresses 148 to 255
  localparam int         BIN2_SIZE   = 148;
  localparam int         BIN4_SIZE   = 108;
  localparam int         BIN2_MARGIN = 16;
  localparam int         BIN4_MARGIN = 8;

  // ROW DESCRIPTORS
  localparam int ROW_DEPTH  = 8;
  localparam int ROW_MARGIN = 4;

  localparam logic [1:0] DEST_FULL = 2'd0;
  localparam logic [1:0] DEST_BIN2 = 2'd1;
  localparam logic [1:0] DEST_BIN4 = 2'd2;

  typedef struct packed {
    logic [1:0] dest;
    logic       last;
    logic       user;
  } beat_tag_t;

  typedef struct packed {
    logic plane4;
    logic last;
    logic user;
  } binned_tag_t;

  typedef struct packed {
    logic       plane4;   // 0 2x2, 1 4x4
    logic       sof;
    logic [6:0] beats;    // beats in the row, minus one
  } row_t;

  // CLOCK GATES

  logic full_clk;
  logic bin2_clk;
  logic bin4_clk;
  logic stg_clk;
  logic beat_valid;
  logic transport_valid;
  logic stg_men;
  logic stg_capture;

  gb_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (fr_valid | beat_valid | transport_valid),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  gb_clock_gate u_bin2_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (bin2_clk)
  );

  gb_clock_gate u_bin4_gate (
    .clk         (clk),
    .enable      (b4_valid),
    .test_enable (scan_en),
    .gated_clk   (bin4_clk)
  );

  // The macro samples its pins at the edge after they load and the capture register one edge later.
  // The clock also runs in reset, so the wrapper sees A_BIST_EN fall when a reset ends BIST.
  gb_clock_gate u_stg_gate (
    .clk         (clk),
    .enable      (stg_men | stg_capture | bist_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stg_clk)
  );

  // FULL-RESOLUTION BEAT AND TRANSPORT REGISTERS
  logic [95:0] beat_data;
  logic [1:0]  beat_flags;        // last, user
  logic [95:0] transport_data;
  logic [1:0]  transport_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      transport_valid <= 1'b0;
    end else if (bist_clear) begin
      beat_valid      <= 1'b0;
      transport_valid <= 1'b0;
    end else begin
      beat_valid      <= fr_valid;
      transport_valid <= beat_valid;
    end
  end

  always_ff @(posedge full_clk) begin
    beat_data       <= fr_data;
    beat_flags      <= {fr_eol, fr_sof};
    transport_data  <= beat_data;
    transport_flags <= beat_flags;
  end

  // FIFO BESIDE THE ARBITER
  logic [FULL_DEPTH-1:0][95:0] fifo_data;
  logic [FULL_DEPTH-1:0][1:0]  fifo_flags;   // last, user
  logic [2:0]                  fifo_write;
  logic [2:0]                  fifo_read;
  logic [3:0]                  fifo_count;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic                        fifo_filled;

  assign fifo_filled = fifo_count != 4'd0;

  always_ff @(posedge full_clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write]  <= transport_data;
      fifo_flags[fifo_write] <= transport_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else if (bist_clear) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // BINNED ASSEMBLY

  // 2x2 BEATS: four pairs
  logic [1:0]  bin2_index;
  logic [71:0] bin2_parts;
  logic        bin2_first_sof;
  logic        bin2_complete;
  logic [95:0] bin2_beat;
  logic        bin2_pending;
  logic        bin2_beat_sof;
  logic        bin2_beat_eol;

  assign bin2_complete = b2_valid & (bin2_index == 2'd3);

  always_ff @(posedge bin2_clk) begin
    if (bin2_complete) begin
      bin2_beat     <= {b2_data, bin2_parts};
      bin2_beat_sof <= bin2_first_sof;
      bin2_beat_eol <= b2_eol;
    end else if (b2_valid) begin
      bin2_parts <= {b2_data, bin2_parts[71:24]};
    end
    if (bin2_index == 2'd0) begin
      bin2_first_sof <= b2_sof;
    end
  end

  // 4x4 BEATS: eight pixels
  logic [2:0]  bin4_index;
  logic [83:0] bin4_parts;
  logic        bin4_first_sof;
  logic        bin4_complete;
  logic [95:0] bin4_beat;
  logic        bin4_pending;
  logic        bin4_beat_sof;
  logic        bin4_beat_eol;

  assign bin4_complete = b4_valid & (bin4_index == 3'd7);

  always_ff @(posedge bin4_clk) begin
    if (bin4_complete) begin
      bin4_beat     <= {b4_data, bin4_parts};
      bin4_beat_sof <= bin4_first_sof;
      bin4_beat_eol <= b4_eol;
    end else if (b4_valid) begin
      bin4_parts <= {b4_data, bin4_parts[83:12]};
    end
    if (bin4_index == 3'd0) begin
      bin4_first_sof <= b4_sof;
    end
  end

  // PIXEL INDICES AND PENDING BEATS
  logic write_go;
  logic write_plane4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin2_index   <= '0;
      bin4_index   <= '0;
      bin2_pending <= 1'b0;
      bin4_pending <= 1'b0;
    end else if (bist_clear) begin
      bin2_index   <= '0;
      bin4_index   <= '0;
      bin2_pending <= 1'b0;
      bin4_pending <= 1'b0;
    end else begin
      if (b2_valid) begin
        bin2_index <= bin2_index + 2'd1;
      end
      if (b4_valid) begin
        bin4_index <= bin4_index + 3'd1;
      end
      if (bin2_complete) begin
        bin2_pending <= 1'b1;
      end else if (write_go && !write_plane4) begin
        bin2_pending <= 1'b0;
      end
      if (bin4_complete) begin
        bin4_pending <= 1'b1;
      end else if (write_go && write_plane4) begin
        bin4_pending <= 1'b0;
      end
    end
  end

  // STAGING SLOTS
  logic read_slot;
  logic read_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  assign write_go     = !read_slot & (bin2_pending | bin4_pending) & !bist_active;
  assign write_plane4 = !bin2_pending;

  // REGION POINTERS AND FILL
  logic [7:0] bin2_write;
  logic [7:0] bin4_write;
  logic [7:0] bin2_read;
  logic [7:0] bin4_read;
  logic [7:0] bin2_count;   // assembled and not yet read
  logic [7:0] bin4_count;
  logic       row_plane4;
  logic       read_plane2;
  logic       read_plane4;

  assign read_plane2 = read_go & !row_plane4;
  assign read_plane4 = read_go & row_plane4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin2_write <= '0;
      bin4_write <= BIN4_FIRST;
      bin2_read  <= '0;
      bin4_read  <= BIN4_FIRST;
      bin2_count <= '0;
      bin4_count <= '0;
    end else if (bist_clear) begin
      bin2_write <= '0;
      bin4_write <= BIN4_FIRST;
      bin2_read  <= '0;
      bin4_read  <= BIN4_FIRST;
      bin2_count <= '0;
      bin4_count <= '0;
    end else begin
      if (write_go && !write_plane4) begin
        bin2_write <= (bin2_write == BIN2_LAST) ? 8'd0 : bin2_write + 8'd1;
      end
      if (write_go && write_plane4) begin
        bin4_write <= (bin4_write == 8'd255) ? BIN4_FIRST : bin4_write + 8'd1;
      end
      if (read_plane2) begin
        bin2_read <= (bin2_read == BIN2_LAST) ? 8'd0 : bin2_read + 8'd1;
      end
      if (read_plane4) begin
        bin4_read <= (bin4_read == 8'd255) ? BIN4_FIRST : bin4_read + 8'd1;
      end
      if (bin2_complete && !read_plane2) begin
        bin2_count <= bin2_count + 8'd1;
      end else if (read_plane2 && !bin2_complete) begin
        bin2_count <= bin2_count - 8'd1;
      end
      if (bin4_complete && !read_plane4) begin
        bin4_count <= bin4_count + 8'd1;
      end else if (read_plane4 && !bin4_complete) begin
        bin4_count <= bin4_count - 8'd1;
      end
    end
  end

  // ROWS AS WRITTEN
  // A descriptor is pushed with the write of a row's last beat, so every beat that it names is in
  // the macros before the read side can start on it.
  logic [6:0] bin2_row_beats;
  logic [6:0] bin4_row_beats;
  logic       bin2_row_sof;
  logic       bin4_row_sof;
  logic       row_push;
  row_t       row_in;

  always_comb begin
    if (write_plane4) begin
      row_push = write_go & bin4_beat_eol;
      row_in   = '{plane4: 1'b1, sof: bin4_row_sof | bin4_beat_sof, beats: bin4_row_beats};
    end else begin
      row_push = write_go & bin2_beat_eol;
      row_in   = '{plane4: 1'b0, sof: bin2_row_sof | bin2_beat_sof, beats: bin2_row_beats};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin2_row_beats <= '0;
      bin4_row_beats <= '0;
      bin2_row_sof   <= 1'b0;
      bin4_row_sof   <= 1'b0;
    end else if (bist_clear) begin
      bin2_row_beats <= '0;
      bin4_row_beats <= '0;
      bin2_row_sof   <= 1'b0;
      bin4_row_sof   <= 1'b0;
    end else if (write_go && !write_plane4) begin
      bin2_row_beats <= bin2_beat_eol ? 7'd0 : bin2_row_beats + 7'd1;
      bin2_row_sof   <= !bin2_beat_eol & (bin2_row_sof | bin2_beat_sof);
    end else if (write_go && write_plane4) begin
      bin4_row_beats <= bin4_beat_eol ? 7'd0 : bin4_row_beats + 7'd1;
      bin4_row_sof   <= !bin4_beat_eol & (bin4_row_sof | bin4_beat_sof);
    end
  end

  // ROW DESCRIPTOR FIFO
  row_t [ROW_DEPTH-1:0] row_fifo;
  logic [2:0]           row_write;
  logic [2:0]           row_read;
  logic [3:0]           row_count;
  logic                 row_pop;
  row_t                 row_head;

  assign row_head = row_fifo[row_read];

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_fifo[row_write] <= row_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read  <= '0;
      row_count <= '0;
    end else if (bist_clear) begin
      row_write <= '0;
      row_read  <= '0;
      row_count <= '0;
    end else begin
      if (row_push) begin
        row_write <= row_write + 3'd1;
      end
      if (row_pop) begin
        row_read <= row_read + 3'd1;
      end
      if (row_push && !row_pop) begin
        row_count <= row_count + 4'd1;
      end else if (row_pop && !row_push) begin
        row_count <= row_count - 4'd1;
      end
    end
  end

  // ROW BEING READ
  logic       row_active;
  logic       row_first;
  logic [6:0] row_remaining;
  binned_tag_t read_tag;

  assign row_pop  = !row_active & (row_count != 4'd0);
  assign read_tag = '{plane4: row_plane4, last: row_remaining == 7'd0, user: row_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active    <= 1'b0;
      row_plane4    <= 1'b0;
      row_first     <= 1'b0;
      row_remaining <= '0;
    end else if (bist_clear) begin
      row_active    <= 1'b0;
      row_plane4    <= 1'b0;
      row_first     <= 1'b0;
      row_remaining <= '0;
    end else if (row_pop) begin
      row_active    <= 1'b1;
      row_plane4    <= row_head.plane4;
      row_first     <= row_head.sof;
      row_remaining <= row_head.beats;
    end else if (read_go) begin
      row_active    <= row_remaining != 7'd0;
      row_first     <= 1'b0;
      row_remaining <= row_remaining - 7'd1;
    end
  end

  // MACRO PINS
  logic        stg_wen;
  logic        stg_ren;
  logic [7:0]  stg_addr;
  logic [95:0] stg_din;
  logic [95:0] stg_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_men <= 1'b0;
      stg_wen <= 1'b0;
      stg_ren <= 1'b0;
    end else begin
      stg_men <= write_go | read_go;
      stg_wen <= write_go;
      stg_ren <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      stg_addr <= write_plane4 ? bin4_write : bin2_write;
      stg_din  <= write_plane4 ? bin4_beat : bin2_beat;
    end else if (read_go) begin
      stg_addr <= row_plane4 ? bin4_read : bin2_read;
    end
  end

  // STAGING MACROS
  for (genvar i = 0; i < 2; i++) begin : g_stg
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [47:0] bist_din;
    logic [47:0] dout_q;

    gb_mbist_collar #(.WIDTH(48)) u_collar (
      .clk             (clk),
      .rst_n           (rst_n),
      .bist            (bist),
      .dout_q          (dout_q),
      .macro_bist_en   (bist_en),
      .macro_bist_men  (bist_men),
      .macro_bist_wen  (bist_wen),
      .macro_bist_ren  (bist_ren),
      .macro_bist_addr (bist_addr),
      .macro_bist_din  (bist_din),
      .fail            (stg_fail[i])
    );

    gb_sram_256x48 u_sram (
      .clk       (stg_clk),
      .rst_n     (rst_n),
      .men       (stg_men),
      .wen       (stg_wen),
      .ren       (stg_ren),
      .addr      (stg_addr),
      .din       (stg_din[48 * i +: 48]),
      .bist_hold (bist.hold),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout_q    (dout_q)
    );

    assign stg_dout[48 * i +: 48] = dout_q;
  end

  // READS IN FLIGHT
  // A read is on the pins (stg_ren) in the cycle after the decision and lands in the capture
  // registers at the end of the next one.
  logic        flight_access;
  binned_tag_t flight_pins_tag;
  binned_tag_t flight_access_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_access <= 1'b0;
    end else if (bist_clear) begin
      flight_access <= 1'b0;
    end else begin
      flight_access <= stg_ren;
    end
  end

  always_ff @(posedge clk) begin
    flight_pins_tag   <= read_tag;
    flight_access_tag <= flight_pins_tag;
  end

  assign stg_capture = flight_access;

  // BINNED BEATS READ
  // The capture registers hold the newest beat and a holding register the older one. Reads are issued
  // against a credit of two, counting the beat that the arbiter takes this cycle.
  logic        hold_valid;
  logic [95:0] hold_data;
  binned_tag_t hold_tag;
  logic        dout_unread;
  binned_tag_t dout_tag;
  logic        binned_valid;
  logic [95:0] binned_data;
  binned_tag_t binned_tag;
  logic        binned_take;
  logic        hold_keep;
  logic        dout_keep;
  logic [2:0]  outstanding;

  assign binned_valid = hold_valid | dout_unread;
  assign binned_data  = hold_valid ? hold_data : stg_dout;
  assign binned_tag   = hold_valid ? hold_tag : dout_tag;

  assign hold_keep = hold_valid & !binned_take;
  assign dout_keep = dout_unread & !(binned_take & !hold_valid);

  assign outstanding = {2'b00, stg_ren} + {2'b00, flight_access} + {2'b00, hold_valid} + {2'b00, dout_unread} - {2'b00, binned_take};

  assign read_go = read_slot & row_active & (outstanding < 3'd2) & !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      dout_unread <= 1'b0;
    end else if (bist_clear) begin
      hold_valid  <= 1'b0;
      dout_unread <= 1'b0;
    end else if (flight_access) begin
      hold_valid  <= hold_keep | dout_keep;
      dout_unread <= 1'b1;
    end else begin
      hold_valid  <= hold_keep;
      dout_unread <= dout_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (flight_access && dout_keep) begin
      hold_data <= stg_dout;
      hold_tag  <= dout_tag;
    end
    if (flight_access) begin
      dout_tag <= flight_access_tag;
    end
  end

  // ALIGNMENT AND ARBITRATION REGISTER
  logic        arb_valid;
  logic [95:0] arb_data;
  beat_tag_t   arb_tag;
  logic        skid_valid;
  logic        slice_ready;
  logic        arb_move;
  logic        arb_free;
  logic        take_fifo;
  logic        take_transport;

  assign slice_ready = !skid_valid & !bist_active;
  assign arb_move    = arb_valid & slice_ready;
  assign arb_free    = !arb_valid | arb_move;

  assign take_fifo      = arb_free & fifo_filled;
  assign take_transport = arb_free & !fifo_filled & transport_valid;
  assign binned_take    = arb_free & !fifo_filled & !transport_valid & binned_valid;

  assign fifo_push = transport_valid & !take_transport;
  assign fifo_pop  = take_fifo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
    end else if (bist_clear) begin
      arb_valid <= 1'b0;
    end else if (arb_free) begin
      arb_valid <= fifo_filled | transport_valid | binned_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fifo) begin
      arb_data <= fifo_data[fifo_read];
      arb_tag  <= '{dest: DEST_FULL, last: fifo_flags[fifo_read][1], user: fifo_flags[fifo_read][0]};
    end else if (take_transport) begin
      arb_data <= transport_data;
      arb_tag  <= '{dest: DEST_FULL, last: transport_flags[1], user: transport_flags[0]};
    end else if (binned_take) begin
      arb_data <= binned_data;
      arb_tag  <= '{dest: binned_tag.plane4 ? DEST_BIN4 : DEST_BIN2, last: binned_tag.last, user: binned_tag.user};
    end
  end

  // OUTPUT REGISTER SLICE
  // Only this slice sees m_axis_tready. The skid register takes the arbiter's beat while the output
  // is stalled, so the arbiter works from the registered skid_valid.
  logic [95:0] skid_data;
  beat_tag_t   skid_tag;
  logic        out_free;

  assign out_free = !m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
      m_axis_tdest  <= '0;
      skid_valid    <= 1'b0;
    end else if (bist_active) begin
      if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (bist_clear) begin
        skid_valid <= 1'b0;
      end
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid | arb_move;
      if (skid_valid) begin
        {m_axis_tdest, m_axis_tlast, m_axis_tuser} <= skid_tag;
        skid_valid <= 1'b0;
      end else if (arb_move) begin
        {m_axis_tdest, m_axis_tlast, m_axis_tuser} <= arb_tag;
      end
    end else if (arb_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bist_active && out_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (!bist_active && out_free && arb_move) begin
      m_axis_tdata <= arb_data;
    end
    if (!out_free && arb_move) begin
      skid_data <= arb_data;
      skid_tag  <= arb_tag;
    end
  end

  // ROOM

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (fifo_count <= 4'(FULL_DEPTH - FULL_MARGIN))
            & (bin2_count <= 8'(BIN2_SIZE - BIN2_MARGIN))
            & (bin4_count <= 8'(BIN4_SIZE - BIN4_MARGIN))
            & (row_count <= 4'(ROW_DEPTH - ROW_MARGIN));
    end
  end

  // CHECKS

  a_fifo_room: assert property (@(posedge clk) disable iff (!rst_n) fifo_push |-> (fifo_count < 4'(FULL_DEPTH)) || fifo_pop);
  a_bin2_room: assert property (@(posedge clk) disable iff (!rst_n) bin2_count <= 8'(BIN2_SIZE));
  a_bin4_room: assert property (@(posedge clk) disable iff (!rst_n) bin4_count <= 8'(BIN4_SIZE));
  a_row_room: assert property (@(posedge clk) disable iff (!rst_n) row_push |-> (row_count < 4'(ROW_DEPTH)) || row_pop);
  a_bin2_written: assert property (@(posedge clk) disable iff (!rst_n || bist_active) bin2_complete |-> !bin2_pending || (write_go && !write_plane4));
  a_bin4_written: assert property (@(posedge clk) disable iff (!rst_n || bist_active) bin4_complete |-> !bin4_pending || (write_go && write_plane4));
  a_binned_store: assert property (@(posedge clk) disable iff (!rst_n) flight_access |-> !(hold_keep && dout_keep));
  a_bin2_row_end: assert property (@(posedge clk) disable iff (!rst_n) (b2_valid && b2_eol) |-> (bin2_index == 2'd3));
  a_bin4_row_end: assert property (@(posedge clk) disable iff (!rst_n) (b4_valid && b4_eol) |-> (bin4_index == 3'd7));
  a_output_held: assert property (@(posedge clk) disable iff (!rst_n) (m_axis_tvalid && !m_axis_tready) |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable({m_axis_tdest, m_axis_tlast, m_axis_tuser}));

endmodule
