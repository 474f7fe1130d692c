// Self-checking top-level testbench of rxv_top

`timescale 1ns/1ps

module rxv_tb;
  import rxv_pkg::*;

  localparam int QPS = 2048;
  localparam int DMA = 0;
  localparam int ACK = 1;
  localparam int CPL = 2;
  localparam int STREAMS = 3;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam realtime SAMPLE_DELAY = 0.05;
  localparam realtime RING_PERIOD = 4.0;
  localparam int LATENCY_LIMIT = 22;
  localparam int QP_GAP_LIMIT = 8;
  localparam int TOP_LATENCY_BUDGET = 6;
  localparam int HUB_HOLD = QUEUE_DEPTH + 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int RERUN_MARGIN = 3;
  localparam int RERUN_REACH = 12;
  localparam real THROUGHPUT_GOAL = 99.0;
  localparam int DRAIN_TIMEOUT = 3000;
  localparam int HOP_TOP = 0;
  localparam int HOP_HUB = 1;
  localparam int HOP_SLICE0 = 2;

  // Pins
  logic                       ref_clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic                       pll_rst_n = 1'b0;
  logic                       test_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       core_clk_out;
  logic                       hdr_valid = 1'b0;
  logic [127:0]               hdr_data = '0;
  logic                       hdr_ready;
  logic                       dma_valid;
  logic [127:0]               dma_data;
  logic                       dma_ready = 1'b0;
  logic                       ack_valid;
  logic [127:0]               ack_data;
  logic                       ack_ready = 1'b0;
  logic                       cpl_valid;
  logic [63:0]                cpl_data;
  logic                       cpl_ready = 1'b0;
  logic [47:0]                ring_in;
  logic [47:0]                ring_out;

  rxv_top dut (
    .ref_clk      (ref_clk),
    .pll_rst_n    (pll_rst_n),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_clk_out (core_clk_out),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_ready    (hdr_ready),
    .dma_valid    (dma_valid),
    .dma_data     (dma_data),
    .dma_ready    (dma_ready),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .ack_ready    (ack_ready),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_ready    (cpl_ready),
    .ring_in      (ring_in),
    .ring_out     (ring_out)
  );

  rxv_tb_ring ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_out   (ring_out),
    .ring_in    (ring_in)
  );

  rxv_tb_model model ();

  // Run control
  string    test_name = "";
  bit       trace_on = 1'b0;
  int       seed = 1;
  real      ref_period = 6.667;
  real      given_period;
  real      watchdog_us = 400.0;
  int       error_count = 0;
  string    first_error = "";
  bit       finished = 1'b0;

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
      $display("BENCH FAIL %s (at %0t ps, core cycle %0d)", reason, $time, edge_count);
    end else begin
      $display("ERROR %s (at %0t ps, core cycle %0d)", reason, $time, edge_count);
    end
    $error("%s", reason);
    if (error_count >= 20)
      finish_bench();
  endfunction

  function automatic void note(string text);
    $display("INFO %s", text);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO run %s: %0d headers accepted, %0d placements, %0d ACK requests, %0d completions, %0d ring frames",
             test_name, accepted_total, delivered_total[DMA], delivered_total[ACK], delivered_total[CPL], ring.frames_sent);
    $display("INFO classes: in order %0d, out of order %0d, refused %0d, duplicate %0d, behind %0d, beyond %0d, invalid %0d",
             model.class_count[0], model.class_count[1], model.class_count[2], model.class_count[3],
             model.class_count[4], model.class_count[5], model.class_count[6]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // Clocks
  always #(ref_period / 2.0) ref_clk = ~ref_clk;

  initial begin
    #0.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Core clock watch
  realtime last_core_edge = 0.0;
  realtime core_period = 0.952;
  int      clock_changes = 0;

  always @(posedge core_clk_out) begin
    realtime period;
    period = $realtime - last_core_edge;
    if (last_core_edge > 0.0) begin
      if (period > core_period * 1.02 || period < core_period * 0.98) begin
        clock_changes++;
        clock_changed(period);
      end
      core_period = period;
    end
    last_core_edge = $realtime;
  end

  // Scoreboard
  typedef struct {
    logic [127:0] data;
    logic [127:0] mask;
    longint       accept_edge;
    int           slice;
    int           need_qp;
    int           need_slice;
    int           next;
  } expect_t;

  // Expected results by stream and QP, as lists through a pool: arrays of queues lose entries in the simulator
  expect_t pool [int];
  int      pool_next = 0;
  int      list_head [STREAMS][QPS];
  int      list_tail [STREAMS][QPS];
  int      list_size [STREAMS][QPS];
  int      pending_total = 0;
  int      qp_issued [QPS];
  int      qp_delivered [QPS];
  int      slice_issued [4];
  int      slice_delivered [4];
  longint  accepted_total = 0;
  longint  delivered_total [STREAMS];
  longint  last_progress_edge = 0;
  realtime last_result_time = 0.0;
  int      latency_worst = 0;
  int      latency_worst_stream [STREAMS];
  int      qp_latency_worst [QPS];
  int      track_qp = -1;
  int      track_slice = -1;
  longint  tracked_edges [$];
  int      turn_stream = -1;
  int      turn_slices [$];
  string   stream_name [STREAMS] = '{"placement", "ACK request", "completion"};

  // Core step state: values seen after the last edge and values driven for the next one
  longint       edge_count = 0;
  longint       last_accept_edge = -1;
  realtime      ready_time_of_return = 0.0;
  bit           count_ready_low = 1'b0;
  longint       ready_low_count = 0;
  logic         seen_hdr_ready = 1'b0;
  logic         seen_valid [STREAMS] = '{1'b0, 1'b0, 1'b0};
  logic [127:0] seen_data [STREAMS];
  longint       valid_since [STREAMS];
  logic         driven_ready [STREAMS] = '{1'b0, 1'b0, 1'b0};
  logic         driven_hdr_valid = 1'b0;
  logic [127:0] driven_hdr_data = '0;

  // Core reset window: effect edge, end edge, and an end that is only known when hdr_ready returns
  int      reset_edges = 3;
  realtime reset_effect_time = 0.0;
  longint  core_effect_edge = 3;
  longint core_end_edge = NEVER;
  bit     core_open_end = 1'b1;
  bit     core_ready_check = 1'b0;
  longint core_resets = 0;
  longint last_core_end_edge = -1;
  longint ready_return_edge = -1;

  // Headers the hub takes for each slice while the slices sweep after a core reset
  bit      sweep_judged = 1'b0;
  bit      sweep_armed = 1'b0;
  bit      sweep_open = 1'b0;
  longint  sweep_end_edge = -1;
  int      sweep_held [4] = '{0, 0, 0, 0};
  int      sweep_short_lows = 0;
  int      sweep_low_run = 0;
  int      hub_full_seen [4] = '{0, 0, 0, 0};

  // Core reset that the bench does not time itself (clock good): noticed by hdr_ready falling
  bit     core_watch = 1'b0;
  longint watch_effect_edge = -1;
  realtime watch_effect_time = 0.0;
  bit     check_clock_order = 1'b0;

  // Setup whose place in the header order is the edge at which hdr_ready is low
  bit        sharp_armed = 1'b0;
  int        sharp_qpn = 0;
  bit [23:0] sharp_psn = '0;
  int        sharp_low_edges = 0;
  longint    sharp_edge = -1;

  // West driver
  logic [127:0] west_queue [$];
  bit           west_pause = 1'b0;
  bit           gen_enable = 1'b0;
  int           gen_rate = 100;
  int           gen_in_order = 85;
  int           gen_qps [$];

  // East readies
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPELLS = 3;
  int ready_mode [STREAMS] = '{READY_HIGH, READY_HIGH, READY_HIGH};
  int ready_percent [STREAMS] = '{50, 50, 50};
  int spell_low_max [STREAMS] = '{200, 200, 200};
  int spell_high_max [STREAMS] = '{60, 60, 60};
  int spell_left [STREAMS] = '{0, 0, 0};
  bit spell_level [STREAMS] = '{1'b1, 1'b1, 1'b1};

  initial begin
    for (int p = 0; p < STREAMS; p++) begin
      seen_data[p] = '0;
      valid_since[p] = 0;
      delivered_total[p] = 0;
      latency_worst_stream[p] = 0;
    end
    for (int q = 0; q < QPS; q++) begin
      qp_issued[q] = 0;
      qp_delivered[q] = 0;
      qp_latency_worst[q] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_issued[s] = 0;
      slice_delivered[s] = 0;
    end
    clear_lists();
  end

  function automatic int qp_of(int slice, int local_qp);
    if (local_qp >= QPS / 4)
      fail($sformatf("bench: local QP %0d outside the slice", local_qp));
    return local_qp * 4 + slice;
  endfunction

  function automatic int result_qpn(int stream, logic [127:0] data);
    if (stream == DMA)
      return int'(data[HDR_QPN_LSB +: 11]);
    return int'(data[10:0]);
  endfunction

  function automatic void flush_results();
    clear_lists();
    for (int q = 0; q < QPS; q++) begin
      qp_issued[q] = 0;
      qp_delivered[q] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slice_issued[s] = 0;
      slice_delivered[s] = 0;
    end
    pending_total = 0;
    model.clear_all();
    core_resets++;
    if (trace_on)
      $display("TRACE %0d RESET core", edge_count);
  endfunction

  function automatic void clear_lists();
    for (int p = 0; p < STREAMS; p++)
      for (int q = 0; q < QPS; q++) begin
        list_head[p][q] = -1;
        list_tail[p][q] = -1;
        list_size[p][q] = 0;
      end
    pool.delete();
    pending_total = 0;
  endfunction

  function automatic void push_expected(int stream, int q, expect_t entry);
    expect_t previous;
    int      id = pool_next;
    pool_next++;
    entry.next = -1;
    pool[id] = entry;
    if (list_size[stream][q] == 0) begin
      list_head[stream][q] = id;
    end else begin
      previous = pool[list_tail[stream][q]];
      previous.next = id;
      pool[list_tail[stream][q]] = previous;
    end
    list_tail[stream][q] = id;
    list_size[stream][q]++;
    pending_total++;
  endfunction

  function automatic void pop_expected(int stream, int q);
    int id = list_head[stream][q];
    list_head[stream][q] = pool[id].next;
    pool.delete(id);
    list_size[stream][q]--;
    if (list_size[stream][q] == 0)
      list_tail[stream][q] = -1;
    pending_total--;
  endfunction

  function automatic void accept_header(logic [127:0] header, longint at_edge);
    int      q = int'(header[HDR_QPN_LSB +: 11]);
    int      s = q % 4;
    expect_t entry;
    model.process(header);
    accepted_total++;
    entry.accept_edge = at_edge;
    entry.slice = s;
    entry.need_qp = 0;
    entry.need_slice = 0;
    if (model.result_place) begin
      entry.data = model.result_dma;
      entry.mask = '1;
      push_expected(DMA, q, entry);
      qp_issued[q]++;
      slice_issued[s]++;
    end
    if (model.result_ack) begin
      entry.data = model.result_ack_data;
      entry.mask = model.result_ack_mask;
      push_expected(ACK, q, entry);
    end
    if (model.result_cpl) begin
      entry.data = {64'd0, model.result_cpl_data};
      entry.mask = '1;
      entry.need_qp = qp_issued[q];
      entry.need_slice = slice_issued[s];
      push_expected(CPL, q, entry);
    end
    last_accept_edge = at_edge;
    if (trace_on)
      $display("TRACE %0d HDR %h", at_edge, header);
  endfunction

  function automatic void take_result(int stream, logic [127:0] data, longint at_edge);
    int      q = result_qpn(stream, data);
    expect_t entry;
    int      latency;
    bit      found_later = 1'b0;
    string   how;

    if (trace_on && stream == CPL)
      $display("TRACE %0d CPL %h", at_edge, data[63:0]);
    else if (trace_on)
      $display("TRACE %0d %s %h", at_edge, stream == DMA ? "DMA" : "ACK", data);
    delivered_total[stream]++;
    last_progress_edge = at_edge;
    last_result_time = $realtime - SAMPLE_DELAY;
    if (list_size[stream][q] == 0) begin
      fail($sformatf("unexpected %s %h for QP %0d", stream_name[stream], data, q));
      return;
    end
    entry = pool[list_head[stream][q]];
    if (((data ^ entry.data) & entry.mask) != '0) begin
      for (int id = entry.next; id >= 0; id = pool[id].next)
        if (((data ^ pool[id].data) & pool[id].mask) == '0)
          found_later = 1'b1;
      how = found_later ? "out of order" : "not as expected";
      fail($sformatf("%s for QP %0d %s: got %h, expected %h (mask %h)", stream_name[stream], q, how, data,
                     entry.data, entry.mask));
    end
    pop_expected(stream, q);
    if (stream == turn_stream)
      turn_slices.push_back(entry.slice);

    latency = int'(valid_since[stream] - entry.accept_edge);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > latency_worst_stream[stream])
      latency_worst_stream[stream] = latency;
    if (latency > qp_latency_worst[q])
      qp_latency_worst[q] = latency;

    if (stream == CPL) begin
      if (qp_delivered[q] < entry.need_qp)
        fail($sformatf("completion %h of QP %0d left before its own placement (%0d of %0d delivered)",
                       data, q, qp_delivered[q], entry.need_qp));
      else if (slice_delivered[entry.slice] < entry.need_slice)
        fail($sformatf("completion %h of slice %0d left before the slice's earlier placements (%0d of %0d delivered)",
                       data, entry.slice, slice_delivered[entry.slice], entry.need_slice));
    end
    if (stream == DMA) begin
      qp_delivered[q]++;
      slice_delivered[entry.slice]++;
      if (q == track_qp || entry.slice == track_slice)
        tracked_edges.push_back(at_edge);
    end
  endfunction

  // West header source
  function automatic logic [127:0] make_header(int q, logic [23:0] psn, bit last, bit ack_request, bit first);
    logic [127:0] header = '0;
    header[HDR_ADDRESS_LSB +: 64] = {$urandom, $urandom};
    header[HDR_LENGTH_LSB +: 13] = 13'($urandom);
    header[HDR_QPN_LSB +: 11] = 11'(q);
    header[HDR_PSN_LSB +: 24] = psn;
    header[HDR_FIRST] = first;
    header[HDR_LAST] = last;
    header[HDR_ACK_REQ] = ack_request;
    return header;
  endfunction

  // The command bit and the reserved bits from the west must be ignored.
  function automatic logic [127:0] with_junk(logic [127:0] header);
    header[127:HDR_COMMAND] = 13'($urandom);
    return header;
  endfunction

  function automatic logic [127:0] generate_header();
    int        q = gen_qps[$urandom_range(0, gen_qps.size() - 1)];
    bit [23:0] base = model.qp_expected[q];
    bit [23:0] psn;
    int        pick = $urandom_range(0, 99);
    logic [127:0] header;
    if (pick < gen_in_order) begin
      psn = base;
    end else if (pick < gen_in_order + (100 - gen_in_order) * 5 / 10) begin
      psn = base + 24'($urandom_range(1, 12));
    end else if (pick < gen_in_order + (100 - gen_in_order) * 7 / 10) begin
      psn = base - 24'($urandom_range(1, 6));
    end else if (pick < gen_in_order + (100 - gen_in_order) * 8 / 10) begin
      psn = base + 24'(WINDOW) + 24'($urandom_range(0, 300));
    end else if (pick < gen_in_order + (100 - gen_in_order) * 9 / 10) begin
      // a PSN already received in the window, where there is one
      psn = base + 24'd1;
      for (int offset = 1; offset < 32; offset++)
        if (model.qp_bitmap[q][offset])
          psn = base + 24'(offset);
    end else begin
      psn = 24'($urandom);
    end
    header = make_header(q, psn, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0);
    if ($urandom_range(0, 7) == 0)
      header = with_junk(header);
    return header;
  endfunction

  function automatic bit next_header(output logic [127:0] header);
    header = '0;
    if (west_pause)
      return 1'b0;
    if (west_queue.size() > 0) begin
      header = west_queue.pop_front();
      return 1'b1;
    end
    if (gen_enable && gen_qps.size() > 0 && $urandom_range(0, 99) < gen_rate) begin
      header = generate_header();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic next_ready(int p);
    case (ready_mode[p])
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(0, 99) < ready_percent[p];
      default: begin
        if (spell_left[p] <= 0) begin
          spell_level[p] = ~spell_level[p];
          spell_left[p] = $urandom_range(1, spell_level[p] ? spell_high_max[p] : spell_low_max[p]);
        end
        spell_left[p]--;
        return spell_level[p];
      end
    endcase
  endfunction

  // One core step, just after each core edge
  always @(posedge core_clk_out) begin
    #(SAMPLE_DELAY);
    core_step();
  end

  task automatic core_step();
    bit           west_taken;
    bit           taken [STREAMS];
    logic         now_valid [STREAMS];
    logic [127:0] now_data [STREAMS];
    logic         now_ready;
    bit           in_zone;
    bit           have;
    logic [127:0] header;

    edge_count++;

    // Transfers at this edge; before the first reset has acted the ports are undefined
    west_taken = driven_hdr_valid && seen_hdr_ready && core_resets > 0;
    for (int p = 0; p < STREAMS; p++)
      taken[p] = seen_valid[p] && driven_ready[p] && core_resets > 0;
    if (taken[CPL])
      take_result(CPL, seen_data[CPL], edge_count);
    if (taken[DMA])
      take_result(DMA, seen_data[DMA], edge_count);
    if (taken[ACK])
      take_result(ACK, seen_data[ACK], edge_count);
    if (west_taken)
      accept_header(driven_hdr_data, edge_count);

    // Values for the next edge
    now_ready = hdr_ready;
    now_valid[DMA] = dma_valid;
    now_valid[ACK] = ack_valid;
    now_valid[CPL] = cpl_valid;
    now_data[DMA] = dma_data;
    now_data[ACK] = ack_data;
    now_data[CPL] = {64'd0, cpl_data};

    // Bench-timed reset
    if (core_effect_edge >= 0 && edge_count == core_effect_edge) begin
      flush_results();
      reset_effect_time = $realtime;
    end
    in_zone = core_effect_edge >= 0 && edge_count >= core_effect_edge
              && (edge_count < core_end_edge || core_open_end);
    if (in_zone) begin
      for (int p = 0; p < STREAMS; p++)
        if (now_valid[p] !== 1'b0)
          fail($sformatf("%s valid high during a core reset", stream_name[p]));
      if (core_open_end && edge_count >= core_end_edge && now_ready === 1'b1) begin
        core_effect_edge = -1;
        core_open_end = 1'b0;
        core_end_edge = NEVER;
        ready_return_edge = edge_count;
      end else if (now_ready !== 1'b0) begin
        fail("hdr_ready high during a core reset");
      end
    end else if (core_effect_edge >= 0 && edge_count >= core_end_edge) begin
      if (core_ready_check && edge_count == core_end_edge + 4) begin
        if (now_ready !== 1'b1)
          fail("hdr_ready still low at the fourth core edge after the reset ended");
        core_ready_check = 1'b0;
      end
      if (now_ready === 1'b1 && ready_return_edge < core_end_edge)
        ready_return_edge = edge_count;
      if (edge_count > core_end_edge + 4) begin
        core_effect_edge = -1;
        core_end_edge = NEVER;
      end
    end

    // Reset from the clock good flag
    if (core_watch && !in_zone && now_ready === 1'b0) begin
      core_watch = 1'b0;
      watch_effect_edge = edge_count;
      watch_effect_time = $realtime;
      flush_results();
      core_effect_edge = edge_count;
      core_end_edge = edge_count;
      core_open_end = 1'b1;
      for (int p = 0; p < STREAMS; p++)
        if (now_valid[p] !== 1'b0)
          fail($sformatf("%s valid high at the edge hdr_ready fell for a core reset", stream_name[p]));
      in_zone = 1'b1;
    end

    sweep_watch(in_zone, west_taken, now_ready);

    // Port rules
    for (int p = 0; p < STREAMS; p++) begin
      if (!in_zone && core_resets > 0 && seen_valid[p] && !driven_ready[p]) begin
        if (now_valid[p] !== 1'b1)
          fail($sformatf("%s valid dropped before it was taken", stream_name[p]));
        else if (now_data[p] !== seen_data[p])
          fail($sformatf("%s data changed while waiting: %h then %h", stream_name[p], seen_data[p], now_data[p]));
      end
      if (!in_zone && now_valid[p] === 1'bx)
        fail($sformatf("%s valid unknown", stream_name[p]));
      if (now_valid[p] && (!seen_valid[p] || taken[p]))
        valid_since[p] = edge_count + 1;
      seen_valid[p] = now_valid[p] === 1'b1;
      seen_data[p] = now_data[p];
    end
    if (!in_zone && now_ready === 1'bx)
      fail("hdr_ready unknown");
    seen_hdr_ready = now_ready === 1'b1;

    // Setup placed by the ready-low edge
    if (sharp_armed && !in_zone && now_ready === 1'b0) begin
      sharp_low_edges++;
      if (sharp_edge < 0) begin
        sharp_edge = edge_count + 1;
        apply_setup(sharp_qpn, sharp_psn);
      end
    end

    // West
    if (west_taken || !driven_hdr_valid) begin
      have = next_header(header);
      driven_hdr_valid = have;
      if (have)
        driven_hdr_data = header;
    end
    hdr_valid = driven_hdr_valid;
    hdr_data = driven_hdr_data;

    // East
    for (int p = 0; p < STREAMS; p++)
      driven_ready[p] = next_ready(p);
    dma_ready = driven_ready[DMA];
    ack_ready = driven_ready[ACK];
    cpl_ready = driven_ready[CPL];
  endtask

  // While the slices sweep they take nothing, so the hub holds exactly HUB_HOLD headers for a slice when
  // hdr_ready falls. A setup takes the input stage with hdr_ready low for one edge, and its entry takes a
  // place in its queue, so each such single low edge lowers the count that a longer fall must reach.
  // The sweeps of the start-up are not judged: from a random or all-ones start the PLL may run at
  // another multiplier until its reset ends, and the clock good flag then resets the core again.
  function automatic void sweep_watch(bit in_zone, bit west_taken, logic now_ready);
    int s;
    int most = 0;
    int fullest = 0;
    if (!sweep_judged) begin
      sweep_armed = 1'b0;
      sweep_open = 1'b0;
      return;
    end
    if (in_zone) begin
      sweep_armed = 1'b1;
      sweep_open = 1'b0;
      sweep_end_edge = edge_count + SWEEP_CYCLES;
      return;
    end
    if (sweep_armed && now_ready === 1'b1) begin
      sweep_armed = 1'b0;
      sweep_open = 1'b1;
      sweep_held = '{0, 0, 0, 0};
      sweep_short_lows = 0;
      sweep_low_run = 0;
      // the end of the window keeps clear of the first header a slice can take after its sweep
      sweep_end_edge = sweep_end_edge - 16;
    end
    if (!sweep_open)
      return;
    if (edge_count > sweep_end_edge) begin
      sweep_open = 1'b0;
      return;
    end

    if (west_taken) begin
      s = int'(driven_hdr_data[HDR_QPN_LSB +: 2]);
      sweep_held[s]++;
      if (sweep_held[s] > HUB_HOLD)
        fail($sformatf("hub took %0d headers for slice %0d during its sweep, more than %0d", sweep_held[s], s, HUB_HOLD));
    end
    for (int k = 0; k < 4; k++)
      if (sweep_held[k] > most) begin
        most = sweep_held[k];
        fullest = k;
      end

    if (now_ready === 1'b0) begin
      sweep_low_run++;
      if (sweep_low_run == 2) begin
        if (most + sweep_short_lows < HUB_HOLD)
          fail($sformatf("hdr_ready fell during the sweep with %0d headers held for slice %0d, not %0d",
                         most, fullest, HUB_HOLD));
        else if (most == HUB_HOLD)
          hub_full_seen[fullest]++;
        note($sformatf("hdr_ready fell during the sweep with %0d headers held for slice %0d (%0d setup edges before)",
                       most, fullest, sweep_short_lows));
      end
    end else begin
      if (sweep_low_run == 1)
        sweep_short_lows++;
      sweep_low_run = 0;
    end
  endfunction

  function automatic void apply_setup(int q, logic [23:0] psn);
    model.setup(q, psn);
    if (trace_on)
      $display("TRACE %0d SETUP %0d %h", edge_count, q, psn);
  endfunction

  function automatic void clock_changed(realtime period);
    note($sformatf("core clock period %0.4f ns after %0.4f ns at core cycle %0d", period, core_period, edge_count + 1));
    if (check_clock_order) begin
      check_clock_order = 1'b0;
      if (watch_effect_edge < 0)
        fail("core clock changed before the core was in reset");
      else if (edge_count + 1 - watch_effect_edge < 2)
        fail($sformatf("core clock changed %0d cycles after the core reset took effect", edge_count + 1 - watch_effect_edge));
      // The multiplier reaches the PLL four reference cycles after clock good falls, and the core reset
      // takes effect within four core cycles of that fall.
      else if ($realtime - watch_effect_time < 3.0 * ref_period)
        fail($sformatf("core clock changed %0.1f ns after the core reset took effect, under three reference cycles",
                       $realtime - watch_effect_time));
      else
        note($sformatf("core reset in effect %0d cycles before the clock changed", edge_count + 1 - watch_effect_edge));
    end
  endfunction

  // Waits
  task automatic cycles(int count);
    repeat (count)
      @(posedge core_clk_out);
    #(SAMPLE_DELAY * 2);
  endtask

  task automatic wait_west_idle();
    while (west_queue.size() > 0 || driven_hdr_valid)
      cycles(1);
  endtask

  task automatic drain(string what = "");
    wait_west_idle();
    last_progress_edge = edge_count;
    while (pending_total > 0) begin
      cycles(1);
      if (edge_count - last_progress_edge > DRAIN_TIMEOUT) begin
        for (int p = 0; p < STREAMS; p++)
          for (int q = 0; q < QPS; q++)
            if (list_size[p][q] > 0)
              note($sformatf("missing %0d %s of QP %0d, first %h accepted at cycle %0d", list_size[p][q],
                             stream_name[p], q, pool[list_head[p][q]].data, pool[list_head[p][q]].accept_edge));
        fail($sformatf("results missing after %0d idle cycles%s", DRAIN_TIMEOUT, what == "" ? "" : {" in ", what}));
        clear_lists();
        return;
      end
    end
    // extra results are caught by the scoreboard
    cycles(8);
  endtask

  task automatic send(logic [127:0] header);
    west_queue.push_back(header);
  endtask

  task automatic all_ready();
    for (int p = 0; p < STREAMS; p++)
      ready_mode[p] = READY_HIGH;
  endtask

  // Holds rst_n low for the given core cycles and for at least two ring cycles from its fall, and returns
  // half a core cycle before the rise
  task automatic hold_core_reset(int length, realtime fall_time);
    repeat (length)
      @(posedge core_clk_out);
    while ($realtime + core_period / 2.0 - fall_time < 2.0 * RING_PERIOD)
      @(posedge core_clk_out);
  endtask

  // Reset pins, moved half a cycle away from their clock's edges
  task automatic core_reset_pulse(int length, bit open_end = 1'b0, bit ready_check = 1'b1);
    realtime fall_time;
    @(posedge core_clk_out);
    #(core_period / 2.0);
    rst_n = 1'b0;
    fall_time = $realtime;
    core_effect_edge = edge_count + reset_edges;
    core_end_edge = NEVER;
    core_open_end = 1'b0;
    hold_core_reset(length, fall_time);
    #(core_period / 2.0);
    rst_n = 1'b1;
    core_end_edge = edge_count + reset_edges;
    last_core_end_edge = core_end_edge;
    core_open_end = open_end;
    core_ready_check = ready_check && !open_end;
  endtask

  // Test mode changes only while the core is held in reset. Its resets skip the synchronizers, so a core
  // reset then takes effect at the first edge after the pin falls and ends at the first after it rises.
  task automatic switch_test_mode(bit value);
    @(posedge core_clk_out);
    #(core_period / 2.0);
    rst_n = 1'b0;
    core_effect_edge = edge_count + reset_edges;
    core_end_edge = NEVER;
    core_open_end = 1'b0;
    repeat (8)
      @(posedge core_clk_out);
    test_mode = value;
    reset_edges = value ? 1 : 3;
    repeat (8)
      @(posedge core_clk_out);
    #(core_period / 2.0);
    rst_n = 1'b1;
    core_end_edge = edge_count + reset_edges;
    last_core_end_edge = core_end_edge;
    core_ready_check = 1'b1;
    wait_core_ready();
  endtask

  task automatic ring_reset_pulse(int length);
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    ring_rst_n = 1'b0;
    repeat (length)
      @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    ring_rst_n = 1'b1;
  endtask

  // All three pins fall at one instant, half a cycle away from the ring and core edges, and each rises after
  // its own minimum length.
  task automatic all_resets_pulse();
    realtime fall_time;
    @(posedge ring_clk);
    #(RING_PERIOD / 2.0);
    @(posedge core_clk_out);
    #(core_period / 2.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pll_rst_n = 1'b0;
    fall_time = $realtime;
    core_effect_edge = edge_count + 3;
    core_end_edge = NEVER;
    core_open_end = 1'b1;
    core_watch = 1'b1;
    gen_enable = 1'b0;
    fork
      begin
        hold_core_reset(8, fall_time);
        #(core_period / 2.0);
        rst_n = 1'b1;
        core_end_edge = edge_count + 3;
      end
      begin
        repeat (8)
          @(posedge ring_clk);
        #(RING_PERIOD / 2.0);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge ref_clk);
        #(ref_period / 2.0);
        pll_rst_n = 1'b1;
      end
    join
  endtask

  task automatic pll_reset_pulse(int length);
    @(posedge ref_clk);
    #(ref_period / 2.0);
    pll_rst_n = 1'b0;
    repeat (length)
      @(posedge ref_clk);
    #(ref_period / 2.0);
    pll_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(int timeout = 5000);
    int waited = 0;
    while (core_effect_edge >= 0 || !seen_hdr_ready) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail("hdr_ready did not return after a reset");
        finish_bench();
      end
    end
  endtask

  // Power-up: every reset low from time zero, each released after the given number of its cycles
  task automatic start_up(int core_cycles = 12, int ring_cycles = 12, int ref_cycles = 12);
    fork
      begin
        repeat (ref_cycles)
          @(posedge ref_clk);
        #(ref_period / 2.0);
        pll_rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles)
          @(posedge ring_clk);
        #(RING_PERIOD / 2.0);
        ring_rst_n = 1'b1;
      end
      begin
        hold_core_reset(core_cycles, 0.0);
        #(core_period / 2.0);
        rst_n = 1'b1;
        core_end_edge = edge_count + 3;
      end
    join
    wait_core_ready();
    sweep_judged = 1'b1;
    note($sformatf("out of reset at %0t ps, core cycle %0d, core period %0.4f ns", $time, edge_count, core_period));
  endtask

  // QP setup over the ring
  logic [23:0] setup_psn_written = '0;
  bit          setup_psn_known = 1'b0;

  task automatic write_setup_psn(logic [23:0] psn);
    if (!setup_psn_known || setup_psn_written != psn) begin
      ring.write_checked(HOP_HUB, REG_SETUP_PSN, {8'd0, psn});
      setup_psn_written = psn;
      setup_psn_known = 1'b1;
    end
  endtask

  // Polls SETUP_STATUS with one read per ring cycle until busy is clear
  task automatic wait_setup_idle(output int busy_steps, output bit dropped, input int timeout = 4000);
    int     ids [$];
    longint start = ring.step;
    bit     idle = 1'b0;
    int     id;
    busy_steps = 0;
    dropped = 1'b0;
    while (!idle) begin
      ids.push_back(ring.post(ring.request(1'b0, HOP_HUB, REG_SETUP_STATUS, 32'd0)));
      ring.wait_steps(1);
      while (ids.size() > 0 && ring.done[ids[0]]) begin
        id = ids.pop_front();
        if (!idle && !ring.lost[id] && !ring.reply[id][0]) begin
          idle = 1'b1;
          busy_steps = int'(ring.sample_step[id] - start);
          dropped = ring.reply[id][1];
        end
        ring.forget(id);
      end
      if (ring.step - start > timeout) begin
        fail("SETUP_STATUS stayed busy");
        return;
      end
    end
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      ring.forget(ids[i]);
    end
  endtask

  task automatic post_setup(int q, logic [23:0] psn, bit sharp = 1'b0);
    write_setup_psn(psn);
    if (sharp) begin
      sharp_qpn = q;
      sharp_psn = psn;
      sharp_low_edges = 0;
      sharp_edge = -1;
      sharp_armed = 1'b1;
    end else begin
      apply_setup(q, psn);
    end
    void'(ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(q))));
  endtask

  task automatic setup_qp(int q, logic [23:0] psn, output int busy_steps);
    bit dropped;
    post_setup(q, psn);
    wait_setup_idle(busy_steps, dropped);
    if (dropped)
      fail($sformatf("setup of QP %0d dropped", q));
  endtask

  task automatic setup(int q, logic [23:0] psn);
    int busy_steps;
    setup_qp(q, psn, busy_steps);
  endtask

  // Setups at one PSN, each written once the previous one is known to be done
  task automatic setup_many(int qps [$], logic [23:0] psn);
    int busy_steps;
    bit dropped;
    int spacing;
    if (qps.size() == 0)
      return;
    setup_qp(qps[0], psn, busy_steps);
    spacing = busy_steps + 3;
    for (int i = 1; i < qps.size(); i++) begin
      post_setup(qps[i], psn);
      ring.wait_steps(spacing);
    end
    wait_setup_idle(busy_steps, dropped);
    if (dropped)
      fail($sformatf("a setup of the %0d at PSN %h was dropped", qps.size(), psn));
    ring.write_checked(HOP_HUB, REG_SETUP_STATUS, 32'd0);
    note($sformatf("%0d QPs set up at PSN %h, one every %0d ring cycles", qps.size(), psn, spacing));
  endtask

  task automatic wait_all_asleep(int timeout_steps, output bit asleep);
    logic [31:0] status;
    int          waited = 0;
    asleep = 1'b0;
    while (!asleep && waited < timeout_steps) begin
      ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, status);
      asleep = status[4:0] == 5'h1f;
      waited += RING_LATENCY;
    end
  endtask

  task automatic wait_slice_asleep(int slice, int timeout_steps, output bit asleep);
    logic [31:0] status;
    int          waited = 0;
    asleep = 1'b0;
    while (!asleep && waited < timeout_steps) begin
      ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, status);
      asleep = status[slice];
      waited += RING_LATENCY;
    end
  endtask

  function automatic void print_figure(string name, real value, bit whole = 1'b1);
    if (whole)
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endfunction

  // Helpers of the runs

  task automatic drain_quick(int timeout = DRAIN_TIMEOUT);
    wait_west_idle();
    last_progress_edge = edge_count;
    while (pending_total > 0) begin
      cycles(1);
      if (edge_count - last_progress_edge > timeout) begin
        fail("results missing");
        clear_lists();
        return;
      end
    end
  endtask

  task automatic send_and_wait(logic [127:0] header, output longint accept_edge);
    longint count_before = accepted_total;
    send(header);
    while (accepted_total == count_before)
      cycles(1);
    accept_edge = last_accept_edge;
  endtask

  function automatic void clear_latency();
    latency_worst = 0;
    for (int p = 0; p < STREAMS; p++)
      latency_worst_stream[p] = 0;
    for (int q = 0; q < QPS; q++)
      qp_latency_worst[q] = 0;
  endfunction

  function automatic bit [23:0] in_order_psn(int q);
    return model.qp_expected[q];
  endfunction

  task automatic pick_qps(int per_slice, int first_local, output int qps [$]);
    qps.delete();
    for (int i = 0; i < per_slice; i++)
      for (int s = 0; s < 4; s++)
        qps.push_back(qp_of(s, first_local + i));
  endtask

  task automatic traffic(int qps [$], int rate, int length, int in_order = 85);
    gen_qps = qps;
    gen_rate = rate;
    gen_in_order = in_order;
    gen_enable = 1'b1;
    cycles(length);
    gen_enable = 1'b0;
  endtask

  // Polls PLL_STATUS until the apply or the PLL reset has finished at the given multiplier
  task automatic wait_pll(int target, output longint lock_rise, output longint good_rise, input int timeout = 6000);
    int     ids [$];
    longint start = ring.step;
    bit     finished_wait = 1'b0;
    bit     lock_low = 1'b0;
    bit     good_low = 1'b0;
    logic [31:0] status;
    int     id;
    lock_rise = -1;
    good_rise = -1;
    while (!finished_wait) begin
      ids.push_back(ring.post(ring.request(1'b0, HOP_TOP, REG_PLL_STATUS, 32'd0)));
      ring.wait_steps(1);
      while (ids.size() > 0 && ring.done[ids[0]]) begin
        id = ids.pop_front();
        if (!ring.lost[id]) begin
          status = ring.reply[id][31:0];
          if (!status[4])
            lock_low = 1'b1;
          if (!status[5])
            good_low = 1'b1;
          if (lock_low && status[4] && lock_rise < 0)
            lock_rise = ring.sample_step[id];
          if (good_low && status[5] && good_rise < 0)
            good_rise = ring.sample_step[id];
          if (!finished_wait && good_low && status[5] && !status[6] && int'(status[3:0]) == target)
            finished_wait = 1'b1;
        end
        ring.forget(id);
      end
      if (ring.step - start > timeout) begin
        fail($sformatf("PLL did not settle at multiplier %0d", target));
        break;
      end
    end
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      ring.forget(ids[i]);
    end
  endtask

  task automatic check_lock_filter(longint lock_rise, longint good_rise, string what);
    real filter_cycles;
    if (lock_rise < 0 || good_rise < 0) begin
      fail($sformatf("%s: lock or clock good never seen rising", what));
      return;
    end
    filter_cycles = real'(good_rise - lock_rise) * RING_PERIOD / ref_period;
    note($sformatf("%s: clock good rose %0.1f reference cycles after lock", what, filter_cycles));
    // Both flags are read through synchronizers, so the figure holds a few cycles of spread.
    if (filter_cycles < LOCK_FILTER_CYCLES - 5 || filter_cycles > LOCK_FILTER_CYCLES + 5)
      fail($sformatf("%s: clock good rose %0.1f reference cycles after lock, not %0d", what, filter_cycles, LOCK_FILTER_CYCLES));
    if (ready_return_edge >= 0 && ready_time_of_return < ring_time(lock_rise) + (LOCK_FILTER_CYCLES - 5) * ref_period)
      fail($sformatf("%s: hdr_ready returned before the clock good flag could be set", what));
  endtask


  function automatic realtime ring_time(longint at_step);
    return real'(at_step) * RING_PERIOD;
  endfunction

  task automatic check_core_period(int multiplier, string what);
    real expected_period = ref_period / real'(multiplier);
    cycles(4);
    if (core_period > expected_period * 1.01 || core_period < expected_period * 0.99)
      fail($sformatf("%s: core period %0.4f ns, expected %0.4f", what, core_period, expected_period));
  endtask

  // Polls PLL_STATUS until no apply is busy and the clock is good, and gives the multiplier in effect
  task automatic wait_pll_quiet(output int multiplier, input int timeout = 6000);
    logic [31:0] status;
    bit          was_lost;
    longint      start = ring.step;
    multiplier = -1;
    while (multiplier < 0) begin
      ring.read(HOP_TOP, REG_PLL_STATUS, status, was_lost);
      if (!was_lost && status[5] && status[4] && !status[6])
        multiplier = int'(status[3:0]);
      if (ring.step - start > timeout) begin
        fail("PLL_STATUS stayed busy or without clock good");
        return;
      end
    end
  endtask

  // Apply of a new multiplier while traffic runs
  task automatic pll_apply(int multiplier, int reset_qps [$], logic [23:0] psn);
    longint lock_rise;
    longint good_rise;
    watch_effect_edge = -1;
    check_clock_order = 1'b1;
    core_watch = 1'b1;
    void'(ring.post(ring.request(1'b1, HOP_TOP, REG_PLL_APPLY, 32'(multiplier))));
    wait_pll(multiplier, lock_rise, good_rise);
    wait_core_ready();
    ready_time_of_return = $realtime;
    if (watch_effect_edge < 0)
      fail($sformatf("apply of %0d: no core reset seen", multiplier));
    if (check_clock_order) begin
      fail($sformatf("apply of %0d: the core clock did not change", multiplier));
      check_clock_order = 1'b0;
    end
    check_lock_filter(lock_rise, good_rise, $sformatf("apply of %0d", multiplier));
    check_core_period(multiplier, $sformatf("apply of %0d", multiplier));
    setup_quiet(reset_qps, psn);
  endtask

  // Setups with the west held, so that no header meets a setup on its QP
  task automatic setup_quiet(int qps [$], logic [23:0] psn);
    bit was_enabled = gen_enable;
    gen_enable = 1'b0;
    wait_west_idle();
    setup_many(qps, psn);
    gen_enable = was_enabled;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int       qps [$];
    longint   start_edge;
    longint   start_count;
    realtime  start_time;
    real      throughput;
    watchdog_us = 600.0;
    start_up();
    for (int q = 0; q < QPS; q++)
      qps.push_back(q);
    setup_many(qps, 24'hff_fffe);

    gen_qps = qps;
    gen_rate = 100;
    gen_in_order = 85;
    gen_enable = 1'b1;
    cycles(500);
    start_edge = edge_count;
    start_count = accepted_total;
    start_time = $realtime;
    cycles(4000);
    throughput = real'(accepted_total - start_count) * 100.0 / real'(edge_count - start_edge);
    print_figure("workload_start_ns", start_time);
    print_figure("workload_end_ns", $realtime);
    gen_enable = 1'b0;
    drain("workload");

    print_figure("throughput_pct", throughput, 1'b0);
    if (throughput < THROUGHPUT_GOAL)
      fail($sformatf("throughput %0.2f headers per 100 cycles, below %0.0f", throughput, THROUGHPUT_GOAL));

    // A core reset leaves every QP invalid, whatever its slice, bank or word
    core_reset_pulse(8);
    wait_core_ready();
    for (int q = 0; q < QPS; q++)
      send(make_header(q, 24'($urandom), $urandom_range(0, 1), $urandom_range(0, 1), 1'b0));
    drain("every QP after a reset");
    if (model.class_count[model.CLASS_INVALID] < QPS)
      fail($sformatf("%0d invalid-QP answers after the reset, not %0d", model.class_count[model.CLASS_INVALID], QPS));
  endtask

  task automatic run_latency();
    int     asleep_qps [$];
    int     awake_qps [$];
    bit     asleep;
    longint accept_edge;
    int     worst_asleep = 0;
    int     worst_awake = 0;
    watchdog_us = 200.0;
    start_up();
    pick_qps(1, 7, asleep_qps);
    pick_qps(1, 8, awake_qps);
    setup_many(asleep_qps, 24'h00_0100);
    setup_many(awake_qps, 24'h00_0100);

    for (int s = 0; s < 4; s++) begin
      wait_all_asleep(2000, asleep);
      if (!asleep)
        fail($sformatf("slices not asleep before the header to slice %0d", s));
      clear_latency();

      // Asleep, then awake twelve cycles later on another QP of the slice
      send_and_wait(make_header(asleep_qps[s], in_order_psn(asleep_qps[s]), 1'b1, 1'b1, 1'b1), accept_edge);
      cycles(11);
      send(make_header(awake_qps[s], in_order_psn(awake_qps[s]), 1'b1, 1'b1, 1'b1));
      drain("latency");
      note($sformatf("slice %0d: %0d cycles asleep, %0d awake (placement %0d, ACK %0d, completion %0d)", s,
                     qp_latency_worst[asleep_qps[s]], qp_latency_worst[awake_qps[s]],
                     latency_worst_stream[DMA], latency_worst_stream[ACK], latency_worst_stream[CPL]));
      if (qp_latency_worst[asleep_qps[s]] > worst_asleep)
        worst_asleep = qp_latency_worst[asleep_qps[s]];
      if (qp_latency_worst[awake_qps[s]] > worst_awake)
        worst_awake = qp_latency_worst[awake_qps[s]];
      if (delivered_total[CPL] != 2 * (s + 1))
        fail($sformatf("latency run: %0d completions after slice %0d", delivered_total[CPL], s));
    end

    print_figure("latency_cycles", worst_asleep > worst_awake ? worst_asleep : worst_awake);
    print_figure("latency_asleep_cycles", worst_asleep);
    print_figure("latency_awake_cycles", worst_awake);
    if (worst_asleep > LATENCY_LIMIT || worst_awake > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles asleep, %0d awake, above %0d", worst_asleep, worst_awake, LATENCY_LIMIT));
  endtask

  task automatic run_same_qp();
    int        qps [$];
    int        q = qp_of(1, 33);
    bit [23:0] psn = 24'h7f_fff0;
    int        gap;
    int        worst = 0;
    int        least = 1000;
    watchdog_us = 100.0;
    start_up();
    setup(q, psn);
    track_qp = q;
    tracked_edges.delete();
    for (int i = 0; i < 48; i++)
      send(make_header(q, psn + 24'(i), i % 8 == 7, 1'b0, i % 8 == 0));
    drain("same QP");
    if (tracked_edges.size() != 48) begin
      fail($sformatf("%0d placements of 48 on QP %0d", tracked_edges.size(), q));
    end else begin
      // The first few placements still carry the fill of the pipeline.
      for (int i = 8; i < 48; i++) begin
        gap = int'(tracked_edges[i] - tracked_edges[i - 1]);
        if (gap > worst)
          worst = gap;
        if (gap < least)
          least = gap;
      end
      note($sformatf("placement spacing on one QP: %0d to %0d cycles", least, worst));
      print_figure("qp_gap_cycles", worst);
      if (worst > QP_GAP_LIMIT)
        fail($sformatf("same-QP placement spacing %0d cycles, above %0d", worst, QP_GAP_LIMIT));
    end
    track_qp = -1;

    // One slice alone at the full rate on eight QPs: a loop operation starts every second cycle
    for (int s = 0; s < 4; s++) begin
      qps.delete();
      for (int i = 0; i < 8; i++)
        qps.push_back(qp_of(s, 40 + i));
      setup_many(qps, 24'h12_0000);
      track_slice = s;
      tracked_edges.delete();
      for (int i = 0; i < 200; i++)
        send(make_header(qps[i % 8], 24'h12_0000 + 24'(i / 8), 1'b0, 1'b0, 1'b0));
      drain("one slice at the full rate");
      track_slice = -1;
      // The first placements still carry the fill of the queue and the loop.
      gap = tracked_edges.size() == 200 ? int'(tracked_edges[199] - tracked_edges[20]) : 0;
      note($sformatf("slice %0d alone: 180 placements in %0d cycles", s, gap));
      if (tracked_edges.size() != 200)
        fail($sformatf("%0d placements of 200 from slice %0d", tracked_edges.size(), s));
      else if (gap > 2 * 179 + 4)
        fail($sformatf("slice %0d took %0d cycles for 180 placements, more than one every second cycle", s, gap));
    end
  endtask

  // SLEEP_STATUS read in every ring cycle. With closed set, every read must show the four slice gates
  // and the merge gate closed. Otherwise each of the five must be seen open in some read before the
  // ring cycles run out, and the watch ends there. The status crosses to the ring clock through two
  // flops, so an opening shorter than a ring cycle is seen only when a ring edge falls inside it.
  task automatic gate_watch(logic [4:0] closed, int ring_cycles, string what);
    int          ids [$];
    int          id;
    int          judged = 0;
    logic [4:0]  seen_open = '0;
    logic [4:0]  status;
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      if (closed == 5'h00 && seen_open == 5'h1f)
        break;
      ids.push_back(ring.post(ring.request(1'b0, HOP_TOP, REG_SLEEP_STATUS, 32'd0)));
      ring.wait_steps(1);
      while (ids.size() > 0 && ring.done[ids[0]]) begin
        id = ids.pop_front();
        status = ring.reply[id][4:0];
        if (ring.lost[id])
          fail($sformatf("SLEEP_STATUS read lost in the %s watch", what));
        else if (closed == 5'h1f && status !== 5'h1f)
          fail($sformatf("a gate open in the %s watch: SLEEP_STATUS %h sampled at %0.3f ns", what, status,
                         ring.sample_time[id]));
        else
          seen_open |= ~status;
        judged++;
        ring.forget(id);
      end
    end
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      ring.forget(ids[i]);
    end
    if (closed == 5'h00 && seen_open !== 5'h1f)
      fail($sformatf("gates %b never seen open in the %s watch", ~seen_open, what));
    note($sformatf("%s watch: %0d SLEEP_STATUS reads judged", what, judged));
  endtask

  task automatic run_idle();
    int          qps [$];
    bit          asleep;
    logic [31:0] status;
    realtime     idle_start;
    watchdog_us = 100.0;
    start_up();
    pick_qps(2, 20, qps);
    setup_many(qps, 24'h00_5000);
    traffic(qps, 50, 400);
    drain("idle traffic");

    wait_all_asleep(3000, asleep);
    if (!asleep)
      fail("slices and merge not asleep after the traffic");
    for (int s = 0; s < 4; s++)
      ring.read_expect(HOP_SLICE0 + s, REG_SLICE_STATUS, 32'h3, 32'h3, "SLICE_STATUS asleep and swept");

    idle_start = $realtime;
    cycles(4000);
    print_figure("idle_start_ns", idle_start);
    print_figure("idle_end_ns", $realtime);
    ring.read_expect(HOP_TOP, REG_SLEEP_STATUS, 32'h1f, 32'h1f, "SLEEP_STATUS after the idle stretch");

    // The power window above carries no ring traffic, so the gates are watched over a second stretch.
    gate_watch(5'h1f, 1000, "idle");

    // Wake every slice
    clear_latency();
    foreach (qps[i])
      if (i < 4)
        send(make_header(qps[i], in_order_psn(qps[i]), 1'b1, 1'b1, 1'b0));
    gate_watch(5'h00, 200, "wake");
    drain("wake after idle");
    note($sformatf("wake after the idle stretch: worst latency %0d cycles", latency_worst));
  endtask

  task automatic run_backpressure();
    int          qps [$];
    bit          asleep;
    logic [31:0] status;
    string       slice_order;
    int          seen [4];
    watchdog_us = 300.0;
    start_up();
    pick_qps(16, 40, qps);
    setup_many(qps, 24'h00_0010);
    gen_qps = qps;
    gen_rate = 100;
    gen_in_order = 85;
    gen_enable = 1'b1;

    // One output at a time, then random, then all in spells
    for (int phase = 0; phase < 5; phase++) begin
      all_ready();
      for (int p = 0; p < STREAMS; p++) begin
        spell_low_max[p] = 200;
        spell_high_max[p] = 80;
      end
      if (phase < 3) begin
        ready_mode[phase] = READY_SPELLS;
      end else if (phase == 3) begin
        for (int p = 0; p < STREAMS; p++) begin
          ready_mode[p] = READY_RANDOM;
          ready_percent[p] = 50;
        end
      end else begin
        for (int p = 0; p < STREAMS; p++)
          ready_mode[p] = READY_SPELLS;
      end
      cycles(1500);
      note($sformatf("back-pressure phase %0d: %0d headers accepted so far", phase, accepted_total));
    end
    gen_enable = 1'b0;
    all_ready();
    drain("back-pressure phases");

    // Traffic ends under a long hold of each output in turn, then of all three
    for (int p = 0; p <= STREAMS; p++) begin
      for (int o = 0; o < STREAMS; o++)
        ready_mode[o] = (o == p || p == STREAMS) ? READY_LOW : READY_HIGH;
      traffic(qps, 100, 120);
      wait_west_idle();
      cycles(600);
      ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, status);
      if (pending_total > 0 && status[4])
        fail($sformatf("merge branches gated with %0d results waiting", pending_total));
      note($sformatf("hold %0d: %0d results waiting, SLEEP_STATUS %h", p, pending_total, status[4:0]));
      cycles(100);
      all_ready();
      drain($sformatf("hold of output %0d", p));
    end
    // Each output in turn holds the results of four slices, which then take turns at the pins
    for (int p = 0; p < STREAMS; p++) begin
      slice_order = "";
      foreach (seen[s])
        seen[s] = 0;
      ready_mode[p] = READY_LOW;
      for (int i = 0; i < 10; i++)
        for (int s = 0; s < 4; s++)
          send(make_header(qps[4 * i + s], in_order_psn(qps[4 * i + s]), 1'b1, 1'b1, 1'b0));
      wait_west_idle();
      cycles(300);
      turn_slices.delete();
      turn_stream = p;
      all_ready();
      drain($sformatf("turns at output %0d", p));
      turn_stream = -1;
      for (int i = 0; i < 16 && i < turn_slices.size(); i++) begin
        slice_order = {slice_order, $sformatf(" %0d", turn_slices[i])};
        seen[turn_slices[i]]++;
      end
      note($sformatf("%s results by slice after the hold:%s", stream_name[p], slice_order));
      foreach (seen[s])
        if (seen[s] < 2)
          fail($sformatf("%s results of slice %0d: %0d of the first 16 after a hold of four full slices",
                         stream_name[p], s, seen[s]));
    end

    wait_all_asleep(3000, asleep);
    if (!asleep)
      fail("not asleep after the back-pressure run");
  endtask

  // The fixed window cases, with the slice of each case turned by the given step
  task automatic window_cases(int turn);
    int        qa = qp_of(turn % 4, 3 + 10 * turn);
    int        qb = qp_of((turn + 1) % 4, 3 + 10 * turn);
    int        qc = qp_of((turn + 2) % 4, 3 + 10 * turn);
    int        qd = qp_of((turn + 3) % 4, 3 + 10 * turn);
    int        qe = qp_of(turn % 4, 5 + 10 * turn);
    int        qf = qp_of((turn + 1) % 4, 5 + 10 * turn);
    int        qg = qp_of((turn + 2) % 4, 5 + 10 * turn);
    bit [23:0] sa = 24'hff_fffa;
    bit [23:0] sb = 24'h12_3456;
    bit [23:0] sc = 24'h00_0010;
    bit [23:0] sd = 24'h40_0000;
    bit [23:0] se = 24'hff_ff00;
    bit [23:0] sf = 24'h7f_ffff;
    bit [23:0] sg = 24'hff_ff80;
    int        sack_offsets [] = '{2, 3, 5, 7, 8, 9, 11, 13, 20, 1, 0, 4, 6, 10, 12, 14, 15, 16, 17, 18, 19, 21};
    setup(qa, sa);
    setup(qb, sb);
    setup(qc, sc);
    setup(qd, sd);
    setup(qe, se);
    setup(qf, sf);
    setup(qg, sg);

    // PSN wrap, in order
    for (int i = 0; i < 12; i++)
      send(make_header(qa, sa + 24'(i), (sa + 24'(i)) == 24'hff_ffff || i == 11, i % 3 == 0, i == 0));

    // Window edges from the start, then after the point moved
    send(make_header(qb, sb + 24'(WINDOW - 1), 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'(WINDOW), 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'h7f_ffff, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'h80_0000, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb - 24'd1, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'(WINDOW - 1), 1'b0, 1'b0, 1'b0));
    send(with_junk(make_header(qb, sb, 1'b0, 1'b1, 1'b1)));
    send(make_header(qb, sb + 24'd1, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'(WINDOW), 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'(WINDOW + 1), 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'(WINDOW + 2), 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'd1, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'd2 + 24'h7f_ffff, 1'b0, 1'b0, 1'b0));
    send(make_header(qb, sb + 24'd2 + 24'h80_0000, 1'b0, 1'b0, 1'b0));

    // More than four SACK runs, then filled in
    foreach (sack_offsets[i])
      send(make_header(qc, sc + 24'(sack_offsets[i]), i == 8, i % 2 == 0, 1'b0));

    // Four pending message ends completed by one in-order header
    for (int d = 1; d <= 4; d++)
      send(make_header(qd, sd + 24'(d), 1'b1, 1'b0, 1'b1));
    send(make_header(qd, sd, 1'b1, 1'b0, 1'b1));

    // A fifth out-of-order end is refused, then taken once a record is free
    for (int d = 2; d <= 8; d += 2)
      send(make_header(qe, se + 24'(d), 1'b1, 1'b0, 1'b1));
    send(make_header(qe, se + 24'd10, 1'b1, 1'b0, 1'b1));
    send(make_header(qe, se, 1'b0, 1'b0, 1'b1));
    send(make_header(qe, se + 24'd1, 1'b0, 1'b0, 1'b0));
    send(make_header(qe, se + 24'd10, 1'b1, 1'b0, 1'b1));
    for (int d = 3; d <= 9; d += 2)
      send(make_header(qe, se + 24'(d), 1'b0, 1'b0, 1'b0));

    // A message of three packets whose end arrives first
    send(make_header(qf, sf + 24'd2, 1'b1, 1'b0, 1'b0));
    send(make_header(qf, sf + 24'd1, 1'b0, 1'b0, 1'b0));
    send(make_header(qf, sf, 1'b0, 1'b1, 1'b1));

    // The whole window received out of order, then the point moves by WINDOW
    for (int d = WINDOW - 1; d >= 1; d--)
      send(make_header(qg, sg + 24'(d), d == WINDOW - 1, 1'b0, 1'b0));
    send(make_header(qg, sg, 1'b0, 1'b1, 1'b1));
    send(make_header(qg, sg + 24'(WINDOW), 1'b1, 1'b1, 1'b1));

    // Invalid QPs
    send(make_header(qp_of((turn + 3) % 4, 511 - turn), 24'd0, 1'b1, 1'b1, 1'b1));
    send(with_junk(make_header(qp_of((turn + 1) % 4, 250 - turn), 24'h00_1234, 1'b0, 1'b0, 1'b0)));
    drain("window");
  endtask

  // A few short runs near the top of the window, then every missing PSN in order, so the same runs are
  // reported at every offset as the point walks up to them
  function automatic void walk_pattern(int q, bit [23:0] start, ref logic [127:0] headers [$]);
    bit [WINDOW-1:0] pattern = '0;
    int              position = $urandom_range(WINDOW - 60, WINDOW - 30);
    int              runs = $urandom_range(4, 6);
    int              ends = 0;
    bit              last;
    int              order [$];
    for (int r = 0; r < runs && position < WINDOW; r++) begin
      for (int i = $urandom_range(1, 3); i > 0 && position < WINDOW; i--) begin
        pattern[position] = 1'b1;
        position++;
      end
      position += $urandom_range(1, 4);
    end
    for (int d = 1; d < WINDOW; d++)
      if (pattern[d])
        order.push_back(d);
    order.shuffle();
    foreach (order[i]) begin
      // at most four message ends wait above the point, so none is refused
      last = ends < RECORDS && $urandom_range(0, 2) == 0;
      ends += int'(last);
      headers.push_back(make_header(q, start + 24'(order[i]), last, $urandom_range(0, 1), 1'b0));
    end
    for (int d = 0; d < WINDOW; d++)
      if (!pattern[d])
        headers.push_back(make_header(q, start + 24'(d), $urandom_range(0, 7) == 0, $urandom_range(0, 3) == 0, 1'b0));
  endfunction

  // Rounds of up to four message ends at random distances, sent with the rest of each round in random
  // order, so records are taken, counted down and completed in every combination
  function automatic void record_rounds(int q, bit [23:0] start, int rounds, ref logic [127:0] headers [$]);
    bit [23:0] base = start;
    int        size;
    int        ends;
    int        order [$];
    bit        last [64];
    for (int r = 0; r < rounds; r++) begin
      size = $urandom_range(6, 40);
      ends = $urandom_range(1, RECORDS);
      order.delete();
      for (int d = 0; d < size; d++) begin
        order.push_back(d);
        last[d] = 1'b0;
      end
      order.shuffle();
      // ends on the out-of-order PSNs only, so none is refused
      foreach (order[i])
        if (order[i] != 0 && ends > 0) begin
          last[order[i]] = 1'b1;
          ends--;
        end
      order.shuffle();
      foreach (order[i])
        headers.push_back(make_header(q, base + 24'(order[i]), order[i] == 0 ? $urandom_range(0, 1) : last[order[i]],
                                      $urandom_range(0, 3) == 0, 1'b0));
      base += 24'(size);
    end

    // Two long rounds whose ends arrive first and in increasing distance, so the newest end sits in record
    // 1, 2 or 3 with a count above 128 when the in-order PSN completes them all at once
    for (int r = 0; r < 2; r++) begin
      size = $urandom_range(180, 250);
      ends = r == 0 ? 2 : $urandom_range(3, RECORDS);
      order.delete();
      for (int e = 0; e < ends; e++) begin
        order.push_back(e == ends - 1 ? $urandom_range(140, size - 1) : $urandom_range(1 + 40 * e, 40 * e + 39));
        headers.push_back(make_header(q, base + 24'(order[e]), 1'b1, $urandom_range(0, 1), 1'b0));
      end
      for (int d = 1; d < size; d++)
        if (!(d inside {order}))
          headers.push_back(make_header(q, base + 24'(d), 1'b0, 1'b0, 1'b0));
      headers.push_back(make_header(q, base, $urandom_range(0, 1), 1'b1, 1'b1));
      base += 24'(size);
    end
  endfunction

  // Every position of the first clear bit: PSNs 1 to q-1 out of order, then the in-order one, which moves
  // the point by exactly q. Each QP takes the positions of its own residue.
  function automatic void first_zero_sweep(int q, bit [23:0] start, int residue, int step,
                                           ref logic [127:0] headers [$]);
    bit [23:0] base = start;
    for (int hole = residue; hole < WINDOW; hole += step) begin
      if (hole == 0)
        continue;
      for (int d = hole - 1; d >= 1; d--)
        headers.push_back(make_header(q, base + 24'(d), 1'b0, 1'b0, 1'b0));
      headers.push_back(make_header(q, base, 1'b1, 1'b0, 1'b0));
      base += 24'(hole);
    end
  endfunction

  // Sends the lists of several QPs side by side
  task automatic send_side_by_side(logic [127:0] headers [$], int first [$], int count [$]);
    int longest = 0;
    foreach (count[i])
      if (count[i] > longest)
        longest = count[i];
    for (int j = 0; j < longest; j++)
      foreach (count[i])
        if (j < count[i])
          send(headers[first[i] + j]);
  endtask

  task automatic run_window();
    int           walk_qps [$];
    logic [127:0] walk_headers [$];
    int           walk_first [$];
    int           walk_count [$];
    watchdog_us = 600.0;
    start_up();

    // Every case on every slice
    for (int turn = 0; turn < 4; turn++)
      window_cases(turn);

    // Run patterns walked down to the point, two QPs per slice side by side
    pick_qps(2, 60, walk_qps);
    setup_many(walk_qps, 24'hff_ff40);
    foreach (walk_qps[i]) begin
      walk_first.push_back(walk_headers.size());
      walk_pattern(walk_qps[i], 24'hff_ff40, walk_headers);
      walk_count.push_back(walk_headers.size() - walk_first[i]);
    end
    send_side_by_side(walk_headers, walk_first, walk_count);
    drain("run patterns");

    // Message records, four QPs per slice
    pick_qps(4, 70, walk_qps);
    setup_many(walk_qps, 24'hff_fff0);
    walk_headers.delete();
    walk_first.delete();
    walk_count.delete();
    foreach (walk_qps[i]) begin
      walk_first.push_back(walk_headers.size());
      record_rounds(walk_qps[i], 24'hff_fff0, 12, walk_headers);
      walk_count.push_back(walk_headers.size() - walk_first[i]);
    end
    send_side_by_side(walk_headers, walk_first, walk_count);
    drain("message records");

    // First clear bit at every position of slice 0 and at every eighth of the others, which keeps the run
    // short, four QPs per slice
    pick_qps(4, 80, walk_qps);
    setup_many(walk_qps, 24'h00_0000);
    walk_headers.delete();
    walk_first.delete();
    walk_count.delete();
    foreach (walk_qps[i]) begin
      walk_first.push_back(walk_headers.size());
      if (i % 4 == 0)
        first_zero_sweep(walk_qps[i], 24'h00_0000, i / 4, 4, walk_headers);
      else
        first_zero_sweep(walk_qps[i], 24'h00_0000, 8 * (i / 4) + i % 4, 32, walk_headers);
      walk_count.push_back(walk_headers.size() - walk_first[i]);
    end
    send_side_by_side(walk_headers, walk_first, walk_count);
    drain("first clear bit");

    if (model.max_ranges_seen != 4)
      fail($sformatf("window run reached %0d SACK ranges, not 4", model.max_ranges_seen));
    if (model.max_completion_count != 5)
      fail($sformatf("window run reached a completion count of %0d, not 5", model.max_completion_count));
    if (model.class_count[model.CLASS_REFUSED] != 4)
      fail($sformatf("window run refused %0d headers, not 4", model.class_count[model.CLASS_REFUSED]));
    for (int c = 0; c < model.CLASSES; c++)
      if (model.class_count[c] == 0)
        fail($sformatf("window run has no header of class %s", model.class_name(c)));
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] scratch [6];
    int          ids [$];
    logic [31:0] expected_data [$];
    bit          asleep;
    int          busy_steps;
    bit          dropped;
    int          saturated [$];
    int          q;
    longint      start_edge;
    real         busy_core;
    int          first_q;
    int          second_q;
    watchdog_us = 200.0;
    start_up();

    // Setups into sleeping slices, each with its first header in the next cycle
    cycles(300);
    ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, data);
    if (data[3:0] != 4'hf)
      fail($sformatf("slices not asleep 300 cycles after reset: SLEEP_STATUS %h", data));
    for (int s = 0; s < 4; s++) begin
      q = qp_of(s, 100);
      wait_slice_asleep(s, 2000, asleep);
      if (!asleep)
        fail($sformatf("slice %0d not asleep before its setup", s));
      setup(q, 24'h00_0200 + 24'(s));
      send(make_header(q, 24'h00_0200 + 24'(s), 1'b1, 1'b1, 1'b1));
      drain("setup into a sleeping slice");
    end

    // Identity and scratch of every node
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_ID, '1, ID_BASE + (hop == 0 ? 0 : hop == 1 ? 1 : 2), "ID");
    for (int hop = 0; hop < 6; hop++) begin
      scratch[hop] = {8'ha5, 8'(hop), 16'($urandom)};
      ring.write_checked(hop, REG_SCRATCH, scratch[hop]);
    end
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_SCRATCH, '1, scratch[hop], "SCRATCH");
    for (int hop = 0; hop < 6; hop++) begin
      ring.write_checked(hop, REG_ID, 32'hffff_ffff);
      ring.read_expect(hop, REG_ID, '1, ID_BASE + (hop == 0 ? 0 : hop == 1 ? 1 : 2), "ID after a write");
    end

    // Status registers
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS");
    ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, data);
    ring.read_expect(HOP_HUB, REG_SETUP_STATUS, 32'h3, 32'h0, "SETUP_STATUS");
    for (int s = 0; s < 4; s++)
      ring.read_expect(HOP_SLICE0 + s, REG_SLICE_STATUS, 32'h1, 32'h1, "SLICE_STATUS sweep done");
    ring.read_expect(HOP_HUB, REG_SETUP_CMD, 32'h7ff, 32'(qp_of(3, 100)), "SETUP_CMD");
    ring.write_checked(HOP_HUB, REG_SETUP_PSN, 32'h00ab_cdef);
    ring.read_expect(HOP_HUB, REG_SETUP_PSN, 32'h00ff_ffff, 32'h00ab_cdef, "SETUP_PSN");
    setup_psn_written = 24'hab_cdef;

    // Unmapped addresses, those of other nodes among them
    for (int hop = 0; hop < 6; hop++) begin
      ring.read_expect(hop, 10'h3ff, '1, 32'd0, "unmapped read");
      ring.read_expect(hop, 10'h100, '1, 32'd0, "unmapped read");
      ring.write_checked(hop, 10'h3fe, 32'hdead_beef);
      ring.read_expect(hop, 10'h3fe, '1, 32'd0, "unmapped after a write");
      if (hop != HOP_TOP) begin
        ring.read_expect(hop, REG_PLL_STATUS, '1, 32'd0, "top register at another node");
        ring.read_expect(hop, REG_SLEEP_STATUS, '1, 32'd0, "top register at another node");
      end
      if (hop != HOP_HUB) begin
        ring.read_expect(hop, REG_SETUP_PSN, '1, 32'd0, "hub register at another node");
        ring.read_expect(hop, REG_SETUP_STATUS, '1, 32'd0, "hub register at another node");
      end
      if (hop < HOP_SLICE0)
        ring.read_expect(hop, REG_SLICE_STATUS, '1, 32'd0, "slice register at another node");
    end
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_SCRATCH, '1, scratch[hop], "SCRATCH after the unmapped writes");

    // Beyond the last node, an idle frame with data and a response frame: all pass through
    ids.push_back(ring.post(ring.request(1'b0, 6, REG_ID, 32'h1111_2222)));
    ids.push_back(ring.post(ring.request(1'b1, 7, REG_SCRATCH, 32'h3333_4444)));
    ids.push_back(ring.post({1'b0, 47'h1234_5678_9abc}));
    ids.push_back(ring.post({2'b11, 46'h0bad_cafe_f00d}));
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      ring.forget(ids[i]);
    end
    ids.delete();
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_SCRATCH, '1, scratch[hop], "SCRATCH after a frame beyond the last node");

    // Back-to-back frames: each read follows the write to its node in the next cycle
    for (int i = 0; i < 36; i++) begin
      int hop = i % 6;
      if (i % 2 == 0) begin
        scratch[hop] = $urandom;
        void'(ring.post(ring.request(1'b1, hop, REG_SCRATCH, scratch[hop])));
        ids.push_back(ring.post(ring.request(1'b0, hop, REG_SCRATCH, 32'd0)));
        expected_data.push_back(scratch[hop]);
      end else begin
        ids.push_back(ring.post(ring.request(1'b0, hop, REG_ID, 32'd0)));
        expected_data.push_back(ID_BASE + (hop == 0 ? 0 : hop == 1 ? 1 : 2));
      end
    end
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      if (ring.lost[ids[i]] || ring.reply[ids[i]][31:0] !== expected_data[i])
        fail($sformatf("back-to-back read %0d returned %h, expected %h", i, ring.reply[ids[i]][31:0], expected_data[i]));
      ring.forget(ids[i]);
    end
    ids.delete();

    // Setup against headers on the same QP: the setup takes the place of the ready-low edge
    q = qp_of(1, 200);
    setup(q, 24'h00_0300);
    gen_qps = '{q};
    gen_in_order = 100;
    gen_rate = 50;
    gen_enable = 1'b1;
    cycles(6);
    post_setup(q, 24'h40_0300, 1'b1);
    wait_setup_idle(busy_steps, dropped);
    cycles(6);
    gen_enable = 1'b0;
    wait_west_idle();
    sharp_armed = 1'b0;
    note($sformatf("setup between headers: %0d ready-low edges, setup at cycle %0d, busy %0d ring cycles",
                   sharp_low_edges, sharp_edge, busy_steps));
    if (sharp_low_edges == 0)
      fail("no hdr_ready low edge for a setup between headers");
    if (sharp_low_edges > 1)
      note("more than one ready-low edge during the setup: the first was taken as the setup's place");
    drain("setup between headers");

    // A setup behind a saturated slice
    saturated.delete();
    for (int i = 0; i < 4; i++)
      saturated.push_back(qp_of(2, 300 + i));
    setup_many(saturated, 24'h00_0500);
    gen_qps = saturated;
    gen_in_order = 100;
    gen_rate = 100;
    gen_enable = 1'b1;
    cycles(300);
    q = qp_of(2, 304);
    start_edge = edge_count;
    post_setup(q, 24'h00_0600);
    wait_setup_idle(busy_steps, dropped);
    busy_core = real'(busy_steps) * RING_PERIOD / core_period;
    send(make_header(q, 24'h00_0600, 1'b1, 1'b1, 1'b1));
    clear_latency();
    cycles(300);
    gen_enable = 1'b0;
    drain("setup behind a saturated slice");
    note($sformatf("setup behind a saturated slice: busy %0d ring cycles (%0.0f core cycles), its QP's first header took %0d cycles",
                   busy_steps, busy_core, qp_latency_worst[q]));
    if (busy_core > 128.0)
      fail($sformatf("setup behind a saturated slice busy for %0.0f core cycles", busy_core));

    // A setup for each queue while that queue is full behind its stalled slice
    for (int s = 0; s < 4; s++) begin
      saturated.delete();
      for (int i = 0; i < 4; i++)
        saturated.push_back(qp_of(s, 320 + i));
      setup_many(saturated, 24'h00_0d00);
      for (int p = 0; p < STREAMS; p++)
        ready_mode[p] = READY_LOW;
      gen_qps = saturated;
      gen_in_order = 100;
      gen_rate = 100;
      gen_enable = 1'b1;
      cycles(200);
      q = qp_of(s, 330);
      post_setup(q, 24'h00_0e00);
      cycles(100);
      gen_enable = 1'b0;
      all_ready();
      wait_setup_idle(busy_steps, dropped);
      send(make_header(q, 24'h00_0e00, 1'b1, 1'b1, 1'b1));
      drain("setup into a full queue");
    end

    // A second setup while the first is busy is dropped
    first_q = qp_of(3, 400);
    second_q = qp_of(3, 401);
    write_setup_psn(24'h00_0700);
    post_setup(first_q, 24'h00_0700);
    void'(ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(second_q))));
    wait_setup_idle(busy_steps, dropped);
    if (!dropped)
      fail("a setup written while another was busy did not set SETUP_STATUS.dropped");
    ring.read_expect(HOP_HUB, REG_SETUP_STATUS, 32'h3, 32'h2, "SETUP_STATUS dropped");
    ring.read_expect(HOP_HUB, REG_SETUP_CMD, 32'h7ff, 32'(second_q), "SETUP_CMD after a dropped setup");
    ring.write_checked(HOP_HUB, REG_SETUP_STATUS, 32'd0);
    ring.read_expect(HOP_HUB, REG_SETUP_STATUS, 32'h3, 32'h0, "SETUP_STATUS after clearing");
    send(make_header(first_q, 24'h00_0700, 1'b1, 1'b1, 1'b1));
    send(make_header(second_q, 24'h00_0700, 1'b1, 1'b1, 1'b1));
    drain("dropped setup");

    // Setup of a QP in use drops its pending message ends
    q = qp_of(0, 402);
    setup(q, 24'h00_0800);
    send(make_header(q, 24'h00_0802, 1'b1, 1'b0, 1'b0));
    send(make_header(q, 24'h00_0804, 1'b1, 1'b0, 1'b0));
    send(make_header(q, 24'h00_0800, 1'b0, 1'b0, 1'b1));
    drain("QP in use");
    setup(q, 24'h00_0900);
    send(make_header(q, 24'h00_0801, 1'b0, 1'b0, 1'b0));
    send(make_header(q, 24'h00_0902, 1'b0, 1'b0, 1'b0));
    send(make_header(q, 24'h00_0900, 1'b0, 1'b0, 1'b1));
    send(make_header(q, 24'h00_0901, 1'b1, 1'b1, 1'b0));
    drain("QP set up again");
  endtask

  // One header to a sleeping slice, with SLEEP_STATUS read in every ring cycle until the slice sleeps
  // again. The slice hands its last result to the top at most TOP_LATENCY_BUDGET cycles before that
  // result leaves the pins, so its gate cannot close within SLEEP_IDLE_CYCLES less that budget after it.
  // A read shows a state from the three ring cycles before the frame is sampled up to the top node's
  // edge one cycle after, so only reads whose whole window lies in that stretch are judged.
  task automatic sleep_entry_check(int slice, int q);
    int          ids [$];
    int          id;
    bit          asleep;
    bit          gated = 1'b0;
    longint      start = ring.step;
    longint      accept_edge;
    realtime     accept_time;
    realtime     read_time [$];
    bit          read_gated [$];
    realtime     first_gated = -1.0;
    realtime     window_start;
    realtime     window_end;
    int          judged = 0;
    wait_all_asleep(3000, asleep);
    if (!asleep)
      fail($sformatf("slices not asleep before the sleep entry check of slice %0d", slice));
    send_and_wait(make_header(q, in_order_psn(q), 1'b0, 1'b1, 1'b0), accept_edge);
    accept_time = $realtime;
    while (!gated || pending_total > 0) begin
      ids.push_back(ring.post(ring.request(1'b0, HOP_TOP, REG_SLEEP_STATUS, 32'd0)));
      ring.wait_steps(1);
      while (ids.size() > 0 && ring.done[ids[0]]) begin
        id = ids.pop_front();
        if (!ring.lost[id]) begin
          read_time.push_back(ring.sample_time[id]);
          read_gated.push_back(ring.reply[id][slice]);
          if (pending_total == 0 && ring.reply[id][slice] && ring.sample_time[id] > last_result_time)
            gated = 1'b1;
        end
        ring.forget(id);
      end
      if (ring.step - start > 2000) begin
        fail($sformatf("slice %0d did not sleep again after one header", slice));
        break;
      end
    end
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      ring.forget(ids[i]);
    end

    window_start = accept_time + 2.0 * core_period + 3.0 * RING_PERIOD;
    window_end = last_result_time + real'(SLEEP_IDLE_CYCLES - TOP_LATENCY_BUDGET) * core_period;
    foreach (read_time[i]) begin
      if (read_gated[i] && read_time[i] > last_result_time && first_gated < 0.0)
        first_gated = read_time[i];
      if (read_time[i] >= window_start && read_time[i] + RING_PERIOD < window_end) begin
        judged++;
        if (read_gated[i])
          fail($sformatf("slice %0d gated in a read sampled %0.1f core cycles after its last result, before %0d idle cycles",
                         slice, (read_time[i] - last_result_time) / core_period, SLEEP_IDLE_CYCLES));
      end
    end
    if (judged == 0)
      fail($sformatf("sleep entry check of slice %0d judged no read", slice));
    note($sformatf("slice %0d: gated in the read sampled %0.1f core cycles after its last result, %0d reads judged",
                   slice, (first_gated - last_result_time) / core_period, judged));
  endtask

  task automatic run_sleep();
    int          offsets [] = '{0, 1, 2, 3, 40, 97, 150, 201, 240, 250, 253, 254, 255, 256, 257, 258, 262, 300};
    longint      sweep_start;
    int          q;
    int          qps [$];
    int          busy_steps;
    bit          dropped;
    bit          asleep;
    int          worst = 0;
    logic [31:0] status;
    watchdog_us = 200.0;
    start_up();

    // Headers and a setup while the slices sweep
    sweep_start = edge_count;
    foreach (offsets[i]) begin
      while (edge_count < sweep_start + offsets[i])
        cycles(1);
      send(make_header(qp_of(i % 4, 10 + i), 24'(i), 1'b1, 1'b1, 1'b0));
      if (i == 4)
        post_setup(qp_of(1, 50), 24'h00_0a00);
    end
    wait_setup_idle(busy_steps, dropped);
    send(make_header(qp_of(1, 50), 24'h00_0a00, 1'b1, 1'b1, 1'b1));
    drain("sweep");
    for (int s = 0; s < 4; s++)
      ring.read_expect(HOP_SLICE0 + s, REG_SLICE_STATUS, 32'h1, 32'h1, "SLICE_STATUS sweep done");

    // A header at each cycle of the sleep handshake
    pick_qps(1, 60, qps);
    setup_many(qps, 24'h00_0b00);
    for (int s = 0; s < 4; s++) begin
      for (int gap = 4; gap <= 34; gap++) begin
        clear_latency();
        send(make_header(qps[s], in_order_psn(qps[s]), 1'b1, 1'b1, 1'b0));
        drain_quick();
        if (latency_worst > worst)
          worst = latency_worst;
        cycles(gap);
      end
    end
    drain("sleep handshake");
    note($sformatf("worst latency over the sleep handshake: %0d cycles", worst));
    if (worst > LATENCY_LIMIT)
      fail($sformatf("a header meeting a sleep handshake took %0d cycles", worst));

    // Status while asleep and after a wake
    wait_all_asleep(3000, asleep);
    if (!asleep)
      fail("not asleep after the handshake sweep");
    for (int s = 0; s < 4; s++)
      ring.read_expect(HOP_SLICE0 + s, REG_SLICE_STATUS, 32'h3, 32'h3, "SLICE_STATUS asleep");
    send(make_header(qps[2], in_order_psn(qps[2]), 1'b1, 1'b1, 1'b0));
    drain_quick();
    ring.read_checked(HOP_TOP, REG_SLEEP_STATUS, status);
    note($sformatf("SLEEP_STATUS just after a header to slice 2: %h", status[4:0]));
    wait_all_asleep(3000, asleep);
    if (!asleep)
      fail("not asleep again after one header");

    // Sleep entry at the slowest core clock, where a ring cycle is short against the idle count
    pll_apply(1, qps, 24'h00_0c00);
    for (int s = 0; s < 4; s++)
      sleep_entry_check(s, qps[s]);
  endtask

  task automatic run_reset_core();
    int          qps [$];
    int          q;
    int          ids [$];
    bit          seen_busy;
    realtime     clear_time;
    real         gap;
    string       outcome;
    longint      accept_edge;
    logic [31:0] data;
    int          busy_steps;
    bit          dropped;
    int          full_before;
    watchdog_us = 400.0;
    start_up();
    pick_qps(4, 30, qps);
    setup_many(qps, 24'h00_1000);
    for (int hop = 0; hop < 6; hop++)
      ring.write_checked(hop, REG_SCRATCH, 32'h5a5a_0000 + hop);

    // A long core reset in mid-traffic: the ring and the PLL carry on
    gen_qps = qps;
    gen_rate = 100;
    gen_in_order = 85;
    gen_enable = 1'b1;
    cycles(200);
    fork
      core_reset_pulse(300);
      begin
        cycles(20);
        for (int hop = 0; hop < 6; hop++)
          ring.read_expect(hop, REG_SCRATCH, '1, 32'h5a5a_0000 + hop, "SCRATCH during a core reset");
        ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS during a core reset");
        ring.write_checked(HOP_TOP, REG_SCRATCH, 32'h0123_4567);
        ring.read_expect(HOP_TOP, REG_SCRATCH, '1, 32'h0123_4567, "SCRATCH written during a core reset");
      end
    join
    wait_core_ready();
    cycles(100);

    // The shortest reset, with a header waiting in the first cycle after it
    gen_enable = 1'b0;
    wait_west_idle();
    setup_many(qps, 24'h00_1100);
    gen_enable = 1'b1;
    cycles(100);
    core_reset_pulse(8);
    wait_core_ready();
    note($sformatf("hdr_ready back %0d cycles after the reset ended", ready_return_edge - last_core_end_edge));
    cycles(50);
    gen_enable = 1'b0;
    drain("after the shortest reset");

    // Headers for one slice while it sweeps, more than its queue and output stage hold
    for (int s = 0; s < 4; s++) begin
      full_before = hub_full_seen[s];
      core_reset_pulse(8);
      wait_core_ready();
      for (int i = 0; i < HUB_HOLD + 12; i++)
        send(make_header(qp_of(s, 100 + i), 24'(i), 1'b0, 1'b1, 1'b0));
      drain("a full queue during the sweep");
      if (hub_full_seen[s] == full_before)
        fail($sformatf("no fall of hdr_ready judged with %0d headers held for slice %0d", HUB_HOLD, s));
    end

    // The reset in each cycle of a header's way through
    for (int k = 0; k < 27; k++) begin
      q = qp_of(k % 4, 450 + k);
      setup(q, 24'h00_2000 + 24'(k));
      send_and_wait(make_header(q, 24'h00_2000 + 24'(k), 1'b1, 1'b1, 1'b1), accept_edge);
      while (edge_count < accept_edge + k)
        cycles(1);
      core_reset_pulse(8);
      wait_core_ready();
      drain($sformatf("reset %0d cycles after a header", k));
      send(make_header(q, 24'h00_2000 + 24'(k), 1'b1, 1'b1, 1'b1));
      drain("header on a QP cleared by reset");
    end

    // The reset while a setup is busy: the QP is valid afterwards
    for (int k = 0; k < 6; k++) begin
      q = qp_of(k % 4, 480 + k);
      write_setup_psn(24'h00_3000);
      void'(ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(q))));
      ring.wait_steps(k);
      core_reset_pulse(8, 1'b0, 1'b0);
      wait_core_ready();
      apply_setup(q, 24'h00_3000);
      wait_setup_idle(busy_steps, dropped);
      send(make_header(q, 24'h00_3000, 1'b1, 1'b1, 1'b1));
      drain("setup across a core reset");
    end

    // The reset swept over the end of a setup's busy flag. A setup whose flag is still set RERUN_MARGIN ring
    // cycles after the reset takes effect leaves a valid QP, and one whose flag cleared before it does not.
    for (int k = 0; k < 24; k++) begin
      q = qp_of(k % 4, 200 + k);
      write_setup_psn(24'h00_3300);
      ids.delete();
      void'(ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(q))));
      for (int i = 0; i < 48; i++)
        ids.push_back(ring.post(ring.request(1'b0, HOP_HUB, REG_SETUP_STATUS, 32'd0)));
      ring.wait_steps(8 + k);
      core_reset_pulse(8, 1'b0, 1'b0);
      wait_core_ready();
      seen_busy = 1'b0;
      clear_time = -1.0;
      foreach (ids[i]) begin
        ring.wait_done(ids[i]);
        if (!ring.lost[ids[i]]) begin
          if (ring.reply[ids[i]][0])
            seen_busy = 1'b1;
          else if (seen_busy && clear_time < 0.0)
            clear_time = ring.sample_time[ids[i]] + RING_PERIOD;
        end
        ring.forget(ids[i]);
      end
      wait_setup_idle(busy_steps, dropped);
      // The status is read at the hub one ring cycle after ring_in samples the frame.
      gap = clear_time < 0.0 ? -1.0 : (reset_effect_time - clear_time) / RING_PERIOD;
      if (clear_time < 0.0 || gap <= -real'(RERUN_MARGIN)) begin
        apply_setup(q, 24'h00_3300);
        outcome = "valid";
      end else if (gap <= 0.0) begin
        post_setup(q, 24'h00_3300);
        wait_setup_idle(busy_steps, dropped);
        outcome = "either, set up again";
      end else begin
        outcome = "invalid";
      end
      note($sformatf("setup busy flag cleared %0.1f ring cycles before the core reset: QP %0s", gap, outcome));
      send(make_header(q, 24'h00_3300, 1'b1, 1'b1, 1'b1));
      drain("setup ending around a core reset");
    end

    setup_reset_cases();

    // Test mode: the core runs on the reference clock, and a reset pulse acts one edge after the pin
    switch_test_mode(1'b1);
    check_core_period(1, "test mode");
    cycles(20);
    core_reset_pulse(8);
    wait_core_ready();
    note($sformatf("test mode: hdr_ready back %0d cycles after the reset ended", ready_return_edge - last_core_end_edge));
    for (int hop = 0; hop < 6; hop++)
      ring.write_checked(hop, REG_SCRATCH, 32'h3c3c_0000 + hop);
    ring.reset_edges = 1;
    ids.delete();
    for (int i = 0; i < 40; i++)
      ids.push_back(ring.post(ring.request(1'b0, i % 6, REG_SCRATCH, 32'd0)));
    ring.wait_steps(10);
    ring_reset_pulse(8);
    check_reset_reads(ids, 32'h3c3c_0000);
    ring.reset_edges = 3;
    switch_test_mode(1'b0);
    check_core_period(PLL_DEFAULT_MULT, "after test mode");
    q = qp_of(2, 499);
    setup(q, 24'h00_3100);
    send(make_header(q, 24'h00_3100, 1'b1, 1'b1, 1'b1));
    drain("after test mode");
  endtask

  // One QP setup against a core reset. The first setup's SETUP_CMD is frame 0 and SETUP_PSN for the second
  // is frame 1. Frame second_frame carries the second SETUP_CMD and every other frame reads SETUP_STATUS, so
  // busy is read in every ring cycle but those three. The reset pin falls half a core cycle after the first
  // core edge that follows ring step reset_frame (counted from frame 0's step), reset_delay core cycles
  // later still, so that with no delay the reset takes effect within the next ring cycle. A frame driven at
  // ring step s is taken by the hub at step s + 3.
  task automatic setup_meets_reset(int first_q, logic [23:0] first_psn, int second_q, logic [23:0] second_psn,
                                   int reset_frame, int reset_delay, int second_frame, bit promised, string what);
    localparam int FRAMES = 52;
    int          ids [FRAMES];
    longint      first_step;
    realtime     arrival;
    realtime     state_time;
    realtime     clear_time = -1.0;
    real         offset;
    real         margin;
    bit          busy;
    bit          seen_busy = 1'b0;
    bit          seen_clear = 1'b0;
    bit          rerun = 1'b0;
    bit          dip = 1'b0;
    bit          dropped;
    bit          lost;
    int          busy_steps;
    logic [31:0] status;
    string       trace = "";

    // Frames and reset
    write_setup_psn(first_psn);
    for (int i = 0; i < FRAMES; i++) begin
      if (i == 0)
        ids[i] = ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(first_q)));
      else if (i == 1)
        ids[i] = ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_PSN, {8'd0, second_psn}));
      else if (i == second_frame)
        ids[i] = ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(second_q)));
      else
        ids[i] = ring.post(ring.request(1'b0, HOP_HUB, REG_SETUP_STATUS, 32'd0));
    end
    setup_psn_written = second_psn;
    first_step = ring.step + 1;
    ring.wait_steps(int'(first_step + reset_frame - ring.step));
    repeat (reset_delay)
      @(posedge core_clk_out);
    core_reset_pulse(8, 1'b0, 1'b0);
    wait_core_ready();

    // Busy trace, by the ring cycle whose state each read returns
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      lost = ring.lost[ids[i]];
      if (i == 0)
        arrival = ring.sample_time[ids[i]] + 2.0 * RING_PERIOD;
      if (lost && (i <= 1 || i == second_frame))
        fail($sformatf("%s: setup frame %0d lost", what, i));
      if (i == 1) begin
        trace = {trace, "p"};
      end else if (i == 0 || i == second_frame) begin
        trace = {trace, "w"};
      end else if (lost) begin
        trace = {trace, "-"};
      end else begin
        busy = ring.reply[ids[i]][0];
        status = ring.reply[ids[i]][31:0];
        state_time = ring.sample_time[ids[i]] + RING_PERIOD;
        trace = {trace, busy ? "1" : "0"};
        if (i < second_frame || status[1]) begin
          if (busy && seen_clear)
            dip = 1'b1;
          if (busy)
            seen_busy = 1'b1;
          if (!busy && seen_busy && !seen_clear) begin
            seen_clear = 1'b1;
            clear_time = state_time;
          end
          if (busy && state_time >= reset_effect_time + 3.0 * RING_PERIOD)
            rerun = 1'b1;
        end
      end
      ring.forget(ids[i]);
    end
    wait_setup_idle(busy_steps, dropped);
    ring.read_checked(HOP_HUB, REG_SETUP_STATUS, status);
    dropped = status[1];
    ring.write_checked(HOP_HUB, REG_SETUP_STATUS, 32'd0);

    offset = (reset_effect_time - arrival) / RING_PERIOD;
    margin = clear_time < 0.0 ? 0.0 : (clear_time - reset_effect_time) / RING_PERIOD;
    note($sformatf("%s: reset %0.2f ring cycles after the setup reached the hub, busy %s, %0s, second setup %0s",
                   what, offset, trace, rerun ? "run again" : (clear_time < 0.0 ? "not run again"
                   : $sformatf("not run again, busy cleared %0.2f cycles after the reset", margin)),
                   dropped ? "dropped" : "accepted"));

    // Judgement: busy never dips, and a setup that met the reset early enough runs again
    if (dip)
      fail($sformatf("%s: SETUP_STATUS.busy cleared and rose again for one setup (%s)", what, trace));
    if (promised && !rerun)
      fail($sformatf("%s: the setup busy at the core reset was not carried out after it", what));
    if (!rerun && clear_time >= 0.0 && margin > real'(RERUN_MARGIN))
      fail($sformatf("%s: busy cleared %0.2f ring cycles after the core reset and the setup did not run again",
                     what, margin));
    // At the bench's core clock an idle hub acknowledges within the setup's first ring cycle and busy clears
    // 15 ring cycles after the setup reaches the hub, so this also holds the rerun window to its length.
    if (!rerun && offset < real'(RERUN_REACH))
      fail($sformatf("%s: a core reset %0.2f ring cycles after the setup reached an idle hub did not run it again",
                     what, offset));

    // Results: the first QP valid when its setup ran again, the second valid unless it was dropped
    if (rerun || promised)
      apply_setup(first_q, first_psn);
    if (!dropped)
      apply_setup(second_q, second_psn);
    send(make_header(first_q, first_psn, 1'b1, 1'b1, 1'b1));
    send(make_header(second_q, second_psn, 1'b1, 1'b1, 1'b1));
    drain(what);
  endtask

  // Second setups where the first could be displaced, then the reset swept in core-cycle steps from before
  // the first setup reaches the hub to past the end of its busy flag
  task automatic setup_reset_cases();
    int step = 0;
    setup_meets_reset(qp_of(0, 380), 24'h00_a100, qp_of(1, 381), 24'h00_b100, 7, 0, 7, 1'b1, "busy dip");
    setup_meets_reset(qp_of(2, 382), 24'h00_a200, qp_of(3, 383), 24'h00_b200, 12, 0, 11, 1'b1,
                      "reset after busy");
    for (int frame = 2; frame < 22; frame++)
      for (int delay = 0; delay < 4; delay++) begin
        setup_meets_reset(qp_of(step % 4, 384), 24'h00_c000 + 24'(step * 16), qp_of((step + 1) % 4, 385),
                          24'h00_d000 + 24'(step * 16), frame, delay, frame + 4, 1'b0,
                          $sformatf("sweep %0d", step));
        step++;
      end
  endtask

  task automatic run_reset_setup();
    watchdog_us = 300.0;
    start_up();
    setup_reset_cases();
  endtask

  // Reads of every node's SCRATCH around a ring reset: the written value before it, zero after it, and an
  // answer to the frame sampled at the edge at which the reset ends
  task automatic check_reset_reads(int ids [$], logic [31:0] base);
    logic [31:0] data;
    bit          served_first = 1'b0;
    foreach (ids[i]) begin
      ring.wait_done(ids[i]);
      if (!ring.lost[ids[i]]) begin
        data = ring.reply[ids[i]][31:0];
        if (ring.sample_step[ids[i]] == ring.reset_end_step)
          served_first = 1'b1;
        if (ring.sample_step[ids[i]] >= ring.reset_end_step && data !== 32'd0)
          fail($sformatf("SCRATCH of hop %0d reads %h after the ring reset", i % 6, data));
        if (ring.sample_step[ids[i]] < ring.reset_effect_step && data !== base + 32'(i % 6))
          fail($sformatf("SCRATCH of hop %0d reads %h before the ring reset", i % 6, data));
      end
      ring.forget(ids[i]);
    end
    if (!served_first)
      fail("the frame at the edge the ring reset ended was not answered");
  endtask

  task automatic run_reset_ring();
    int          qps [$];
    int          q;
    int          ids [$];
    longint      resets_before;
    longint      ready_low_before;
    int          busy_steps;
    bit          dropped;
    watchdog_us = 300.0;
    start_up();
    pick_qps(4, 70, qps);
    setup_many(qps, 24'h00_4000);
    for (int hop = 0; hop < 6; hop++)
      ring.write_checked(hop, REG_SCRATCH, 32'hc3c3_0000 + hop);

    // Ring reset alone in mid-traffic, with a frame in every ring cycle around it
    gen_qps = qps;
    gen_rate = 40;
    gen_in_order = 85;
    gen_enable = 1'b1;
    cycles(100);
    resets_before = core_resets;
    ready_low_count = 0;
    count_ready_low = 1'b1;
    for (int i = 0; i < 40; i++)
      ids.push_back(ring.post(ring.request(1'b0, i % 6, REG_SCRATCH, 32'd0)));
    ring.wait_steps(10);
    ring_reset_pulse(8);
    check_reset_reads(ids, 32'hc3c3_0000);
    ids.delete();
    cycles(100);
    count_ready_low = 1'b0;
    if (core_resets != resets_before)
      fail("a ring reset reset the core");
    if (ready_low_count > 0)
      fail($sformatf("hdr_ready low for %0d cycles around a ring reset with light traffic", ready_low_count));
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS after a ring reset");
    ring.read_expect(HOP_HUB, REG_SETUP_STATUS, 32'h3, 32'h0, "SETUP_STATUS after a ring reset");
    ring.read_expect(HOP_HUB, REG_SETUP_PSN, 32'h00ff_ffff, 32'h00_4000, "SETUP_PSN kept over a ring reset");
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_SCRATCH, '1, 32'd0, "SCRATCH after a ring reset");

    // The ring reset in each cycle of a setup's way through
    for (int k = 0; k < 14; k++) begin
      q = qp_of(k % 4, 490 + k);
      write_setup_psn(24'h00_5000 + 24'(k));
      void'(ring.post(ring.request(1'b1, HOP_HUB, REG_SETUP_CMD, 32'(q))));
      ring.wait_steps(k);
      ring_reset_pulse(8);
      ring.wait_steps(12);
      wait_setup_idle(busy_steps, dropped);
      cycles(40);
      // Software repeats the setup, and the PSN register kept its value.
      post_setup(q, 24'h00_5000 + 24'(k));
      wait_setup_idle(busy_steps, dropped);
      send(make_header(q, 24'h00_5000 + 24'(k), 1'b1, 1'b1, 1'b1));
      cycles(30);
    end
    gen_enable = 1'b0;
    drain("ring resets");
    if (core_resets != resets_before)
      fail("a ring reset reset the core");
  endtask


  always @(posedge core_clk_out) begin
    #(SAMPLE_DELAY * 2);
    if (count_ready_low && !seen_hdr_ready)
      ready_low_count++;
  end

  task automatic run_reset_pll();
    int          qps [$];
    longint      lock_rise;
    longint      good_rise;
    logic [31:0] status;
    int          old_multiplier;
    int          new_multiplier;
    int          result_multiplier;
    watchdog_us = 400.0;
    start_up();
    pick_qps(4, 80, qps);
    setup_many(qps, 24'h00_6000);
    gen_qps = qps;
    gen_rate = 20;
    gen_in_order = 85;
    gen_enable = 1'b1;
    cycles(100);

    // New multiplier and back, with traffic
    pll_apply(8, qps, 24'h00_6100);
    ring.read_expect(HOP_TOP, REG_PLL_APPLY, 32'hf, 32'h8, "PLL_APPLY");
    cycles(200);
    pll_apply(7, qps, 24'h00_6200);
    cycles(200);

    // Second apply while the first is busy
    watch_effect_edge = -1;
    check_clock_order = 1'b1;
    core_watch = 1'b1;
    void'(ring.post(ring.request(1'b1, HOP_TOP, REG_PLL_APPLY, 32'h8)));
    void'(ring.post(ring.request(1'b1, HOP_TOP, REG_PLL_APPLY, 32'h9)));
    wait_pll(8, lock_rise, good_rise);
    wait_core_ready();
    ready_time_of_return = $realtime;
    check_lock_filter(lock_rise, good_rise, "apply of 8 with a second one dropped");
    check_core_period(8, "apply of 8 with a second one dropped");
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'hb8, "PLL_STATUS dropped");
    ring.read_expect(HOP_TOP, REG_PLL_APPLY, 32'hf, 32'h8, "PLL_APPLY holds the accepted apply");
    ring.write_checked(HOP_TOP, REG_PLL_STATUS, 32'd0);
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h38, "PLL_STATUS after clearing");
    setup_quiet(qps, 24'h00_6300);
    cycles(200);

    // PLL reset alone: the multiplier returns to 7 and the core recovers
    watch_effect_edge = -1;
    check_clock_order = 1'b0;
    core_watch = 1'b1;
    pll_reset_pulse(8);
    wait_pll(7, lock_rise, good_rise);
    wait_core_ready();
    ready_time_of_return = $realtime;
    if (watch_effect_edge < 0)
      fail("PLL reset: no core reset seen");
    check_lock_filter(lock_rise, good_rise, "PLL reset");
    check_core_period(7, "PLL reset");
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS after the PLL reset");
    ring.read_expect(HOP_TOP, REG_PLL_APPLY, 32'hf, 32'h8, "PLL_APPLY kept over the PLL reset");
    setup_quiet(qps, 24'h00_6400);
    cycles(300);
    gen_enable = 1'b0;
    drain("PLL runs");

    // A ring reset in each cycle of an apply's way through: it is carried out or not, and nothing else
    for (int k = 0; k < 16; k++) begin
      ring.read_checked(HOP_TOP, REG_PLL_STATUS, status);
      old_multiplier = int'(status[3:0]);
      new_multiplier = old_multiplier == 7 ? 8 : 7;
      watch_effect_edge = -1;
      check_clock_order = 1'b0;
      core_watch = 1'b1;
      void'(ring.post(ring.request(1'b1, HOP_TOP, REG_PLL_APPLY, 32'(new_multiplier))));
      ring.wait_steps(k);
      ring_reset_pulse(8);
      // Clock good is read through two synchronizers, so it shows an apply some cycles after it starts.
      ring.wait_steps(24);
      wait_pll_quiet(result_multiplier);
      if (result_multiplier != old_multiplier && result_multiplier != new_multiplier)
        fail($sformatf("apply of %0d across a ring reset left multiplier %0d (was %0d)", new_multiplier,
                       result_multiplier, old_multiplier));
      if (watch_effect_edge >= 0)
        wait_core_ready();
      core_watch = 1'b0;
      check_core_period(result_multiplier, $sformatf("apply of %0d across a ring reset", new_multiplier));
      note($sformatf("apply of %0d with a ring reset %0d cycles after the write: multiplier %0d, core reset %0s",
                     new_multiplier, k, result_multiplier, watch_effect_edge >= 0 ? "seen" : "not seen"));
    end
    ring.read_checked(HOP_TOP, REG_PLL_STATUS, status);
    if (int'(status[3:0]) != 7)
      pll_apply(7, qps, 24'h00_6500);
    setup_quiet(qps, 24'h00_6600);
    traffic(qps, 50, 300);
    drain("after the applies across ring resets");

    apply_reset_cases();
  endtask

  task automatic run_reset_all();
    int qps [$];
    watchdog_us = 200.0;
    start_up(8, 8, 8);
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS after power-up");
    ring.read_expect(HOP_HUB, REG_SETUP_STATUS, 32'h3, 32'h0, "SETUP_STATUS after power-up");
    for (int hop = 0; hop < 6; hop++)
      ring.read_expect(hop, REG_SCRATCH, '1, 32'd0, "SCRATCH after power-up");
    pick_qps(8, 90, qps);
    setup_many(qps, 24'h00_7000);
    for (int p = 0; p < STREAMS; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 70;
    end
    traffic(qps, 100, 800);
    all_ready();
    drain("traffic after power-up");

    // All three together again in mid-traffic
    gen_qps = qps;
    gen_rate = 100;
    gen_enable = 1'b1;
    cycles(100);
    all_resets_pulse();
    // The clock good flag falls after the core pin has risen, so the core may leave reset and enter it again.
    repeat (30)
      @(posedge ref_clk);
    wait_core_ready();
    core_watch = 1'b0;
    drain("all resets");
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS after all resets");
    setup_many(qps, 24'h00_7100);
    traffic(qps, 100, 600);
    drain("traffic after all resets");
  endtask

  // Apply of 5 with a reference reset at each point of its busy stretch

  // PLL_STATUS as read on every ring cycle of one apply, with the time at which the node read it
  realtime     status_time [$];
  logic [7:0]  status_value [$];
  realtime     pin_effect_time;
  realtime     pin_rise_time;

  // Writes PLL_APPLY and reads PLL_STATUS on every ring cycle until busy has cleared after the reset. The
  // reference reset pin falls the given time after ring_in takes the write, or not at all when negative,
  // and stays low for at least eight reference cycles.
  task automatic apply_across_reset(int multiplier, realtime offset, output realtime taken_time);
    int     ids [$];
    int     id;
    bit     settled = 1'b0;
    bit     seen_busy = 1'b0;
    longint start;
    status_time.delete();
    status_value.delete();
    pin_effect_time = -1.0;
    pin_rise_time = -1.0;
    ring.wait_steps(1);
    start = ring.step;
    // The frame goes out at the next ring edge and ring_in takes it at the one after.
    taken_time = $realtime - 0.1 + 2.0 * RING_PERIOD;
    void'(ring.post(ring.request(1'b1, HOP_TOP, REG_PLL_APPLY, 32'(multiplier))));
    fork
      begin
        if (offset >= 0.0) begin
          #(taken_time + offset - $realtime);
          pll_rst_n = 1'b0;
          repeat (3)
            @(posedge ref_clk);
          pin_effect_time = $realtime;
          repeat (6)
            @(posedge ref_clk);
          #(ref_period / 2.0);
          pll_rst_n = 1'b1;
          pin_rise_time = $realtime;
        end
      end
      begin
        while (!settled) begin
          ids.push_back(ring.post(ring.request(1'b0, HOP_TOP, REG_PLL_STATUS, 32'd0)));
          ring.wait_steps(1);
          while (ids.size() > 0 && ring.done[ids[0]]) begin
            id = ids.pop_front();
            if (ring.lost[id]) begin
              fail("PLL_STATUS read lost");
            end else begin
              // The node reads the status one ring cycle after ring_in takes the frame.
              status_time.push_back(ring.sample_time[id] + RING_PERIOD);
              status_value.push_back(ring.reply[id][7:0]);
              if (ring.reply[id][6])
                seen_busy = 1'b1;
              else if (seen_busy && (offset < 0.0 || (pin_rise_time > 0.0 && ring.sample_time[id] > pin_rise_time)))
                settled = 1'b1;
            end
            ring.forget(id);
          end
          if (ring.step - start > 2000) begin
            fail($sformatf("apply of %0d with a reference reset %0.1f ns after it: busy did not clear", multiplier, offset));
            settled = 1'b1;
          end
        end
        // Some more reads, which must not find busy again
        repeat (16) begin
          ids.push_back(ring.post(ring.request(1'b0, HOP_TOP, REG_PLL_STATUS, 32'd0)));
          ring.wait_steps(1);
        end
        foreach (ids[i]) begin
          ring.wait_done(ids[i]);
          if (!ring.lost[ids[i]]) begin
            status_time.push_back(ring.sample_time[ids[i]] + RING_PERIOD);
            status_value.push_back(ring.reply[ids[i]][7:0]);
          end
          ring.forget(ids[i]);
        end
      end
    join
  endtask

  // Back to the default multiplier by a reference reset
  task automatic restore_default();
    int multiplier;
    watch_effect_edge = -1;
    core_watch = 1'b1;
    pll_reset_pulse(8);
    wait_pll_quiet(multiplier);
    wait_core_ready();
    core_watch = 1'b0;
    if (multiplier != PLL_DEFAULT_MULT)
      fail($sformatf("reference reset left multiplier %0d", multiplier));
  endtask

  task automatic apply_reset_cases();
    localparam int TARGET = 5;
    localparam realtime FALL_STEP = 2.3;
    realtime taken_time;
    realtime busy_length;
    realtime offset;
    realtime clear_time;
    realtime effect;
    int      falls;
    int      result_multiplier;
    int      cleared_multiplier;
    bit      busy_at_effect;
    bit      cleared;
    bit      either;
    int      expected;
    logic [7:0] status;
    ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS after power-up");

    // Busy stretch of an apply without a reset, as a reference for the sweep
    watch_effect_edge = -1;
    check_clock_order = 1'b0;
    core_watch = 1'b1;
    apply_across_reset(TARGET, -1.0, taken_time);
    busy_length = -1.0;
    foreach (status_value[i])
      if (busy_length < 0.0 && i > 0 && !status_value[i][6] && status_value[i - 1][6])
        busy_length = status_time[i] - taken_time;
    wait_pll_quiet(result_multiplier);
    if (result_multiplier != TARGET)
      fail($sformatf("apply of %0d without a reset left multiplier %0d", TARGET, result_multiplier));
    wait_core_ready();
    core_watch = 1'b0;
    check_core_period(TARGET, "apply without a reset");
    note($sformatf("apply of %0d: busy for %0.1f ns (%0.1f ring cycles) after ring_in took the write", TARGET,
                   busy_length, busy_length / RING_PERIOD));
    restore_default();

    // The sweep runs from the write to two ring cycles past the end of a busy stretch without a reset.
    falls = int'((busy_length + 2.0 * RING_PERIOD) / FALL_STEP) + 1;
    for (int k = 0; k < falls; k++) begin
      offset = real'(k) * FALL_STEP;
      ring.read_expect(HOP_TOP, REG_PLL_STATUS, 32'hff, 32'h37, "PLL_STATUS before the apply");
      watch_effect_edge = -1;
      check_clock_order = 1'b0;
      core_watch = 1'b1;
      apply_across_reset(TARGET, offset, taken_time);

      // Busy as read when the reset took effect, and the first read after the apply with busy clear
      busy_at_effect = 1'b0;
      cleared = 1'b0;
      clear_time = -1.0;
      cleared_multiplier = -1;
      foreach (status_value[i]) begin
        status = status_value[i];
        if (status[7])
          fail($sformatf("reference reset %0.1f ns after the apply: PLL_STATUS.dropped set", offset));
        if (status_time[i] - RING_PERIOD < pin_effect_time && status_time[i] >= pin_effect_time)
          busy_at_effect = status[6];
        if (!status[6] && i > 0 && status_value[i - 1][6] && !cleared) begin
          cleared = 1'b1;
          clear_time = status_time[i];
          cleared_multiplier = int'(status[3:0]);
        end else if (status[6] && cleared) begin
          fail($sformatf("reference reset %0.1f ns after the apply: busy set again after it cleared", offset));
        end
      end
      wait_pll_quiet(result_multiplier);
      wait_core_ready();
      core_watch = 1'b0;
      if (watch_effect_edge < 0)
        fail($sformatf("reference reset %0.1f ns after the apply: no core reset seen", offset));
      check_core_period(result_multiplier, $sformatf("apply with a reference reset %0.1f ns after it", offset));

      // A reset in effect while busy reads 1 repeats the apply, unless it falls in the last two ring cycles
      // of busy. The acknowledge may then have fallen before the reset, which restores the default after
      // the apply. Busy clears three ring cycles after the acknowledge falls, and the reset is seen two
      // after it takes effect, so the read after it clears is at most three ring cycles after the reset.
      effect = pin_effect_time - taken_time;
      either = busy_at_effect && cleared && clear_time - pin_effect_time < 3.0 * RING_PERIOD;
      expected = busy_at_effect ? TARGET : PLL_DEFAULT_MULT;
      if (!either && result_multiplier != expected)
        fail($sformatf("reference reset %0.1f ns after the apply, in effect at %0.1f ns with busy %0d: multiplier %0d, expected %0d",
                       offset, effect, busy_at_effect, result_multiplier, expected));
      if (either && result_multiplier != TARGET && result_multiplier != PLL_DEFAULT_MULT)
        fail($sformatf("reference reset %0.1f ns after the apply: multiplier %0d", offset, result_multiplier));
      if (busy_at_effect && !either && (clear_time < pin_rise_time || cleared_multiplier != TARGET))
        fail($sformatf("reference reset %0.1f ns after the apply: busy cleared at %0.1f ns with multiplier %0d, the reset ending at %0.1f ns",
                       offset, clear_time - taken_time, cleared_multiplier, pin_rise_time - taken_time));
      note($sformatf("reference reset %0.1f ns after the apply: in effect at %0.1f ns, busy %0d, busy cleared at %0.1f ns with multiplier %0d, final multiplier %0d%0s",
                     offset, effect, busy_at_effect, clear_time - taken_time, cleared_multiplier, result_multiplier,
                     either ? " (either)" : ""));

      if (result_multiplier != PLL_DEFAULT_MULT)
        restore_default();
    end
    ring.read_expect(HOP_TOP, REG_PLL_APPLY, 32'hf, 32'(TARGET), "PLL_APPLY after the sweep");
  endtask

  task automatic run_reset_apply();
    watchdog_us = 400.0;
    start_up();
    apply_reset_cases();
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "same_qp": run_same_qp();
      "idle": run_idle();
      "backpressure": run_backpressure();
      "window": run_window();
      "ring": run_ring();
      "sleep": run_sleep();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_pll": run_reset_pll();
      "reset_all": run_reset_all();
      "reset_setup": run_reset_setup();
      "reset_apply": run_reset_apply();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    realtime limit;
    #1;
    limit = watchdog_us * 1000.0;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // A partition's run passes its core clock period; the reference then runs seven times slower.
    if ($value$plusargs("period_ns=%f", given_period))
      ref_period = given_period < 2.0 ? given_period * 7.0 : given_period;
    if ($value$plusargs("seed=%d", seed))
      ;
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));
    core_period = ref_period / 7.0;
    note($sformatf("run %s, reference period %0.3f ns, seed %0d", test_name, ref_period, seed));
    run_selected();
    finish_bench();
  end

endmodule
