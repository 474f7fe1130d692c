Closing the first whole sign-off runs
=====================================

This run took the misses of the first routed layouts (``runs/2026-12-23-first-route.rst``) one at a
time, rebuilt every level by make from an empty build folder, and ran the whole sign-off again at the
hub, the slice and the top, then the project's own checks. The layouts rebuilt from commit f6ed249
gave the same flow figures as those of commit 983b43e to the tenth of a picosecond.

Raw reset in the shift mode
---------------------------

The top missed setup in the shift mode by 126.7 ps from ``rst_n`` to ``u_core_reset_sync.sync_first``
under a bound of 3,550 ps. The path report of the sign-off slack check showed that the route from the
pin took 232 ps; the other 421 ps were the clock latency at the reference register of the reset's
input delay, which the input delay counts and the ``-ignore_clock_latency`` bound does not. In the
shift mode ``test_mode`` takes every reset past its synchronizer, so no register uses the
synchronizer's output there. The bound in that mode is now one tester period (10,000 ps) at every
level, as for every other register of the mode (``doc/constraints.rst``). The top's slack check then
passed all 37 items (shift setup on that path +6.32 ns).

IR drop of the slice
--------------------

The slice dropped 0.69% at a 256x64 SRAM against 0.5%. The SRAMs' supply pins are M4 stripes across
their width, which the core's M5 straps every 10.8 um crossed once or twice, so the current ran along
thin M4 and through few M5 to M6 vias. Each SRAM now has its own M5 straps every 1.5 um (0.216 um),
tied to its M4 pins and to the M6 straps; the escapes cross the SRAMs on M6, whose straps stay sparse.
Power and IR checks alone (``--only power,ir``): 0.19% (1.35 mV) on VSS. The route stayed free of
violations.

IR drop of the top
------------------

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Where
     - Run
   * - As routed before (PLL ground through the core's M7 and one M8 strap)
     - 4.27% VSS
     - PLL
     - whole run, layouts of commit 983b43e
   * - PLL ground strap on M9 over the PLL, in line with the core's ground strap
     - 2.64% VSS, 1.99% VDD
     - hub
     - ``--only power,ir``, hub counted with its own run's 42.8 mW
   * - M8 every 6 um instead of 20 um
     - 1.84% VDD, 1.74% VSS
     - slice 1, hub
     - whole run, hub and slices with their own runs
   * - M7 every 5.4 um over the partitions (10.8 um over the top's logic)
     - 1.5116% VSS; VDD passes
     - hub
     - whole run, commit b4cd76d

The currents of the IR report (``ir/VSS.current.csv``) showed about half of the hub's drop on the
hub's M6 pins between the point where the current enters and the next M7 strap, and about half in M8
between the M9 straps. Straps every 5.4 um on M7 everywhere cost 30 ps of setup at the top and tripled
its hold buffers (1,924 to 5,750), since each M7 strap over the top's logic takes a via stack from M2;
over the partitions M7 carries few signals (8% of its tracks at the top), so only there it runs every
5.4 um, in the partitions' block grid.

Partition budgets and flat timing
---------------------------------

The first partition budget check of the routed top (``make partition-budgets``) failed on 10 header
bits: the top took up to 167 ps from its west pins to the hub's, skew included, against 140 ps
(``hdr_data[95]`` at 547.1 ps against the hub's 520). The hub's header inputs use about 135 ps of the
402 ps that the split left them, so the split moved: 580 ps outside the hub, 342 ps inside
(``doc/constraints.rst``).

Flat timing then failed in two places that the levels' own runs do not show.

- Setup at SS, -7.7 ps, ``rst_n`` to ``u_slice3/u_core_reset_sync.sync_first``: in the flat netlist the
  top's SDC finds the partitions' reset synchronizers too and bounded them at the top's 550 ps share.
  The flat script now bounds those at both shares, 550 + 400 ps (one tester period in the shift mode).
  The top's own share, pin to partition pin, was 490 ps.
- Hold at FF, -3.2 ps, ``scan_in[0]`` to a top capture register: flat, the mean clock arrival that the
  port budgets count from takes in the partitions' registers, which at FF lie about 60 ps before the
  top's own (232 against 295 ps after the PLL here). The top's hold margin went from 10 to 15 ps. In
  a trial build with the flow's parasitics, 15 ps gave 1,924 hold buffers and 14.5 ps of hold on the
  worst port path in the flat FF timing; 25 ps gave 4,500 more buffers and 23.7 ps. The final top has
  1,873 hold buffers (328 after the tree, 1,545 after global routing), against 4,080 in the first.

Routing and DRC of the top
--------------------------

The first whole top run that reached its routing and DRC checks (layouts with M8 every 6 um, before
the M7 and via changes) failed both.

- DRC, V6.S.1-2-3 (39,188): the via stacks from M2 to M7 stood their V6 cuts 66 nm apart against the
  45 nm that the rules want between 32 nm cuts. Those stacks now have a cut pitch of 78 nm, and the
  final run has no V6 marker.
- DRC, M4.W.3 (11,562 in the slices, 574 in the hub, 234 elsewhere): the SRAMs and register files
  have no layout, so the M4 end of each via onto their supply pins stands alone in the GDS, and with
  two rows of cuts it is 96 nm high, an even multiple of M4's 24 nm width. The macro grids were given
  one row of cuts, but pdngen then widened the via's M4 enclosure to the pin's 96 nm (12,115 markers in
  the final run). The technology's VIA45, with 24 nm of M4, is the next step. The partitions' own DRC
  checks passed because they ran on 40 of 200 windows.
- DRC, V4.S.1-2-3: one marker at the hub's east edge (337.24, 171.42); none in the final run.
- Routing: 4,062 end-of-line keep-out markers (Lef58EolKeepOut) on M5 and 6 on M4, each between a top
  net and a partition, at the inner end of the partition's pin. The router's own check finds none in the
  same region; OpenROAD's checker on the same DEF and LEFs finds 287 in a 22 x 16 um box at slice 3.
  Pins of 0.3 um and a blockage cleared for 60 nm past each pin's inner end were tried in a separate
  build folder and left 292 and 386 markers in that box, so neither was kept. The final run has 4,138.
  This stays open.

Final runs
----------

Every level rebuilt by make from an empty build folder at commit b4cd76d; whole sign-off runs one
after the other (excerpts ``runs/signoff/2026-12-23-LEVEL-b4cd76d.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF (ps)
     - IR drop
     - Utilization
     - Misses
   * - rxv_hub
     - SIGNOFF PASS, 29 checks
     - +29.9 / +3.5
     - 0.33%
     - 32.6%
     - none
   * - rxv_slice
     - SIGNOFF PASS, 29 checks
     - +49.6 / +10.0
     - 0.19%
     - 65.0%
     - none
   * - rxv_top
     - SIGNOFF FAIL, 26 checks pass
     - +88.5 / +12.3
     - 1.5116% VSS at the hub, VDD passes
     - 61.9%
     - IR by 0.012%; DRC M4.W.3 (12,115); routing, 4,138 end-of-line keep-out markers (pending)

The hub's first run of this layout failed only its record check, since its wire length had moved 4%
from the recorded figure; the record was brought up to date and the second run passed. The top ran
with ``--record``, which wrote its figures to ``runs/signoff.csv``.

The project's own checks on the same layouts:

- ``make scan-sim``: every chain of every level shifts (74 chains, 26,869 flops at the top).
- ``make reset-sim``: no control output unknown after reset at any level.
- The equivalence check (the target now named ``equivalence``): every level equivalent, RTL to
  synthesis to the routed netlist.
- ``make slvt-share``: 4.6% slice, 13.5% hub, 6.1% top, 5.5% over the chip.
- ``make flat-timing`` with sign-off's parasitics: setup +67.6 ps (SS) and hold +3.5 ps (FF, inside
  the hub) in the functional mode; the shift mode meets by more.
- ``make partition-budgets``: ``u_slice1/res_cpl_ready`` takes 470.2 ps against 470 (-0.2 ps); every
  other pin meets its budget by 31.8 ps or more. Listed in ``signoff/pending``.
- ``make idle-power``: 3.4% at TT, 7.4% at SS (estimate: typical-only SRAM views, the top with the
  flow's parasitics, the partitions with sign-off's).

Not done: a top layout with the IR and DRC fixes named above, and a cure for the routing markers.
