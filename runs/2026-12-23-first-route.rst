First routed layouts and whole sign-off runs
============================================

This run took every level from the placed database of run 3 through scan stitching, clock trees,
routing, fill, extraction and GDS, and then ran the whole sign-off at the hub, the slice and the top.
The layouts are those of commit a3d3c1a; the sign-off configurations gained their crossing and
reserved-bit entries afterwards, as noted below.

Scan
----

Chains are stitched by location after global placement, one clock root a chain, in the port order
that each level's plan gives (``scan_chain_plan`` in ``flow/rxv_*.tcl``). The first top placement
with stitched chains showed -839.6 ps on ``scan_in[21]`` into the hub's ring chain, because every
scan input was timed on the core clock. The constraints now time each chain's ports to its own clock
in both modes.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Longest chain
   * - rxv_slice
     - 12 core, 1 ring
     - 4,783
     - 392
   * - rxv_hub
     - 3 core, 1 ring
     - 1,315
     - 386
   * - rxv_top (own)
     - 16 core, 1 ring, 1 reference
     - 6,422
     - 389

Clock trees
-----------

Hanging the SRAMs' clock pins straight onto the nearest register leaf after the tree was built put a
slice SRAM 448 ps after the clock port against 229 ps at its registers: the leaf (a BUFx4) then drove
96 fF and 80 um of wire with a 324 ps slew. Each memory now gets its own buffer, driven from the
parent of that leaf. The slice's tree then reads 271 to 278 ps of latency with 6.8 ps of skew at the
registers, and the hub's 250 to 254 ps with 4.3 ps.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Pins kept 0.3 um clear of the M5 straps' via stacks (hub)
     - 11 to 27 router violations at the die edge
     - 0
   * - Stacked 256x64 SRAMs 0.96 um apart (slice)
     - 2 violations at the upper SRAM's lowest pin
     - 0
   * - Top strips 13.8 to 28 um, spine channels 12 to 16 um, column channel 12 to 24 um
     - 3,135 tracks of global route overflow; 1,011 nets against 1,012 tracks in the column channel
     - 126 tracks
   * - Partition views with real shapes within 2 um of the edge (``write_abstract_lef -edge_detail``)
     - 10,882 violations on M5 and M6 at the partitions' edge pins
     - 33 with bloated shapes near the edge, 0 with exact ones

The closed abstract reached 23 nm past the partition's edge on every layer, because the grid's
straps do, and left no way onto any edge pin. A first fix that clipped the straps at the die broke the
rails' width at the corners (84 and 108 violations in slice and hub) and was taken back.

The final stage's own extraction and timing (``build/LEVEL/layout/reports/final_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router violations
   * - rxv_hub
     - +13.2
     - +11.1
     - 0
   * - rxv_slice
     - +25.5
     - +10.1
     - 0
   * - rxv_top
     - +78.9
     - +8.2
     - 0

Sign-off
--------

Excerpts of the three whole runs are in ``runs/signoff/``. At the hub everything passed but the IR
drop (2.79%, against 0.5%) and the mutant check, which failed only because its old pending row had
nothing left to cover (26 of 30 and 19 of 20 were caught). At the slice everything passed but the IR
drop (0.69%), the structure check (reserved bits) and the crossings check (the status synchronizers
and resets were not yet listed). The last two pass on the same netlist after the entries were added
(``--only structure,crossings``):

::

    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    7 of 7 items passed, 76 s

Sign-off figures of the partitions:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup slack (ps)
     - Hold slack (ps)
     - Cells
     - Utilization
     - Power (mW)
     - IR drop
   * - rxv_hub
     - +26.2
     - +6.9
     - 7,310
     - 32.6%
     - 42.8
     - 2.79%
   * - rxv_slice
     - +53.9
     - +9.0
     - 21,631
     - 64.9%
     - 45.5
     - 0.69%

Power and IR figures rest on typical-only SRAM views and are estimates.

The top's whole run, on the layouts of commit 983b43e (``runs/signoff/2026-12-23-rxv_top.txt``),
passed lock, size, structure, design, equiv, rtl, placement, grid, macros, lvs, crossings,
electrical, parasitics, corners, clocks, constrained, exceptions, sdc, bench, coverage and power. It
failed setup in the shift mode by 126.7 ps on the raw reset into the top's reset synchronizer, under
the shift bound of 3,550 ps, and the IR drop on VSS at the PLL (4.27% against 1.5%; VDD passed). Its
routing, DRC, gate simulation, mutant and levels checks had not reported when this record was
written. An earlier top run on the layouts of commit a3d3c1a failed LVS because the two mirrored slices
were streamed 95.58 um too low (relative LEF paths); the stream script was fixed and that run was
stopped.

Flat timing of the routed hierarchy (``make flat-timing``, commit 983b43e, the flow's parasitics for
the partitions and sign-off's for the top) met the functional mode at SS and FF (setup +15.0 ps, hold
+5.9 ps) and shift hold, and missed shift setup by 382.9 ps on the same raw-reset bound at the
partitions' reset synchronizers.

IR drop of the hub
------------------

The hub's drop sat at its register files, which are 8.36 um wide, so the core's M5 straps every
10.8 um crossed some of them once and some not at all. Each register file now has M5 straps of its own
every 1.5 um (0.216 um wide), tied to its M4 pins and to M6 straps that run every 5.4 um. The power and
IR checks alone (``--only power,ir``) on the rebuilt hub, commit 983b43e:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Core straps only
     - 2.77%
     - 2.79%
   * - Macro straps 0.12 um every 1.5 um, M6 every 10.8 um
     - 0.65%
     - under 0.5%
   * - Macro straps 0.216 um every 1.5 um, M6 every 5.4 um
     - 0.35%
     - 0.35%

The slice's drop (0.69%) is still open: its SRAM columns need their M5 and M6 tracks for the pins'
escapes, so the same cure needs care there.

Not done in this run: a second whole run of the partitions after the configuration entries and the
hub's grid changed.
