module utmi_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic [7:0]  data_in,
  input  logic        rx_valid,
  input  logic        rx_active,
  input  logic        rx_error,

  output logic        fifo_wr_en,
  output logic [10:0] fifo_wr_data,
  input  logic        fifo_full,

  output logic        rx_idle,
  output logic        rx_good
);

  logic       active_last;
  logic       receiving;
  logic       first_pending;
  logic       error_seen;
  logic [2:0] byte_count;

  logic       packet_rise;
  logic       taking;
  logic       byte_write;
  logic       end_write;
  logic       first_byte;
  logic       error_now;

  // rx_active is sampled during reset too, so that a packet already running
  // when reset ends is recognized and skipped to its end
  always_ff @(posedge clk) begin
    active_last <= rx_active;
  end

  // a packet is taken only from its rise, and only while the core is seen out of reset
  assign packet_rise = rx_active && !active_last;
  assign taking = (packet_rise || receiving) && core_up;
  assign byte_write = taking && rx_active && rx_valid;
  assign end_write = taking && !rx_active;
  assign first_byte = packet_rise || first_pending;
  assign error_now = error_seen || (taking && rx_error) || (byte_write && fifo_full);

  // fifo word: error, end, start, data
  assign fifo_wr_en = byte_write || end_write;
  assign fifo_wr_data = {error_now, end_write, first_byte && byte_write, data_in};

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      first_pending <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      receiving <= taking && rx_active;
      first_pending <= taking && rx_active && first_byte && !byte_write;
      error_seen <= taking && rx_active && error_now;
    end
  end

  // core_up is cleared by this domain's reset, so receiving is clear one edge after any reset
  a_receiving_core_up: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !core_up |=> !receiving);

  // verdict of the last packet: exactly three bytes and no error, kept until the next rise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      rx_good <= 1'b0;
    end else begin
      if (packet_rise || !taking)
        byte_count <= {2'b00, byte_write};
      else if (byte_write && (byte_count != 3'd4))
        byte_count <= byte_count + 3'd1;

      if (end_write)
        rx_good <= (byte_count == 3'd3) && !error_now;
      else if (packet_rise)
        rx_good <= 1'b0;
    end
  end

  assign rx_idle = !receiving && !rx_active;

endmodule
