// Sleep control and root clock gate enables, on the free core clock.
// Each slice has an idle counter that runs while its queue and its three result valids are low; after
// SLEEP_IDLE_CYCLES idle cycles sleep_req rises, and any queue_busy clears it at the next edge. A slice's
// root gate closes only while sleep_req and sleep_ack are high and its queue is empty. The merge gate and
// queue_sleep follow once every slice gate is closed, no queue is busy and the top's result path is empty.

module rxv_top_sleep
  import rxv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] queue_busy,
  input  logic [SLICES-1:0] result_valid,
  input  logic [SLICES-1:0] sleep_ack,
  input  logic              merge_busy,
  output logic [SLICES-1:0] sleep_req,
  output logic [SLICES-1:0] slice_clock_enable,
  output logic              merge_clock_enable,
  output logic              queue_sleep,
  output logic [SLICES:0]   gate_state
);

  localparam int COUNT_BITS = $clog2(SLEEP_IDLE_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(SLEEP_IDLE_CYCLES - 1);

  logic [SLICES-1:0]     idle;
  logic [COUNT_BITS-1:0] idle_count [SLICES];
  logic [SLICES-1:0]     slice_closed;
  logic                  merge_closed;
  logic                  merge_sleep;

  // Idle counters
  assign idle = ~queue_busy & ~result_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n || !idle[k]) begin
        idle_count[k] <= '0;
      end else if (idle_count[k] != COUNT_LAST) begin
        idle_count[k] <= idle_count[k] + 1'b1;
      end
    end
  end

  // Sleep requests
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        sleep_req[k] <= 1'b0;
      end else begin
        sleep_req[k] <= idle[k] & (idle_count[k] == COUNT_LAST);
      end
    end
  end

  // Root gate enables; a rise of queue_busy opens a gate for the next edge.
  assign slice_closed = sleep_req & sleep_ack & ~queue_busy;
  assign slice_clock_enable = ~slice_closed | {SLICES{~rst_n}};

  assign merge_closed = merge_sleep & ~(|queue_busy);
  assign merge_clock_enable = ~merge_closed | ~rst_n;

  // Merge branch sleep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_sleep <= 1'b0;
    end else begin
      merge_sleep <= (&(sleep_req & sleep_ack)) & ~(|queue_busy) & ~merge_busy;
    end
  end

  assign queue_sleep = merge_sleep;

  // Gate states for SLEEP_STATUS
  always_ff @(posedge clk) begin
    gate_state <= {~merge_clock_enable, ~slice_clock_enable};
  end

endmodule
