module classic_xact #(
  parameter int READ_LATENCY = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            port_lowspeed,
  input  logic            flush,
  input  logic            lane_clear,
  input  logic            early_tick,
  input  logic            uframe_tick,
  input  logic [1:0]      uframe_slot,
  input  logic [10:0]     frame,

  input  logic            cmd_sof,
  input  logic            cmd_keepalive,
  input  logic            cmd_periodic,
  input  logic            cmd_drop,
  input  logic            cmd_nonperiodic,
  input  logic            cmd_abandon,
  input  logic [1:0]      cmd_index,
  input  logic            cmd_first,
  input  logic            cmd_final,
  input  logic            cmd_last_uframe,
  output logic            busy,
  output logic            resting,
  output logic            running,
  output logic            attempt_done,
  output logic            attempt_error,

  input  logic [3:0]      per_head_index,
  input  logic            per_head_in,
  input  logic            per_head_iso,
  input  logic            per_head_lowspeed,
  input  logic [6:0]      per_head_addr,
  input  logic [3:0]      per_head_endp,
  input  logic            per_head_data1,
  input  logic [8:0]      per_head_ring_start,
  input  logic [9:0]      per_head_length,
  input  logic            per_head_open,
  output logic            per_take,
  output logic            per_seg_open,
  output logic [1:0]      per_seg_slot,
  output logic [6:0]      per_seg_offset,
  output logic [7:0]      per_seg_count,
  output logic            per_seg_close,
  output logic            per_done,
  output logic [2:0]      per_result,
  output logic            per_result_data1,

  input  logic [3:0][1:0] np_token,
  input  logic [3:0]      np_lowspeed,
  input  logic [3:0][6:0] np_addr,
  input  logic [3:0][3:0] np_endp,
  input  logic [3:0]      np_data1,
  input  logic [3:0][6:0] np_length,
  output logic            np_start,
  output logic [1:0]      np_index,
  output logic            np_done,
  output logic [2:0]      np_result,
  output logic            np_result_data1,
  output logic [6:0]      np_count,

  output logic [8:0]      ring_rd_ptr,

  output logic            ss_rd_en,
  output logic [8:0]      ss_rd_addr,
  input  logic [15:0]     ss_rd_data,

  output logic            res_wr_en,
  output logic [8:0]      res_wr_addr,
  output logic [15:0]     res_wr_data,

  output logic            se_tx_start,
  output logic            se_tx_lowspeed,
  output logic            se_tx_pre,
  output logic            se_tx_keepalive,
  output logic            se_tx_valid,
  output logic [7:0]      se_tx_data,
  output logic            se_tx_last,
  input  logic            se_tx_ready,
  input  logic            se_tx_busy,
  input  logic            se_tx_done,
  input  logic            se_tx_aborted,
  output logic            se_rx_lowspeed,
  input  logic            se_rx_sop,
  input  logic            se_rx_active,
  input  logic            se_rx_valid,
  input  logic [7:0]      se_rx_data,
  input  logic            se_rx_end,
  input  logic            se_rx_error
);

  import usb_pkg::*;
  import tt_pkg::TOKEN_IN;
  import tt_pkg::TOKEN_SETUP;

  localparam logic [8:0] RING_LAST = 9'd383;
  localparam logic [8:0] BUFFER_BASE = 9'd384;
  localparam logic [6:0] SLOT_WORDS = 7'd96;
  localparam logic [9:0] INTERRUPT_MAX = 10'd64;
  localparam logic [9:0] ISO_MAX = 10'd1023;

  typedef enum logic [3:0] {
    S_IDLE,
    S_TOKEN,
    S_GAP,
    S_DATA,
    S_WAIT,
    S_RECV,
    S_EVAL,
    S_ACK,
    S_REPORT,
    S_FREE,
    S_REST
  } state_t;

  state_t      state;
  logic        gap_to_ack;
  logic        answer_window;
  logic [1:0]  step;
  logic [10:0] wait_count;

  // transaction context
  logic        is_sof;
  logic        is_keepalive;
  logic        is_periodic;
  logic        is_in;
  logic        is_iso;
  logic        slow;
  logic        final_attempt;
  logic        start_last;
  logic        start_late;
  logic        streaming;
  logic [3:0]  follow_index;
  logic        follow_open;
  logic        follow_lost;
  logic [3:0]  token_pid;
  logic [3:0]  data_pid;
  logic [10:0] token_fields;
  logic [9:0]  data_length;

  // outcome
  logic [2:0]  result;
  logic        result_data1;
  logic        failed;

  // out data
  logic [8:0]  read_next;
  logic        read_pending;
  logic [2:0]  read_count;
  logic [9:0]  fetched_words;
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_high;
  logic [9:0]  sent;
  logic [15:0] crc;
  logic [1:0]  data_phase;

  // receive
  logic [3:0]  rx_pid;
  logic        rx_pid_ok;
  logic [1:0]  rx_bytes;
  logic [7:0]  held_old;
  logic [7:0]  held_new;
  logic [1:0]  held_count;
  logic        tick_seen;
  logic [1:0]  current_slot;
  logic [6:0]  slot_fill;
  logic        segment_open;
  logic [7:0]  segment_count;
  logic [9:0]  total_count;
  logic [8:0]  write_addr;
  logic        low_valid;
  logic [7:0]  low_byte;
  logic        babble;

  logic        line_rested;
  logic        line_free;
  logic        data_finished;
  logic        data_available;
  logic        more_to_fetch;
  logic        live_open;
  logic [9:0]  byte_limit;
  logic        commit;
  logic        commit_pending;
  logic [7:0]  commit_byte;
  logic        receiving;
  logic        word_stage_quiet;
  logic [8:0]  slot_base;
  logic [9:0]  bit_cycles;
  logic [4:0]  token_crc;
  logic [7:0]  crc_byte;
  logic [15:0] crc_next;
  logic        data_pid_seen;
  logic        rx_data_ok;
  logic        rx_handshake_ok;
  logic [7:0]  next_data_byte;

  // every start needs 2 bit times of idle line at the port's speed, also after a device
  // packet that the lane did not follow to its end (one cut by a core reset)
  assign line_rested = (wait_count >= (port_lowspeed ? 11'd160 : 11'd20));
  assign line_free = !se_tx_busy && !se_rx_active && line_rested;
  assign live_open = streaming && follow_open && !follow_lost;
  assign data_finished = (sent == data_length) && !live_open && !follow_lost;
  assign data_available = word_valid && (sent != data_length);
  assign more_to_fetch = ({fetched_words, 1'b0} < {1'b0, data_length});
  assign byte_limit = (is_periodic && is_iso) ? ISO_MAX : INTERRUPT_MAX;
  assign token_crc = crc5_token(token_fields);
  assign next_data_byte = word_high ? word_data[15:8] : word_data[7:0];
  assign data_pid_seen = rx_pid_ok && ((rx_pid == PID_DATA0) || (rx_pid == PID_DATA1));
  assign rx_handshake_ok = !se_rx_error && rx_pid_ok && (rx_bytes == 2'd1);
  assign rx_data_ok = !se_rx_error && data_pid_seen && (rx_bytes == 2'd3) && (crc == CRC16_RESIDUAL) && !babble;
  assign busy = (state != S_IDLE);
  assign bit_cycles = slow ? 10'd80 : 10'd10;

  // a periodic start that an early tick finds in its entry's last microframe could not begin before
  // the tick, so it ends as a drop. The ticks count from the command, which covers a long wait for the line.
  assign start_late = early_tick && ((state == S_IDLE) ? (cmd_periodic && cmd_last_uframe)
                                                       : ((state == S_TOKEN) && (step == 2'd0) && is_periodic && start_last));

  // under a flush the rest counts only once the device's answer is over, and its J bit
  // ends within half a bit of the receiver's last sample
  assign resting = (state == S_REST) && !answer_window
                   && !(flush && (se_rx_active || (wait_count < {2'b00, bit_cycles[9:1]})));
  assign se_rx_lowspeed = slow;

  // one crc network for both directions
  assign crc_byte = (state == S_DATA) ? next_data_byte : se_rx_data;
  assign crc_next = crc16_byte(crc, crc_byte);

  // received byte that is known not to be crc: the third one back
  assign commit = (state == S_RECV) && is_in && se_rx_valid && (rx_bytes != 2'd0) && (held_count == 2'd2);
  assign receiving = (state == S_RECV) || (state == S_EVAL);
  assign word_stage_quiet = !tick_seen && !uframe_tick && !commit_pending;

  // table results are taken with their pulses
  assign per_seg_slot = current_slot;
  assign per_seg_offset = slot_fill;
  assign per_seg_count = segment_count;
  assign per_result = result;
  assign per_result_data1 = result_data1;
  assign np_result = result;
  assign np_result_data1 = result_data1;
  assign np_count = total_count[6:0];
  assign ss_rd_addr = read_next;
  assign res_wr_addr = write_addr;

  always_comb begin
    case (current_slot)
      2'd0: slot_base = 9'd0;
      2'd1: slot_base = 9'd96;
      2'd2: slot_base = 9'd192;
      default: slot_base = 9'd288;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      gap_to_ack <= 1'b0;
      answer_window <= 1'b0;
      step <= '0;
      wait_count <= '0;
      is_sof <= 1'b0;
      is_keepalive <= 1'b0;
      is_periodic <= 1'b0;
      slow <= 1'b0;
      final_attempt <= 1'b0;
      start_last <= 1'b0;
      streaming <= 1'b0;
      follow_open <= 1'b0;
      follow_lost <= 1'b0;
      result <= '0;
      result_data1 <= 1'b0;
      failed <= 1'b0;
      read_pending <= 1'b0;
      read_count <= '0;
      word_valid <= 1'b0;
      word_high <= 1'b0;
      data_phase <= '0;
      rx_bytes <= '0;
      held_count <= '0;
      tick_seen <= 1'b0;
      current_slot <= '0;
      segment_open <= 1'b0;
      low_valid <= 1'b0;
      commit_pending <= 1'b0;
      babble <= 1'b0;
      running <= 1'b0;
      attempt_done <= 1'b0;
      attempt_error <= 1'b0;
      per_take <= 1'b0;
      per_seg_open <= 1'b0;
      per_seg_close <= 1'b0;
      per_done <= 1'b0;
      np_start <= 1'b0;
      np_index <= '0;
      np_done <= 1'b0;
      ss_rd_en <= 1'b0;
      res_wr_en <= 1'b0;
      se_tx_start <= 1'b0;
      se_tx_lowspeed <= 1'b0;
      se_tx_pre <= 1'b0;
      se_tx_keepalive <= 1'b0;
      se_tx_valid <= 1'b0;
      se_tx_data <= '0;
      se_tx_last <= 1'b0;
    end else begin
      attempt_done <= 1'b0;
      per_take <= 1'b0;
      per_seg_open <= 1'b0;
      per_seg_close <= 1'b0;
      per_done <= 1'b0;
      np_start <= 1'b0;
      np_done <= 1'b0;
      ss_rd_en <= 1'b0;
      res_wr_en <= 1'b0;
      se_tx_start <= 1'b0;

      if (se_tx_valid && se_tx_ready) begin
        se_tx_valid <= 1'b0;
      end

      tick_seen <= uframe_tick;

      // results word stage, a cycle behind the hold and the tick
      // the tick is taken first, so a byte that leaves the hold in the tick cycle opens the new microframe's segment
      if (tick_seen) begin
        current_slot <= uframe_slot;
        // once the end is evaluated, the final segment stays open across a tick until the report
        if (segment_open && receiving) begin
          if (low_valid) begin
            res_wr_en <= 1'b1;
            low_valid <= 1'b0;
          end
          segment_open <= 1'b0;
          per_seg_close <= 1'b1;
        end
      end else if (commit_pending) begin
        commit_pending <= 1'b0;
        if (babble || (total_count == byte_limit)) begin
          babble <= 1'b1;
        end else if (!low_valid) begin
          if (is_periodic && (slot_fill == SLOT_WORDS)) begin
            babble <= 1'b1;
          end else begin
            low_valid <= 1'b1;
            // a segment opens with its first byte, in the slot of the microframe it lands in
            if (is_periodic && !segment_open) begin
              segment_open <= 1'b1;
              per_seg_open <= 1'b1;
            end
          end
        end else begin
          res_wr_en <= 1'b1;
          low_valid <= 1'b0;
        end
      end

      if (commit) begin
        commit_pending <= 1'b1;
      end

      // follow the streamed entry, which the table keeps on its head outputs
      if (streaming && !follow_lost) begin
        if (per_head_index == follow_index) begin
          follow_open <= per_head_open;
        end else begin
          follow_lost <= 1'b1;
        end
      end

      // start-split data fetch
      if (read_pending) begin
        if (read_count == READ_LATENCY[2:0]) begin
          read_pending <= 1'b0;
          word_valid <= 1'b1;
          word_high <= 1'b0;
        end else begin
          read_count <= read_count + 3'd1;
        end
      end else if ((state == S_DATA) && !word_valid && !ss_rd_en && more_to_fetch) begin
        read_pending <= 1'b1;
        read_count <= 3'd0;
        ss_rd_en <= 1'b1;
      end

      // idle line count, up to the rest a start needs, for the states that keep no time of their own
      wait_count <= (wait_count + {10'd0, !line_rested}) & {11{!se_rx_active}};

      case (state)
        S_IDLE: begin
          step <= '0;
          answer_window <= 1'b0;
          failed <= 1'b0;
          result_data1 <= 1'b0;
          babble <= 1'b0;
          word_valid <= 1'b0;
          data_phase <= '0;
          is_sof <= cmd_sof;
          is_keepalive <= cmd_keepalive;
          is_periodic <= cmd_periodic || cmd_drop;
          final_attempt <= cmd_final;
          streaming <= 1'b0;
          if (cmd_sof) begin
            slow <= 1'b0;
            state <= S_TOKEN;
          end
          if (cmd_keepalive) begin
            slow <= 1'b1;
            state <= S_TOKEN;
          end
          if (cmd_periodic || cmd_drop) begin
            slow <= port_lowspeed || (per_head_lowspeed && !per_head_iso);
            follow_open <= per_head_open;
            follow_lost <= 1'b0;
            streaming <= cmd_periodic && !start_late && !per_head_in && per_head_iso;
            start_last <= cmd_last_uframe || early_tick;
            per_take <= 1'b1;
            running <= cmd_periodic && !start_late;
            if (cmd_drop || start_late) begin
              result <= RESULT_ERR;
              failed <= 1'b1;
              state <= S_REPORT;
            end else begin
              state <= S_TOKEN;
            end
          end
          if (cmd_nonperiodic || cmd_abandon) begin
            slow <= port_lowspeed || np_lowspeed[cmd_index];
            np_index <= cmd_index;
            np_start <= cmd_first && cmd_nonperiodic;
            running <= cmd_nonperiodic;
            if (cmd_abandon) begin
              result <= RESULT_ERR;
              failed <= 1'b1;
              final_attempt <= 1'b1;
              state <= S_REPORT;
            end else begin
              state <= S_TOKEN;
            end
          end
        end

        // token, sof or keep-alive
        S_TOKEN: begin
          case (step)
            2'd0: begin
              start_last <= start_last || early_tick;
              if (start_late) begin
                result <= RESULT_ERR;
                failed <= 1'b1;
                running <= 1'b0;
                state <= S_REPORT;
              end else if (line_free && !se_tx_valid) begin
                se_tx_start <= 1'b1;
                se_tx_lowspeed <= slow;
                se_tx_pre <= slow && !port_lowspeed && !is_keepalive;
                se_tx_keepalive <= is_keepalive;
                if (!is_keepalive) begin
                  se_tx_valid <= 1'b1;
                  se_tx_data <= pid_byte(token_pid);
                  se_tx_last <= 1'b0;
                  step <= 2'd1;
                end else begin
                  step <= 2'd3;
                end
              end
            end
            2'd1: begin
              if (!se_tx_valid) begin
                se_tx_valid <= 1'b1;
                se_tx_data <= token_fields[7:0];
                step <= 2'd2;
              end
            end
            2'd2: begin
              if (!se_tx_valid) begin
                se_tx_valid <= 1'b1;
                se_tx_data <= {token_crc, token_fields[10:8]};
                se_tx_last <= 1'b1;
                step <= 2'd3;
              end
            end
            default: begin
              if (se_tx_done) begin
                step <= '0;
                wait_count <= '0;
                gap_to_ack <= 1'b0;
                if (is_sof || is_keepalive) begin
                  state <= S_REST;
                end else if (flush) begin
                  answer_window <= is_in;
                  state <= S_REST;
                end else if (is_in) begin
                  state <= S_WAIT;
                end else begin
                  state <= S_GAP;
                end
              end
            end
          endcase
        end

        // idle bit times before our next packet
        S_GAP: begin
          wait_count <= (wait_count + 11'd1) & {11{!se_rx_active}};
          if (flush) begin
            wait_count <= '0;
            state <= S_REST;
          end else if (wait_count == (gap_to_ack ? {bit_cycles[8:0], 2'b00} : {bit_cycles, 1'b0})) begin
            state <= gap_to_ack ? S_ACK : S_DATA;
          end
        end

        // out or setup data packet
        S_DATA: begin
          if (step == 2'd0) begin
            if (line_free && !se_tx_valid) begin
              se_tx_start <= 1'b1;
              se_tx_lowspeed <= slow;
              se_tx_pre <= slow && !port_lowspeed;
              se_tx_keepalive <= 1'b0;
              se_tx_valid <= 1'b1;
              se_tx_data <= pid_byte(data_pid);
              se_tx_last <= 1'b0;
              step <= 2'd1;
            end
          end else if (se_tx_done) begin
            step <= '0;
            wait_count <= '0;
            if (se_tx_aborted) begin
              result <= RESULT_ERR;
              failed <= 1'b1;
              state <= S_REPORT;
            end else if (flush) begin
              answer_window <= !is_iso;
              state <= S_REST;
            end else if (is_iso) begin
              result <= RESULT_ACK;
              state <= S_REPORT;
            end else begin
              state <= S_WAIT;
            end
          end else if (!se_tx_valid) begin
            case (data_phase)
              2'd0: begin
                if (data_finished) begin
                  se_tx_valid <= 1'b1;
                  se_tx_data <= ~crc[7:0];
                  data_phase <= 2'd1;
                end else if (data_available) begin
                  se_tx_valid <= 1'b1;
                  se_tx_data <= next_data_byte;
                  word_high <= 1'b1;
                  if (word_high) begin
                    word_valid <= 1'b0;
                  end
                end
              end
              2'd1: begin
                se_tx_valid <= 1'b1;
                se_tx_data <= ~crc[15:8];
                se_tx_last <= 1'b1;
                data_phase <= 2'd2;
              end
              default: begin
              end
            endcase
          end
        end

        // device response window, which a flush lets run to its end or its timeout
        S_WAIT: begin
          wait_count <= wait_count + 11'd1;
          rx_bytes <= '0;
          held_count <= '0;
          if (se_rx_sop) begin
            wait_count <= '0;
            state <= S_RECV;
          end else if (wait_count == (slow ? 11'd1360 : 11'd170)) begin
            result <= RESULT_ERR;
            failed <= 1'b1;
            state <= S_REPORT;
          end
        end

        S_RECV: begin
          if (se_rx_valid) begin
            if (rx_bytes == 2'd0) begin
              rx_bytes <= 2'd1;
            end else begin
              if (rx_bytes != 2'd3) begin
                rx_bytes <= rx_bytes + 2'd1;
              end
              // the last two bytes stay back until the end shows they are the crc
              if (held_count != 2'd2) begin
                held_count <= held_count + 2'd1;
              end
            end
          end
          if (se_rx_end) begin
            wait_count <= '0;
            state <= S_EVAL;
          end
        end

        // close the packet: last half word, final segment, verdict
        S_EVAL: begin
          if (word_stage_quiet) begin
            if (low_valid) begin
              res_wr_en <= 1'b1;
              low_valid <= 1'b0;
            end
            // good data always end in a segment of this microframe, empty if no byte left the hold in it
            // the table closes that segment with the report, so it is never answered as MDATA
            if (is_periodic && is_in && rx_data_ok && !failed && !segment_open) begin
              segment_open <= 1'b1;
              per_seg_open <= 1'b1;
            end
            wait_count <= '0;
            result_data1 <= (rx_pid == PID_DATA1);
            state <= S_REPORT;
            if (failed) begin
              result <= RESULT_ERR;
            end else if (is_in && rx_data_ok) begin
              result <= RESULT_DATA;
              if (!is_iso && !flush) begin
                gap_to_ack <= 1'b1;
                state <= S_GAP;
              end
            end else if (rx_handshake_ok && is_in && (rx_pid == PID_NAK)) begin
              result <= RESULT_NAK;
            end else if (rx_handshake_ok && (rx_pid == PID_STALL)) begin
              result <= RESULT_STALL;
            end else if (rx_handshake_ok && !is_in && (rx_pid == PID_NAK)) begin
              result <= RESULT_NAK;
            end else if (rx_handshake_ok && !is_in && (rx_pid == PID_ACK)) begin
              result <= RESULT_ACK;
            end else begin
              result <= RESULT_ERR;
              failed <= 1'b1;
            end
          end
        end

        // handshake for good in data
        S_ACK: begin
          if (step == 2'd0) begin
            if (line_free && !se_tx_valid) begin
              se_tx_start <= 1'b1;
              se_tx_lowspeed <= slow;
              se_tx_pre <= slow && !port_lowspeed;
              se_tx_keepalive <= 1'b0;
              se_tx_valid <= 1'b1;
              se_tx_data <= pid_byte(PID_ACK);
              se_tx_last <= 1'b1;
              step <= 2'd1;
            end
          end else if (se_tx_done) begin
            step <= '0;
            state <= S_REPORT;
          end
        end

        S_REPORT: begin
          streaming <= 1'b0;
          segment_open <= 1'b0;
          if (is_periodic) begin
            per_done <= !follow_lost;
          end else begin
            attempt_done <= running;
            attempt_error <= failed;
            if (!failed || final_attempt) begin
              np_done <= 1'b1;
            end
          end
          running <= 1'b0;
          state <= S_FREE;
        end

        // ring words of the entry that were never read are passed over one a cycle
        S_FREE: begin
          if (!read_pending && !ss_rd_en) begin
            if (is_periodic && !is_in && more_to_fetch) begin
              // the word is passed over in the read_next and fetched_words blocks
            end else begin
              wait_count <= '0;
              state <= S_REST;
            end
          end
        end

        // bus rest between transactions; after a flush the device may still answer the lane's
        // last packet, so the rest then lasts its response window, and it restarts while a
        // packet is on the line
        S_REST: begin
          wait_count <= wait_count + 11'd1;
          running <= 1'b0;
          if (se_rx_active) begin
            answer_window <= 1'b0;
            wait_count <= '0;
          end else if (wait_count == (answer_window ? (slow ? 11'd1360 : 11'd170) : {bit_cycles, 1'b0})) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (lane_clear) begin
        segment_open <= 1'b0;
        low_valid <= 1'b0;
      end
    end
  end

  // token
  logic token_load;
  logic token_clk;

  assign token_load = (state == S_IDLE) && (cmd_sof || cmd_periodic || cmd_drop || cmd_nonperiodic || cmd_abandon);

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pid <= '0;
      token_fields <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (cmd_sof) begin
            token_pid <= PID_SOF;
            token_fields <= frame;
          end
          if (cmd_periodic || cmd_drop) begin
            token_pid <= per_head_in ? PID_IN : PID_OUT;
            token_fields <= {per_head_endp, per_head_addr};
          end
          if (cmd_nonperiodic || cmd_abandon) begin
            token_pid <= (np_token[cmd_index] == TOKEN_IN) ? PID_IN : ((np_token[cmd_index] == TOKEN_SETUP) ? PID_SETUP : PID_OUT);
            token_fields <= {np_endp[cmd_index], np_addr[cmd_index]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // direction and data pid
  logic transfer_load;
  logic transfer_clk;

  assign transfer_load = (state == S_IDLE) && (cmd_periodic || cmd_drop || cmd_nonperiodic || cmd_abandon);

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_in <= 1'b0;
      is_iso <= 1'b0;
      data_pid <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (cmd_periodic || cmd_drop) begin
            is_in <= per_head_in;
            is_iso <= per_head_iso;
            data_pid <= (per_head_data1 && !per_head_iso) ? PID_DATA1 : PID_DATA0;
          end
          if (cmd_nonperiodic || cmd_abandon) begin
            is_in <= (np_token[cmd_index] == TOKEN_IN);
            is_iso <= 1'b0;
            data_pid <= np_data1[cmd_index] ? PID_DATA1 : PID_DATA0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // followed table entry
  logic follow_index_load;
  logic follow_index_clk;

  assign follow_index_load = (state == S_IDLE) && (cmd_periodic || cmd_drop);

  clock_gate u_follow_index_gate (
    .clk         (clk),
    .enable      (follow_index_load),
    .test_enable (scan_en),
    .gated_clk   (follow_index_clk)
  );

  always_ff @(posedge follow_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_index <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (cmd_periodic || cmd_drop) begin
            follow_index <= per_head_index;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // data length, which follows a streamed entry
  logic data_length_load;
  logic data_length_clk;

  assign data_length_load = (streaming && !follow_lost && (per_head_index == follow_index)) || transfer_load;

  clock_gate u_data_length_gate (
    .clk         (clk),
    .enable      (data_length_load),
    .test_enable (scan_en),
    .gated_clk   (data_length_clk)
  );

  always_ff @(posedge data_length_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_length <= '0;
    end else begin
      if (streaming && !follow_lost) begin
        if (per_head_index == follow_index) begin
          data_length <= per_head_length;
        end
      end

      case (state)
        S_IDLE: begin
          if (cmd_periodic || cmd_drop) begin
            data_length <= per_head_in ? 10'd0 : per_head_length;
          end
          if (cmd_nonperiodic || cmd_abandon) begin
            data_length <= (np_token[cmd_index] == TOKEN_IN) ? 10'd0 : {3'd0, np_length[cmd_index]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ring word passed over after the transaction
  logic ring_skip;

  assign ring_skip = (state == S_FREE) && !read_pending && !ss_rd_en && is_periodic && !is_in && more_to_fetch;

  // read address
  logic read_next_load;
  logic read_next_clk;

  assign read_next_load = ss_rd_en || transfer_load || ring_skip;

  clock_gate u_read_next_gate (
    .clk         (clk),
    .enable      (read_next_load),
    .test_enable (scan_en),
    .gated_clk   (read_next_clk)
  );

  always_ff @(posedge read_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next <= '0;
    end else begin
      if (ss_rd_en) begin
        if (is_periodic && (read_next == RING_LAST)) begin
          read_next <= '0;
        end else begin
          read_next <= read_next + 9'd1;
        end
      end

      case (state)
        S_IDLE: begin
          if (cmd_periodic || cmd_drop) begin
            read_next <= per_head_ring_start;
          end
          if (cmd_nonperiodic || cmd_abandon) begin
            read_next <= BUFFER_BASE + {2'b00, cmd_index, 5'd0};
          end
        end
        S_FREE: begin
          if (!read_pending && !ss_rd_en) begin
            if (is_periodic && !is_in && more_to_fetch) begin
              if (read_next == RING_LAST) begin
                read_next <= '0;
              end else begin
                read_next <= read_next + 9'd1;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // fetched word count
  logic fetched_words_load;
  logic fetched_words_clk;

  assign fetched_words_load = (state == S_IDLE) || (!read_pending && (state == S_DATA) && !word_valid && !ss_rd_en && more_to_fetch) || ring_skip;

  clock_gate u_fetched_words_gate (
    .clk         (clk),
    .enable      (fetched_words_load),
    .test_enable (scan_en),
    .gated_clk   (fetched_words_clk)
  );

  always_ff @(posedge fetched_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_words <= '0;
    end else begin
      if (!read_pending && (state == S_DATA) && !word_valid && !ss_rd_en && more_to_fetch) begin
        fetched_words <= fetched_words + 10'd1;
      end

      case (state)
        S_IDLE: begin
          fetched_words <= '0;
        end
        S_FREE: begin
          if (!read_pending && !ss_rd_en) begin
            if (is_periodic && !is_in && more_to_fetch) begin
              fetched_words <= fetched_words + 10'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // start-split word from the ram
  logic word_arrival;
  logic word_data_clk;

  assign word_arrival = read_pending && (read_count == READ_LATENCY[2:0]);

  clock_gate u_word_data_gate (
    .clk         (clk),
    .enable      (word_arrival),
    .test_enable (scan_en),
    .gated_clk   (word_data_clk)
  );

  always_ff @(posedge word_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      if (read_pending) begin
        if (read_count == READ_LATENCY[2:0]) begin
          word_data <= ss_rd_data;
        end
      end
    end
  end

  // ring read pointer
  logic ring_rd_ptr_load;
  logic ring_rd_ptr_clk;

  assign ring_rd_ptr_load = (word_arrival && is_periodic)
                            || ((state == S_FREE) && !read_pending && !ss_rd_en && is_periodic && !is_in && !more_to_fetch)
                            || lane_clear;

  clock_gate u_ring_rd_ptr_gate (
    .clk         (clk),
    .enable      (ring_rd_ptr_load),
    .test_enable (scan_en),
    .gated_clk   (ring_rd_ptr_clk)
  );

  always_ff @(posedge ring_rd_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rd_ptr <= '0;
    end else begin
      if (read_pending) begin
        if (read_count == READ_LATENCY[2:0]) begin
          if (is_periodic) begin
            ring_rd_ptr <= read_next;
          end
        end
      end

      case (state)
        S_FREE: begin
          if (!read_pending && !ss_rd_en) begin
            if (!(is_periodic && !is_in && more_to_fetch)) begin
              if (is_periodic && !is_in) begin
                ring_rd_ptr <= read_next;
              end
            end
          end
        end
        default: begin
        end
      endcase

      if (lane_clear) begin
        ring_rd_ptr <= '0;
      end
    end
  end

  // out data byte handed to the serial engine
  logic data_byte;

  assign data_byte = (state == S_DATA) && (step != 2'd0) && !se_tx_done && !se_tx_valid
                     && (data_phase == 2'd0) && !data_finished && data_available;

  // sent byte count
  logic sent_load;
  logic sent_clk;

  assign sent_load = (state == S_IDLE) || data_byte;

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (sent_load),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          sent <= '0;
        end
        S_DATA: begin
          if ((step != 2'd0) && !se_tx_done && !se_tx_valid) begin
            if ((data_phase == 2'd0) && !data_finished && data_available) begin
              sent <= sent + 10'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // data crc, loaded per byte in both directions
  logic crc_load;
  logic crc_clk;

  assign crc_load = ((state == S_DATA) && (step == 2'd0) && line_free && !se_tx_valid)
                    || data_byte
                    || ((state == S_RECV) && se_rx_valid);

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      case (state)
        S_DATA: begin
          if (step == 2'd0) begin
            if (line_free && !se_tx_valid) begin
              crc <= '1;
            end
          end else if (!se_tx_done && !se_tx_valid) begin
            if ((data_phase == 2'd0) && !data_finished && data_available) begin
              crc <= crc_next;
            end
          end
        end
        S_RECV: begin
          if (se_rx_valid) begin
            if (rx_bytes == 2'd0) begin
              crc <= '1;
            end else begin
              crc <= crc_next;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // received pid
  logic rx_pid_load;
  logic rx_pid_clk;

  assign rx_pid_load = (state == S_RECV) && se_rx_valid && (rx_bytes == 2'd0);

  clock_gate u_rx_pid_gate (
    .clk         (clk),
    .enable      (rx_pid_load),
    .test_enable (scan_en),
    .gated_clk   (rx_pid_clk)
  );

  always_ff @(posedge rx_pid_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pid <= '0;
      rx_pid_ok <= 1'b0;
    end else begin
      case (state)
        S_RECV: begin
          if (se_rx_valid) begin
            if (rx_bytes == 2'd0) begin
              rx_pid <= se_rx_data[3:0];
              rx_pid_ok <= (se_rx_data[7:4] == ~se_rx_data[3:0]);
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // received bytes held back from the crc
  logic held_load;
  logic held_clk;

  assign held_load = (state == S_RECV) && se_rx_valid && (rx_bytes != 2'd0);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_old <= '0;
      held_new <= '0;
    end else begin
      case (state)
        S_RECV: begin
          if (se_rx_valid) begin
            if (rx_bytes != 2'd0) begin
              held_new <= se_rx_data;
              held_old <= held_new;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // committed byte
  logic commit_byte_clk;

  clock_gate u_commit_byte_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_byte_clk)
  );

  always_ff @(posedge commit_byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_byte <= '0;
    end else begin
      if (commit) begin
        commit_byte <= held_old;
      end
    end
  end

  // word stage events
  logic commit_accepted;
  logic byte_stored;
  logic eval_close;

  assign commit_accepted = !tick_seen && commit_pending && !(babble || (total_count == byte_limit));
  assign byte_stored = commit_accepted && (low_valid || !(is_periodic && (slot_fill == SLOT_WORDS)));
  assign eval_close = (state == S_EVAL) && word_stage_quiet;

  // low half of the result word
  logic low_byte_load;
  logic low_byte_clk;

  assign low_byte_load = byte_stored && !low_valid;

  clock_gate u_low_byte_gate (
    .clk         (clk),
    .enable      (low_byte_load),
    .test_enable (scan_en),
    .gated_clk   (low_byte_clk)
  );

  always_ff @(posedge low_byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_byte <= '0;
    end else begin
      if (!tick_seen && commit_pending) begin
        if (!(babble || (total_count == byte_limit)) && !low_valid) begin
          if (!(is_periodic && (slot_fill == SLOT_WORDS))) begin
            low_byte <= commit_byte;
          end
        end
      end
    end
  end

  // received byte count
  logic total_count_load;
  logic total_count_clk;

  assign total_count_load = (state == S_IDLE) || byte_stored;

  clock_gate u_total_count_gate (
    .clk         (clk),
    .enable      (total_count_load),
    .test_enable (scan_en),
    .gated_clk   (total_count_clk)
  );

  always_ff @(posedge total_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_count <= '0;
    end else begin
      if (!tick_seen && commit_pending) begin
        if (!(babble || (total_count == byte_limit))) begin
          if (!low_valid) begin
            if (!(is_periodic && (slot_fill == SLOT_WORDS))) begin
              total_count <= total_count + 10'd1;
            end
          end else begin
            total_count <= total_count + 10'd1;
          end
        end
      end

      case (state)
        S_IDLE: begin
          total_count <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  // segment byte count
  logic segment_count_load;
  logic segment_count_clk;

  assign segment_count_load = byte_stored || (eval_close && is_periodic && is_in && rx_data_ok && !failed && !segment_open);

  clock_gate u_segment_count_gate (
    .clk         (clk),
    .enable      (segment_count_load),
    .test_enable (scan_en),
    .gated_clk   (segment_count_clk)
  );

  always_ff @(posedge segment_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
    end else begin
      if (!tick_seen && commit_pending) begin
        if (!(babble || (total_count == byte_limit))) begin
          if (!low_valid) begin
            if (!(is_periodic && (slot_fill == SLOT_WORDS))) begin
              segment_count <= segment_count + 8'd1;
              if (is_periodic && !segment_open) begin
                segment_count <= 8'd1;
              end
            end
          end else begin
            segment_count <= segment_count + 8'd1;
          end
        end
      end

      case (state)
        S_EVAL: begin
          if (word_stage_quiet) begin
            if (is_periodic && is_in && rx_data_ok && !failed && !segment_open) begin
              segment_count <= '0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // result word to the ram
  logic res_wr_data_load;
  logic res_wr_data_clk;

  assign res_wr_data_load = low_valid && ((tick_seen && segment_open && receiving) || commit_accepted || eval_close);

  clock_gate u_res_wr_data_gate (
    .clk         (clk),
    .enable      (res_wr_data_load),
    .test_enable (scan_en),
    .gated_clk   (res_wr_data_clk)
  );

  always_ff @(posedge res_wr_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_wr_data <= '0;
    end else begin
      if (tick_seen) begin
        if (segment_open && receiving) begin
          if (low_valid) begin
            res_wr_data <= {8'h00, low_byte};
          end
        end
      end else if (commit_pending) begin
        if (!(babble || (total_count == byte_limit))) begin
          if (low_valid) begin
            res_wr_data <= {commit_byte, low_byte};
          end
        end
      end

      case (state)
        S_EVAL: begin
          if (word_stage_quiet) begin
            if (low_valid) begin
              res_wr_data <= {8'h00, low_byte};
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // words filled in the current slot
  logic slot_fill_load;
  logic slot_fill_clk;

  assign slot_fill_load = tick_seen || (is_periodic && low_valid && (commit_accepted || eval_close));

  clock_gate u_slot_fill_gate (
    .clk         (clk),
    .enable      (slot_fill_load),
    .test_enable (scan_en),
    .gated_clk   (slot_fill_clk)
  );

  always_ff @(posedge slot_fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_fill <= '0;
    end else begin
      if (tick_seen) begin
        slot_fill <= '0;
      end else if (commit_pending) begin
        if (!(babble || (total_count == byte_limit))) begin
          if (low_valid) begin
            if (is_periodic) begin
              slot_fill <= slot_fill + 7'd1;
            end
          end
        end
      end

      case (state)
        S_EVAL: begin
          if (word_stage_quiet) begin
            if (low_valid) begin
              if (is_periodic) begin
                slot_fill <= slot_fill + 7'd1;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // result write address
  logic write_addr_load;
  logic write_addr_clk;

  assign write_addr_load = res_wr_en
                           || (byte_stored && !low_valid && is_periodic && !segment_open)
                           || ((state == S_IDLE) && (cmd_nonperiodic || cmd_abandon));

  clock_gate u_write_addr_gate (
    .clk         (clk),
    .enable      (write_addr_load),
    .test_enable (scan_en),
    .gated_clk   (write_addr_clk)
  );

  always_ff @(posedge write_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else begin
      if (res_wr_en) begin
        write_addr <= write_addr + 9'd1;
      end

      if (!tick_seen && commit_pending) begin
        if (!(babble || (total_count == byte_limit)) && !low_valid) begin
          if (!(is_periodic && (slot_fill == SLOT_WORDS))) begin
            if (is_periodic && !segment_open) begin
              write_addr <= slot_base + {2'b00, slot_fill};
            end
          end
        end
      end

      case (state)
        S_IDLE: begin
          if (cmd_nonperiodic || cmd_abandon) begin
            write_addr <= BUFFER_BASE + {2'b00, cmd_index, 5'd0};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // the scheduler waits for an idle lane, so the transaction context loads only in S_IDLE
  a_command_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(cmd_sof || cmd_keepalive || cmd_periodic || cmd_drop || cmd_nonperiodic || cmd_abandon) || (state == S_IDLE));

endmodule
