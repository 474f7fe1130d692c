Release 1.0: one clean run
==========================

Release 1.0 is the layouts of commit 5fb3f80. A clone of the repository at that commit, with its build
folder empty, ran ``make -k signoff``: every level from RTL to GDS, the whole sign-off at the hub, the
slice and the top, and then the project's own checks. ``make handoff`` and ``make clock-out-latency``
followed in the same clone. Nothing was changed in the clone during the run. ``make signoff`` ended
with exit status 0 after 10,553 s. This record replaces the first release run of commit e0af0d0
(``runs/2026-12-24-release.rst``), which spanned three commits and missed one partition budget.

What changed since e0af0d0
--------------------------

* 7498044: each result capture's ready takes a twin of the registered core reset, a register beside
  the capture with the same input, as the hub's port valids and ready already did. The path into
  ``u_slice1/res_cpl_ready`` had run from the core reset register, clocked at 569 ps at SS, through
  eight buffers of the reset net, and took 485.1 ps of its 470 ps budget. The behaviour is the same
  cycle for cycle, and the top has 12 more registers.
* 8e6a35d, 5fb3f80: a hold ECO on the routed database (``flow/eco.tcl``), between detailed routing
  and fill. The top of 7498044 ended 1.0 ps short of hold at FF on the flow's extracted wires (scan
  data into ``g_pair[1].u_cpl_merge.out_data[32]``), which the routed-slack check of ``make test``
  fails. For each endpoint under 3 ps at SS or FF with 40 ps of setup to give, the stage puts a delay
  buffer at the pin, places only the new cells and routes only their nets again. On the top it placed 6
  buffers and routed 12 nets again with no router violation, and hold at FF went from -1.0 to +4.4 ps
  on the flow's extraction. The hub (+5.6 ps) and the slice (+10.6 ps) pass through unchanged. The
  resizer's own repair on the extracted parasitics was tried first and inserted 709 buffers for the
  same 6 endpoints, so the stage does not use it.

The hub's and the slice's sign-off figures equal those of the first release run. Every level's GDS of
the clean run is byte-identical to the same commit built in the working build folder.

Whole sign-off runs
-------------------

.. list-table:: Whole sign-off runs of commit 5fb3f80
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Mutants caught
   * - ``rxv_hub``
     - SIGNOFF PASS, 29 checks
     - +27.3
     - +7.3
     - 0.24% VDD, 0.20% VSS
     - 28 of 30, 19 of 20
   * - ``rxv_slice``
     - SIGNOFF PASS, 29 checks
     - +49.6
     - +10.0
     - 0.18% VDD, 0.19% VSS
     - 27 of 30, 19 of 20
   * - ``rxv_top``
     - SIGNOFF PASS, 29 checks
     - +40.2
     - +4.1
     - 1.27% VSS, 0.96% VDD, 0.54% VDDPLL
     - 27 of 30, 20 of 20

The top's run took ``--record``, and its figures in ``runs/signoff.csv`` are of this run: 235.99 mW,
19,316 cells from synthesis, 34,972 timed endpoints. Its worst setup path runs from ``dma_ready`` to
``u_cpl_order.marked_taken``, and its worst hold path is a scan path into
``u_ack_output.held_valid``'s scan input at FF. The surviving mutants are those that ``tb/survivors``
gives with their reasons: top 7, 11 and 26, hub 20, 24 and 94, slice 12, 17, 27 and 98. Excerpts are
in ``runs/signoff/2026-12-25-*-release.txt``. IR and power figures rest on typical-only SRAM and
register file views and are estimates.

Own checks
----------

.. list-table:: Own checks of commit 5fb3f80, with the parasitics of the whole runs
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - Pass at every level (74 chains at the top, 26,881 flops, longest 392)
   * - Reset
     - Pass at every level
   * - Flat timing
     - Pass: setup +54.2 ps at SS and hold +4.1 ps at FF in the functional mode, hold +4.1 ps in
       the shift mode at FF
   * - Partition budgets
     - Pass: every pin of the four slices and the hub within its budget, the closest
       ``u_slice2/sleep_ack`` by 39.5 ps; the slices' ready inputs take 312.9 to 391.5 ps of 470
   * - SLVT share
     - Pass: 4.55% slice, 18.34% hub, 8.21% top, 6.32% over the chip
   * - Idle power
     - Pass: 3.97% of full load at TT, 8.17% at SS (estimate, typical-only SRAM views)
   * - Equivalence
     - Pass at every level
   * - ``core_clk_out`` latency
     - Lags the mean register arrival by 57.3 ps at SS, 39.7 ps at TT and 29.2 ps at FF

``make handoff`` wrote 44 files, with a manifest naming commit 5fb3f80. A first ``make handoff`` in the
clone marked every file ``-dirty``, since the top's ``--record`` had rewritten ``runs/signoff.csv``;
that file was restored to the commit's copy and the hand-off made again.

The lag of ``core_clk_out`` is about half that of e0af0d0 (109.6, 76.8 and 56.7 ps). The port now
sees the edge at 528.3 ps at SS against 615.1 ps, and the registers' mean at 470.9 against 505.4 ps; the
clock tree was built again for the new placement. The figures are of this layout only.

What is open
------------

The global route of the top ends with 5 tracks of overflow on 5 GCell edges. The two that the
congestion report names lie at the PLL's east edge, on the GCells of its ``ref_clk`` and ``clk_out``
pins, whose M4 capacity the PLL's blockage cuts to 2 tracks. The router resolves them with no
violation. The top has 2,398 hold buffers (2,392 before routing, 6 from the ECO), against 2,263 on
e0af0d0.
