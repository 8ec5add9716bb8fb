module tt_port #(
  parameter int PERIODIC_ENTRIES = 8
) (
  input  logic                clk,
  // the checks' disable iff reads this reset, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                scan_en,

  input  logic                early_tick,
  input  logic                uframe_tick,
  input  logic [3:0]          uframe_seq,
  input  logic [2:0]          uframe,
  input  logic [10:0]         frame,
  input  logic                timer_synced,

  input  logic                port_enabled,
  input  logic                port_lowspeed,
  input  logic                port_suspended,

  input  tt_pkg::ptab_alloc_t ptab_alloc,
  input  tt_pkg::ptab_serve_t ptab_serve,
  output tt_pkg::ptab_view_t  ptab_view,
  input  tt_pkg::npb_alloc_t  npb_alloc,
  input  tt_pkg::npb_serve_t  npb_serve,
  output tt_pkg::npb_view_t   npb_view,

  input  logic                ss_wr_en,
  input  logic [8:0]          ss_wr_addr,
  input  logic [15:0]         ss_wr_data,
  input  logic                res_rd_en,
  input  logic [8:0]          res_rd_addr,
  output logic [15:0]         res_rd_data,
  output logic [8:0]          ring_rd_ptr,

  input  logic                req_clear,
  input  logic [6:0]          req_clear_addr,
  input  logic [3:0]          req_clear_endp,
  input  logic [1:0]          req_clear_et,
  input  logic                req_clear_in,
  input  logic                req_reset,
  input  logic                req_stop,
  input  logic                req_active,
  output logic                req_done,

  output logic                tt_busy,
  output logic                tt_stopped,
  output logic                port_error,
  output logic                lane_running,
  output logic [7:0]          entries_in_use,
  output logic [3:0]          buffers_busy,

  input  logic                rx_rcv,
  input  logic                rx_dp,
  input  logic                rx_dm,
  output logic                tx_dp,
  output logic                tx_dm,
  output logic                tx_oe,
  output logic                lowspeed
);

  // sram stage to the macro, wrapper latency, stage back
  localparam int READ_LATENCY = 5;

  typedef enum logic [2:0] {
    REQ_IDLE,
    REQ_CLEAR,
    REQ_STOP,
    REQ_RESET,
    REQ_SETTLE
  } request_state_t;

  // timer stage shared by tables and lane
  logic        early_q;
  logic        tick_q;
  logic [3:0]  seq_q;
  logic [2:0]  uframe_q;
  logic [10:0] frame_q;
  logic        synced_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_q <= 1'b0;
      tick_q <= 1'b0;
      seq_q <= '0;
      uframe_q <= '0;
      frame_q <= '0;
      synced_q <= 1'b0;
    end else begin
      early_q <= early_tick;
      tick_q <= uframe_tick;
      seq_q <= uframe_seq;
      uframe_q <= uframe;
      frame_q <= frame;
      synced_q <= timer_synced;
    end
  end

  // table outputs toward the lane
  logic            head_valid;
  logic [3:0]      head_index;
  logic [3:0]      head_arrival;
  logic            head_in;
  logic            head_iso;
  logic            head_lowspeed;
  logic [6:0]      head_addr;
  logic [3:0]      head_endp;
  logic            head_data1;
  logic [8:0]      head_ring_start;
  logic [9:0]      head_length;
  logic            head_open;
  logic [3:0]      buffer_pending;
  logic [3:0][1:0] buffer_token;
  logic [3:0]      buffer_lowspeed;
  logic [3:0][6:0] buffer_addr;
  logic [3:0][3:0] buffer_endp;
  logic [3:0]      buffer_data1;
  logic [3:0][6:0] buffer_length;

  // the same signals registered at the lane
  logic            lane_head_valid;
  logic [3:0]      lane_head_index;
  logic [3:0]      lane_head_arrival;
  logic            lane_head_in;
  logic            lane_head_iso;
  logic            lane_head_lowspeed;
  logic [6:0]      lane_head_addr;
  logic [3:0]      lane_head_endp;
  logic            lane_head_data1;
  logic [8:0]      lane_head_ring_start;
  logic [9:0]      lane_head_length;
  logic            lane_head_open;
  logic [3:0]      lane_pending;
  logic [3:0][1:0] lane_token;
  logic [3:0]      lane_lowspeed;
  logic [3:0][6:0] lane_addr;
  logic [3:0][3:0] lane_endp;
  logic [3:0]      lane_bulk;
  logic [3:0]      lane_data1;
  logic [3:0][6:0] lane_length;
  logic            lane_enabled;
  logic            lane_port_lowspeed;
  logic            lane_suspended;

  // lane results toward the tables
  logic            per_take;
  logic            per_seg_open;
  logic [1:0]      per_seg_slot;
  logic [6:0]      per_seg_offset;
  logic [7:0]      per_seg_count;
  logic            per_seg_close;
  logic            per_done;
  logic [2:0]      per_result;
  logic            per_result_data1;
  logic            np_start;
  logic [1:0]      np_index;
  logic            np_done;
  logic [2:0]      np_result;
  logic            np_result_data1;
  logic [6:0]      np_count;

  // requests
  request_state_t  request_state;
  logic [1:0]      request_age;
  logic [1:0]      settle_count;
  logic            clear_all;
  logic            lane_clear;
  logic            clear_pending;
  logic            clear_valid;
  logic            clear_key_load;
  logic            clear_key_clk;
  logic [6:0]      clear_addr;
  logic [3:0]      clear_endp;
  logic [1:0]      clear_et;
  logic            clear_in;
  logic            clear_done;
  logic            stop_pending;
  logic            reset_pending;
  logic            lane_quiet;

  // status
  logic [3:0]      buffers_active;

  // scheduler to transaction
  logic            cmd_sof;
  logic            cmd_keepalive;
  logic            cmd_periodic;
  logic            cmd_drop;
  logic            cmd_nonperiodic;
  logic            cmd_abandon;
  logic [1:0]      cmd_index;
  logic            cmd_first;
  logic            cmd_final;
  logic            cmd_last_uframe;
  logic            cmd_any;
  logic            retry_pending;
  logic            xact_busy;
  logic            xact_resting;
  logic            attempt_done;
  logic            attempt_error;

  // sram traffic of the lane
  logic            ss_rd_en;
  logic [8:0]      ss_rd_addr;
  logic [15:0]     ss_rd_data;
  logic            ss_stage_en;
  logic [8:0]      ss_stage_addr;
  logic [15:0]     ss_macro_data;
  logic            res_wr_en;
  logic [8:0]      res_wr_addr;
  logic [15:0]     res_wr_data;
  logic            res_stage_en;
  logic [8:0]      res_stage_addr;
  logic [15:0]     res_stage_data;

  // serial engine
  logic            se_tx_start;
  logic            se_tx_lowspeed;
  logic            se_tx_pre;
  logic            se_tx_keepalive;
  logic            se_tx_valid;
  logic [7:0]      se_tx_data;
  logic            se_tx_last;
  logic            se_tx_ready;
  logic            se_tx_busy;
  logic            se_tx_done;
  logic            se_tx_aborted;
  logic            se_rx_lowspeed;
  logic            se_rx_sop;
  logic            se_rx_active;
  logic            se_rx_valid;
  logic [7:0]      se_rx_data;
  logic            se_rx_end;
  logic            se_rx_error;

  periodic_table #(
    .ENTRIES (PERIODIC_ENTRIES)
  ) u_periodic (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear_all           (clear_all),
    .uframe_tick         (tick_q),
    .uframe_seq          (seq_q),
    .alloc               (ptab_alloc),
    .serve               (ptab_serve),
    .view                (ptab_view),
    .per_head_valid      (head_valid),
    .per_head_index      (head_index),
    .per_head_arrival    (head_arrival),
    .per_head_in         (head_in),
    .per_head_iso        (head_iso),
    .per_head_lowspeed   (head_lowspeed),
    .per_head_addr       (head_addr),
    .per_head_endp       (head_endp),
    .per_head_data1      (head_data1),
    .per_head_ring_start (head_ring_start),
    .per_head_length     (head_length),
    .per_head_open       (head_open),
    .per_take            (per_take),
    .per_seg_open        (per_seg_open),
    .per_seg_slot        (per_seg_slot),
    .per_seg_offset      (per_seg_offset),
    .per_seg_count       (per_seg_count),
    .per_seg_close       (per_seg_close),
    .per_done            (per_done),
    .per_result          (per_result),
    .per_result_data1    (per_result_data1),
    .entries_in_use      (entries_in_use)
  );

  np_buffers u_buffers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear_all       (clear_all),
    .clear_valid     (clear_valid),
    .clear_addr      (clear_addr),
    .clear_endp      (clear_endp),
    .clear_et        (clear_et),
    .clear_in        (clear_in),
    .clear_done      (clear_done),
    .alloc           (npb_alloc),
    .serve           (npb_serve),
    .view            (npb_view),
    .np_pending      (buffer_pending),
    .np_token        (buffer_token),
    .np_lowspeed     (buffer_lowspeed),
    .np_addr         (buffer_addr),
    .np_endp         (buffer_endp),
    .np_data1        (buffer_data1),
    .np_length       (buffer_length),
    .np_start        (np_start),
    .np_index        (np_index),
    .np_done         (np_done),
    .np_result       (np_result),
    .np_result_data1 (np_result_data1),
    .np_count        (np_count),
    .buffers_busy    (buffers_busy)
  );

  // the tables sit by the matcher, so their outputs are taken again at the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_head_valid <= 1'b0;
      lane_head_index <= '0;
      lane_head_arrival <= '0;
      lane_head_in <= 1'b0;
      lane_head_iso <= 1'b0;
      lane_head_lowspeed <= 1'b0;
      lane_head_addr <= '0;
      lane_head_endp <= '0;
      lane_head_data1 <= 1'b0;
      lane_head_ring_start <= '0;
      lane_head_length <= '0;
      lane_head_open <= 1'b0;
      lane_pending <= '0;
      lane_token <= '0;
      lane_lowspeed <= '0;
      lane_addr <= '0;
      lane_endp <= '0;
      lane_bulk <= '0;
      lane_data1 <= '0;
      lane_length <= '0;
      lane_enabled <= 1'b0;
      lane_port_lowspeed <= 1'b0;
      lane_suspended <= 1'b0;
    end else begin
      lane_head_valid <= head_valid;
      lane_head_index <= head_index;
      lane_head_arrival <= head_arrival;
      lane_head_in <= head_in;
      lane_head_iso <= head_iso;
      lane_head_lowspeed <= head_lowspeed;
      lane_head_addr <= head_addr;
      lane_head_endp <= head_endp;
      lane_head_data1 <= head_data1;
      lane_head_ring_start <= head_ring_start;
      lane_head_length <= head_length;
      lane_head_open <= head_open;
      lane_pending <= buffer_pending;
      lane_token <= buffer_token;
      lane_lowspeed <= buffer_lowspeed;
      lane_addr <= buffer_addr;
      lane_endp <= buffer_endp;
      lane_bulk <= npb_view.bulk;
      lane_data1 <= buffer_data1;
      lane_length <= buffer_length;
      lane_enabled <= port_enabled;
      lane_port_lowspeed <= port_lowspeed;
      lane_suspended <= port_suspended;
    end
  end

  port_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lane_clear       (lane_clear),
    .early_tick       (early_q),
    .uframe_tick      (tick_q),
    .uframe           (uframe_q),
    .uframe_seq       (seq_q),
    .timer_synced     (synced_q),
    .port_enabled     (lane_enabled),
    .port_lowspeed    (lane_port_lowspeed),
    .port_suspended   (lane_suspended),
    .stop_request     (stop_pending || tt_stopped || reset_pending),
    .request_hold     (req_active),
    .np_inhibit       (clear_pending),
    .clear_request    (clear_pending),
    .clear_addr       (clear_addr),
    .clear_endp       (clear_endp),
    .clear_et         (clear_et),
    .clear_in         (clear_in),
    .per_head_valid   (lane_head_valid),
    .per_head_arrival (lane_head_arrival),
    .np_pending       (lane_pending),
    .np_token         (lane_token),
    .np_lowspeed      (lane_lowspeed),
    .np_addr          (lane_addr),
    .np_endp          (lane_endp),
    .np_bulk          (lane_bulk),
    .xact_busy        (xact_busy),
    .attempt_done     (attempt_done),
    .attempt_error    (attempt_error),
    .cmd_sof          (cmd_sof),
    .cmd_keepalive    (cmd_keepalive),
    .cmd_periodic     (cmd_periodic),
    .cmd_drop         (cmd_drop),
    .cmd_nonperiodic  (cmd_nonperiodic),
    .cmd_abandon      (cmd_abandon),
    .cmd_index        (cmd_index),
    .cmd_first        (cmd_first),
    .cmd_final        (cmd_final),
    .cmd_last_uframe  (cmd_last_uframe),
    .retry_pending    (retry_pending)
  );

  classic_xact #(
    .READ_LATENCY (READ_LATENCY)
  ) u_xact (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .port_lowspeed       (lane_port_lowspeed),
    .flush               (reset_pending),
    .lane_clear          (lane_clear),
    .early_tick          (early_q),
    .uframe_tick         (tick_q),
    .uframe_slot         (seq_q[1:0]),
    .frame               (frame_q),
    .cmd_sof             (cmd_sof),
    .cmd_keepalive       (cmd_keepalive),
    .cmd_periodic        (cmd_periodic),
    .cmd_drop            (cmd_drop),
    .cmd_nonperiodic     (cmd_nonperiodic),
    .cmd_abandon         (cmd_abandon),
    .cmd_index           (cmd_index),
    .cmd_first           (cmd_first),
    .cmd_final           (cmd_final),
    .cmd_last_uframe     (cmd_last_uframe),
    .busy                (xact_busy),
    .resting             (xact_resting),
    .running             (lane_running),
    .attempt_done        (attempt_done),
    .attempt_error       (attempt_error),
    .per_head_index      (lane_head_index),
    .per_head_in         (lane_head_in),
    .per_head_iso        (lane_head_iso),
    .per_head_lowspeed   (lane_head_lowspeed),
    .per_head_addr       (lane_head_addr),
    .per_head_endp       (lane_head_endp),
    .per_head_data1      (lane_head_data1),
    .per_head_ring_start (lane_head_ring_start),
    .per_head_length     (lane_head_length),
    .per_head_open       (lane_head_open),
    .per_take            (per_take),
    .per_seg_open        (per_seg_open),
    .per_seg_slot        (per_seg_slot),
    .per_seg_offset      (per_seg_offset),
    .per_seg_count       (per_seg_count),
    .per_seg_close       (per_seg_close),
    .per_done            (per_done),
    .per_result          (per_result),
    .per_result_data1    (per_result_data1),
    .np_token            (lane_token),
    .np_lowspeed         (lane_lowspeed),
    .np_addr             (lane_addr),
    .np_endp             (lane_endp),
    .np_data1            (lane_data1),
    .np_length           (lane_length),
    .np_start            (np_start),
    .np_index            (np_index),
    .np_done             (np_done),
    .np_result           (np_result),
    .np_result_data1     (np_result_data1),
    .np_count            (np_count),
    .ring_rd_ptr         (ring_rd_ptr),
    .ss_rd_en            (ss_rd_en),
    .ss_rd_addr          (ss_rd_addr),
    .ss_rd_data          (ss_rd_data),
    .res_wr_en           (res_wr_en),
    .res_wr_addr         (res_wr_addr),
    .res_wr_data         (res_wr_data),
    .se_tx_start         (se_tx_start),
    .se_tx_lowspeed      (se_tx_lowspeed),
    .se_tx_pre           (se_tx_pre),
    .se_tx_keepalive     (se_tx_keepalive),
    .se_tx_valid         (se_tx_valid),
    .se_tx_data          (se_tx_data),
    .se_tx_last          (se_tx_last),
    .se_tx_ready         (se_tx_ready),
    .se_tx_busy          (se_tx_busy),
    .se_tx_done          (se_tx_done),
    .se_tx_aborted       (se_tx_aborted),
    .se_rx_lowspeed      (se_rx_lowspeed),
    .se_rx_sop           (se_rx_sop),
    .se_rx_active        (se_rx_active),
    .se_rx_valid         (se_rx_valid),
    .se_rx_data          (se_rx_data),
    .se_rx_end           (se_rx_end),
    .se_rx_error         (se_rx_error)
  );

  serial_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_lowspeed (lane_port_lowspeed),
    .tx_start      (se_tx_start),
    .tx_lowspeed   (se_tx_lowspeed),
    .tx_pre        (se_tx_pre),
    .tx_keepalive  (se_tx_keepalive),
    .tx_valid      (se_tx_valid),
    .tx_data       (se_tx_data),
    .tx_last       (se_tx_last),
    .tx_ready      (se_tx_ready),
    .tx_busy       (se_tx_busy),
    .tx_done       (se_tx_done),
    .tx_aborted    (se_tx_aborted),
    .rx_lowspeed   (se_rx_lowspeed),
    .rx_sop        (se_rx_sop),
    .rx_active     (se_rx_active),
    .rx_valid      (se_rx_valid),
    .rx_data       (se_rx_data),
    .rx_end        (se_rx_end),
    .rx_error      (se_rx_error),
    .ds_rx_rcv     (rx_rcv),
    .ds_rx_dp      (rx_dp),
    .ds_rx_dm      (rx_dm),
    .ds_tx_dp      (tx_dp),
    .ds_tx_dm      (tx_dm),
    .ds_tx_oe      (tx_oe),
    .ds_lowspeed   (lowspeed)
  );

  // lane-side sram stages, because the start-split macro of port 2 stands in the far arm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_stage_en <= 1'b0;
      res_stage_en <= 1'b0;
    end else begin
      ss_stage_en <= ss_rd_en;
      res_stage_en <= res_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    ss_stage_addr <= ss_rd_addr;
    ss_rd_data <= ss_macro_data;
    res_stage_addr <= res_wr_addr;
    res_stage_data <= res_wr_data;
  end

  sram_2p u_ss_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .a_en   (ss_wr_en),
    .a_addr (ss_wr_addr),
    .a_data (ss_wr_data),
    .b_en   (ss_stage_en),
    .b_addr (ss_stage_addr),
    .b_data (ss_macro_data)
  );

  sram_2p u_res_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .a_en   (res_stage_en),
    .a_addr (res_stage_addr),
    .a_data (res_stage_data),
    .b_en   (res_rd_en),
    .b_addr (res_rd_addr),
    .b_data (res_rd_data)
  );

  // tt requests
  assign cmd_any = cmd_sof || cmd_keepalive || cmd_periodic || cmd_drop || cmd_nonperiodic || cmd_abandon;
  // the rest after a transaction counts as quiet, because the scheduler waits it out and
  // starts nothing new while a request is pending. Under Reset_TT the rest counts only once
  // the device's answer to the flushed packet has ended or timed out.
  assign lane_quiet = (request_age == 2'd3) && (!xact_busy || xact_resting) && !se_tx_busy && !cmd_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQ_IDLE;
      request_age <= '0;
      settle_count <= '0;
      clear_all <= 1'b0;
      lane_clear <= 1'b0;
      clear_pending <= 1'b0;
      clear_valid <= 1'b0;
      stop_pending <= 1'b0;
      reset_pending <= 1'b0;
      tt_stopped <= 1'b0;
      req_done <= 1'b0;
    end else begin
      clear_all <= 1'b0;
      lane_clear <= 1'b0;
      clear_valid <= 1'b0;
      req_done <= 1'b0;
      if (request_age != 2'd3) begin
        request_age <= request_age + 2'd1;
      end

      case (request_state)
        REQ_IDLE: begin
          request_age <= '0;
          if (req_reset) begin
            reset_pending <= 1'b1;
            request_state <= REQ_RESET;
          end else if (req_stop) begin
            stop_pending <= 1'b1;
            request_state <= REQ_STOP;
          end else if (req_clear) begin
            clear_pending <= 1'b1;
            clear_valid <= 1'b1;
            request_state <= REQ_CLEAR;
          end
        end

        // the buffer is freed by np_buffers, at the end of its transaction if one runs
        REQ_CLEAR: begin
          if (clear_done) begin
            settle_count <= '0;
            req_done <= 1'b1;
            request_state <= REQ_SETTLE;
          end
        end

        // the current transaction ends, a waiting retry is given up
        REQ_STOP: begin
          if (lane_quiet && !retry_pending) begin
            stop_pending <= 1'b0;
            tt_stopped <= 1'b1;
            req_done <= 1'b1;
            request_state <= REQ_IDLE;
          end
        end

        // the packet in flight ends, then tables, ring and lane are cleared
        REQ_RESET: begin
          if (lane_quiet) begin
            reset_pending <= 1'b0;
            clear_all <= 1'b1;
            lane_clear <= 1'b1;
            tt_stopped <= 1'b0;
            stop_pending <= 1'b0;
            settle_count <= '0;
            req_done <= 1'b1;
            request_state <= REQ_SETTLE;
          end
        end

        // let the table views reach the lane before the next request; the done has gone out
        // already, because tt_request ignores an accept until two cycles after the done and
        // its next request arrives here only after this state has ended
        default: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            clear_pending <= 1'b0;
            request_state <= REQ_IDLE;
          end
        end
      endcase
    end
  end

  // clear key, taken with the request in REQ_IDLE
  assign clear_key_load = (request_state == REQ_IDLE) && !req_reset && !req_stop && req_clear;

  clock_gate u_clear_key_gate (
    .clk         (clk),
    .enable      (clear_key_load),
    .test_enable (scan_en),
    .gated_clk   (clear_key_clk)
  );

  always_ff @(posedge clear_key_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
      clear_endp <= '0;
      clear_et <= '0;
      clear_in <= 1'b0;
    end else if (clear_key_load) begin
      clear_addr <= req_clear_addr;
      clear_endp <= req_clear_endp;
      clear_et <= req_clear_et;
      clear_in <= req_clear_in;
    end
  end

  // pending, running or done buffers
  always_comb begin
    for (int b = 0; b < 4; b++)
      buffers_active[b] = (npb_view.state[b] != tt_pkg::NPB_FREE) && (npb_view.state[b] != tt_pkg::NPB_SERVED);
  end

  // status toward the hub controller
  // only start-splits that split_handler drops count as port errors, because a classic-bus
  // error reaches the host as ERR or as a missing answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_error <= 1'b0;
      tt_busy <= 1'b0;
    end else begin
      if (lane_clear) begin
        port_error <= 1'b0;
      end else if (ptab_alloc.drop || npb_alloc.drop) begin
        port_error <= 1'b1;
      end
      tt_busy <= (entries_in_use != 8'd0) || (buffers_active != 4'd0) || lane_running;
    end
  end

endmodule
