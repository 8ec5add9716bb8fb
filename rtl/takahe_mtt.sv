module takahe_mtt #(
  parameter int PERIODIC_ENTRIES = 6
) (
  input  logic        clk_core,
  input  logic        clk_utmi,
  input  logic        rst_core_n,
  input  logic        rst_utmi_n,

  input  logic [7:0]  utmi_data_in,
  input  logic        utmi_rx_valid,
  input  logic        utmi_rx_active,
  input  logic        utmi_rx_error,
  input  logic        utmi_tx_ready,
  output logic [7:0]  utmi_data_out,
  output logic        utmi_tx_valid,

  input  logic [3:0]  ds_rx_rcv,
  input  logic [3:0]  ds_rx_dp,
  input  logic [3:0]  ds_rx_dm,
  output logic [3:0]  ds_tx_dp,
  output logic [3:0]  ds_tx_dm,
  output logic [3:0]  ds_tx_oe,
  output logic [3:0]  ds_lowspeed,

  input  logic [6:0]  hc_hub_addr,
  input  logic [3:0]  hc_port_enabled,
  input  logic [3:0]  hc_port_lowspeed,
  input  logic [3:0]  hc_port_suspended,
  input  logic        hc_ttreq_accept,
  output logic [3:0]  hc_tt_busy,
  output logic [3:0]  hc_tt_stopped,
  output logic [3:0]  hc_port_error,
  output logic        hc_ttreq_done,
  output logic [31:0] hc_tt_state,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  // the checks' disable iff reads the core reset, which the linter takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic utmi_rst_n;
  logic both_rst_n;
  logic fifo_core_rst_n;
  logic fifo_utmi_rst_n;
  logic utmi_up;
  logic core_up;

  // receive path
  logic        rx_fifo_wr_en;
  logic [10:0] rx_fifo_wr_data;
  logic        rx_fifo_full;
  logic        rx_fifo_rd_en;
  logic [10:0] rx_fifo_rd_data;
  logic        rx_fifo_empty;
  logic        rx_idle;
  logic        rx_good;

  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_first;
  logic [10:0] rx_count;
  logic [3:0]  rx_pid;
  logic        rx_pid_ok;
  logic        rx_crc5_ok;
  logic        rx_end;
  logic        rx_end_ok;
  logic        rx_abort;
  logic        rx_settled;
  logic        sof_valid;
  logic [10:0] sof_frame;

  // transmit path
  logic        resp_valid;
  logic [3:0]  resp_pid;
  logic        resp_has_data;
  logic        resp_zero_len;
  logic        resp_data_valid;
  logic [7:0]  resp_data;
  logic        resp_data_last;
  logic        resp_data_ready;
  logic        resp_busy;

  logic        tx_fifo_wr_en;
  logic [10:0] tx_fifo_wr_data;
  logic        tx_fifo_full;
  logic        tx_fifo_rd_en;
  logic [10:0] tx_fifo_rd_data;
  logic        tx_fifo_empty;

  // microframe timer
  logic [2:0]       uframe;
  logic [10:0]      frame;
  logic             timer_synced;
  logic [3:0]       port_early_tick;
  logic [3:0]       port_uframe_tick;
  logic [3:0][2:0]  port_uframe;
  logic [3:0][10:0] port_frame;
  logic [3:0][3:0]  port_uframe_seq;
  logic [3:0]       port_synced;

  // hub controller
  logic [6:0] hub_addr;
  logic [3:0] port_enabled;
  logic [3:0] port_lowspeed;
  logic [3:0] port_suspended;
  logic       ttreq_accept;
  logic       ttreq_done;
  logic       tt_state_load;
  logic [31:0] tt_state;

  // split transactions
  logic       csplit_armed;
  logic [1:0] csplit_port;
  logic [1:0] csplit_et;
  logic       ssplit_resp_valid;
  logic [3:0] ssplit_resp_pid;

  // per port
  tt_pkg::ptab_alloc_t [3:0] ptab_alloc;
  tt_pkg::ptab_serve_t [3:0] ptab_serve;
  tt_pkg::ptab_view_t [3:0]  ptab_view;
  tt_pkg::npb_alloc_t [3:0]  npb_alloc;
  tt_pkg::npb_serve_t [3:0]  npb_serve;
  tt_pkg::npb_view_t [3:0]   npb_view;

  logic [3:0]       ss_wr_en;
  logic [3:0][8:0]  ss_wr_addr;
  logic [3:0][15:0] ss_wr_data;
  logic [3:0]       res_rd_en;
  logic [3:0][8:0]  res_rd_addr;
  logic [3:0][15:0] res_rd_data;
  logic [3:0][8:0]  ring_rd_ptr;

  logic [3:0] req_clear;
  logic [6:0] req_clear_addr;
  logic [3:0] req_clear_endp;
  logic [1:0] req_clear_et;
  logic       req_clear_in;
  logic [3:0] req_reset;
  logic [3:0] req_stop;
  logic [3:0] req_done;
  logic [3:0] req_active;
  logic [3:0] req_closing;

  logic [3:0]      tt_busy;
  logic [3:0]      tt_stopped;
  logic [3:0]      port_error;
  logic [3:0]      lane_running;
  logic [3:0][7:0] entries_in_use;
  logic [3:0][3:0] buffers_busy;

  // each domain's logic is reset by its own raw reset only
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_utmi (
    .clk       (clk_utmi),
    .rst_in_n  (rst_utmi_n),
    .scan_mode (scan_mode),
    .rst_out_n (utmi_rst_n)
  );

  // fifo pointers and their synchronizers are cleared only while both raw resets are
  // asserted, when no logic on either side runs; after a reset of one side alone the
  // fifos are emptied by draining
  assign both_rst_n = rst_core_n || rst_utmi_n;

  reset_sync u_reset_fifo_core (
    .clk       (clk_core),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_sync u_reset_fifo_utmi (
    .clk       (clk_utmi),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_utmi_rst_n)
  );

  // draining rests on these: no side writes while it sees the reader in reset, and each reader pops
  // every word it sees while it sees the writer in reset
  a_rx_fifo_quiet: assert property (@(posedge clk_utmi) !core_up |-> !rx_fifo_wr_en);
  a_tx_fifo_quiet: assert property (@(posedge clk_core) !utmi_up |-> !tx_fifo_wr_en);
  a_rx_fifo_drain: assert property (@(posedge clk_core) !utmi_up && !rx_fifo_empty |-> rx_fifo_rd_en);
  a_tx_fifo_drain: assert property (@(posedge clk_utmi) !core_up && !tx_fifo_empty |-> tx_fifo_rd_en);

  // each side learns of the other side's reset through a synchronizer
  sync_2ff u_utmi_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (utmi_rst_n),
    .q     (utmi_up)
  );

  // the utmi side takes the core's view back rather than the core reset itself: a core
  // reset can be shorter than a clk_utmi period, and the flush in utmi_tx must not end
  // before the core has seen a utmi reset and stopped writing
  sync_2ff u_core_up_sync (
    .clk   (clk_utmi),
    .rst_n (utmi_rst_n),
    .d     (utmi_up),
    .q     (core_up)
  );

  // receive path
  utmi_rx u_utmi_rx (
    .clk          (clk_utmi),
    .rst_n        (utmi_rst_n),
    .core_up      (core_up),
    .data_in      (utmi_data_in),
    .rx_valid     (utmi_rx_valid),
    .rx_active    (utmi_rx_active),
    .rx_error     (utmi_rx_error),
    .fifo_wr_en   (rx_fifo_wr_en),
    .fifo_wr_data (rx_fifo_wr_data),
    .fifo_full    (rx_fifo_full),
    .rx_idle      (rx_idle),
    .rx_good      (rx_good)
  );

  async_fifo #(
    .WIDTH     (11),
    .ADDR_BITS (3)
  ) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_utmi),
    .wr_rst_n (fifo_utmi_rst_n),
    .wr_en    (rx_fifo_wr_en),
    .wr_data  (rx_fifo_wr_data),
    .wr_full  (rx_fifo_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_en    (rx_fifo_rd_en),
    .rd_data  (rx_fifo_rd_data),
    .rd_empty (rx_fifo_empty)
  );

  packet_rx u_packet_rx (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .utmi_up      (utmi_up),
    .fifo_rd_data (rx_fifo_rd_data),
    .fifo_empty   (rx_fifo_empty),
    .fifo_rd_en   (rx_fifo_rd_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_first     (rx_first),
    .rx_count     (rx_count),
    .rx_pid       (rx_pid),
    .rx_pid_ok    (rx_pid_ok),
    .rx_crc5_ok   (rx_crc5_ok),
    .rx_end       (rx_end),
    .rx_end_ok    (rx_end_ok),
    .rx_abort     (rx_abort),
    .rx_settled   (rx_settled),
    .sof_valid    (sof_valid),
    .sof_frame    (sof_frame)
  );

  // microframe timer
  uframe_timer u_uframe_timer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sof_valid        (sof_valid),
    .sof_frame        (sof_frame),
    .uframe           (uframe),
    .frame            (frame),
    .synced           (timer_synced),
    .port_early_tick  (port_early_tick),
    .port_uframe_tick (port_uframe_tick),
    .port_uframe      (port_uframe),
    .port_frame       (port_frame),
    .port_uframe_seq  (port_uframe_seq),
    .port_synced      (port_synced)
  );

  // hub controller sideband
  hub_sideband u_hub_sideband (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hc_hub_addr       (hc_hub_addr),
    .hc_port_enabled   (hc_port_enabled),
    .hc_port_lowspeed  (hc_port_lowspeed),
    .hc_port_suspended (hc_port_suspended),
    .hc_ttreq_accept   (hc_ttreq_accept),
    .hc_tt_busy        (hc_tt_busy),
    .hc_tt_stopped     (hc_tt_stopped),
    .hc_port_error     (hc_port_error),
    .hc_ttreq_done     (hc_ttreq_done),
    .hc_tt_state       (hc_tt_state),
    .hub_addr          (hub_addr),
    .port_enabled      (port_enabled),
    .port_lowspeed     (port_lowspeed),
    .port_suspended    (port_suspended),
    .ttreq_accept      (ttreq_accept),
    .tt_busy           (tt_busy),
    .tt_stopped        (tt_stopped),
    .port_error        (port_error),
    .ttreq_done        (ttreq_done),
    .tt_state_load     (tt_state_load),
    .tt_state          (tt_state)
  );

  tt_request u_tt_request (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hub_addr       (hub_addr),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_count       (rx_count),
    .rx_pid         (rx_pid),
    .rx_end         (rx_end),
    .rx_end_ok      (rx_end_ok),
    .rx_abort       (rx_abort),
    .ttreq_accept   (ttreq_accept),
    .ttreq_done     (ttreq_done),
    .tt_state_load  (tt_state_load),
    .tt_state       (tt_state),
    .req_clear      (req_clear),
    .req_clear_addr (req_clear_addr),
    .req_clear_endp (req_clear_endp),
    .req_clear_et   (req_clear_et),
    .req_clear_in   (req_clear_in),
    .req_reset      (req_reset),
    .req_stop       (req_stop),
    .req_done       (req_done),
    .req_active     (req_active),
    .req_closing    (req_closing),
    .entries_in_use (entries_in_use),
    .buffers_busy   (buffers_busy),
    .tt_stopped     (tt_stopped),
    .lane_running   (lane_running),
    .port_error     (port_error),
    .uframe         (uframe),
    .frame          (frame)
  );

  // split transactions
  split_handler u_split_handler (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_count          (rx_count),
    .rx_pid            (rx_pid),
    .rx_pid_ok         (rx_pid_ok),
    .rx_crc5_ok        (rx_crc5_ok),
    .rx_end            (rx_end),
    .rx_end_ok         (rx_end_ok),
    .rx_abort          (rx_abort),
    .hub_addr          (hub_addr),
    .port_enabled      (port_enabled),
    .port_suspended    (port_suspended),
    .port_stopped      (tt_stopped),
    .port_closing      (req_closing),
    .timer_synced      (timer_synced),
    .ring_rd_ptr       (ring_rd_ptr),
    .ptab_view         (ptab_view),
    .npb_view          (npb_view),
    .ptab_alloc        (ptab_alloc),
    .npb_alloc         (npb_alloc),
    .ss_wr_en          (ss_wr_en),
    .ss_wr_addr        (ss_wr_addr),
    .ss_wr_data        (ss_wr_data),
    .csplit_armed      (csplit_armed),
    .csplit_port       (csplit_port),
    .csplit_et         (csplit_et),
    .ssplit_resp_valid (ssplit_resp_valid),
    .ssplit_resp_pid   (ssplit_resp_pid)
  );

  csplit_matcher #(
    .ENTRIES (PERIODIC_ENTRIES)
  ) u_csplit_matcher (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_count          (rx_count),
    .rx_pid            (rx_pid),
    .rx_pid_ok         (rx_pid_ok),
    .rx_crc5_ok        (rx_crc5_ok),
    .rx_end            (rx_end),
    .rx_end_ok         (rx_end_ok),
    .rx_abort          (rx_abort),
    .hub_addr          (hub_addr),
    .csplit_armed      (csplit_armed),
    .csplit_port       (csplit_port),
    .csplit_et         (csplit_et),
    .ptab_view         (ptab_view),
    .npb_view          (npb_view),
    .ptab_serve        (ptab_serve),
    .npb_serve         (npb_serve),
    .res_rd_en         (res_rd_en),
    .res_rd_addr       (res_rd_addr),
    .res_rd_data       (res_rd_data),
    .ssplit_resp_valid (ssplit_resp_valid),
    .ssplit_resp_pid   (ssplit_resp_pid),
    .resp_valid        (resp_valid),
    .resp_pid          (resp_pid),
    .resp_has_data     (resp_has_data),
    .resp_zero_len     (resp_zero_len),
    .resp_data_valid   (resp_data_valid),
    .resp_data         (resp_data),
    .resp_data_last    (resp_data_last),
    .resp_data_ready   (resp_data_ready),
    .resp_busy         (resp_busy)
  );

  // transmit path
  tx_composer u_tx_composer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .utmi_up         (utmi_up),
    .rx_settled      (rx_settled),
    .resp_valid      (resp_valid),
    .resp_pid        (resp_pid),
    .resp_has_data   (resp_has_data),
    .resp_zero_len   (resp_zero_len),
    .resp_data_valid (resp_data_valid),
    .resp_data       (resp_data),
    .resp_data_last  (resp_data_last),
    .resp_data_ready (resp_data_ready),
    .resp_busy       (resp_busy),
    .fifo_wr_en      (tx_fifo_wr_en),
    .fifo_wr_data    (tx_fifo_wr_data),
    .fifo_full       (tx_fifo_full)
  );

  async_fifo #(
    .WIDTH     (11),
    .ADDR_BITS (4)
  ) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (fifo_core_rst_n),
    .wr_en    (tx_fifo_wr_en),
    .wr_data  (tx_fifo_wr_data),
    .wr_full  (tx_fifo_full),
    .rd_clk   (clk_utmi),
    .rd_rst_n (fifo_utmi_rst_n),
    .rd_en    (tx_fifo_rd_en),
    .rd_data  (tx_fifo_rd_data),
    .rd_empty (tx_fifo_empty)
  );

  utmi_tx u_utmi_tx (
    .clk          (clk_utmi),
    .rst_n        (utmi_rst_n),
    .core_up      (core_up),
    .tx_ready     (utmi_tx_ready),
    .data_out     (utmi_data_out),
    .tx_valid     (utmi_tx_valid),
    .rx_idle      (rx_idle),
    .rx_good      (rx_good),
    .fifo_rd_data (tx_fifo_rd_data),
    .fifo_empty   (tx_fifo_empty),
    .fifo_rd_en   (tx_fifo_rd_en)
  );

  // translators, one per downstream port
  for (genvar p = 0; p < 4; p++) begin : g_port
    tt_port #(
      .PERIODIC_ENTRIES (PERIODIC_ENTRIES)
    ) u_tt_port (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .early_tick     (port_early_tick[p]),
      .uframe_tick    (port_uframe_tick[p]),
      .uframe_seq     (port_uframe_seq[p]),
      .uframe         (port_uframe[p]),
      .frame          (port_frame[p]),
      .timer_synced   (port_synced[p]),
      .port_enabled   (port_enabled[p]),
      .port_lowspeed  (port_lowspeed[p]),
      .port_suspended (port_suspended[p]),
      .ptab_alloc     (ptab_alloc[p]),
      .ptab_serve     (ptab_serve[p]),
      .ptab_view      (ptab_view[p]),
      .npb_alloc      (npb_alloc[p]),
      .npb_serve      (npb_serve[p]),
      .npb_view       (npb_view[p]),
      .ss_wr_en       (ss_wr_en[p]),
      .ss_wr_addr     (ss_wr_addr[p]),
      .ss_wr_data     (ss_wr_data[p]),
      .res_rd_en      (res_rd_en[p]),
      .res_rd_addr    (res_rd_addr[p]),
      .res_rd_data    (res_rd_data[p]),
      .ring_rd_ptr    (ring_rd_ptr[p]),
      .req_clear      (req_clear[p]),
      .req_clear_addr (req_clear_addr),
      .req_clear_endp (req_clear_endp),
      .req_clear_et   (req_clear_et),
      .req_clear_in   (req_clear_in),
      .req_reset      (req_reset[p]),
      .req_stop       (req_stop[p]),
      .req_active     (req_active[p]),
      .req_done       (req_done[p]),
      .tt_busy        (tt_busy[p]),
      .tt_stopped     (tt_stopped[p]),
      .port_error     (port_error[p]),
      .lane_running   (lane_running[p]),
      .entries_in_use (entries_in_use[p]),
      .buffers_busy   (buffers_busy[p]),
      .rx_rcv         (ds_rx_rcv[p]),
      .rx_dp          (ds_rx_dp[p]),
      .rx_dm          (ds_rx_dm[p]),
      .tx_dp          (ds_tx_dp[p]),
      .tx_dm          (ds_tx_dm[p]),
      .tx_oe          (ds_tx_oe[p]),
      .lowspeed       (ds_lowspeed[p])
    );
  end

  // scan chains are stitched after placement
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out = '0;

endmodule
