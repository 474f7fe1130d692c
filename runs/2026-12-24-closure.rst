Closing the top's sign-off
==========================

This run took the four misses that the whole runs of commit b4cd76d left
(``runs/2026-12-23-closure.rst``): the top's DRC (12,115 M4.W.3 markers), its routing check (4,138
end-of-line keep-out markers), its IR drop (1.5116% on VSS at the hub) and one partition pin over its
budget. Each fix was judged on the layouts that make built from it; the figures below name the run.

Grid vias onto the memories
---------------------------

The deck forbids M4 whose height is an even multiple of the 24 nm minimum width (M4.W.3). The
memories' supply pins are M4 stripes 96 nm high, and pdngen filled each with the M4 pad of the via
from the M5 straps above, so every pad was 96 nm high. The memories have no layout of their own, so
the pad is all the M4 there is, and the partitions' own DRC checks, which sample their windows, had
not met one. One row of cuts, a fixed via and a minimum width on M4 all left pdngen filling the pin.
``flow/grid.tcl`` now replaces each such via after pdngen by a copy whose pad ends 24 nm lower: 72 nm
high, its edges on the 24 nm grid, its cut enclosed by 12 nm and 36 nm (14,476 vias a slice, 1,776 in
the hub). The whole hub and slice runs on commit f0d2cf1 passed, and the whole top runs after it
found no M4.W.3 marker.

Pins of the partition abstracts
-------------------------------

The routing check's markers all lay at the inner end of a partition pin, between a top net and the
partition. The abstract keeps the real shapes within 2 um of the edge as blockages, the pin's own wire
too: a slice pin of 84 nm (``res_cpl_data[0]``, 95.496 to 95.58 um) sat on a blockage of 119 nm
(95.461 to 95.58 um) of the same metal, which the checker read as another net at the end of the top
wire. ``flow/abstract_pins.py`` now moves each blockage rectangle that overlaps or abuts a signal pin
on its layer into that pin, since no other net can touch the pin there; shapes touching two pins,
shapes outside the edge band and the supplies' metal stay blockages (574 shapes in the slice's
abstract, 752 in the hub's). On the routed top of commit b4cd76d the checker, run alone on the window
318 to 340 by 20 to 36 um, fell from 273 markers (266 against ``u_slice3``) to 13, none against a
partition; the 13 lay between top nets in both cases.

The whole top run on the layouts of commit 0d5e881 passed the routing check, but its DRC found 83
V4.S.1-2-3 markers in the 295 windows that it drew: with larger pins, the top's router dropped V4
cuts onto them within 33 nm of the partitions' own V4 cuts, which the abstract does not show. Every
partition pin lies on an edge, on M4 or M5, and is reached from outside on its own layer, so the
top's floorplan now blocks the cut layers V1 to V5 over each partition (``cut_keepouts``, commit
023e943), and the floorplan check verifies those blockages.

The checker itself reads some of the router's patches differently by the GCell grid. One example: the
patch of net ``net5994`` at (153.312, 18.996) um, 13 nm of M5 that overlaps the via's enclosure, gave
a Min Width marker with a grid of 2.428 um and none with 1.871 um, on the same layout. The whole
run's routing check passed; its working files show such markers in strips checked with 17 um tiles
and none in the strips checked after them with 21.3 um tiles.

IR drop of the top
------------------

Half of the hub's drop lay in M8 between the M9 straps. M8 carries no signal at the top, so its straps
now take the widest M8, 2.0 um at the 1.0 um spacing that wide M8 needs, every 6 um: a quarter more
metal than 1.6 um at 1.4 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
     - VDDPLL
     - Run
   * - M8 1.6 um every 6 um
     - 1.5116% (hub)
     - passes
     - passes
     - whole run, commit b4cd76d
   * - M8 2.0 um every 6 um
     - 1.4173% (9.92 mV, hub)
     - 1.2949% (hub)
     - 0.5059%
     - whole run, layouts of commit 0d5e881
   * - same, layouts of commit b4e7e60
     - 1.4173% (9.92 mV, hub)
     - 1.2950% (hub)
     - 0.5059%
     - whole run, commit b4e7e60

Partition budgets
-----------------

On the layouts of commit 116c31e the budget check failed on ``u_slice0/sleep_req``: 487.9 ps outside
the slice against 470 ps. The path report showed the sleep controller's register for slice 0 in the
spine, 190 um from the pin, and six buffers on the wire (435 ps from the register's clock pin). The
top's flow now places each register that ``pin_registers`` lists, and the inverters and buffers
between it and its pin, 4 um out from the partition's edge at the pin before repair
(``flow/repair_design.tcl``); its own inputs then take the long wire, within the top's whole cycle.
The latest arrival at ``u_slice0/sleep_req`` in the flow's timing fell from 983.5 to 659.6 ps (SS),
and every partition pin now meets its budget, by 14.9 ps at least (``u_slice0/res_dma_ready``), with
flat timing met (setup +38.9 ps at SS, hold +7.6 ps at FF): ``make flat-timing partition-budgets``
on the layouts of commit b4e7e60 with sign-off's parasitics.

Hold buffers at the top
-----------------------

The top's flow inserted 1,873 hold buffers on the layouts of commit b4cd76d, 3,530 on those of commit
0d5e881 and 5,385 on those of commit 116c31e, with the same hold margin (15 ps). A script over the
routed database found the chains ending mostly at the D pins of the capture registers of slices 1 and
3 (``g_capture[1]``, ``g_capture[3]``), about 2.8 buffers an endpoint over 1,951 endpoints (layouts of
commit 116c31e). The cause
was not traced; the top's sign-off hold, its utilization and its power passed each time.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - IR
     - Run
   * - rxv_hub
     - SIGNOFF PASS
     - +31.3 ps, +7.4 ps
     - 0.33%
     - commit b4e7e60 (``runs/signoff/2026-12-24-rxv_hub-b4e7e60.txt``)
   * - rxv_slice
     - SIGNOFF PASS
     - +49.6 ps, +10.0 ps
     - 0.19%
     - commit b4e7e60 (``runs/signoff/2026-12-24-rxv_slice-b4e7e60.txt``)
   * - rxv_top
     - SIGNOFF PASS (29 checks)
     - +70.8 ps, +7.6 ps
     - 1.42%
     - commit b4e7e60 (``runs/signoff/2026-12-24-rxv_top-b4e7e60.txt``)

The layouts of commit b4e7e60 are those that the flow of commit 58c27a7 built; the two commits
between them change only the GDS writer (no time stamps) and the pending list. The GDS of every level
was streamed again for them, so the hub and the slice were run whole again before the top, whose
levels check looks for each partition's own run on the same GDS.

Own checks on the layouts of commit b4e7e60: ``scan-sim``, ``reset-sim`` and the equivalence check (the
target now named ``equivalence``) pass at every level; SLVT share 4.6% slice, 14.6% hub, 7.8% top, 6.0%
overall (``make slvt-share``); idle power 3.71% of full load at TT and 7.96% at SS (``make idle-power``,
sign-off parasitics of the top's run on the same layout); flat timing and the partition budgets as
above.

Power and IR figures rest on typical-only SRAM views and are estimates.
