module uframe_timer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sof_valid,
  input  logic [10:0]          sof_frame,

  output logic [2:0]           uframe,
  output logic [10:0]          frame,
  output logic                 synced,

  output logic [3:0]           port_early_tick,
  output logic [3:0]           port_uframe_tick,
  output logic [3:0][2:0]      port_uframe,
  output logic [3:0][10:0]     port_frame,
  output logic [3:0][3:0]      port_uframe_seq,
  output logic [3:0]           port_synced
);

  // a microframe is 15,000 core cycles, and a sof counts as lost 60 cycles later
  localparam logic [13:0] LOST_LIMIT = 14'd15059;

  // the counts follow the sof and lost events this many cycles late, so that the early tick
  // leads the ports' tick by the same number of cycles
  localparam int LEAD = 3;

  logic        early_tick;
  logic        uframe_tick;
  logic [3:0]  uframe_seq;
  logic [13:0] since_tick;
  logic        lost;
  logic        tick;
  logic        new_frame;
  logic        aligned;

  // lost sof, counted from the tick as it arrives
  assign lost = synced && (since_tick == LOST_LIMIT);
  assign tick = sof_valid || lost;

  // delayed events
  logic [LEAD-1:0] sof_delay;
  logic [LEAD-1:0] lost_delay;
  logic            sof_event;
  logic            lost_event;
  logic            tick_event;

  assign sof_event = sof_delay[LEAD-1];
  assign lost_event = lost_delay[LEAD-1];
  assign tick_event = sof_event || lost_event;

  // the lost count runs from the first sof, which reaches synced only after the delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_tick <= '0;
      sof_delay <= '0;
      lost_delay <= '0;
      early_tick <= 1'b0;
      uframe_tick <= 1'b0;
    end else begin
      sof_delay <= {sof_delay[LEAD-2:0], sof_valid};
      lost_delay <= {lost_delay[LEAD-2:0], lost};
      early_tick <= tick;
      uframe_tick <= tick_event;

      if (tick)
        since_tick <= '0;
      else if (synced || (|sof_delay))
        since_tick <= since_tick + 14'd1;
    end
  end

  // frame number of the sof on its way through the delay
  logic [10:0] held_frame;
  logic        held_clk;

  assign new_frame = !synced || (held_frame != frame);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (sof_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held_frame <= '0;
    else if (sof_valid)
      held_frame <= sof_frame;
  end

  // frame and microframe count
  logic count_load;
  logic count_clk;

  assign count_load = tick_event;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      uframe <= '0;
      frame <= '0;
      uframe_seq <= '0;
      synced <= 1'b0;
      aligned <= 1'b0;
    end else begin
      if (tick_event)
        uframe_seq <= uframe_seq + 4'd1;

      if (sof_event) begin
        synced <= 1'b1;
        // the lanes wait for the first sof with a new frame number, because the synchronizing sof can
        // fall anywhere in the host's frame
        aligned <= aligned || (synced && (held_frame != frame));
        if (new_frame) begin
          frame <= held_frame;
          uframe <= 3'd0;
        end else if (uframe != 3'd7) begin
          uframe <= uframe + 3'd1;
        end
      end else if (lost_event) begin
        uframe <= uframe + 3'd1;
        if (uframe == 3'd7)
          frame <= frame + 11'd1;
      end
    end
  end

  // one copy per port, placed on the way to its lane, so that every port sees
  // the tick in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_early_tick <= '0;
      port_uframe_tick <= '0;
      port_uframe <= '0;
      port_frame <= '0;
      port_uframe_seq <= '0;
      port_synced <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_early_tick[p] <= early_tick;
        port_uframe_tick[p] <= uframe_tick;
        port_uframe[p] <= uframe;
        port_frame[p] <= frame;
        port_uframe_seq[p] <= uframe_seq;
        port_synced[p] <= aligned;
      end
    end
  end

  // sofs come a packet apart, so the held frame number is still that of the delayed sof
  a_sof_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sof_valid && (|sof_delay)));

endmodule
