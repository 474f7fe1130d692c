PLL pin access at the top's global route
========================================

The top of release 1.0 (commit 5fb3f80) ends its global route with 5 tracks of overflow on 5 GCell
edges, and the closure plan asks for none. This record judges the PLL's pin access on the congestion
map, runs the candidates that the map supports up to global route, and takes one to GDS. It also
tried ``core_clk`` as the first clock of ``constraints/rxv_top_func.sdc``, which was not kept.

The runs were made on two working commits, 142c479 (the clock order) and 2264ff9 (the chosen
candidate on top of it), which are not in the history. The candidate landed alone as 38bde9a. Each run
is the top's flow from the stage that its change moves (``make build/rxv_top/layout/global_route.odb``,
then ``make gds-rxv_top`` for the chosen one), on 8 threads, in the working build folder.

Clock order (142c479, not kept)
-------------------------------

``core_clk`` and its source latency came before ``ref_clk`` and ``ring_clk``; the ``set_sense`` on
``u_pll/clk_out`` and ``core_clk_out`` still follow the clocks they name, and ``rxv_top_shift.sdc`` is
left as it was. The top's flow ran again from synthesis (the netlist came out the same) and from the
floorplan to the final stage. Its global route DEF is byte-identical to the release one (sha256
1500a780...), the detailed route has the same violation count at every iteration and the same wire
length and vias, and the four final timing reports are byte-identical (setup +56.7 ps SS, hold
+4.4 ps FF). The DEFs from the detailed route on differ in their hashes; their contents were not
compared. The clock order did not change the flow's figures, so the runs of 2264ff9 below stand for
38bde9a too.

Cause
-----

The congestion map of the release global route (the GCell grid's capacity and usage per layer, read
from ``global_route.odb``; GCells are 0.57 um) shows the 5 edges:

.. list-table:: Overflow of the release global route (usage / capacity in the GCell)
   :header-rows: 1

   * - Layer
     - GCell (lower left, um)
     - Usage / capacity
     - Net
   * - M4
     - (392.16, 144.78)
     - 13 / 12
     - ``clknet_leaf_9_ref_clk`` into ``u_pll/ref_clk``, rule ``CTS_NDR_0``
   * - M4
     - (392.16, 152.76)
     - 13 / 12
     - ``net9668`` from ``u_pll/clk_out`` to the root buffer, rule ``CTS_NDR_0``
   * - M3
     - (196.65, 21.09), (197.79, 18.24), (262.77, 20.52)
     - 17 / 16 each
     - signal and leaf clock nets in the south strip

The PLL's east edge lies at x = 392.608 um, 0.45 um into the GCell column at x = 392.16, so that GCell
is 78% PLL. The PLL's LEF closes M1 to M6 over it and M4 too but for the pin's notch, 168 nm high, so
M2 (15/15) and M6 (9/9) are full and M4 keeps the notch's 3 tracks, of which the route counts 2. The
pin's net is the only net in the GCell. It carries the tree's non-default rule (double spacing: on M4
24 nm wide with 48 nm spacing), which the global route charges as 3 M4 tracks: 3 on 2. In the halo
east of it the M4 GCells stand at 6/12 along ``clk_out`` and 6/12 beside ``ref_clk`` (3 of each 12 are
the 25% derating), and the root buffer (x = 397.86 um) and the root gates (x = 398.2 um, GCell column
698) lie beyond. The notch already leaves any wire in it 72 nm from the PLL's metal, more than the
rule's 48 nm, so the detailed router met no violation there.

The three M3 edges are not the PLL's. Each lies in a GCell column that the top's M7 supply straps
(0.544 um every 10.8 um, offset 2.7 um, VDD and VSS 1.09 um apart) fill with their via stacks from
M2: in those columns M3, M5 and M7 are full (16/16, 11/11 or 12/12, 9/9) along the whole strip.

Candidates
----------

(a) PLL view: taller notches at the two clock pins. ``views/core_pll/core_pll.lef`` (hand-written from
the data sheet, not generated; the Liberty and Verilog views name only pins, and the GDS stream takes
the PLL as a black box) widened the M4 notch of ``ref_clk`` from 11.064-11.232 to 11.016-11.280 and of
``clk_out`` from 18.744-18.912 to 18.696-18.960 (5 tracks each), pins unchanged. Run on 142c479 with
this edit, not committed, from the floorplan.

(b) Root gates' column: not run. The map has the root buffer and gates 5.3 um east of the congested
GCell, which holds only the pin's own wire, and the GCells between them have spare M4. Moving them
changes neither the notch nor the wire's rule.

(c) Blockage over the halo: not run. The flow's keepouts cover the PLL's own box only, where the PLL's
LEF already closes M1 to M6, and no blockage lies over the halo, whose GCells keep their tracks (M4 at
3/12 before routing, the derating). Neither the keepout's extent nor its layers bear on the pin GCell's
M4.

(d) Global-route capacity at the pin GCells: ``set_global_routing_region_adjustment -layer M4
-adjustment 0`` over each pin GCell, before and after the layer adjustment. Probed on the first route
of the stage only (``cts.odb`` of 142c479): the pin GCells stayed at 13/12 and the GCells east of them
lost capacity (the command only cuts), 4 tracks on 4 edges as without it. Dropped.

(e) The two pin nets off the tree's rule (2264ff9): ``flow/rxv_top.tcl`` lists ``u_pll/ref_clk`` and
``u_pll/clk_out`` in ``default_rule_pins``, and ``flow/global_route.tcl`` clears the non-default rule of
their nets before the first global route (the hub and slice list none; their global route stages ran
again and gave the same databases). The two nets cross only the 5 um halo (about 5.5 um each). Run from
the floorplan (the level's settings moved), to GDS.

.. list-table:: Global route of each run (final route of the global route stage)
   :header-rows: 1

   * - Run
     - Overflow
     - At the PLL's pins
     - Elsewhere
     - Router
   * - release 5fb3f80, and 142c479
     - 5 tracks on 5 edges, 2 edges short in the 2D route
     - M4 13/12 at both
     - M3 x3, south strip
     - 0 violations (release)
   * - (a) notches, on 142c479
     - 5 tracks on 5 edges, 0 short
     - 12/12 at both
     - M2 (304.38, 167.58), M3 (219.45, 122.55), (239.97, 19.38), (294.12, 168.15), M4 (208.62, 123.12)
     - not run
   * - (d) region adjustment, first route only
     - 4 tracks on 4 edges (as without)
     - 13/12 at both
     - M3 x2
     - not run
   * - (e) default rule, 2264ff9
     - 7 tracks on 7 edges, 0 short
     - 11/12 at both
     - M2 (142.50, 21.09), M3 (239.97, 17.10), (239.97, 17.67), (262.77, 20.52), (304.95, 172.14),
       M4 (176.13, 18.24), (196.08, 21.66)
     - 0 violations

Lines from the global route log of (e)::

    default rule: clknet_leaf_9_ref_clk (u_pll/ref_clk)
    default rule: net9668 (u_pll/clk_out)
    [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
    Total          9658940        998108           10.33%             2 /  1 /  7

Both (a) and (e) take the PLL's pins out of the overflow, and the 2D route of each ends with no edge
short. What stays is layer assignment, 1 track over on each edge, and every such edge but one lies in
a GCell that an M7 strap of the top's grid crosses (straps centred at 2.7 + 10.8k um and 1.088 um east
of that: 143.1, 176.588, 197.1, 208.988, 219.788, 240.3, 262.988, 294.3, 305.1 um here), where the via
stacks from M2 fill the vertical layers; the one left, M4 at (196.08, 21.66), is the GCell beside the
strap at 197.1 um. Their number and place move with any change of placement or route (3 in the
release, 5 with (a), 7 with (e)); a second global route of (e)'s own database gave 6, and
``-congestion_iterations 100`` did not change that, since the 2D route has nothing left to rip up.

Chosen
------

(e), run as 2264ff9 and landed as 38bde9a. It changes the flow only and keeps the PLL's view as written from the data sheet:
(a) gives the lower total (5) but claims M4 free inside the PLL beyond what the view states, which
only the PLL's layout can confirm. The overflow target stays open at 7 tracks on 7 edges, none at the
PLL, limited by the via stacks of the top's M7 straps; the best figure of the runs is (a)'s 5 tracks on
5 edges, also none at the PLL.

.. list-table:: (e) to GDS, flow's reports
   :header-rows: 1

   * - Figure
     - Release 5fb3f80
     - (e) 2264ff9
   * - Detailed route
     - 0 violations, 548,734 um
     - 0 violations, 549,228 um
   * - Setup SS / FF (ps)
     - +56.7 / +211.8
     - +61.8 / +220.4
   * - Hold SS / FF (ps)
     - +23.3 / +4.4
     - +19.7 / +3.8
   * - Hold buffers (tree + global route + ECO)
     - 2,392 + 6
     - 2,725 + 0
   * - ECO stage
     - 1 round, 6 buffers
     - none needed (worst hold 3.8 ps, margin 3.0 ps)

The ECO and final stages and the GDS completed. The hold buffers rose by 333: the last setup repair of
the global route stage, which found nothing to do in the release, sized 773 cells on the global route's
wires of (e) and repaired hold there (49 + 1 + 16 + 278 buffers), against the flow's choice of the
placement's wires for hold.

``signoff run signoff/rxv_top.toml --only timing,routing -j 8 --out build/signoff/rxv_top.h2`` on the
layout of 2264ff9::

    PASS  electrical   13 of 13 items passed, 199 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  exceptions   3 of 3 items passed, 544 s
    PASS  constrained  19 of 19 items passed, 544 s
    PASS  clocks       22 of 22 items passed, 544 s
    PASS  sdc          21 of 21 items passed, 546 s

    PASS  routing      5 of 5 items passed, 3692 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=5.4923e+05 period_ns=6.667 setup_slack_ns=0.05317 hold_slack_ns=0.002886 ...
    SIGNOFF PARTIAL rxv_top (not signed off): 9 passed; not run: lock, design, bench, ...

Sign-off's setup slack is +53.2 ps and its hold slack +2.9 ps (release: +40.2 and +4.1 ps).

The recorded period is still 6.667 ns with ``core_clk`` first in the SDC. The sign-off command
records the first clock's period, and the first clock is the first of the design file's clocks
(``designs/rxv_top.json``), not the SDC's. That list names the clock ports that the bench drives, and
starts with ``ref_clk``. ``core_clk`` has no port at the top, since it starts at the PLL's output, so
it cannot head the list, and the SDC's order was put back. The top's ``period_ns`` in
``runs/signoff.csv`` is therefore the reference clock's 6.667 ns. The command's figures give a period
for each clock port (``period_ref_clk_ns``, ``period_ring_clk_ns``) and none for ``core_clk``.

What went unchecked
-------------------

* The whole sign-off of (e); only ``--only timing,routing`` ran. No flat timing, partition budgets,
  IR drop or hand-off of the new layout.
* Detailed routing of (a); (b) and (c), which the map does not support.
* Whether the real PLL keeps M4 free where (a) widens its notches.
* The via-stack columns of the M7 straps, which now set the overflow.
