// APB3 register file with the configuration and status crossings.
module gb_regs (
  input  logic            apb_clk,
  input  logic            apb_rst_n,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  output logic            irq,
  input  logic            pix_clk,
  input  logic            pix_rst_n,
  output gb_pkg::gb_cfg_t cfg,             // configuration for the next frame
  output logic            cfg_loaded,      // pixel side holds a configuration
  input  logic            err_eol_early,
  input  logic            err_eol_late,
  input  logic            err_sof_midrow,
  input  logic            frame_start,
  input  logic            bist_active,
  input  logic            mbist_done,
  input  logic            mbist_fail,
  input  logic [11:0]     fail_map
);

  import gb_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4742_0001;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_WIDTH       = 12'h008;
  localparam logic [11:0] ADDR_COMMIT      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_ERROR       = 12'h014;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_FAIL_MAP    = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT0     = 12'h040;
  localparam logic [11:0] ADDR_WEIGHT1     = 12'h044;
  localparam logic [11:0] ADDR_WEIGHT2     = 12'h048;
  localparam logic [11:0] ADDR_WEIGHT3     = 12'h04C;
  localparam logic [11:0] ADDR_OFFSET      = 12'h050;

  localparam gb_cfg_t CFG_RESET = '{
    fullres_en:  1'b1,
    bin2_en:     1'b1,
    bin4_en:     1'b1,
    width_div32: 7'd64,
    weight:      {16{5'd4}},
    offset_x:    4'h0,
    offset_y:    4'h0
  };

  // REGISTER DOMAIN

  // PIXEL STATUS SYNCHRONIZERS
  logic        acknowledge_sync;
  logic        loaded_sync;
  logic        bist_active_sync;
  logic        bist_done_sync;
  logic        bist_fail_sync;
  logic [2:0]  error_sync;
  logic [15:0] frame_gray_sync;
  logic [11:0] fail_map_sync;

  logic        acknowledge;
  logic [2:0]  error_flags;
  logic [15:0] frame_gray;

  gb_sync #(.WIDTH(2)) u_handshake_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     ({acknowledge, cfg_loaded}),
    .q     ({acknowledge_sync, loaded_sync})
  );

  gb_sync #(.WIDTH(6)) u_status_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     ({bist_active, mbist_done, mbist_fail, error_flags}),
    .q     ({bist_active_sync, bist_done_sync, bist_fail_sync, error_sync})
  );

  gb_sync #(.WIDTH(16)) u_frame_count_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (frame_gray),
    .q     (frame_gray_sync)
  );

  gb_sync #(.WIDTH(12)) u_fail_map_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (fail_map),
    .q     (fail_map_sync)
  );

  // READY AFTER RESET
  // The status synchronizers hold their reset value for two edges after release, so transfers and
  // the automatic reload wait for settled: a read then shows the pixel side's values, and a pixel
  // side that is in fact loaded is not reloaded.
  logic ready;
  logic settled;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready   <= 1'b0;
      settled <= 1'b0;
    end else begin
      ready   <= 1'b1;
      settled <= ready;
    end
  end


  // WORKING REGISTERS
  logic [2:0]           ctrl;
  logic [6:0]           width_div32;
  logic [3:0][3:0][4:0] weight;
  logic [3:0]           offset_x;
  logic [3:0]           offset_y;
  logic [3:0]           irq_enable;

  // SNAPSHOT AND REQUEST
  gb_cfg_t snapshot;
  logic    snapshot_apply;
  logic    snapshot_clear;
  logic    request;
  logic    busy;

  assign busy = request | acknowledge_sync;

  // DECODE
  logic        access;
  logic        write;
  logic        known;
  logic        read_only;
  logic        width_legal;
  logic        error;
  logic [31:0] read_data;
  logic [15:0] frame_count;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      frame_count[i] = ^(frame_gray_sync >> i);
    end
  end

  assign width_legal = (apb_pwdata[4:0] == 5'd0)
                     & (apb_pwdata[31:12] == 20'd0)
                     & (apb_pwdata[11:6] != 6'd0)
                     & (!apb_pwdata[11] | (apb_pwdata[10:0] == 11'd0));

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (apb_paddr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_data = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_data[2:0] = ctrl;
      end
      ADDR_WIDTH: begin
        read_data[11:5] = width_div32;
      end
      ADDR_COMMIT: begin
      end
      ADDR_STATUS: begin
        read_only      = 1'b1;
        read_data[4:0] = {bist_fail_sync, bist_done_sync, bist_active_sync, loaded_sync, busy};
      end
      ADDR_ERROR: begin
        read_only      = 1'b1;
        read_data[2:0] = error_sync;
      end
      ADDR_IRQ_EN: begin
        read_data[3:0] = irq_enable;
      end
      ADDR_FRAME_COUNT: begin
        read_only       = 1'b1;
        read_data[15:0] = frame_count;
      end
      ADDR_FAIL_MAP: begin
        read_only       = 1'b1;
        read_data[11:0] = fail_map_sync;
      end
      ADDR_WEIGHT0, ADDR_WEIGHT1, ADDR_WEIGHT2, ADDR_WEIGHT3: begin
        for (int tap = 0; tap < 4; tap++) begin
          read_data[8 * tap +: 5] = weight[apb_paddr[3:2]][tap];
        end
      end
      ADDR_OFFSET: begin
        read_data[3:0]  = offset_x;
        read_data[11:8] = offset_y;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // RESPONSE
  // The response is registered so that no path runs from an APB input to an APB output: every
  // transfer takes one wait state, and the first access cycle decodes, writes and loads the response.
  logic        respond;
  logic [31:0] response_data;
  logic        response_error;

  assign access = apb_psel & apb_penable & settled & !respond;

  assign error = !known
               | (apb_pwrite & read_only)
               | (apb_pwrite & (apb_paddr == ADDR_WIDTH) & !width_legal)
               | (apb_pwrite & (apb_paddr == ADDR_COMMIT) & busy);

  assign write = access & apb_pwrite & !error;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      respond        <= 1'b0;
      response_data  <= '0;
      response_error <= 1'b0;
    end else begin
      respond <= access;
      if (access) begin
        response_data  <= apb_pwrite ? '0 : read_data;
        response_error <= error;
      end
    end
  end

  assign apb_pready  = respond;
  assign apb_prdata  = response_data;
  assign apb_pslverr = response_error;

  // REGISTER WRITES
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl        <= {CFG_RESET.bin4_en, CFG_RESET.bin2_en, CFG_RESET.fullres_en};
      width_div32 <= CFG_RESET.width_div32;
      weight      <= CFG_RESET.weight;
      offset_x    <= CFG_RESET.offset_x;
      offset_y    <= CFG_RESET.offset_y;
      irq_enable  <= '0;
    end else if (write) begin
      case (apb_paddr)
        ADDR_CTRL: begin
          ctrl <= apb_pwdata[2:0];
        end
        ADDR_WIDTH: begin
          width_div32 <= apb_pwdata[11:5];
        end
        ADDR_IRQ_EN: begin
          irq_enable <= apb_pwdata[3:0];
        end
        ADDR_WEIGHT0, ADDR_WEIGHT1, ADDR_WEIGHT2, ADDR_WEIGHT3: begin
          for (int tap = 0; tap < 4; tap++) begin
            weight[apb_paddr[3:2]][tap] <= apb_pwdata[8 * tap +: 5];
          end
        end
        ADDR_OFFSET: begin
          offset_x <= apb_pwdata[3:0];
          offset_y <= apb_pwdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMIT AND RELOAD
  // A pixel side without a configuration takes the snapshot from any transfer, so a COMMIT that
  // meets a reload request needs no second transfer.
  logic commit;
  logic reload;

  assign commit = write & (apb_paddr == ADDR_COMMIT) & (apb_pwdata[1:0] != 2'b00);
  assign reload = settled & !busy & !loaded_sync & !commit;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot       <= CFG_RESET;
      snapshot_apply <= 1'b0;
      snapshot_clear <= 1'b0;
      request        <= 1'b0;
    end else begin
      if (commit) begin
        snapshot_apply <= apb_pwdata[0];
        snapshot_clear <= apb_pwdata[1];
        request        <= 1'b1;
      end else if (reload) begin
        snapshot_apply <= 1'b1;
        snapshot_clear <= 1'b0;
        request        <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (commit && apb_pwdata[0]) begin
        snapshot.fullres_en  <= ctrl[0];
        snapshot.bin2_en     <= ctrl[1];
        snapshot.bin4_en     <= ctrl[2];
        snapshot.width_div32 <= width_div32;
        snapshot.weight      <= weight;
        snapshot.offset_x    <= offset_x;
        snapshot.offset_y    <= offset_y;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_sync & irq_enable[2:0]) | (bist_done_sync & irq_enable[3]);
    end
  end

  // PIXEL DOMAIN

  // REQUEST AND REGISTER RESET SYNCHRONIZERS
  logic request_sync;
  logic apb_reset_seen_n;

  gb_sync u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  gb_sync u_apb_reset_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (apb_rst_n),
    .q     (apb_reset_seen_n)
  );

  // LOAD SEQUENCE
  // The snapshot is captured into a holding register and adopted only after the synchronized register
  // reset has stayed released for three more edges, so a register reset that lands during the capture
  // is seen before a mixed word could be used.
  logic       checking;
  logic [1:0] check_count;
  gb_cfg_t    holding;
  logic       holding_apply;
  logic       holding_clear;
  logic       capture;
  logic       adopt;

  assign capture = !checking & !acknowledge & request_sync;
  assign adopt   = checking & apb_reset_seen_n & (check_count == 2'd2);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      checking    <= 1'b0;
      check_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (capture && apb_reset_seen_n) begin
        checking <= 1'b1;
      end else if (!apb_reset_seen_n || adopt) begin
        checking <= 1'b0;
      end

      check_count <= checking ? check_count + 2'd1 : 2'd0;

      if (adopt) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The snapshot has been stable since the request rose, two synchronizer edges ago.
  always_ff @(posedge pix_clk) begin
    if (capture) begin
      holding       <= snapshot;
      holding_apply <= snapshot_apply;
      holding_clear <= snapshot_clear;
    end
  end

  // CONFIGURATION
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg        <= CFG_RESET;
      cfg_loaded <= 1'b0;
    end else if (adopt && (holding_apply || !cfg_loaded)) begin
      cfg        <= holding;
      cfg_loaded <= 1'b1;
    end
  end

  // STICKY ERRORS
  logic       clear_errors;
  logic [2:0] error_events;

  assign clear_errors = adopt & holding_clear;
  assign error_events = {err_sof_midrow, err_eol_late, err_eol_early};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & {3{!clear_errors}}) | error_events;
    end
  end

  // FRAME COUNT
  // The Gray code's top bit is the binary top bit, so only the lower fifteen are kept apart.
  logic [15:0] frame_binary;
  logic [15:0] frame_next;
  logic [14:0] frame_gray_low;

  assign frame_next = frame_binary + 16'd1;
  assign frame_gray = {frame_binary[15], frame_gray_low};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_binary   <= '0;
      frame_gray_low <= '0;
    end else if (frame_start) begin
      frame_binary   <= frame_next;
      frame_gray_low <= frame_next[15:1] ^ frame_next[14:0];
    end
  end

endmodule
