Release 1.1: one clean run
==========================

Release 1.1 is the layouts of commit e644422. A clone of the repository at that commit, with its build
folder empty, ran ``make -k signoff SIGNOFF_RECORD="rxv_hub rxv_slice rxv_top"``: every level from RTL
to GDS, the whole sign-off at the hub, the slice and the top, and then the project's own checks.
``make handoff``, ``make handoff-check``, ``make clock-out-latency`` and ``make layout-figures``
followed in the same clone. Nothing was changed in the clone during the run apart from
``runs/signoff.csv``, which ``--record`` rewrote and which was copied out and restored to the
commit's copy before the hand-off. ``make signoff`` ended with exit status 0 after 10,231 s, and
the four later targets each ended with exit status 0.

What changed since 1.0
----------------------

* The hand-off reads on its own. Every SDC that it carries is the committed SDC of its level and mode
  with the port budgets resolved to the reference pins that the sign-off run used at one corner, so
  there is one file for each level, mode and corner, and none sources a file outside its folder
  (cd51fb0). The hand-off carries the sign-off run's SPEF.
* ``make handoff-check`` reads only ``build/handoff/`` and the kit's and memories' libraries, reads
  every level's SDC alone, and times the top flat in both modes at SS and FF. It fails on a missing
  file, on an SDC line that is not applied, and on a figure more than 0.5 ps from ``make flat-timing``
  (10af63d). ``check-handoff-cases`` in ``make test`` shows it failing on an SDC that sources a missing
  file.
* ``make flat-timing`` times the routed layouts with the resolved SDC files (f340123). With the
  committed SDC read on the flat netlist, the mean clock arrival took in the partitions' registers and
  the reference pins came 14.0 ps (SS) and 14.5 ps (FF) earlier than the top sign-off's, so the port
  paths were not those that the hand-off gives. On the layouts of 1.0 the flat setup WNS moves from
  +54.2 to +40.2 ps at func SS (``dma_ready`` to ``u_cpl_order.marked_taken``).
* The top's wires to the PLL's ``ref_clk`` and ``clk_out`` pins take the default routing rule instead
  of the clock tree's double spacing (38bde9a). The global route no longer overflows at the PLL's
  pins. ``runs/2026-12-25-pll-access.rst`` gives the cause and the candidates.
* ``test=idle`` reads ``SLEEP_STATUS`` in every ring cycle of a 1000-cycle stretch after the idle power
  window and fails on any open slice or merge gate, and then requires every gate to be seen open after
  the wake (2c8bfb1). Every surviving mutant was read again against the interface and the
  specification (c15aba3).
* ``make layout-figures`` reads placements, channels, pin spans, the root gate column and the power
  grid from the routed top, and the integration notes take their figures from it (e7278ae).

The hub's and the slice's layouts and sign-off figures equal those of 1.0.

Whole sign-off runs
-------------------

.. list-table:: Whole sign-off runs of commit e644422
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
     - +53.2
     - +2.9
     - 1.27% VSS, 0.96% VDD, 0.54% VDDPLL
     - 27 of 30, 20 of 20

Every level took ``--record``, and ``runs/signoff.csv`` holds the figures of this run. Against 1.0 only
the top's moved: setup +53.2 ps (was +40.2), hold +2.9 ps (was +4.1), 549,228 um of wire (was
548,744), 5,194 um2 of cell area (was 5,127) and 236.0 mW. The hub and the slice have one check fewer
than in 1.0 because the record check does not apply to a run that records. The top's worst hold path is
a scan path at FF, from ``g_pair[0].u_dma_merge.out_data[60]`` into the scan input of
``u_ack_output.out_data[94]``. The surviving mutants are those of 1.0: top 7, 11 and 26, hub 20, 24
and 94, slice 12, 17, 27 and 98, each with its reason in ``tb/survivors``. The new check in
``test=idle`` caught none of them. Excerpts are in ``runs/signoff/2026-12-25-*-release-1.1.txt``. IR
and power figures rest on typical-only SRAM and register file views and are estimates.

The top's layout flow ended with setup +61.8 ps at SS and hold +3.8 ps at FF on its own extraction,
with no router violation. The hold ECO found nothing to do. The top has 2,725 hold buffers, against
2,398 in 1.0 (``runs/2026-12-24-hold.rst``). Its global route ends with 7 tracks of overflow on 7
GCell edges, none at the PLL, and the hub's and the slice's with 13 and 1 tracks, all resolved by the
router with no violation.

Own checks
----------

.. list-table:: Own checks of commit e644422, with the parasitics of the whole runs
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - Pass at every level (74 chains at the top, 26,881 flops, longest 392)
   * - Reset
     - Pass at every level
   * - Flat timing
     - Pass: setup +53.1 ps at SS (``dma_ready`` to ``u_cpl_order.marked_taken``) and hold +2.9 ps at
       FF in the functional mode, hold +2.9 ps in the shift mode at FF, with the resolved SDC files
   * - Partition budgets
     - Pass: every pin of the four slices and the hub within its budget, the closest
       ``u_slice0/sleep_ack`` by 31.4 ps (640.6 of 672 ps). The tightest slice ready input takes
       386.7 of 470 ps.
   * - SLVT share
     - Pass: 4.55% slice, 18.34% hub, 7.53% top, 6.13% over the chip
   * - Idle power
     - Pass: 3.96% of full load at TT, 8.17% at SS (estimate, typical-only SRAM views)
   * - Equivalence
     - Pass at every level
   * - ``core_clk_out`` latency
     - Lags the mean register arrival by 57.0 ps at SS, 39.5 ps at TT and 28.8 ps at FF

The flat figures are not comparable with 1.0's (+54.2 and +4.1 ps), which took the reference pins from
the flat netlist. On the 1.0 layouts the resolved SDC files gave +40.2 ps at func SS, and the move to
+53.1 ps is the top's new layout. The hub's closest input, ``hdr_data[93]``, takes 534.9 of its
580 ps, against 514.6 ps in 1.0. The resolved SDC files account for 14.0 ps of that (528.6 ps on the
1.0 layouts), since the top's west header budget counts from the sign-off's later reference pin, and
the new layout for the rest.

Hand-off
--------

``make handoff`` wrote 56 files in 614 s, with a manifest naming commit e644422 and no path marked
dirty. It holds 18 resolved SDC files, one for each level, mode and corner, and each names the pins
that the sign-off run of its corner used (the writer fails otherwise). ``make handoff-check`` then read
each of the 18 alone with its own level's views, without a fault, and timed the top flat from the
hand-off alone in 151 s:

.. list-table:: Flat timing from the hand-off against ``make flat-timing`` (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Largest difference
   * - func, SS
     - +53.1
     - +14.7
     - 0.0
   * - func, FF
     - +212.0
     - +2.9
     - 0.0
   * - shift, SS
     - +4554.4
     - +14.7
     - 0.0
   * - shift, FF
     - +5733.6
     - +2.9
     - 0.0

TNS and failing endpoints are 0 in every run. ``make layout-figures`` gave the placements, pin spans
and grid of the integration notes, which equal those of 1.0.

What is open
------------

* The closure plan asks for no overflow at global route. The top ends with 7 tracks on 7 edges, each one
  track over in layer assignment on or beside a column of via stacks under the top's M7 straps. The
  best candidate figure was 5 tracks on 5 edges, with the PLL's pin notches widened in its LEF, which
  was not kept (``runs/2026-12-25-pll-access.rst``). The hub (13 tracks) and the slice (1 track) were
  not looked at.
* ``test=idle`` sees the top's gates through ``SLEEP_STATUS``, sampled once per ring cycle, so an
  opening shorter than a ring cycle can be missed. A probe with the merge gate opened for one core
  cycle in 256 was caught at reference periods of 6.0 and 7.3 ns and missed at 6.667 ns. The hub's
  queue gate shows at no port or register, so survivor 7 stays.
* The top's ``period_ns`` in ``runs/signoff.csv`` is the reference clock's 6.667 ns, since the sign-off
  command takes the first clock of the design file, which lists the bench's clock ports only.
* The hand-off's timing models are still written with the layout flow's SPEF, not the sign-off run's.
* The top's hold margin at sign-off is 2.9 ps at FF, on a scan path.
