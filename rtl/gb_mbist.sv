// March C- memory BIST controller for all twelve macros.
module gb_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_en,       // asynchronous pin
  output gb_pkg::gb_bist_t bist,
  output logic             bist_active,    // input stopped, frame aborted
  output logic             bist_clear,     // one cycle at exit: clear frame state
  input  logic [11:0]      macro_fail,
  output logic             mbist_done,
  output logic             mbist_fail,
  output logic [11:0]      fail_map
);

  import gb_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    DONE,
    EXIT
  } state_t;

  // SEQUENCE TIMES, counted in cycles of the state
  localparam logic [3:0] ENTER_EN_RISE   = 4'd2;   // A_BIST_EN rises at the pins two cycles later
  localparam logic [3:0] ENTER_END       = 4'd7;
  localparam logic [3:0] DRAIN_CAPTURE   = 4'd5;   // last compare is in the collars' fail flags
  localparam logic [3:0] DRAIN_END       = 4'd13;
  localparam logic [3:0] EXIT_EN_FALL    = 4'd2;
  localparam logic [3:0] EXIT_HOLD_FALL  = 4'd6;
  localparam logic [3:0] EXIT_CLEAR      = 4'd7;
  localparam logic [3:0] EXIT_END        = 4'd8;

  // REQUEST SYNCHRONIZER
  logic enable;

  gb_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable)
  );

  // SEQUENCER STATE
  state_t     state;
  logic [3:0] timer;
  logic       checkerboard;
  logic [2:0] element;       // March C- elements 0 to 5
  logic [7:0] count;
  logic       second;        // second operation of a read-write element

  logic       paired;
  logic       down;
  logic       write;
  logic       value;
  logic       element_end;
  logic       march_end;
  logic       timer_clear;

  // MARCH C- TABLE
  // 0: w0 up, 1: r0 w1 up, 2: r1 w0 up, 3: r0 w1 down, 4: r1 w0 down, 5: r0
  assign paired      = (element != 3'd0) & (element != 3'd5);
  assign down        = (element == 3'd3) | (element == 3'd4);
  assign write       = (element == 3'd0) | (paired & second);
  assign value       = ((element == 3'd1) | (element == 3'd3)) ? second
                     : ((element == 3'd2) | (element == 3'd4)) ? ~second
                     : 1'b0;
  assign element_end = (~paired | second) & (count == 8'd255);
  assign march_end   = element_end & (element == 3'd5) & checkerboard;

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (enable) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          if (timer == ENTER_END) begin
            state <= enable ? MARCH : EXIT;
          end
        end
        MARCH: begin
          if (!enable) begin
            state <= EXIT;
          end else if (march_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!enable) begin
            state <= EXIT;
          end else if (timer == DRAIN_END) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!enable) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          if (timer == EXIT_END) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TIMER
  always_comb begin
    case (state)
      ENTER:   timer_clear = timer == ENTER_END;
      MARCH:   timer_clear = 1'b1;
      DRAIN:   timer_clear = !enable;
      DONE:    timer_clear = 1'b1;
      EXIT:    timer_clear = timer == EXIT_END;
      default: timer_clear = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_clear) begin
      timer <= '0;
    end else begin
      timer <= timer + 4'd1;
    end
  end

  // ADDRESS AND ELEMENT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checkerboard <= 1'b0;
      element      <= '0;
      count        <= '0;
      second       <= 1'b0;
    end else if (state != MARCH) begin
      checkerboard <= 1'b0;
      element      <= '0;
      count        <= '0;
      second       <= 1'b0;
    end else if (paired & !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      count  <= count + 8'd1;
      if (element_end) begin
        if (element == 3'd5) begin
          element      <= '0;
          checkerboard <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // BUS TO THE COLLARS
  logic access;

  assign access = (state == MARCH) & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.men     <= access;
      bist.wen     <= access & write;
      bist.ren     <= access & !write;
      bist.addr    <= down ? ~count : count;
      bist.pattern <= {value, checkerboard};
      bist.clear   <= (state == IDLE) & enable;

      if ((state == ENTER) && (timer == ENTER_EN_RISE)) begin
        bist.en <= 1'b1;
      end else if ((state == EXIT) && (timer == EXIT_EN_FALL)) begin
        bist.en <= 1'b0;
      end

      if ((state == IDLE) && enable) begin
        bist.hold <= 1'b1;
      end else if ((state == EXIT) && (timer == EXIT_HOLD_FALL)) begin
        bist.hold <= 1'b0;
      end
    end
  end

  // UNIT CONTROLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_clear <= (state == EXIT) && (timer == EXIT_CLEAR);
      if ((state == IDLE) && enable) begin
        bist_active <= 1'b1;
      end else if ((state == EXIT) && (timer == EXIT_END)) begin
        bist_active <= 1'b0;
      end
    end
  end

  // RESULTS
  // The fail flags settle eight cycles before mbist_done rises and clear eight cycles after it falls,
  // so a register read that shows BIST_DONE high never pairs it with a stale fail bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_map   <= '0;
    end else begin
      if ((state == IDLE) && enable) begin
        mbist_done <= 1'b0;
      end else if ((state == DRAIN) && enable && (timer == DRAIN_END)) begin
        mbist_done <= 1'b1;
      end

      if ((state == ENTER) && (timer == ENTER_END)) begin
        mbist_fail <= 1'b0;
        fail_map   <= '0;
      end else if ((state == DRAIN) && enable && (timer == DRAIN_CAPTURE)) begin
        mbist_fail <= |macro_fail;
        fail_map   <= macro_fail;
      end
    end
  end

endmodule
