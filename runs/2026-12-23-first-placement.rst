First placement of every level
==============================

Run 3 of ``runs.csv`` took a clean clone of commit 9d1e7da through ``make test``: synthesis, placement
of the hub and the slice, their abstracts and timing views, and placement of the top with the four
slices, the hub and the PLL as blocks. All three levels meet 952 ps at SS after placement, with scan
flops, clock gates, 5% derates and 30 ps of uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - Worst setup slack
     - Trial global route
   * - rxv_hub
     - 260.01 x 34.02
     - 31.2%
     - +67.6 ps
     - overflow 104, tightest edge 101%
   * - rxv_slice
     - 190.30 x 95.58
     - 63.2%
     - +101.9 ps
     - no overflow, none at the macro channels
   * - rxv_top
     - 442.58 x 276.75
     - 71.3% (blocks included)
     - +88.1 ps
     - overflow 693 tracks on 614 edges, in the north and south strips

Outlines
--------

The synthesized levels are far smaller than the plan's estimate: 17,334 cells in a slice (estimate
55,000) and 4,886 in the hub (30,000). The window already stands at 256, its largest accepted value, so
the slice's size stays. At 62% the slice is 190.30 x 95.58 um, and the die, kept at 1.6:1 with 12 um
channels, is 442.58 x 276.75 um.

The hub was first placed at 62%, about 137 x 34 um. The slice-to-hub wires of the trial top then ran
long horizontal stretches in the 3 um channels and overflowed, because slices 0 and 1 are identical and
their header pins lie above the hub only if it spans from one slice's logic region to the other's, at
least 247 um. The hub is therefore 260 x 34 um at 31%. The channel between the slice columns was first
6 um, where the ring, scan and reset wires overflowed by about 14,000 tracks. At 12 um the overflow
fell to 432, and the hub, slice and sleep-control paths that had missed by up to 470 ps in the
narrower channels beside the hub met once those channels had rows for buffers.

Worst paths
-----------

* Hub: ``u_input.queue_busy[1]`` to the ``queue_busy[1]`` port. Its 250 ps register-to-pin budget is the
  tightest in the hub, since the register sits in the input stage at the west end and the pin faces the
  PLL at the east end.
* Slice: ``u_loop.e4_bitmap`` into the SACK extraction, and in an earlier run ``u_loop.e2_bitmap[192]``
  to ``u_loop.e3_advance[5]``, a 12-gate chain in the find-first-zero.
* Top: the raw ``rst_n`` through one gate to the partitions' reset pins, and ``u_sleep.merge_sleep``, the
  OR of every capture, merge and output valid across the die in one cycle.

What was not checked
--------------------

Hold before the clock tree means little and was not judged. The shift mode was not timed in the flow
(the early sign-off reads its constraints). The top's strips, 13.8 um high, carry the capture and merge
logic and show the remaining overflow, which routing must clear. No clock tree, routing, IR drop or
sign-off timing has run.

.. code-block:: text

   signoff run signoff/rxv_top.toml --early build/rxv_top/layout/placed.def
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 120 s
   PASS  exceptions   2 of 2 items passed, 107 s
   PASS  sdc          21 of 21 items passed, 108 s
