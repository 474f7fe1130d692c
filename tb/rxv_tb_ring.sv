// Register ring driver and monitor

`timescale 1ns/1ps

module rxv_tb_ring
  import rxv_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [47:0] ring_out,
  output logic [47:0] ring_in
);

  localparam int NODES = 6;
  localparam int SLOTS = 16;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Step counter, one per ring edge
  longint step = 0;

  // Frames waiting to be driven
  logic [47:0] send_frame [$];
  int          send_id [$];
  int          next_id = 0;

  // Frames in flight, by the step at which they were driven
  logic [47:0] slot_frame [SLOTS];
  int          slot_id [SLOTS];

  // Outcome of each frame
  bit          done [int];
  bit          lost [int];
  logic [47:0] reply [int];
  longint      sample_step [int];
  realtime     sample_time [int];
  realtime     edge_time [SLOTS];

  // Reset window in steps: effect at the third edge after the pin falls, end at the third after it rises
  // (the first of each in test mode, where the synchronizers are bypassed)
  int     reset_edges = 3;
  bit     pin_seen_low = 1'b0;
  longint reset_effect_step = -1;
  longint reset_end_step = NEVER;
  longint fall_step = -1;
  int     resets_seen = 0;

  // Statistics
  longint frames_sent = 0;
  longint responses_checked = 0;

  initial begin
    ring_in = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_frame[i] = '0;
      slot_id[i] = -1;
    end
  end

  function automatic logic [47:0] request(bit write, int hop, logic [9:0] address, logic [31:0] data);
    logic [47:0] frame = '0;
    frame[RING_VALID] = 1'b1;
    frame[RING_RESPONSE] = 1'b0;
    frame[RING_WRITE] = write;
    frame[RING_HOP_LSB +: 3] = 3'(hop);
    frame[RING_ADDRESS_LSB +: 10] = address;
    frame[31:0] = data;
    return frame;
  endfunction

  // What ring_out carries eight steps after a frame is driven
  function automatic logic [47:0] expected_reply(logic [47:0] frame);
    logic [47:0] result = frame;
    int hop = int'(frame[RING_HOP_LSB +: 3]);
    if (frame[RING_VALID] && !frame[RING_RESPONSE]) begin
      if (hop < NODES) begin
        result[RING_RESPONSE] = 1'b1;
        result[RING_HOP_LSB +: 3] = 3'd0;
      end else begin
        result[RING_HOP_LSB +: 3] = 3'(hop - NODES);
      end
    end
    return result;
  endfunction

  function automatic int post(logic [47:0] frame);
    int id = next_id;
    next_id++;
    send_frame.push_back(frame);
    send_id.push_back(id);
    done[id] = 1'b0;
    lost[id] = 1'b0;
    return id;
  endfunction

  function automatic bit in_reset_zone(longint at_step);
    return reset_effect_step >= 0 && at_step >= reset_effect_step
           && (reset_end_step == NEVER || at_step < reset_end_step + RING_LATENCY - 1);
  endfunction

  function automatic string reset_note();
    if (reset_effect_step < 0)
      return "";
    return $sformatf(", last ring reset from cycle %0d to %0d", reset_effect_step, reset_end_step);
  endfunction

  // Pin watch
  always @(negedge ring_rst_n) begin
    fall_step = step;
  end

  always @(posedge ring_clk) begin
    #0.05;
    step++;
    edge_time[step % SLOTS] = $realtime - 0.05;
    reset_track();
    check_output();
    drive_next();
  end

  task automatic reset_track();
    if (ring_rst_n === 1'b0) begin
      if (!pin_seen_low) begin
        pin_seen_low = 1'b1;
        reset_effect_step = (fall_step < 0 ? 0 : fall_step) + reset_edges;
        reset_end_step = NEVER;
        resets_seen++;
      end
    end else if (pin_seen_low) begin
      pin_seen_low = 1'b0;
      // The pin rose between the previous edge and this one.
      reset_end_step = step + reset_edges - 1;
    end
  endtask

  task automatic check_output();
    int slot = int'((step - RING_LATENCY) % SLOTS);
    int id;
    logic [47:0] expected;
    longint driven_step = step - RING_LATENCY;

    if (step < RING_LATENCY)
      return;
    id = slot_id[slot];
    expected = expected_reply(slot_frame[slot]);

    // Reset zone: idle frames, and every frame sampled before the end edge is lost
    if (in_reset_zone(step)) begin
      if (step == reset_effect_step) begin
        if (ring_out[RING_VALID] !== 1'b0)
          rxv_tb.fail($sformatf("ring_out valid at the edge the ring reset takes effect: %h", ring_out));
      end else if (step > reset_effect_step && ring_out !== '0) begin
        rxv_tb.fail($sformatf("ring_out not idle during the ring reset: %h", ring_out));
      end
      if (id >= 0) begin
        lost[id] = 1'b1;
        done[id] = 1'b1;
      end
      return;
    end

    // Before the first reset has acted nothing is defined
    if (resets_seen == 0 || reset_effect_step < 0 || step < reset_effect_step) begin
      if (id >= 0) begin
        lost[id] = 1'b1;
        done[id] = 1'b1;
      end
      return;
    end

    if (id < 0) begin
      if (ring_out !== '0)
        rxv_tb.fail($sformatf("ring_out %h with no frame sent eight cycles before", ring_out));
      return;
    end

    reply[id] = ring_out;
    sample_step[id] = driven_step + 1;
    sample_time[id] = edge_time[(driven_step + 1) % SLOTS];
    done[id] = 1'b1;
    responses_checked++;
    if (expected[RING_VALID] && expected[RING_RESPONSE] && !slot_frame[slot][RING_RESPONSE] && !slot_frame[slot][RING_WRITE]) begin
      // A read: everything but the data is known here, the caller checks the data.
      if (ring_out[47:32] !== expected[47:32])
        rxv_tb.fail($sformatf("ring response %h to read %h, expected header %h (ring cycle %0d%s)", ring_out,
                              slot_frame[slot], expected[47:32], step, reset_note()));
    end else if (ring_out !== expected) begin
      rxv_tb.fail($sformatf("ring_out %h for frame %h, expected %h (ring cycle %0d%s)", ring_out, slot_frame[slot],
                            expected, step, reset_note()));
    end
  endtask

  task automatic drive_next();
    int slot = int'(step % SLOTS);
    if (send_frame.size() > 0) begin
      ring_in = send_frame.pop_front();
      slot_frame[slot] = ring_in;
      slot_id[slot] = send_id.pop_front();
      frames_sent++;
    end else begin
      ring_in = '0;
      slot_frame[slot] = '0;
      slot_id[slot] = -1;
    end
  endtask

  task automatic wait_done(int id);
    while (!done[id])
      @(posedge ring_clk);
    #0.1;
  endtask

  task automatic wait_steps(int count);
    repeat (count)
      @(posedge ring_clk);
    #0.1;
  endtask

  // Blocking accesses
  task automatic write(int hop, logic [9:0] address, logic [31:0] data, output bit was_lost);
    int id = post(request(1'b1, hop, address, data));
    wait_done(id);
    was_lost = lost[id];
    forget(id);
  endtask

  task automatic read(int hop, logic [9:0] address, output logic [31:0] data, output bit was_lost);
    int id = post(request(1'b0, hop, address, 32'd0));
    wait_done(id);
    was_lost = lost[id];
    data = was_lost ? 32'd0 : reply[id][31:0];
    forget(id);
  endtask

  // Accesses that must not meet a ring reset
  task automatic write_checked(int hop, logic [9:0] address, logic [31:0] data);
    bit was_lost;
    write(hop, address, data, was_lost);
    if (was_lost)
      rxv_tb.fail($sformatf("ring write hop %0d address %h lost", hop, address));
  endtask

  task automatic read_checked(int hop, logic [9:0] address, output logic [31:0] data);
    bit was_lost;
    read(hop, address, data, was_lost);
    if (was_lost)
      rxv_tb.fail($sformatf("ring read hop %0d address %h lost", hop, address));
  endtask

  task automatic read_expect(int hop, logic [9:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_checked(hop, address, data);
    if ((data & mask) !== (value & mask))
      rxv_tb.fail($sformatf("%s: hop %0d address %h read %h, expected %h under mask %h", what, hop, address, data, value, mask));
  endtask

  function automatic void forget(int id);
    done.delete(id);
    lost.delete(id);
    reply.delete(id);
    sample_step.delete(id);
    sample_time.delete(id);
  endfunction

endmodule
