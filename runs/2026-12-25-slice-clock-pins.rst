Top hold buffers: the slices' clock pins
========================================

Release 1.1 left 2,725 hold buffers in the routed top, and ``runs/2026-12-25-top-hold-classes.rst``
sorts them by path. Four in five (2,143) delayed slice results into the ``g_capture`` registers, and
1,746 of those came from slices 1 and 3. The clock tree meets each slice's clock pin with the slice
model's ``max_clock_tree_path`` (187 ps at FF), the latency of the slice's latest registers and SRAM
clock pins. The result registers that launch into the captures are among the slice's earliest, about
150 ps behind the pin (``min_clock_tree_path``). On top of that, the tree reaches slices 1 and 3,
the east column next to the root gates, about 25 ps sooner than slices 0 and 2. At the clock tree
stage of release 1.1 (placement estimate, clock wires on M5) the result registers of slices 1 and 3
clocked 25 to 30 ps before their captures at FF, and those of slices 0 and 2 within 5 ps of them.

Candidates
----------

We judged each candidate at the clock tree and the global route from the placed database of release
1.1, in scratch runs of ``flow/cts.tcl`` and ``flow/global_route.tcl`` on 4 threads. The unchanged
flow (E0) gave the same 2,725 buffers as the release build on 8 threads. E1 to E3 added a fixed
delay at SS in front of the pins, a variant of the step that was not kept, and E5 is the committed
rule. The last column is the
global route's own estimate after its repair, which puts the captures 29 to 36 ps further behind the
slices' pins than extraction (``runs/2026-12-24-hold.rst``).

.. list-table:: Hold buffers at the clock tree and the global route (4 threads, placed database of release 1.1)
   :header-rows: 1

   * - Run
     - Slice clock pins
     - Hold buffers, tree + global route
     - Setup at global route (ps)
     - Hold at global route, its estimate (ps)
     - Overflow
   * - E0
     - as in 1.1
     - 2,725 (943 + 1,782)
     - +24.2
     - -11.4
     - 7 tracks
   * - E1
     - every slice later at SS: 1 and 3 by 51 and 76 ps, 0 and 2 by 26 ps
     - 700 (502 + 198)
     - +31.0
     - -32.6
     - 4 tracks
   * - E2
     - slices 1 and 3 by 51 and 76 ps
     - 704 (501 + 203)
     - +17.2
     - -25.3
     - 7 tracks
   * - E3
     - slices 1 and 3 by 77 and 76 ps
     - 1,472 (471 + 1,001)
     - +3.9
     - -18.1
     - 2 tracks
   * - E5
     - the rule below: slices 1 and 3 by 51 ps at SS, two buffers each
     - 708 (505 + 203)
     - +10.9
     - -22.0
     - 7 tracks

Delaying slices 0 and 2 as well (E1) took away only 4 more buffers and spent 26 of the 31.4 and
34.9 ps of budget that their ``sleep_ack`` outputs kept in release 1.1. A third buffer at slice 1
(E3) clocked its result registers after their captures, and the repair at global routing added
1,001 buffers on other paths while setup fell to +3.9 ps.

Three other candidates were weighed and not run:

* The slice's own tree could clock its result registers later, at the latency that the top balances
  against. Their inputs come from the output buffers' store entries and from the loop through one
  multiplexer (``rxv_slice_fifo``), so the same shortage would reappear on those paths inside the
  slice, where every buffer counts four times, and the slice layout, its model and its sign-off would
  all move.
* The captures could take an earlier branch of the top's tree. Each capture feeds the pair merge
  through one multiplexer (``rxv_top_capture``, ``rxv_top_merge``), so the shortage would move one
  stage on, into paths that also need hold buffers.
* The setup repair at global routing added 344 hold buffers in release 1.1. With the slices' pins
  moved it added 203 (E5), and we left it as it is.

The rule
--------

``flow/cts.tcl`` gives a partition clock pin named in ``clock_pin_alignment`` clock buffers
(``BUFx4_ASAP7_75t_L``) in front of it after the tree is built, one at a time, while the partition's
result registers (the pin's arrival plus the model's ``min_clock_tree_path`` at the pin's slew)
clock more than half a buffer (6 ps) before the mean arrival of their captures at FF. A buffer that
would make the pin later at SS than the limit set for the slice is taken out again.
``flow/rxv_top.tcl`` sets the limits from the budget margins of release 1.1: 25 ps for slices 0 and
2, whose ``sleep_ack`` outputs kept 31.4 and 34.9 ps, 60 ps for slice 1, whose ``scan_out`` reached
``scan_out[42]`` with 52 ps of setup slack in the functional mode, and 100 ps for slice 3. The
buffers are kept from later repairs with ``set_dont_touch``.

.. code-block:: text

   u_slice0: 0 buffers; result registers 151.6 ps behind the pin at FF, captures at 313.1 ps; gap left 0.1 ps
   u_slice1: 2 buffers; result registers 151.6 ps behind the pin at FF, captures at 312.3 ps; gap left 1.9 ps
   u_slice2: 0 buffers; result registers 151.7 ps behind the pin at FF, captures at 310.4 ps; gap left -4.2 ps
   u_slice3: 2 buffers; result registers 152.1 ps behind the pin at FF, captures at 309.8 ps; gap left -3.1 ps

The top's hold ECO margin rises from 3 to 6 ps. In release 1.1 the sign-off extraction read the
top's worst hold path 0.9 ps below the flow's own, and the larger margin keeps the sign-off hold
above that release's 2.9 ps.

Result
------

Release 1.2 (commit 08eb0c4, ``runs/2026-12-25-release-1.2.rst``) carries the rule to GDS. The
top's placement before the tree is that of 1.1, and the layout gives the figures of the scratch run
E5 up to the hold ECO, which now keeps 6 ps and inserted 4 buffers. ``make hold-buffers`` on the
release layout with the sign-off SPEF at FF:

.. list-table:: Hold buffers of the routed top by class, release 1.1 and 1.2
   :header-rows: 1

   * - Class
     - 1.1 (e644422)
     - 1.2 (08eb0c4)
     - 1.2 hold before repair, worst / median (ps)
   * - Slice result to ``g_capture``
     - 2,143
     - 159
     - +10.3 / +16.0
   * - Scan shift
     - 325
     - 282
     - -20.4 / -2.0
   * - Input and output ports
     - 237
     - 234
     - -24.0 / -5.1
   * - Reset
     - 0
     - 1
     - +42.6
   * - Ring and crossings
     - 1
     - 1
     - +13.4
   * - Other
     - 19
     - 35
     - +36.0 / +45.6
   * - All
     - 2,725 (229.24 um2)
     - 712 (55.49 um2)
     -

.. code-block:: text

   Partition clock pins at FF, with the model's clock tree paths at the pin's slew (ps)
   pin               early     late   slew tree min tree max  early+min
   u_slice0/clk      153.1   167.29   18.0    150.0    189.8      303.1
   u_slice1/clk      156.8   172.07   11.7    149.1    188.9      305.8
   u_slice2/clk      154.5   169.01   21.5    150.5    190.2      305.0
   u_slice3/clk      159.0   174.56   11.8    149.1    188.9      308.1

The four slices' result registers now clock within 5 ps of each other at FF (303 to 308 ps), where
1.1 had them at 278 to 305 ps. Without the 159 buffers left in the slice class, their paths would
come within a few ps of the repair's 15 ps margin (+10.3 ps worst and +16.0 ps median on the final
layout, where the repair saw its own estimate at the time). The scan and port
classes keep their causes: shift paths into SI pins between the top's own registers, and the inputs
``ring_in`` (minimum delay 0 from the mean ``ring_clk`` arrival) and ``hdr_data`` (taken 20 ps early
by the repair).

The sign-off hold of the top is +7.7 ps (+2.9 in 1.1) and flat timing gives the same in both modes.
The top's setup falls from +53.2 to +30.2 ps on the same path, which does not touch the slices: its
capture register clocks 18.8 ps earlier at SS and its last wire, which the two hold buffers of 1.1
used to end, is now driven by a ``BUFx2`` at 82 ps of slew. At SS in the flat timing, the pins of
slices 1 and 3 come 68.7 and 70.9 ps later than in 1.1, more than the 51 ps that the tree stage's
estimate gave, since the limit is judged on the placement estimate without the 5% derate. Their
closest budgets keep 115.9 and 58.3 ps. Slice 0's ``sleep_ack``, whose pin did not move, keeps
18.3 ps, 13.1 ps less than in 1.1, because the top's path from it to the root gate enable is
12.0 ps slower.

Open
----

* The limit of a slice's clock delay is judged at the clock tree stage on the placement estimate,
  which read 51 ps for what the routed layout gives as about 70 ps at SS. A slice with little
  budget margin would need the limit checked after routing too, which ``make partition-budgets``
  does.
* The scan shift and port classes (282 and 234 buffers) were not worked on.
* The setup repair of the top spent more SLVT cells than in 1.1, and the top's own leakage rose by
  2.7% at TT.
