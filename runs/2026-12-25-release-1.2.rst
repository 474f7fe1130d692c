Release 1.2: one clean run
==========================

Release 1.2 is the layouts of commit 08eb0c4. A clone of the repository at that commit, with the
locked files beside it and its build folder empty, ran ``make gds`` and then ``make -j2 -k signoff
SIGNOFF_RECORD="rxv_hub rxv_slice rxv_top"``: every level from RTL to GDS, the whole sign-off at the
hub, the slice and the top, and the project's own checks, those that read only the layouts beside
the sign-off runs. ``make handoff``, ``make handoff-check``, ``make clock-out-latency``, ``make
layout-figures``, ``make hold-buffers`` and ``make top-cells`` followed in the same clone. Nothing was
changed in the clone apart from ``runs/signoff.csv``, which ``--record`` rewrote and which was copied
out and restored before the hand-off. ``make gds`` took 507 s and ``make signoff`` 6,966 s, both with
exit status 0, and every later target ended with exit status 0.

What changed since 1.1
----------------------

* The top's tree gives slices 1 and 3 two clock buffers each in front of their clock pins, so that
  their result registers clock with their ``g_capture`` registers at FF (996ae49). The top's hold
  buffers fall from 2,725 to 712. ``runs/2026-12-25-top-hold-classes.rst`` sorts the buffers of 1.1
  by path, and ``runs/2026-12-25-slice-clock-pins.rst`` gives the candidates and the rule. The
  top's hold ECO keeps 6 ps instead of 3.
* Every Liberty model of the hand-off is written from the sign-off run's SPEF, and the top's
  sign-off times the partitions by those models (607ae93 to 5b3c60a,
  ``runs/2026-12-25-signoff-models.rst``). The top's layout still reads the flow's models.
* ``make hold-buffers`` and ``make top-cells`` report the routed top's hold buffers by path class and
  its own cells' count, area and leakage at TT and SS.
* Under ``make -j2 signoff`` the checks that read only the layouts run beside the sign-off runs.

The hub's and the slice's layouts are those of 1.1 (their GDS files are equal byte for byte).

Whole sign-off runs
-------------------

.. list-table:: Whole sign-off runs of commit 08eb0c4
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Mutants caught
   * - ``rxv_hub``
     - SIGNOFF PASS, 28 checks
     - +27.3
     - +7.3
     - 0.24%
     - 28 of 30, 19 of 20
   * - ``rxv_slice``
     - SIGNOFF PASS, 28 checks
     - +49.6
     - +10.0
     - 0.19%
     - 27 of 30, 19 of 20
   * - ``rxv_top``
     - SIGNOFF PASS, 29 checks
     - +30.2
     - +7.7
     - 1.27% VSS, 0.96% VDD, 0.54% VDDPLL
     - 27 of 30, 20 of 20

Every run's lock check compared six locked files (the three limits files and the three bench files)
and the open list, with none missing or changed. Every level took ``--record``, and
``runs/signoff.csv`` holds the figures of this run. Against 1.1 only the top's moved: setup +30.2 ps
(was +53.2), hold +7.7 ps (was +2.9), 546,019 um of wire (was 549,228), 4,968 um2 of cell area (was
5,194) and 235.99 mW (was 236.0). The surviving mutants are those of 1.1, each with its reason in
``tb/survivors``. Excerpts are in ``runs/signoff/2026-12-25-*-release-1.2.txt``. IR and power figures
rest on typical-only SRAM and register file views and are estimates.

The top's worst setup path is the one of 1.1, from ``dma_ready`` to ``u_cpl_order.marked_taken``, at
+30.2 ps instead of +53.2 ps. Its capture register clocks 18.8 ps earlier at SS (1,403.6 against
1,422.4 ps), and the two hold buffers that ended the path in 1.1 are gone, so its last wire is driven
by a ``BUFx2`` at 82 ps of slew, and the register's setup time is 44.5 ps instead of 29.5 ps. The
data arrive 10.8 ps earlier. The path does not touch the slices. Its capture clock and its last
wire moved with the new repair and routing around it, since the placement before the tree is that
of 1.1. The worst hold path is a scan path at FF, from ``u_ack_output.out_data[88]`` into the scan
input of ``u_sleep.idle_count[3][0]``.

The top's layout flow ended with setup +37.6 ps at SS and hold +6.7 ps at FF on its own extraction.
The hold ECO inserted 4 buffers and the router left no violation. The global route ends with 7
tracks of overflow on 7 GCell edges, as in 1.1, and the hub's and the slice's with 13 and 1.

Top before and after
--------------------

.. list-table:: The top in release 1.1 (e644422) and 1.2 (08eb0c4), clean release runs
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Source
   * - Hold buffers
     - 2,725, 229.24 um2
     - 712, 55.49 um2
     - ``make hold-buffers``
   * - Own cells (fill, decap and taps apart)
     - 36,834, 5,194.01 um2
     - 34,656, 4,967.89 um2
     - ``make top-cells``
   * - Leakage of the own cells, TT
     - 70.70 uW
     - 72.63 uW
     - ``make top-cells``
   * - Leakage of the own cells, SS
     - 517.3 uW
     - 524.1 uW
     - ``make top-cells``
   * - Sign-off ``power_mw``
     - 236.0
     - 235.99
     - sign-off power check
   * - Setup, hold at sign-off
     - +53.2, +2.9 ps
     - +30.2, +7.7 ps
     - sign-off slack check
   * - Global route overflow
     - 7 tracks on 7 edges
     - 7 tracks on 7 edges
     - layout flow
   * - Router violations
     - 0
     - 0
     - layout flow

The 1.1 figures of the first four rows come from the same targets, run afterwards on the clean build
of release 1.1 (``runs/2026-12-25-top-hold-classes.rst``). The cell area falls by 226 um2 (4.4%),
174 um2 of it in hold buffers. The leakage rises by 2.7% at
TT and 1.3% at SS, because the repairs left 248 more SLVT cells (3,021 against 2,773), which give
83% of the leakage, while the hold buffers that went were nearly all RVT (0.49 uW at TT in 1.1).
The sign-off power is unchanged to 0.01 mW. The sign-off run's instance power gives the top's own
cells 9.112 mW in 1.1 and 9.102 mW in 1.2, of which the hold buffers drew 0.011 and 0.006 mW, since
they sit on result paths that toggle little in the workload.

Own checks
----------

.. list-table:: Own checks of commit 08eb0c4
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - Pass at every level (74 chains at the top, 26,881 flops, longest 392)
   * - Reset
     - Pass at every level
   * - Flat timing
     - Pass: setup +30.2 ps at SS (``dma_ready`` to ``u_cpl_order.marked_taken``) and hold +7.7 ps at
       FF in both modes, with the sign-off parasitics and the resolved SDC files
   * - Partition budgets
     - Pass: every pin of the four slices and the hub within its budget, the closest
       ``u_slice0/sleep_ack`` by 18.3 ps (653.7 of 672 ps)
   * - SLVT share
     - Pass: 4.55% slice, 18.34% hub, 8.72% top, 6.42% over the chip
   * - Idle power
     - Pass: 3.99% of full load at TT, 8.22% at SS (estimate, typical-only SRAM views), see below
   * - Equivalence
     - Pass at every level
   * - ``core_clk_out`` latency
     - Lags the mean register arrival by 42.9 ps at SS, 31.0 ps at TT and 23.6 ps at FF

Under ``make -j2 signoff`` idle power ran beside the sign-off runs, and it takes a level's sign-off
extraction only where the run has left one. It read the hub's, but the layout flow's SPEF for the
top and the slice, and gave 3.95% at TT and 8.14% at SS (pass). ``make idle-power`` was run again in
the same clone once the runs had ended, with every level's sign-off extraction, in 2,685 s, and gave
the figures in the table. The make rule now runs idle power after the levels (5a74ef2).

The slices' budget margins move with the pins. Slices 1 and 3 come 68.7 and 70.9 ps later at their
clock pins at SS in the flat timing than in 1.1, and their closest pins keep 115.9 ps
(``u_slice1/sleep_ack``, was 189.6) and 58.3 ps (``u_slice3/sleep_ack``, was 136.9). Slice 0's pin
did not move, but its ``sleep_ack`` lost 13.1 ps of margin, since the top's path from it to the
slice's root gate enable is 12.0 ps slower at SS (required time 749.7 against 761.7 ps), and slice
2's gained 5.4 ps. The hub's closest input, ``hdr_data[93]``, takes 526.1 of its 580 ps (534.9 in
1.1). The ``core_clk_out`` lag is smaller because the mean register arrival now takes in slices 1 and
3 later.

Hand-off
--------

``make handoff`` wrote 56 files in 539 s, with a manifest naming commit 08eb0c4 and no path marked
dirty. Its Liberty models are written from the sign-off runs' SPEF, as are its resolved SDC files. ``make
handoff-check`` read each of the 18 SDC files alone with its own level's views, without a fault, and
timed the top flat from the hand-off alone in 104 s. Every figure equals ``make flat-timing`` (largest
difference 0.0 ps):

.. list-table:: Flat timing from the hand-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +30.2
     - +24.1
   * - func, FF
     - +201.8
     - +7.7
   * - shift, SS
     - +4442.7
     - +24.1
   * - shift, FF
     - +5695.8
     - +7.7

Not checked
-----------

No check judges the count of hold buffers, the leakage or the global route's overflow. The top's
routed picture (``runs/images/rxv_top_routed.png``) is from this run.
