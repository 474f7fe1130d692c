Top hold buffers: traced and cut
================================

The routed top of commit 664c935 carried 7,434 hold buffers (927 from the repair after the clock
tree, 6,507 from the repair at global routing), against 1,873 on the layouts of commit b4cd76d with
the same 15 ps margin. Most sat on the D pins of the capture registers of slices 1 and 3. The count
matters because each buffer costs area, leakage and routing in the strips that the result wires
need.

Trace
-----

We timed the top's routed database of commit 664c935 at FF in three ways: with its extracted SPEF,
with the global route's estimate of the wires (as the repair at global routing sees them), and with
the placement's estimate with clock wires on M5 (as the repair after the clock tree sees them). The
table gives the clock arrival at the slices' clock pins and the mean arrival at the top's register
groups, in ps.

.. list-table:: Clock arrival at FF, routed top of commit 664c935
   :header-rows: 1

   * - Point
     - Extracted
     - Global route estimate
     - Placement estimate
   * - ``u_slice1/clk``
     - 147.7
     - 150.8
     - 154.6
   * - ``u_slice3/clk``
     - 148.9
     - 151.9
     - 157.1
   * - ``g_capture[1]`` registers
     - 328.2
     - 367.6
     - 345.1
   * - ``g_capture[3]`` registers
     - 321.9
     - 354.2
     - 338.2
   * - ``g_pair`` registers
     - 324.4
     - 359.7
     - 340.5

The global route's estimate put the capture registers 29 to 36 ps further behind the slices' clock
pins than extraction did. Walking the tree from a capture register back to the merge gate showed the
error growing at every level of the merge branch, by 2 to 12 ps a buffer. The trunk nets carry 20 to
50% more wire capacitance in the estimate than in extraction (``clknet_5_1_0__08517_`` 35.9 against
23.3 fF, ``clknet_2_0_0__08517_`` 47.7 against 38.3 fF): the estimate takes each layer's own
capacitance, while the tree's nets are routed with double spacing. Repair at global routing then padded
paths far beyond their need: at commit b4e7e60, a ``g_capture[1]`` path that sign-off timing showed 6
ps short had taken 125 ps of buffers. The placement's estimate was 8 to 10 ps
off in the same skew, on the safe side.

A second, smaller cause lies in the tree's balance. The tree builder meets the slices' clock pins with
the slice model's ``max_clock_tree_path`` (310 to 341 ps at SS, set by the SRAM clock pins and the
latest registers), while the result registers that launch into the captures are among the slice's
earliest (``min_clock_tree_path`` 246 ps at SS, 147 ps at FF). On the final layout below, slice 1's
earliest registers clock at about 294 ps at FF and ``g_capture[1]`` at 330.7 ps.

Fix
---

Commit 768cf20 makes the top repair hold at global routing on the placement's estimate, with clock
wires on M5, and then repairs setup again on the global route's wires (``hold_wires`` in
``flow/rxv_top.tcl``). The partitions keep the global route's estimate. In a trial build with the
placement's estimate at every level, the flow's final hold at FF fell from 5.7 to 0.5 ps at the hub and
from 10.6 to 2.3 ps at the slice, less than the 4 to 6 ps that flat timing takes from a partition, and
their layouts of commit b4e7e60 and 5b24bda stay as they are.

The tree's balance is left as it is. Delaying the slices' clock pins by the 30 ps or so would align
their result registers with the captures, but it moves the slice's mean register arrival, from which
its port budgets count, and its ``sleep_ack`` output had only 19.7 ps of budget margin at SS (commit
b4e7e60).

Commit 0ed1303 also gives ``core_clk_out``'s port buffer the LVT cell (it was ``BUFx3_ASAP7_75t_SL``,
on a clock path where the specification allows no SLVT) and keeps it through later repairs.

.. list-table:: Top, flow to GDS (flow's own final timing, SS setup, FF hold)
   :header-rows: 1

   * - Commit
     - Hold buffers (tree + global route)
     - Setup (ps)
     - Hold (ps)
     - Global route overflow
     - Router violations
   * - 664c935
     - 7,434 (927 + 6,507)
     - +71.8
     - +3.4
     - 6 tracks
     - 0
   * - 768cf20
     - 1,258 (927 + 331)
     - +82.1
     - +5.8
     - 5 tracks
     - 0
   * - 0ed1303
     - 1,233 (965 + 268)
     - +69.4
     - +9.2
     - 11 tracks
     - 0
   * - a7551fa (M7 every 2.7 um over the hub)
     - 2,041
     - +44.2
     - +7.8
     - 5 tracks
     - 0
   * - e0af0d0 (first release run, inputs 20 ps early for hold repair)
     - 2,263
     - +53.8
     - +9.5
     - 4 tracks
     - 0
   * - 5fb3f80 (release 1.0, twin reset registers, hold ECO after routing)
     - 2,398 (2,392 + 6 from the ECO)
     - +56.7
     - +4.4
     - 5 tracks
     - 0
   * - e644422 (release 1.1, PLL clock pin nets on the default rule)
     - 2,725 (none from the ECO)
     - +61.8
     - +3.8
     - 7 tracks
     - 0

After the fix, slice 1's clock pin is at 146.5 ps and ``g_capture[1]``'s registers at 330.7 ps at FF
(extracted, commit 0ed1303). The later rows add the hub's denser M7 for IR drop and the early inputs
for flat hold (``runs/2026-12-24-release.rst``), then the twin reset registers and the hold ECO of
release 1.0 (``runs/2026-12-25-release.rst``). The last row takes the PLL's clock pin nets off the
tree's rule (``runs/2026-12-25-pll-access.rst``). There the setup repair of the global route stage,
which found nothing to do in 1.0, sized 773 cells and added 344 hold buffers. Each change moved the
placement and with it the count. The sign-off figures of each release layout are in its release
record.
