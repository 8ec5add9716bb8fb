module serial_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       port_lowspeed,

  input  logic       tx_start,
  input  logic       tx_lowspeed,
  input  logic       tx_pre,
  input  logic       tx_keepalive,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_busy,
  output logic       tx_done,
  output logic       tx_aborted,

  input  logic       rx_lowspeed,
  output logic       rx_sop,
  output logic       rx_active,
  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic       rx_end,
  output logic       rx_error,

  input  logic       ds_rx_rcv,
  input  logic       ds_rx_dp,
  input  logic       ds_rx_dm,
  output logic       ds_tx_dp,
  output logic       ds_tx_dm,
  output logic       ds_tx_oe,
  output logic       ds_lowspeed
);

  import usb_pkg::*;

  localparam logic [6:0] FS_LAST = 7'd9;
  localparam logic [6:0] LS_LAST = 7'd79;
  localparam logic [6:0] FS_MIDDLE = 7'd4;
  localparam logic [6:0] LS_MIDDLE = 7'd39;
  localparam logic [7:0] SYNC_TAIL = 8'h40;
  localparam logic [16:0] RECEIVE_LIMIT = 17'h1ffff;
  localparam logic [3:0] IDLE_LINE_ONES = 4'd15;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SYNC,
    TX_PRE,
    TX_GAP,
    TX_DATA,
    TX_ABORT,
    TX_EOP
  } tx_phase_t;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_SYNC,
    RX_DATA,
    RX_EOP
  } rx_phase_t;

  // transmit state
  // line levels are held as K flags, so that the idle J is the reset value of zero
  tx_phase_t  tx_phase;
  logic [6:0] tx_cycle;
  logic       tx_slow;
  logic       tx_pre_pending;
  logic [7:0] tx_shift;
  logic [2:0] tx_left;
  logic [2:0] tx_ones;
  logic       tx_shift_last;
  logic [1:0] tx_count;
  logic       tx_line_k;
  logic       tx_se0;
  logic [7:0] hold_data;
  logic       hold_valid;
  logic       hold_last;

  // transmit next values
  tx_phase_t  phase_next;
  logic       slow_next;
  logic       pre_next;
  logic [7:0] shift_next;
  logic [2:0] left_next;
  logic [2:0] ones_next;
  logic       shift_last_next;
  logic [1:0] count_next;
  logic       line_k_next;
  logic       se0_next;
  logic       oe_next;
  logic       lowspeed_next;
  logic       done_next;
  logic       aborted_next;
  logic       take_hold;
  logic       byte_load;
  logic [7:0] byte_value;
  logic       tx_tick;

  assign tx_tick = (tx_phase != TX_IDLE) && (tx_cycle == (tx_slow ? LS_LAST : FS_LAST));
  assign tx_ready = !hold_valid && ((tx_phase != TX_IDLE) || tx_start);
  assign tx_busy = (tx_phase != TX_IDLE);

  // bit sequencer
  always_comb begin
    phase_next = tx_phase;
    slow_next = tx_slow;
    pre_next = tx_pre_pending;
    shift_next = tx_shift;
    left_next = tx_left;
    ones_next = tx_ones;
    shift_last_next = tx_shift_last;
    count_next = tx_count;
    line_k_next = tx_line_k;
    se0_next = tx_se0;
    oe_next = ds_tx_oe;
    lowspeed_next = ds_lowspeed;
    done_next = 1'b0;
    aborted_next = tx_aborted;
    take_hold = 1'b0;
    byte_load = 1'b0;
    byte_value = 8'hff;

    if (tx_phase == TX_IDLE) begin
      lowspeed_next = port_lowspeed;
      if (tx_start) begin
        slow_next = tx_keepalive || (tx_lowspeed && !tx_pre);
        pre_next = tx_pre && !tx_keepalive;
        lowspeed_next = port_lowspeed || tx_keepalive || (tx_lowspeed && !tx_pre);
        aborted_next = 1'b0;
        oe_next = 1'b1;
        count_next = 2'd0;
        if (tx_keepalive) begin
          phase_next = TX_EOP;
          se0_next = 1'b1;
        end else begin
          // the first sync bit is a zero, J to K
          phase_next = TX_SYNC;
          shift_next = SYNC_TAIL;
          left_next = 3'd7;
          ones_next = 3'd0;
          line_k_next = 1'b1;
          se0_next = 1'b0;
        end
      end
    end else if (tx_tick) begin
      case (tx_phase)
        TX_SYNC, TX_PRE, TX_DATA, TX_ABORT: begin
          if ((tx_ones == 3'd6) && (tx_phase != TX_ABORT)) begin
            line_k_next = !tx_line_k;
            ones_next = 3'd0;
          end else if (tx_left != 3'd0) begin
            shift_next = {1'b0, tx_shift[7:1]};
            left_next = tx_left - 3'd1;
            if (tx_shift[0]) begin
              ones_next = tx_ones + 3'd1;
            end else begin
              line_k_next = !tx_line_k;
              ones_next = 3'd0;
            end
          end else begin
            // byte boundary: choose what follows
            case (tx_phase)
              TX_SYNC: begin
                byte_load = 1'b1;
                if (tx_pre_pending) begin
                  phase_next = TX_PRE;
                  byte_value = pid_byte(PID_PRE);
                  shift_last_next = 1'b0;
                end else if (hold_valid) begin
                  phase_next = TX_DATA;
                  byte_value = hold_data;
                  shift_last_next = hold_last;
                  take_hold = 1'b1;
                end else begin
                  phase_next = TX_ABORT;
                  aborted_next = 1'b1;
                end
              end
              TX_PRE: begin
                // hub setup interval: idle J at full speed, low-speed edges from here on
                phase_next = TX_GAP;
                line_k_next = 1'b0;
                count_next = 2'd0;
                lowspeed_next = 1'b1;
              end
              TX_DATA: begin
                if (tx_shift_last) begin
                  phase_next = TX_EOP;
                  se0_next = 1'b1;
                  count_next = 2'd0;
                end else if (hold_valid) begin
                  byte_load = 1'b1;
                  byte_value = hold_data;
                  shift_last_next = hold_last;
                  take_hold = 1'b1;
                end else begin
                  // nothing to send: end the packet with a bit stuff error
                  byte_load = 1'b1;
                  phase_next = TX_ABORT;
                  aborted_next = 1'b1;
                end
              end
              default: begin
                phase_next = TX_EOP;
                se0_next = 1'b1;
                count_next = 2'd0;
              end
            endcase
            if (byte_load) begin
              shift_next = {1'b0, byte_value[7:1]};
              left_next = 3'd7;
              if (byte_value[0]) begin
                ones_next = tx_ones + 3'd1;
              end else begin
                line_k_next = !tx_line_k;
                ones_next = 3'd0;
              end
            end
          end
        end
        TX_GAP: begin
          if (tx_count == 2'd3) begin
            phase_next = TX_SYNC;
            slow_next = 1'b1;
            pre_next = 1'b0;
            shift_next = SYNC_TAIL;
            left_next = 3'd7;
            ones_next = 3'd0;
            line_k_next = 1'b1;
          end else begin
            count_next = tx_count + 2'd1;
          end
        end
        TX_EOP: begin
          if (tx_count == 2'd0) begin
            count_next = 2'd1;
          end else if (tx_count == 2'd1) begin
            se0_next = 1'b0;
            line_k_next = 1'b0;
            count_next = 2'd2;
          end else begin
            phase_next = TX_IDLE;
            oe_next = 1'b0;
            done_next = 1'b1;
            lowspeed_next = port_lowspeed;
          end
        end
        default: begin
          phase_next = TX_IDLE;
          oe_next = 1'b0;
        end
      endcase
    end
  end

  // sequencer registers, which move only at a start or a bit time
  logic sequencer_load;
  logic sequencer_clk;

  assign sequencer_load = ((tx_phase == TX_IDLE) && tx_start) || tx_tick;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_load),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase <= TX_IDLE;
      tx_slow <= 1'b0;
      tx_pre_pending <= 1'b0;
      tx_shift <= '0;
      tx_left <= '0;
      tx_ones <= '0;
      tx_shift_last <= 1'b0;
      tx_count <= '0;
      tx_line_k <= 1'b0;
      tx_se0 <= 1'b0;
      tx_aborted <= 1'b0;
    end else begin
      tx_phase <= phase_next;
      tx_slow <= slow_next;
      tx_pre_pending <= pre_next;
      tx_shift <= shift_next;
      tx_left <= left_next;
      tx_ones <= ones_next;
      tx_shift_last <= shift_last_next;
      tx_count <= count_next;
      tx_line_k <= line_k_next;
      tx_se0 <= se0_next;
      tx_aborted <= aborted_next;
    end
  end

  // byte hold
  logic hold_load;
  logic hold_clk;

  assign hold_load = take_hold || done_next || (tx_valid && tx_ready);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      if (take_hold || done_next) begin
        hold_valid <= 1'b0;
      end else if (tx_valid && tx_ready) begin
        hold_valid <= 1'b1;
        hold_data <= tx_data;
        hold_last <= tx_last;
      end
    end
  end

  // transmit counter and pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_cycle <= '0;
      tx_done <= 1'b0;
      ds_tx_dp <= 1'b0;
      ds_tx_dm <= 1'b0;
      ds_tx_oe <= 1'b0;
      ds_lowspeed <= 1'b0;
    end else begin
      tx_done <= done_next;
      ds_tx_oe <= oe_next;
      ds_lowspeed <= lowspeed_next;

      if ((tx_phase == TX_IDLE) || tx_tick) begin
        tx_cycle <= '0;
      end else begin
        tx_cycle <= tx_cycle + 7'd1;
      end

      // J is D+ high at full speed and D- high at low speed
      ds_tx_dp <= !se0_next && !(line_k_next ^ port_lowspeed);
      ds_tx_dm <= !se0_next && (line_k_next ^ port_lowspeed);
    end
  end

  // receive input stage
  logic       in_k;
  logic       in_se0;
  logic       last_k;
  logic       last_se0;
  logic       line_edge;
  logic [6:0] rx_cycle;
  logic       rx_sample;
  rx_phase_t  rx_phase;
  logic       rx_prev_k;
  logic       rx_seen_j;
  logic [2:0] rx_ones;
  logic [3:0] rx_j_ones;
  logic [2:0] rx_bit;
  logic [6:0] rx_shift;
  logic       rx_bad;
  logic       rx_bit_value;
  logic       rx_was_active;
  logic [16:0] rx_age;
  logic       rx_expired;
  logic       rx_idle_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_k <= 1'b0;
      in_se0 <= 1'b0;
      last_k <= 1'b0;
      last_se0 <= 1'b0;
    end else begin
      in_k <= !(ds_rx_rcv ^ port_lowspeed);
      in_se0 <= !ds_rx_dp && !ds_rx_dm;
      last_k <= in_k;
      last_se0 <= in_se0;
    end
  end

  // the differential receiver is undefined during SE0, so only SE0 changes count there
  assign line_edge = (in_se0 != last_se0) || (!in_se0 && (in_k != last_k));

  // an edge that meets the middle count restarts the bit, so it is not sampled there
  assign rx_sample = !line_edge && (rx_cycle == (rx_lowspeed ? LS_MIDDLE : FS_MIDDLE));
  assign rx_bit_value = (in_k == rx_prev_k);
  assign rx_active = (rx_phase != RX_IDLE);

  // a packet that never ends is abandoned 2^17 cycles after its start, whatever the lane does
  assign rx_expired = rx_active && (rx_age == RECEIVE_LIMIT);

  // one wrong bit on the line can hold J for 14 bit times inside a packet, so 16 mean the device has left the line idle
  assign rx_idle_line = (rx_j_ones == IDLE_LINE_ONES) && rx_bit_value && !in_k;

  // sampling phase follows every transition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cycle <= '0;
    end else if (line_edge) begin
      rx_cycle <= '0;
    end else if (rx_cycle == (rx_lowspeed ? LS_LAST : FS_LAST)) begin
      rx_cycle <= '0;
    end else begin
      rx_cycle <= rx_cycle + 7'd1;
    end
  end

  // sync, nrzi, unstuffing and end of packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_phase <= RX_IDLE;
      rx_prev_k <= 1'b0;
      rx_seen_j <= 1'b0;
      rx_ones <= '0;
      rx_j_ones <= '0;
      rx_bit <= '0;
      rx_bad <= 1'b0;
      rx_sop <= 1'b0;
      rx_valid <= 1'b0;
      rx_end <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_sop <= 1'b0;
      rx_valid <= 1'b0;
      rx_end <= 1'b0;

      if (tx_busy || ds_tx_oe) begin
        rx_phase <= RX_IDLE;
        rx_seen_j <= 1'b0;
      end else if (rx_expired) begin
        rx_phase <= RX_IDLE;
        rx_seen_j <= 1'b0;
        rx_end <= 1'b1;
        rx_error <= 1'b1;
      end else if (rx_sample) begin
        case (rx_phase)
          RX_IDLE: begin
            rx_seen_j <= !in_se0 && !in_k;
            if (rx_seen_j && !in_se0 && in_k) begin
              rx_phase <= RX_SYNC;
              rx_prev_k <= 1'b1;
              rx_sop <= 1'b1;
              rx_bad <= 1'b0;
            end else if (rx_seen_j && in_se0) begin
              // an EOP without its packet, such as one after a packet abandoned on its idle line,
              // holds the line as a packet does, so the lane's rest counts from its end
              rx_phase <= RX_EOP;
              rx_ones <= 3'd0;
              rx_bad <= 1'b1;
            end
          end
          RX_SYNC: begin
            rx_prev_k <= in_k;
            if (in_se0) begin
              rx_phase <= RX_EOP;
              rx_ones <= 3'd0;
              rx_bad <= 1'b1;
            end else if (rx_bit_value) begin
              rx_phase <= RX_DATA;
              rx_ones <= 3'd1;
              rx_j_ones <= {3'd0, !in_k};
              rx_bit <= 3'd0;
            end
          end
          RX_DATA: begin
            rx_prev_k <= in_k;
            rx_j_ones <= (rx_bit_value && !in_k) ? rx_j_ones + 4'd1 : '0;
            if (in_se0) begin
              rx_phase <= RX_EOP;
              rx_ones <= 3'd0;
            end else if (rx_idle_line) begin
              rx_phase <= RX_IDLE;
              rx_seen_j <= 1'b1;
              rx_end <= 1'b1;
              rx_error <= 1'b1;
            end else if (rx_ones == 3'd6) begin
              rx_ones <= 3'd0;
              if (rx_bit_value) begin
                rx_bad <= 1'b1;
              end
            end else begin
              rx_ones <= rx_bit_value ? rx_ones + 3'd1 : 3'd0;
              rx_bit <= rx_bit + 3'd1;
              if ((rx_bit == 3'd7) && !rx_bad) begin
                rx_valid <= 1'b1;
              end
            end
          end
          default: begin
            if (!in_se0) begin
              rx_phase <= RX_IDLE;
              rx_seen_j <= !in_k;
              rx_end <= 1'b1;
              rx_error <= rx_bad || in_k;
            end else if (rx_ones == 3'd7) begin
              // an SE0 of 8 bit times is a reset or a detach, not an EOP
              rx_phase <= RX_IDLE;
              rx_seen_j <= 1'b0;
              rx_end <= 1'b1;
              rx_error <= 1'b1;
            end else begin
              rx_ones <= rx_ones + 3'd1;
            end
          end
        endcase
      end
    end
  end

  // receive age, cleared in the cycle after each receive
  logic rx_age_load;
  logic rx_age_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_was_active <= 1'b0;
    end else begin
      rx_was_active <= rx_active;
    end
  end

  assign rx_age_load = rx_active || rx_was_active;

  clock_gate u_rx_age_gate (
    .clk         (clk),
    .enable      (rx_age_load),
    .test_enable (scan_en),
    .gated_clk   (rx_age_clk)
  );

  always_ff @(posedge rx_age_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_age <= '0;
    end else if (rx_age_load) begin
      rx_age <= rx_active ? rx_age + 17'd1 : '0;
    end
  end

  // receive shift register, one step per data bit
  logic rx_shift_load;
  logic rx_shift_clk;

  assign rx_shift_load = !(tx_busy || ds_tx_oe || rx_expired) && rx_sample && (rx_phase == RX_DATA) && !in_se0 && (rx_ones != 3'd6);

  clock_gate u_rx_shift_gate (
    .clk         (clk),
    .enable      (rx_shift_load),
    .test_enable (scan_en),
    .gated_clk   (rx_shift_clk)
  );

  always_ff @(posedge rx_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_shift <= '0;
    end else begin
      if (!(tx_busy || ds_tx_oe || rx_expired) && rx_sample) begin
        case (rx_phase)
          RX_DATA: begin
            if (!in_se0 && (rx_ones != 3'd6)) begin
              rx_shift <= {rx_bit_value, rx_shift[6:1]};
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // received byte
  logic rx_data_load;
  logic rx_data_clk;

  assign rx_data_load = rx_shift_load && (rx_bit == 3'd7) && !rx_bad;

  clock_gate u_rx_data_gate (
    .clk         (clk),
    .enable      (rx_data_load),
    .test_enable (scan_en),
    .gated_clk   (rx_data_clk)
  );

  always_ff @(posedge rx_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data <= '0;
    end else begin
      if (!(tx_busy || ds_tx_oe || rx_expired) && rx_sample) begin
        case (rx_phase)
          RX_DATA: begin
            if (!in_se0 && (rx_ones != 3'd6)) begin
              if ((rx_bit == 3'd7) && !rx_bad) begin
                rx_data <= {rx_bit_value, rx_shift};
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
