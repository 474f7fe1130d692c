Scan shift and reset simulation of the netlists
===============================================

The two gate-level checks of ``tools/sim.mk`` were run at commit 493a94a on the netlists then in
``build/``. The scan shift ran on the stitched netlists (``make scan-sim SCAN_STAGE=stitch``), since no
routed netlist existed yet. The reset check ran on the synthesized netlists (``make reset-sim``), which
it takes until ``final.v`` exists. Every level passed both, and the nine kept cases of
``make check-sim-cases`` behaved as listed below.

In the scan run every chain is shifted in test mode with 128 cycles more than its longest chain, and
each ``scan_out`` is compared with its ``scan_in`` stream, delayed and inverted once a flop. At the top
the hub and four slices run inside the top's netlist, so their 56 chains pass the top's ports and
buffers on the way.

.. list-table:: Scan shift, stitched netlists
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Longest chain
     - Clock gates, all opened by test_mode
     - Result
   * - rxv_slice
     - 13
     - 4,783
     - 392
     - 28
     - every latency equal to the chain report
   * - rxv_hub
     - 4
     - 1,315
     - 386
     - 1
     - every latency equal to the chain report
   * - rxv_top
     - 74 (18 own)
     - 26,869
     - 392
     - 8 own, with the hub's 1 and the slice's 28
     - every latency equal to the chain report

The reset run starts every register unknown, holds the resets low for 16 cycles of the slowest reset
clock and checks the control outputs at every falling edge of the sample clock from the eighth cycle
on. The slice and hub then idle for 600 and 400 core cycles. The top idles for 1,500 cycles of
``core_clk_out``, which covers the PLL lock, the 64 reference cycles to clock good and the slices'
sweep. ``hdr_ready`` is high at the end of every run, so each reset did finish.

.. list-table:: Reset from unknown, synthesized netlists
   :header-rows: 1

   * - Level
     - Control outputs checked
     - Unknown samples
   * - rxv_slice
     - ``hdr_ready``, three result valids, ``sleep_ack``, ``ring_out[47]``
     - 0
   * - rxv_hub
     - ``hdr_ready``, four slice valids, ``queue_busy``, ``ring_out[47]``
     - 0
   * - rxv_top
     - ``hdr_ready``, three result valids, ``core_clk_out``, ``ring_out[47]``
     - 0

Data outputs were checked only while their valid was high, which never happened in the idle runs.
``scan_out`` was not checked in the reset runs, because after stitching it is the last flop of a chain,
which no reset clears. The reset table of ``doc/interface.rst`` still calls it low in the functional
mode.

.. list-table:: Kept cases
   :header-rows: 1

   * - Case
     - Input
     - Outcome
   * - ``scan_small``
     - two chains on two clocks, one behind a clock gate
     - PASS
   * - ``scan_skip``
     - a flop left out of chain 1
     - FAIL, ``scan_out[1] latency 3, report 4``
   * - ``scan_gate_closed``
     - the clock gate's test enable tied low
     - FAIL, no latency fits chain 0, and the gate opens on ``1'b0``
   * - ``scan_bad_pin``
     - a flop pin that the cell lacks
     - FAIL, the simulator exited with status 1
   * - ``scan_unparsed``
     - a chain report with a word for a position
     - FAIL, unparsed line
   * - ``scan_missing``
     - no netlist
     - FAIL, missing netlist
   * - ``scan_time_out``
     - a time-out of 1 ms
     - FAIL, time-out
   * - ``reset_small``
     - a synchronizer, a held valid with its data and a ready
     - PASS
   * - ``reset_stuck_valid``
     - the held valid without the registered reset
     - FAIL, ``out_valid is x``

The scan shift was also run once on hub and slice netlists written from the clock-tree databases
(``cts.odb``), outside the make rules, to look for races between a flop and its successor in zero-delay
simulation behind a clock tree. All 17 chains shifted with their report's latency, and the reset check
passed on the same two netlists.

Routed netlists
---------------

Once the hub and the slice were routed (``final.v``), both checks were run again at commit 6e4811f.
``make scan-sim-rxv_slice scan-sim-rxv_hub`` and ``make reset-sim-rxv_slice reset-sim-rxv_hub`` passed
with the same figures as above. The top has no routed netlist yet. Its scan shift was run through
``tools/sim_check.sh`` on the top's stitched netlist with the routed hub and slice (74 chains, every
latency equal to the chain report), and ``make reset-sim-rxv_top`` took the synthesized top with the
routed hub and slice and passed. Neither top run covers the top's own clock tree or routing.
