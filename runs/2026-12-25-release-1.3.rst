Release 1.3: spare cells and one clean run
==========================================

Release 1.3 is the layouts of commit 089a07d. A clone of the repository at that commit, with the
locked files beside it and its build folder empty, ran ``make gds`` and then ``make -j2 -k signoff
SIGNOFF_RECORD="rxv_hub rxv_slice rxv_top"``: every level from RTL to GDS, the whole sign-off at the
hub, the slice and the top, and the project's own checks. ``make handoff``, ``make handoff-check``,
``make spare-cells``, ``make clock-out-latency``, ``make layout-figures``, ``make hold-buffers`` and
``make top-cells`` then ran in the same clone. To save time, the hand-off, its check, the latency and
layout figures, the hold buffers and the top's cells had also been made once beside the idle-power
check, after the top's sign-off run had passed. The figures below are those of the runs after ``make
signoff``, which gave the same results. Nothing was changed in the clone apart from
``runs/signoff.csv``, which ``--record`` rewrote and which was copied out and restored before those
runs. ``make gds``
took 413 s and ``make signoff`` 8,196 s, both with exit status 0, and every later target ended with
exit status 0.

A first clean run, of commit 7c82017, failed the scan-shift check at every level on exactly the spare
clock gates (18 in the hub, 25 in the slice, 82 at the top), whose clock and enables are tied low. The
check now leaves gates named ``spare_*`` out (56e11b8, with the spare case holding one gate), and the
run was started again on 089a07d. The layouts of the two commits are the same: 089a07d changes only
the check and the rehearsal patches.

What changed since 1.2
----------------------

* Spare cells in every level: a layout stage ``spares`` after detailed placement puts groups of a
  16-cell mix over every row, spare flops are clocked from the tree and the spares are held from
  repair (c5bbc1a to 7c82017, ``runs/2026-12-25-spare-cells.rst``). Scan stitching and the scan-shift
  check leave them out by name, and ``make spare-cells`` checks amount and spread.
* The top's setup repair at global routing sizes no cell down (08947f9,
  ``runs/2026-12-25-top-setup-path.rst``), and the eco stage judges each slice clock pin's buffer
  delay on the extracted wires (3a9a05c). Slices 0 and 2 may take one clock buffer (40 ps at SS).
* A metal-only ECO stage with its refusals and the ECO sign-off configurations (9cc6ed7 to c2ffbcb),
  rehearsed on these layouts (``runs/2026-12-25-metal-eco-rehearsal.rst``).
* ``make hold-buffers`` and ``make top-cells`` check that the SPEF belongs to the database, and the
  hand-off lists each level's spares.

Whole sign-off runs
-------------------

Each run's lock check compared the 6 locked files (3 limits files and 3 bench files): "0 of 6 locked
files are missing or changed".

.. list-table:: Whole sign-off runs of commit 089a07d
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Mutants caught
   * - ``rxv_hub``
     - SIGNOFF PASS, 28 checks
     - +33.2
     - +7.2
     - 0.26%
     - 28 of 30, 19 of 20
   * - ``rxv_slice``
     - SIGNOFF PASS, 28 checks
     - +31.7
     - +9.9
     - 0.20%
     - 27 of 30, 19 of 20
   * - ``rxv_top``
     - SIGNOFF PASS, 29 checks
     - +49.2
     - +10.5
     - 1.27% VSS, 0.96% VDD, 0.54% VDDPLL
     - 27 of 30, 20 of 20

The worst setup paths are ``slice3_ready`` into ``u_queue3.head_data[2]`` (hub, +54.3 ps in func;
+33.2 ps on ``scan_out[0]``), ``u_loop.e1_entry[89]`` to ``u_loop.e2_highest[23]`` (slice) and
``dma_ready`` to ``u_dma_output.skid_valid`` (top). The 1.2 worst path of the top, ``dma_ready`` to
``u_cpl_order.marked_taken``, has +116.0 ps at SS with the sign-off extraction and the flow's
constraints and models (a session on the release's ``final.odb``), against +31.2 ps by the same
measure in 1.2. The top's ``power_mw`` is 236.42 (235.99 in 1.2). Excerpts are in
``runs/signoff/2026-12-25-*-release-1.3.txt``.

Own checks
----------

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS at every level: 74 chains and 26,881 flops through the top, every latency equal to the
       chain report, the spare flops and clock gates left out
   * - Reset
     - PASS at every level
   * - Flat timing
     - PASS: setup +31.6 ps (func, SS, inside the slices), hold +9.9 ps (FF), in both modes
   * - Partition budgets
     - PASS at all four slice placements: closest ``u_slice2/res_dma_ready`` (input) by 0.5 ps,
       ``u_slice2/sleep_ack`` 28.1 ps, ``u_slice0/sleep_ack`` 35.1 ps
   * - SLVT share
     - PASS: slice 3.38%, hub 16.26%, top 7.08%, chip 5.13% (limit 32%)
   * - Idle power
     - PASS: 3.90% at TT (limit 15%), 7.70% at SS (estimate: typical-only SRAM views; 3.99 and
       8.22% in 1.2)
   * - Equivalence
     - PASS at every level, the spare flops in the routed netlists
   * - Spare cells
     - PASS: hub 18 groups, 3.39%, 27.3 um; slice 25, 1.42%, 18.7 um; top 82, 3.06%, 28.0 um
       (share of the level's cell area, largest distance from a cell to a whole group)

Hand-off and reports
--------------------

``make handoff`` wrote 59 files, three more than 1.2: the spare list of each level
(``<level>/<level>_spares.csv``, 288, 400 and 1,312 spares). The manifest of the driver's last
run names commit 089a07d, not dirty. ``make handoff-check`` read each of the 18 SDC files alone without fault, and its flat timing
from the hand-off equals ``make flat-timing`` in every figure (setup +31.6 ps at SS, hold +9.9 ps at
FF, both modes). ``make clock-out-latency`` puts ``core_clk_out`` 43.8, 27.7 and 17.8 ps after the
mean register clock arrival at SS, TT and FF (42.9, 31.0 and 23.6 ps in 1.2). ``make hold-buffers``
classes the top's 715 hold buffers: 260 on slice results into ``g_capture`` (159 in 1.2), 249 on shift
paths (282), 197 on ports (234) and 9 others (35). ``make top-cells`` gives the top's own cells as
36,263 and 5,157.11 um2, with 65.14 uW of leakage at TT and 482.3 uW at SS. ``make spare-cells``
passes every rule at every level (``runs/images/rxv_*_spares.png``). ``make layout-figures`` and the
routed picture (``runs/images/rxv_top_routed.png``) come from the same clone.

Findings of the 1.2 review
--------------------------

.. list-table:: Slice clock pins on the routed wires (eco stage, ``reports/clock_pin_delays_routed.txt``)
   :header-rows: 1

   * - Pin
     - Buffers
     - Delay at SS, extracted
     - Limit
     - ``sleep_ack`` budget margin
   * - ``u_slice0``
     - 1
     - 32.1 ps
     - 40 ps
     - 35.1 ps (18.3 in 1.2)
   * - ``u_slice1``
     - 2
     - 55.7 ps
     - 60 ps
     - 107.5 ps
   * - ``u_slice2``
     - 1
     - 32.2 ps
     - 40 ps
     - 28.1 ps
   * - ``u_slice3``
     - 2
     - 56.5 ps
     - 100 ps
     - 90.5 ps

The SPEF of ``make hold-buffers`` and ``make top-cells`` matched the top's database (their check
passed in the release clone). The top's 1.2 worst path is given above. The hub's global route ends
with 10 tracks of overflow in the strip under its westmost register file (13 in 1.2), the slice's with
none, as in 1.2.

Before and after
----------------

.. list-table:: Release 1.2 (08eb0c4) and 1.3 (089a07d) by level
   :header-rows: 1

   * - 
     - Hub 1.2
     - Hub 1.3
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - Routed cells (fill, decap and taps apart)
     - 7,236
     - 7,625
     - 22,088
     - 22,286
     - 34,656
     - 36,263
   * - Cell area (um2)
     - 978.99
     - 1,023.18
     - 3,368.84
     - 3,397.48
     - 4,967.89
     - 5,157.11
   * - Utilization
     - 24.8%
     - 25.1%
     - 65.0%
     - 65.2%
     - 63.9%
     - 64.0%
   * - Sign-off setup / hold (ps)
     - +27.3 / +7.3
     - +33.2 / +7.2
     - +49.6 / +10.0
     - +31.7 / +9.9
     - +30.2 / +7.7
     - +49.2 / +10.5
   * - Top hold buffers
     -
     -
     -
     -
     - 712
     - 715
   * - Leakage of own cells, TT / SS (uW)
     - 22.45 / 158.4
     - 20.54 / 149.1
     - 21.51 / 169.4
     - 18.97 / 154.1
     - 72.63 / 524.1
     - 65.14 / 482.3
   * - ``power_mw``
     - 42.74
     - 42.81
     - 45.51
     - 45.52
     - 235.99
     - 236.42
   * - Global route overflow (tracks)
     - 13
     - 10
     - 0
     - 0
     - 7
     - 13

The flat timing of the hierarchy goes from +30.2 / +7.7 ps to +31.6 / +9.9 ps. Leakage falls at every level, since fewer cells are SLVT (chip share 6.42% to 5.13%). The spares add their own leakage and the spare flops' clock pins, which ``power_mw`` takes in.

Against the bounds of release 1.3 (each timing figure at or above 1.2's less 5 ps, at most 783 hold
buffers at the top) every figure holds but the slice's sign-off setup, +31.7 ps against +44.6 ps. Its
worst path had 137.2 ps in 1.2 and 31.6 ps now, on the same sign-off extraction and with the same clock
skew (capture 43 ps before launch in both). The layout flow's repair left 13 of the path's 25 cells
RVT where 1.2's had 3, since the flow's own timing met its 20 ps setup margin at +24.6 ps. A larger
setup margin for the slice's repair would take the path back; it needs new layouts of the slice and
the top and was not run.

Not checked: the partition budgets leave ``u_slice2/res_dma_ready`` 0.5 ps of margin, and the slack
figures of the hub and slice stage reports are the flow's own.
