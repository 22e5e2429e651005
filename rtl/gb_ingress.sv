// Pixel input register with marker checks, row padding and the frame-start token.
module gb_ingress (
  input  logic                 clk,
  input  logic                 rst_n,

  // PIXEL INPUT
  input  logic                 px_valid,
  output logic                 px_ready,
  input  logic [47:0]          px_data,
  input  logic                 px_sof,
  input  logic                 px_eol,

  // CONTROL
  input  gb_pkg::gb_cfg_t      cfg,
  input  logic                 cfg_loaded,
  input  logic                 room,
  input  logic                 bist_active,
  input  logic                 bist_clear,
  output logic                 frame_bin2_en,   // settings of the frame being received
  output logic                 frame_bin4_en,
  output logic [3:0][3:0][4:0] frame_weight,
  output logic [3:0]           frame_offset_x,
  output logic [3:0]           frame_offset_y,
  output logic                 err_eol_early,
  output logic                 err_eol_late,
  output logic                 err_sof_midrow,
  output logic                 frame_start,

  // WORDS
  output logic                 half_valid,      // first half of a word placed
  output logic                 word_valid,      // word complete in word_data
  output logic [95:0]          word_data,
  output logic                 word_sof,
  output logic                 word_eol,
  output logic                 fr_valid
);

  logic        flush;
  logic        frame_fullres_en;

  // INPUT REGISTER AND LANDED BEAT
  logic [47:0] data_low;
  logic [47:0] data_high;
  logic        pin_beat;
  logic        inserted_beat;
  logic        beat_pad;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_valid;

  // ROW STATE
  logic [8:0]  column;
  logic [8:0]  last_column;
  logic [8:0]  next_column;
  logic        in_frame;
  logic        discarding;
  logic        pad_pending;
  logic        first_word;
  logic        room_q;

  // HELD BEATS
  logic [47:0] restart_data;                  // sof beat that cut a row short
  logic        restart_valid;
  logic        restart_eol;
  logic [47:0] skid_data;                     // beat accepted as padding began
  logic        skid_valid;
  logic        skid_sof;
  logic        skid_eol;
  logic [47:0] replay_data;
  logic        replay_sof;
  logic        replay_eol;
  logic        beat_replayed;
  gb_pkg::gb_cfg_t parked_cfg;                // configuration when the parked beats were accepted
  gb_pkg::gb_cfg_t start_cfg;

  // BEAT DECODE
  logic        at_last;
  logic        start;
  logic        midrow;
  logic        normal;
  logic        discard;
  logic        counted;
  logic        row_end;
  logic        early;
  logic        late;
  logic        need_pad;

  // NEXT LANDING
  logic        land_pin;
  logic        land_pad;
  logic        land_replay;
  logic        take_skid;
  logic        place_high;
  logic        restart_next;
  logic        skid_keep;
  logic        busy;

  assign flush = bist_active | bist_clear;

  // DECODE OF THE LANDED BEAT
  // A row is open only inside a frame and outside discarding, so a sof beat at column 0 always starts a frame.
  always_comb begin
    beat_valid  = pin_beat | inserted_beat;
    at_last     = column == last_column;
    start       = beat_valid & ~beat_pad & beat_sof & (column == '0);
    midrow      = beat_valid & ~beat_pad & beat_sof & (column != '0);
    normal      = beat_valid & ~beat_pad & ~beat_sof & in_frame & ~discarding;
    discard     = beat_valid & ~beat_pad & ~beat_sof & (~in_frame | discarding);
    counted     = start | normal | (beat_valid & beat_pad);
    row_end     = (normal | (beat_valid & beat_pad)) & at_last;
    early       = beat_eol & (start | (normal & ~at_last));
    late        = normal & at_last & ~beat_eol;
    need_pad    = (pad_pending & ~row_end) | early | midrow;
    next_column = row_end ? '0 : column + {8'd0, counted};
  end

  // SOURCE OF THE NEXT LANDING
  always_comb begin
    replay_data = restart_valid ? restart_data : skid_data;
    replay_sof  = restart_valid | skid_sof;
    replay_eol  = restart_valid ? restart_eol : skid_eol;
    place_high  = next_column[0];
    land_pad    = need_pad & room_q & ~flush;
    land_replay = ~need_pad & (restart_valid | skid_valid) & room_q & ~flush;
    land_pin    = px_ready & ~need_pad;
    take_skid   = px_ready & need_pad;
  end

  // READY
  // A beat can still arrive in the cycle after the one that starts padding, so it is parked and replayed after the pad beats.
  // Ready stays low while a replayed beat is decided, so that a beat parked again never meets a new one.
  always_comb begin
    restart_next = midrow | (restart_valid & ~land_replay);
    skid_keep    = skid_valid & ~(land_replay & ~restart_valid);
    busy         = (need_pad & ~(land_pad & (next_column == last_column))) | restart_next | skid_keep | take_skid | land_replay;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_ready <= 1'b0;
      room_q   <= 1'b0;
    end else begin
      px_ready <= room & cfg_loaded & ~flush & ~busy;
      room_q   <= room;
    end
  end

  // INPUT REGISTER
  // Pixel data reaches each half through its enable mux alone.
  always_ff @(posedge clk) begin
    if (land_pin & ~place_high) begin
      data_low <= px_data;
    end else if ((land_pad | land_replay) & ~place_high) begin
      data_low <= land_replay ? replay_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (land_pin & place_high) begin
      data_high <= px_data;
    end else if ((land_pad | land_replay) & place_high) begin
      data_high <= land_replay ? replay_data : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (land_pin) begin
      beat_sof <= px_sof;
      beat_eol <= px_eol;
    end else begin
      beat_sof <= land_replay & replay_sof;
      beat_eol <= land_replay & replay_eol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_beat      <= 1'b0;
      inserted_beat <= 1'b0;
      beat_pad      <= 1'b0;
      beat_replayed <= 1'b0;
    end else begin
      pin_beat      <= land_pin & px_valid;
      inserted_beat <= land_pad | land_replay;
      beat_pad      <= land_pad;
      beat_replayed <= land_replay;
    end
  end

  // ROW AND FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      in_frame    <= 1'b0;
      discarding  <= 1'b0;
      pad_pending <= 1'b0;
      first_word  <= 1'b0;
    end else if (flush) begin
      column      <= '0;
      in_frame    <= 1'b0;
      discarding  <= 1'b0;
      pad_pending <= 1'b0;
      first_word  <= 1'b0;
    end else begin
      column      <= next_column;
      in_frame    <= in_frame | start;
      discarding  <= late | (discarding & ~start & ~(discard & beat_eol));
      pad_pending <= need_pad;
      first_word  <= start | (first_word & ~word_valid);
    end
  end

  // FRAME SETTINGS
  // A frame takes the configuration of its sof beat's acceptance, which for a parked beat can lie a row of padding back.
  assign start_cfg = beat_replayed ? parked_cfg : cfg;

  always_ff @(posedge clk) begin
    if ((midrow & pin_beat) | take_skid) begin
      parked_cfg <= cfg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fullres_en <= 1'b0;
      frame_bin2_en    <= 1'b0;
      frame_bin4_en    <= 1'b0;
      frame_weight     <= '0;
      frame_offset_x   <= '0;
      frame_offset_y   <= '0;
      last_column      <= '0;
    end else if (start & ~flush) begin
      frame_fullres_en <= start_cfg.fullres_en;
      frame_bin2_en    <= start_cfg.bin2_en;
      frame_bin4_en    <= start_cfg.bin4_en;
      frame_weight     <= start_cfg.weight;
      frame_offset_x   <= start_cfg.offset_x;
      frame_offset_y   <= start_cfg.offset_y;
      last_column      <= {start_cfg.width_div32[5:0] - 6'd1, 3'b111};
    end
  end

  // HELD BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= restart_next & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (midrow) begin
      restart_data <= column[0] ? data_high : data_low;
      restart_eol  <= beat_eol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (take_skid) begin
      skid_valid <= px_valid & ~flush;
    end else begin
      skid_valid <= skid_keep & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      skid_data <= px_data;
      skid_sof  <= px_sof;
      skid_eol  <= px_eol;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_eol_early  <= 1'b0;
      err_eol_late   <= 1'b0;
      err_sof_midrow <= 1'b0;
      frame_start    <= 1'b0;
    end else begin
      err_eol_early  <= early & ~flush;
      err_eol_late   <= late & ~flush;
      err_sof_midrow <= midrow & ~flush;
      frame_start    <= start & ~flush;
    end
  end

  // WORDS
  // An odd column lies inside an open row, where every beat but a sof beat completes a word.
  // Writing the strobe that way keeps the row-end compare off the line buffer's write enables.
  assign half_valid = counted & ~column[0] & ~flush;
  assign word_valid = beat_valid & column[0] & (beat_pad | ~beat_sof) & ~flush;
  assign word_data  = {data_high, data_low};
  assign word_sof   = start | first_word;
  assign word_eol   = row_end;
  assign fr_valid   = word_valid & frame_fullres_en;

  // CHECKS
  a_ready_without_held: assert property (@(posedge clk) disable iff (!rst_n) px_ready |-> !(restart_valid || skid_valid));
  a_open_row_in_frame: assert property (@(posedge clk) disable iff (!rst_n) (column != '0) |-> (in_frame && !discarding));
  a_skid_free: assert property (@(posedge clk) disable iff (!rst_n) take_skid |-> !skid_valid);
  a_skid_from_pins: assert property (@(posedge clk) disable iff (!rst_n) take_skid |-> pin_beat);

endmodule
