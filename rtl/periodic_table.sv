module periodic_table #(
  parameter int ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear_all,

  input  logic                  uframe_tick,
  input  logic [3:0]            uframe_seq,

  input  tt_pkg::ptab_alloc_t   alloc,
  input  tt_pkg::ptab_serve_t   serve,
  output tt_pkg::ptab_view_t    view,

  output logic                  per_head_valid,
  output logic [3:0]            per_head_index,
  output logic [3:0]            per_head_arrival,
  output logic                  per_head_in,
  output logic                  per_head_iso,
  output logic                  per_head_lowspeed,
  output logic [6:0]            per_head_addr,
  output logic [3:0]            per_head_endp,
  output logic                  per_head_data1,
  output logic [8:0]            per_head_ring_start,
  output logic [9:0]            per_head_length,
  output logic                  per_head_open,

  input  logic                  per_take,
  input  logic                  per_seg_open,
  input  logic [1:0]            per_seg_slot,
  input  logic [6:0]            per_seg_offset,
  input  logic [7:0]            per_seg_count,
  input  logic                  per_seg_close,
  input  logic                  per_done,
  input  logic [2:0]            per_result,
  input  logic                  per_result_data1,

  output logic [7:0]            entries_in_use
);

  import usb_pkg::*;

  // fields written only when the entry is created
  typedef struct packed {
    logic [6:0] addr;
    logic [3:0] endp;
    logic       in;
    logic       iso;
    logic       lowspeed;
    logic       data1;
    logic [3:0] arrival;
    logic [8:0] ring_start;
  } key_t;

  typedef struct packed {
    logic            live;
    logic            queued;
    logic            running;
    logic            finished;
    logic            open;
    logic            failed;
    logic [9:0]      length;
    logic [2:0]      result;
    logic            result_data1;
    logic [1:0]      done_slot;
    logic [3:0]      seg_valid;
    logic [3:0]      seg_served;
    logic            seg_started;
    logic            first_valid;
    logic [1:0]      first_slot;
    logic [8:0]      first_addr;
    logic [3:0][7:0] seg_count;
    logic            answered;
    logic            given_segment;
    logic            given_last;
    logic [1:0]      given_slot;
    logic            final_given;
    logic            lost;
    logic            lost_last_tick;
  } entry_t;

  typedef struct packed {
    logic [3:0] pid;
    logic       data;
    logic       segment;
    logic       last;
    logic [1:0] slot;
  } answer_t;

  // answer of one entry as the matcher must give it
  function automatic answer_t answer_of(
    input logic [3:0] pending,
    input logic [3:0] filling,
    input logic [1:0] current,
    input logic       finished,
    input logic [2:0] result,
    input logic [3:0] data_pid,
    input logic       retry,
    input logic       given_last,
    input logic [1:0] given_slot
  );
    answer_t    a;
    logic [3:0] ready;
    logic [3:0] first_bit;
    logic [1:0] first;
    logic [1:0] k;
    logic       found;
    logic       others;

    ready = pending & ~filling;

    // oldest servable segment: slots in arrival order start after the current one
    found = 1'b0;
    first = current;
    for (int step = 3; step >= 0; step--) begin
      k = current + 2'd1 + 2'(step);
      if (ready[k]) begin
        found = 1'b1;
        first = k;
      end
    end
    first_bit = 4'b0001 << first;
    others = |(pending & ~first_bit);

    a = '0;
    if (retry) begin
      a.pid = given_last ? data_pid : PID_MDATA;
      a.data = 1'b1;
      a.segment = 1'b1;
      a.last = given_last;
      a.slot = given_slot;
    end else if (!finished) begin
      if (found) begin
        a.pid = PID_MDATA;
        a.data = 1'b1;
        a.segment = 1'b1;
        a.slot = first;
      end else begin
        a.pid = PID_NYET;
      end
    end else begin
      a.last = 1'b1;
      case (result)
        RESULT_DATA: begin
          a.data = 1'b1;
          if (found) begin
            a.pid = others ? PID_MDATA : data_pid;
            a.segment = 1'b1;
            a.slot = first;
            a.last = !others;
          end else begin
            a.pid = data_pid;
          end
        end
        RESULT_ACK: a.pid = PID_ACK;
        RESULT_NAK: a.pid = PID_NAK;
        RESULT_STALL: a.pid = PID_STALL;
        default: a.pid = PID_ERR;
      endcase
    end
    return a;
  endfunction

  // lane inputs, registered at the table
  logic       clear_q;
  logic       take_q;
  logic       seg_open_q;
  logic [1:0] seg_slot_q;
  logic [6:0] seg_offset_q;
  logic [7:0] seg_count_q;
  logic       seg_close_q;
  logic       done_q;
  logic [2:0] result_q;
  logic       result_data1_q;
  logic       tick_q;
  logic       taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      take_q <= 1'b0;
      seg_open_q <= 1'b0;
      seg_slot_q <= '0;
      seg_offset_q <= '0;
      seg_count_q <= '0;
      seg_close_q <= 1'b0;
      done_q <= 1'b0;
      result_q <= '0;
      result_data1_q <= 1'b0;
      tick_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      clear_q <= clear_all;
      take_q <= per_take;
      seg_open_q <= per_seg_open;
      seg_slot_q <= per_seg_slot;
      seg_offset_q <= per_seg_offset;
      seg_count_q <= per_seg_count;
      seg_close_q <= per_seg_close;
      done_q <= per_done;
      result_q <= per_result;
      result_data1_q <= per_result_data1;
      tick_q <= uframe_tick;
      taken_q <= take_q;
    end
  end

  // state
  key_t    [ENTRIES-1:0] keys;
  key_t                  key_new;
  logic    [ENTRIES-1:0] key_clk;
  entry_t  [ENTRIES-1:0] entries;
  entry_t  [ENTRIES-1:0] entries_next;
  answer_t [ENTRIES-1:0] answers;
  answer_t [ENTRIES-1:0] answers_next;
  logic    [ENTRIES-1:0] bank_enable;
  logic    [ENTRIES-1:0] bank_clk;

  logic       run_valid;
  logic [3:0] run_index;
  logic       run_stream;
  logic       open_valid;
  logic [1:0] open_slot;
  logic       run_valid_next;
  logic [3:0] run_index_next;
  logic       run_stream_next;
  logic       open_valid_next;
  logic [1:0] open_slot_next;

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (i, j), i < j, in the age bits
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  logic [PAIRS-1:0]                order_bits;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              live;
  logic [ENTRIES-1:0]              queued;
  logic [ENTRIES-1:0]              head_select;
  logic [ENTRIES-1:0]              show_select;
  logic [ENTRIES-1:0]              create_hit;
  logic [ENTRIES-1:0]              append_hit;
  logic [ENTRIES-1:0]              fail_hit;
  logic [ENTRIES-1:0]              take_hit;
  logic [ENTRIES-1:0]              serve_hit;
  logic [ENTRIES-1:0]              run_hit;
  logic                            head_valid;
  logic [3:0]                      head_index;
  logic                            head_stream;
  logic                            late_serve;
  logic [1:0]                      current;
  logic [8:0]                      seg_base;
  logic [8:0]                      seg_addr_new;
  logic                            tick_seen;

  assign current = uframe_seq[1:0];

  // the lookup pulse comes in the cycle after the answer, and the serve only once the token has
  // ended well, so a tick from the answer's own cycle to the serve puts the answer in the
  // microframe before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tick_seen <= 1'b0;
    else if (serve.lookup)
      tick_seen <= tick_q || uframe_tick;
    else
      tick_seen <= tick_seen || uframe_tick;
  end

  assign late_serve = uframe_tick || tick_seen;

  // the slot of a late serve is compared with the microframe a cycle early, which keeps the compare off
  // the answer path. This holds because the slot is held from the lookup and only one tick can fall
  // before the serve.
  logic serve_slot_current;
  logic late_aged_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      serve_slot_current <= 1'b0;
    else
      serve_slot_current <= (serve.slot == current);
  end

  assign late_aged_slot = tick_seen && serve.segment && serve_slot_current;

  // slot that ages at the next tick, registered to keep the loss off the microframe count's fan-out.
  // The count steps by one at every tick, so this is the current slot in each tick cycle.
  logic [3:0] aging_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      aging_slot <= 4'b0010;
    else
      aging_slot <= 4'b0001 << (current + 2'd1);
  end

  // word address of a segment: slot s starts at 96*s
  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: return 9'd0;
      2'd1: return 9'd96;
      2'd2: return 9'd192;
      default: return 9'd288;
    endcase
  endfunction

  assign seg_base = slot_base(seg_slot_q);

  assign seg_addr_new = seg_base + {2'b00, seg_offset_q};

  // one adder for continuation chunks, shared by all entries
  logic [9:0] stored_length;
  logic [9:0] appended_length;

  always_comb begin
    stored_length = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc.index == 4'(i))
        stored_length = entries[i].length;
    end
  end

  assign appended_length = stored_length + alloc.length;

  // age order: older[i][j] is set when entry j was created before entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i)
          older[i][j] = order_bits[pair(j, i)];
        else if (j > i)
          older[i][j] = !order_bits[pair(i, j)];
        else
          older[i][j] = 1'b0;
      end
    end
  end

  // queue head
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = entries[i].live;
      queued[i] = entries[i].queued;
    end
    for (int i = 0; i < ENTRIES; i++)
      head_select[i] = queued[i] && !(|(queued & older[i]));
  end

  always_comb begin
    head_valid = |queued;
    head_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_select[i])
        head_index = head_index | 4'(i);
    end
  end

  // event decode
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      create_hit[i] = alloc.create && (alloc.index == 4'(i));
      append_hit[i] = alloc.append && (alloc.index == 4'(i));
      fail_hit[i] = alloc.drop && alloc.iso && !alloc.in && entries[i].live && entries[i].open
                    && (keys[i].addr == alloc.addr) && (keys[i].endp == alloc.endp) && keys[i].iso && !keys[i].in;
      take_hit[i] = take_q && per_head_valid && (per_head_index == 4'(i));
      serve_hit[i] = serve.valid && serve.select[i];
      run_hit[i] = run_valid && (run_index == 4'(i));
    end
  end

  // running entry and its open segment
  always_comb begin
    run_valid_next = run_valid;
    run_index_next = run_index;
    run_stream_next = run_stream;
    open_valid_next = open_valid;
    open_slot_next = open_slot;
    head_stream = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (take_hit[i])
        head_stream = keys[i].iso && !keys[i].in;
    end

    if (seg_close_q || done_q)
      open_valid_next = 1'b0;
    if (seg_open_q) begin
      open_valid_next = 1'b1;
      open_slot_next = seg_slot_q;
    end
    if (done_q) begin
      run_valid_next = 1'b0;
      run_stream_next = 1'b0;
    end
    if (|take_hit) begin
      run_valid_next = 1'b1;
      run_index_next = per_head_index;
      run_stream_next = head_stream;
    end

    if (clear_q) begin
      run_valid_next = 1'b0;
      run_stream_next = 1'b0;
      open_valid_next = 1'b0;
    end
  end

  // entry next state
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_t     e;
      logic [3:0] pending;
      logic [3:0] unserved;
      logic [3:0] aged_bit;
      logic [3:0] filling;
      logic [3:0] data_pid;
      logic       aged_last;
      logic       served_now;
      logic       lost_now;
      logic       lost_kept;
      logic       lost_tick_kept;
      logic [2:0] answer_result;
      logic       result_aged;
      logic       settled;
      logic [3:0] age;
      logic       late;
      logic       expired;
      logic       retire;

      e = entries[i];

      // only the state bits are reset; data fields are loaded before they are used
      if (create_hit[i]) begin
        e.live = 1'b1;
        e.queued = 1'b1;
        e.running = 1'b0;
        e.finished = 1'b0;
        e.seg_valid = '0;
        e.seg_started = 1'b0;
        e.answered = 1'b0;
        e.final_given = 1'b0;
        e.open = alloc.open;
        e.failed = 1'b0;
        e.length = alloc.length;
      end

      if (append_hit[i] && e.live && e.open) begin
        e.length = appended_length;
        e.open = alloc.open;
      end

      // a dropped chunk ends the open entry of its key in error
      if (fail_hit[i])
        e.failed = 1'b1;

      // lane events of the running entry
      if (run_hit[i]) begin
        if (open_valid && (seg_close_q || done_q))
          e.seg_count[open_slot] = seg_count_q;
        // later segments open at a tick and start at word 0 of their slot
        if (seg_open_q) begin
          e.seg_valid[seg_slot_q] = 1'b1;
          e.seg_served[seg_slot_q] = 1'b0;
          if (!e.seg_started) begin
            e.seg_started = 1'b1;
            e.first_valid = 1'b1;
            e.first_slot = seg_slot_q;
            e.first_addr = seg_addr_new;
          end else if (e.first_slot == seg_slot_q) begin
            e.first_valid = 1'b0;
          end
        end
        if (done_q) begin
          e.running = 1'b0;
          e.finished = 1'b1;
          e.result = result_q;
          e.result_data1 = result_data1_q;
          e.done_slot = current;
        end
      end

      if (take_hit[i] && e.queued) begin
        e.queued = 1'b0;
        e.running = 1'b1;
      end

      // a late serve is not kept for a repeat in the new microframe. A late serve of the slot that
      // aged at the tick leaves the slot alone, because the slot may already hold the entry's next
      // segment.
      if (serve_hit[i] && e.live) begin
        if (serve.segment && !late_aged_slot)
          e.seg_served[serve.slot] = 1'b1;
        if (serve.last)
          e.final_given = 1'b1;
        e.answered = !late_serve;
        e.given_segment = serve.segment;
        e.given_last = serve.last;
        e.given_slot = serve.slot;
      end

      // an unserved segment that ages while the entry runs or has more to give makes its final answer
      // ERR, unless a late serve shows that it was given before the tick. The loss is taken from the
      // state at the start of the cycle to keep it off the answer path. A lane write or another
      // segment's serve in the tick cycle could change it only for an entry that retires at this tick
      // or has failed.
      unserved = entries[i].seg_valid & ~entries[i].seg_served;
      served_now = serve_hit[i] && serve.segment && aging_slot[serve.slot];
      lost_now = (|(unserved & aging_slot)) && !served_now && (entries[i].running || (|(unserved & ~aging_slot)));

      if (uframe_tick) begin
        lost_kept = entries[i].lost || entries[i].lost_last_tick;
        lost_tick_kept = lost_now;
      end else begin
        lost_kept = entries[i].lost;
        lost_tick_kept = entries[i].lost_last_tick && !(serve_hit[i] && late_aged_slot);
      end

      e.lost = lost_kept && !create_hit[i];
      e.lost_last_tick = lost_tick_kept && !create_hit[i];

      // aging and retirement
      pending = e.seg_valid & ~e.seg_served;
      aged_bit = 4'b0001 << current;
      aged_last = e.finished && (e.result == RESULT_DATA) && (|(pending & aged_bit)) && !(|(pending & ~aged_bit));
      result_aged = entries[i].finished && (entries[i].done_slot == current);
      settled = !e.queued && !e.running;

      // from a+10 on the next transaction of the key may be asked for, so the entry goes whatever it holds
      age = uframe_seq - keys[i].arrival;
      expired = age >= 4'd10;

      retire = 1'b0;
      if (uframe_tick) begin
        e.answered = 1'b0;
        if (settled && (e.final_given || aged_last || result_aged || expired))
          retire = 1'b1;
        e.seg_valid = e.seg_valid & ~aged_bit;
      end
      if (tick_seen && serve_hit[i] && serve.last && settled)
        retire = 1'b1;
      if (run_hit[i] && done_q && keys[i].iso && !keys[i].in)
        retire = 1'b1;

      // an entry still queued from the tick into a+3 on has gone late, and answers ERR although the lane may
      // drop it only much later. The queued mark is read before a take, so the answer stays ERR up to the
      // drop's report, and the bank is clocked again in the cycle after a take.
      late = entries[i].queued && (age >= 4'd3);

      // the answer is taken before retirement, which keeps that decision off the answer path. A retired
      // entry is not live, so its answer is never read.
      filling = '0;
      if (e.running && open_valid_next)
        filling[open_slot_next] = 1'b1;
      data_pid = (keys[i].iso || !e.result_data1) ? PID_DATA0 : PID_DATA1;

      // the loss is read before a creation clears it, to keep the allocation off the answer path. A new
      // entry is not finished, so its answer does not use the result.
      answer_result = (lost_kept || lost_tick_kept || late) ? RESULT_ERR : e.result;
      answers_next[i] = answer_of(e.seg_valid & ~e.seg_served, filling, current, e.finished || late, answer_result,
                                  data_pid, e.answered && e.given_segment, e.given_last, e.given_slot);

      if (retire || clear_q) begin
        e.live = 1'b0;
        e.queued = 1'b0;
        e.running = 1'b0;
        e.finished = 1'b0;
        e.open = 1'b0;
        e.seg_valid = '0;
        e.answered = 1'b0;
        e.final_given = 1'b0;
      end

      entries_next[i] = e;

      bank_enable[i] = clear_q || create_hit[i] || append_hit[i] || fail_hit[i] || take_hit[i] || serve_hit[i]
                       || uframe_tick || (run_hit[i] && (seg_open_q || seg_close_q || done_q || taken_q));
    end
  end

  always_comb begin
    key_new.addr = alloc.addr;
    key_new.endp = alloc.endp;
    key_new.in = alloc.in;
    key_new.iso = alloc.iso;
    key_new.lowspeed = alloc.lowspeed;
    key_new.data1 = alloc.data1;
    key_new.arrival = uframe_seq;
    key_new.ring_start = alloc.ring_start;
  end

  // entry banks, each behind its own clock gates: the key only changes at creation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_bank
    key_t    key;
    entry_t  entry;
    answer_t answer;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (create_hit[i]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[i])
    );

    always_ff @(posedge key_clk[i] or negedge rst_n) begin
      if (!rst_n)
        key <= '0;
      else
        key <= key_new;
    end

    assign keys[i] = key;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[i])
    );

    always_ff @(posedge bank_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
        answer <= '0;
      end else begin
        entry <= entries_next[i];
        answer <= answers_next[i];
      end
    end

    assign entries[i] = entry;
    assign answers[i] = answer;
  end

  // age order, one bit a pair: set when the lower index is the older entry
  logic order_load;
  logic order_clk;

  assign order_load = |create_hit;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_col
      always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n)
          order_bits[pair(i, j)] <= 1'b0;
        else if (create_hit[i])
          order_bits[pair(i, j)] <= 1'b0;
        else if (create_hit[j])
          order_bits[pair(i, j)] <= 1'b1;
      end
    end
  end

  // table registers
  logic run_load;
  logic run_clk;

  assign run_load = seg_close_q || done_q || seg_open_q || (|take_hit) || clear_q;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_index <= '0;
      run_stream <= 1'b0;
      open_valid <= 1'b0;
      open_slot <= '0;
    end else begin
      run_valid <= run_valid_next;
      run_index <= run_index_next;
      run_stream <= run_stream_next;
      open_valid <= open_valid_next;
      open_slot <= open_slot_next;
    end
  end

  // lane-side head registers, showing an isochronous OUT while it runs. The lane chooses to stream from a view
  // taken before the take, and an end chunk can clear the open mark in between, so the choice reads only the key
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (run_stream)
        show_select[i] = run_hit[i];
      else
        show_select[i] = head_select[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      per_head_valid <= 1'b0;
      per_head_index <= '0;
      per_head_arrival <= '0;
      per_head_in <= 1'b0;
      per_head_iso <= 1'b0;
      per_head_lowspeed <= 1'b0;
      per_head_addr <= '0;
      per_head_endp <= '0;
      per_head_data1 <= 1'b0;
      per_head_ring_start <= '0;
      per_head_length <= '0;
      per_head_open <= 1'b0;
    end else begin
      per_head_valid <= head_valid && !run_stream && !take_q && !clear_q;
      per_head_index <= run_stream ? run_index : head_index;
      per_head_arrival <= '0;
      per_head_in <= 1'b0;
      per_head_iso <= 1'b0;
      per_head_lowspeed <= 1'b0;
      per_head_addr <= '0;
      per_head_endp <= '0;
      per_head_data1 <= 1'b0;
      per_head_ring_start <= '0;
      per_head_length <= '0;
      per_head_open <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (show_select[i]) begin
          // a failed entry is shown as late, so that the lane drops it with ERR and frees its
          // ring words in order; one that is already streaming keeps its open mark and underruns
          if (entries[i].failed)
            per_head_arrival <= uframe_seq - 4'd3;
          else
            per_head_arrival <= keys[i].arrival;
          per_head_in <= keys[i].in;
          per_head_iso <= keys[i].iso;
          per_head_lowspeed <= keys[i].lowspeed;
          per_head_addr <= keys[i].addr;
          per_head_endp <= keys[i].endp;
          per_head_data1 <= keys[i].data1;
          per_head_ring_start <= keys[i].ring_start;
          per_head_length <= entries[i].length;
          per_head_open <= entries[i].open;
        end
      end
    end
  end

  // entries in use
  logic [7:0] live_count;

  always_comb begin
    live_count = '0;
    for (int i = 0; i < ENTRIES; i++)
      live_count = live_count + 8'(live[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entries_in_use <= '0;
    else
      entries_in_use <= live_count;
  end

  // view for the central units
  always_comb begin
    view = '0;
    view.cleared = clear_q;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        view.free_valid = 1'b1;
        view.free_index = 4'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      view.live[i] = live[i];
      view.open[i] = entries[i].open;
      view.addr[i] = keys[i].addr;
      view.endp[i] = keys[i].endp;
      view.in[i] = keys[i].in;
      view.iso[i] = keys[i].iso;
      for (int j = 0; j < ENTRIES; j++)
        view.older[i][j] = older[i][j];
      view.answer_pid[i] = answers[i].pid;
      view.answer_data[i] = answers[i].data;
      view.answer_segment[i] = answers[i].segment;
      view.answer_last[i] = answers[i].last;
      view.answer_slot[i] = answers[i].slot;
      if (entries[i].first_valid && (entries[i].first_slot == answers[i].slot))
        view.answer_addr[i] = entries[i].first_addr;
      else
        view.answer_addr[i] = slot_base(answers[i].slot);
      view.answer_count[i] = entries[i].seg_count[answers[i].slot];
      view.answer_zero[i] = !answers[i].segment || (entries[i].seg_count[answers[i].slot] == 8'd0);
    end
  end

  // checks
  logic [ENTRIES-1:0] serve_select;

  assign serve_select = serve.select[ENTRIES-1:0];

  a_create_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !alloc.create || ((alloc.index < 4'(ENTRIES)) && !entries[alloc.index].live));

  a_serve_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (serve_select & (serve_select - 1'b1)) == '0);

  a_serve_after_lookup: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(serve.valid && serve.lookup));

  // the segment count is read only with seg_close_q or done_q, and is then the lane's count of the
  // cycle before
  a_seg_count_fresh: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(seg_close_q || done_q) || (seg_count_q == $past(per_seg_count)));

  a_take_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take_q && per_take));

  a_aging_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !uframe_tick || (aging_slot == (4'b0001 << current)));

  a_late_serve_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(serve.valid && tick_seen) || (serve_slot_current == (serve.slot == current)));

  // a slot is reused only after it has aged: a segment at offset 0 finds no data of another entry there
  logic [ENTRIES-1:0] slot_taken;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++)
      slot_taken[j] = entries[j].live && entries[j].seg_valid[seg_slot_q] && (entries[j].seg_count[seg_slot_q] != 8'd0);
  end

  logic later_offset;

  always_comb begin
    later_offset = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (run_hit[j] && entries[j].seg_started && (seg_offset_q != 7'd0))
        later_offset = 1'b1;
    end
  end

  a_later_segment_at_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !seg_open_q || !later_offset);

  a_slot_aged: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(seg_open_q && run_valid && (seg_offset_q == 7'd0)) || (slot_taken == '0));

endmodule
