module port_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            lane_clear,

  input  logic            early_tick,
  input  logic            uframe_tick,
  input  logic [2:0]      uframe,
  input  logic [3:0]      uframe_seq,
  input  logic            timer_synced,

  input  logic            port_enabled,
  input  logic            port_lowspeed,
  input  logic            port_suspended,
  input  logic            stop_request,
  input  logic            request_hold,
  input  logic            np_inhibit,

  input  logic            clear_request,
  input  logic [6:0]      clear_addr,
  input  logic [3:0]      clear_endp,
  input  logic [1:0]      clear_et,
  input  logic            clear_in,

  input  logic            per_head_valid,
  input  logic [3:0]      per_head_arrival,

  input  logic [3:0]      np_pending,
  input  logic [3:0][1:0] np_token,
  input  logic [3:0]      np_lowspeed,
  input  logic [3:0][6:0] np_addr,
  input  logic [3:0][3:0] np_endp,
  input  logic [3:0]      np_bulk,

  input  logic            xact_busy,
  input  logic            attempt_done,
  input  logic            attempt_error,

  output logic            cmd_sof,
  output logic            cmd_keepalive,
  output logic            cmd_periodic,
  output logic            cmd_drop,
  output logic            cmd_nonperiodic,
  output logic            cmd_abandon,
  output logic [1:0]      cmd_index,
  output logic            cmd_first,
  output logic            cmd_final,
  output logic            cmd_last_uframe,
  output logic            retry_pending
);

  localparam logic [13:0] FRAME_BITS = 14'd12000;
  localparam logic [13:0] PERIODIC_LIMIT = 14'd1200;
  localparam logic [13:0] FULL_SPEED_LIMIT = 14'd700;
  localparam logic [13:0] LOW_SPEED_LIMIT = 14'd1500;
  localparam logic [2:0] SETTLE = 3'd7;

  // full-speed bit times left in the classic frame
  logic [3:0]  bit_divider;
  logic [13:0] frame_left;
  logic        periodic_room;
  logic        full_speed_room;
  logic        low_speed_room;
  logic        sof_pending;

  // retry state of the buffer whose attempt failed
  logic [1:0]  retry_index;
  logic [1:0]  attempts;

  // issue control
  logic [2:0]  settle_count;
  logic [1:0]  next_index;

  logic        bus_usable;
  logic        may_start;
  logic [1:0]  ticks_ahead;
  logic [3:0]  head_age;
  logic [3:0]  head_age_early;
  logic        head_late;
  logic        head_eligible;
  logic        head_last_uframe;
  logic [3:0]  np_slow;
  logic [3:0]  np_fits;
  logic [6:0]  np_twice;
  logic [2:0]  rotate_start;
  logic [2:0]  np_rotated;
  logic [1:0]  np_pick_offset;
  logic [1:0]  np_pick;
  logic        np_any;
  logic        retry_fits;
  logic        retry_cleared;
  logic        issue_ready;

  // frame counter, restarted at every microframe-0 tick
  // it counts down, so that zero, its reset value, marks a frame that has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_divider <= '0;
      periodic_room <= 1'b0;
      full_speed_room <= 1'b0;
      low_speed_room <= 1'b0;
    end else begin
      if (uframe_tick && (uframe == 3'd0)) begin
        bit_divider <= '0;
      end else if (bit_divider == 4'd9) begin
        bit_divider <= '0;
      end else begin
        bit_divider <= bit_divider + 4'd1;
      end
      periodic_room <= timer_synced && (frame_left > PERIODIC_LIMIT);
      full_speed_room <= timer_synced && (frame_left >= FULL_SPEED_LIMIT);
      low_speed_room <= timer_synced && (frame_left >= LOW_SPEED_LIMIT);
    end
  end

  // frame bit count, stepped once a bit time
  logic frame_load;
  logic frame_clk;

  assign frame_load = (uframe_tick && (uframe == 3'd0)) || ((bit_divider == 4'd9) && (frame_left != '0));

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_left <= '0;
    end else begin
      if (uframe_tick && (uframe == 3'd0)) begin
        frame_left <= FRAME_BITS;
      end else if (bit_divider == 4'd9) begin
        if (frame_left != '0) begin
          frame_left <= frame_left - 14'd1;
        end
      end
    end
  end

  assign bus_usable = port_enabled && !port_suspended;
  assign may_start = bus_usable && !stop_request && !request_hold;

  // ticks announced by the early copy and not yet arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ticks_ahead <= '0;
    else
      ticks_ahead <= ticks_ahead + {1'b0, early_tick} - {1'b0, uframe_tick};
  end

  // periodic head: eligible in microframes a+1 and a+2, late from a+3
  // a head that the coming tick makes late is held back from the early tick on, because its token
  // could no longer begin before that tick and its take would land after the late answer
  assign head_age = uframe_seq - per_head_arrival;
  assign head_age_early = head_age + {2'b00, ticks_ahead} + {3'd0, early_tick};
  assign head_late = per_head_valid && (head_age >= 4'd3);
  assign head_eligible = per_head_valid && ((head_age == 4'd1) || (head_age == 4'd2)) && (head_age_early <= 4'd2);
  assign head_last_uframe = (head_age_early == 4'd2);

  // end-of-frame guard per buffer speed
  assign np_slow = np_lowspeed | {4{port_lowspeed}};
  assign np_fits = np_pending & ~(np_slow & {4{!low_speed_room}}) & {4{full_speed_room}};
  assign retry_fits = (np_slow[retry_index] ? low_speed_room : full_speed_room);

  // round robin, starting after the buffer that went last
  assign np_twice = {np_fits[2:0], np_fits};
  assign rotate_start = {1'b0, next_index};
  assign np_rotated = np_twice[rotate_start +: 3];
  assign np_any = |np_fits;

  always_comb begin
    if (np_rotated[0]) begin
      np_pick_offset = 2'd0;
    end else if (np_rotated[1]) begin
      np_pick_offset = 2'd1;
    end else if (np_rotated[2]) begin
      np_pick_offset = 2'd2;
    end else begin
      np_pick_offset = 2'd3;
    end
  end

  assign np_pick = next_index + np_pick_offset;

  // a clear for the waiting buffer ends its retries, and a control clear ignores the direction
  assign retry_cleared = clear_request && (np_addr[retry_index] == clear_addr) && (np_endp[retry_index] == clear_endp)
                         && ((np_bulk[retry_index] ? usb_pkg::ET_BULK : usb_pkg::ET_CONTROL) == clear_et)
                         && ((clear_et == usb_pkg::ET_CONTROL) || (clear_in == (np_token[retry_index] == tt_pkg::TOKEN_IN)));

  assign issue_ready = !xact_busy && (settle_count == SETTLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_pending <= 1'b0;
      retry_pending <= 1'b0;
      retry_index <= '0;
      attempts <= '0;
      settle_count <= '0;
      next_index <= '0;
      cmd_sof <= 1'b0;
      cmd_keepalive <= 1'b0;
      cmd_periodic <= 1'b0;
      cmd_drop <= 1'b0;
      cmd_nonperiodic <= 1'b0;
      cmd_abandon <= 1'b0;
      cmd_index <= '0;
      cmd_first <= 1'b0;
      cmd_final <= 1'b0;
      cmd_last_uframe <= 1'b0;
    end else begin
      cmd_sof <= 1'b0;
      cmd_keepalive <= 1'b0;
      cmd_periodic <= 1'b0;
      cmd_drop <= 1'b0;
      cmd_nonperiodic <= 1'b0;
      cmd_abandon <= 1'b0;

      // table views reach the lane a few cycles after each command
      if (xact_busy) begin
        settle_count <= '0;
      end else if (settle_count != SETTLE) begin
        settle_count <= settle_count + 3'd1;
      end

      if (uframe_tick && (uframe == 3'd0) && timer_synced) begin
        sof_pending <= 1'b1;
      end

      if (attempt_done) begin
        if (attempt_error && (attempts != 2'd3)) begin
          retry_pending <= 1'b1;
        end else begin
          retry_pending <= 1'b0;
        end
      end

      // a lane clear empties the tables under views the lane still holds, so nothing is
      // issued in its cycle, and the settle count restarted by it covers the cycles after
      // nothing is issued in a tick cycle either, because the room flags and table views still
      // show the microframe before it
      if (issue_ready && !lane_clear && !uframe_tick) begin
        settle_count <= '0;
        if (sof_pending) begin
          sof_pending <= 1'b0;
          if (bus_usable) begin
            cmd_sof <= !port_lowspeed;
            cmd_keepalive <= port_lowspeed;
          end
        end else if (head_late) begin
          cmd_drop <= 1'b1;
        end else if (head_eligible && may_start && periodic_room) begin
          cmd_periodic <= 1'b1;
          cmd_last_uframe <= head_last_uframe;
        end else if (retry_pending && (stop_request || retry_cleared)) begin
          cmd_abandon <= 1'b1;
          cmd_index <= retry_index;
          retry_pending <= 1'b0;
        end else if (retry_pending && may_start && retry_fits) begin
          cmd_nonperiodic <= 1'b1;
          cmd_index <= retry_index;
          cmd_first <= 1'b0;
          cmd_final <= (attempts == 2'd2);
          attempts <= attempts + 2'd1;
        end else if (!retry_pending && np_any && may_start && !np_inhibit) begin
          cmd_nonperiodic <= 1'b1;
          cmd_index <= np_pick;
          cmd_first <= 1'b1;
          cmd_final <= 1'b0;
          attempts <= 2'd1;
          retry_index <= np_pick;
          next_index <= np_pick + 2'd1;
        end
      end

      if (lane_clear) begin
        retry_pending <= 1'b0;
        sof_pending <= 1'b0;
        settle_count <= '0;
      end
    end
  end

  // a tick follows every early tick, and at most two are ever announced at once
  a_ticks_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (ticks_ahead != 2'd3) && !(uframe_tick && (ticks_ahead == 2'd0)));

endmodule
