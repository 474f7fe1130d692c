Release 1.0
===========

Release 1.0 is the layouts of commit e0af0d0 on the 1.6:1 floorplan. They were built by make from a
clone of the repository in which the build folder started empty, and every level then ran the whole
sign-off and the project's own checks there. This record gives what ran on which commit, what failed
on the way and what was changed for it.

How the release run went
------------------------

The clone started at commit aa78d38 with an empty build folder, and ``make -k signoff`` built every
level from synthesis to GDS (hub, slice and top flows, partition views). The whole sign-off then ran
at no level, because ``signoff-levels`` wrote its logs into ``build/signoff/``, which a clean checkout
does not have::

    /bin/sh: 4: cannot create build/signoff/rxv_hub.log: Directory nonexistent

Commit ae465f6 makes the folder first. The own checks that ``make -k`` went on to run showed a second
problem. Timed flat with the flow's parasitics, two header inputs missed hold at the hub's input
registers::

    func_SS: hold WNS -4.3 ps  hdr_data[78] -> u_hub/u_input.push_valid[1]$_DFF_P_/D
    func_FF: hold WNS -1.3 ps  hdr_data[94] -> u_hub/u_input.push_data[94]$_DFF_P_/D

Since the hub now starts at the slices' west edge, the header wires from the west pins are short, and
the flat mean that the input constraints count from takes in the partitions' registers, which lie
before the top's own. Commit e0af0d0 makes the top's hold repair take the core-clock data inputs
20 ps earlier than their constraint (``input_hold_allowance`` in ``flow/rxv_top.tcl``). Flat timing of
that layout meets hold (+33.5 ps SS, +9.5 ps FF, +4.7 ps in the shift mode at FF).

The clone was then brought to commit ae465f6 for the hub's and the slice's whole runs, and to
e0af0d0 for the top. Make redid the top from its floorplan and the partitions' clock tree stage,
whose script had changed; the partitions' GDS stayed byte-identical, and so did every level's GDS
against the same commit built in the working build folder. The top's run took ``--record``, since its
recorded figures still held the 1.45:1 die.

Results
-------

.. list-table:: Whole sign-off runs of the release
   :header-rows: 1

   * - Level
     - Commit of the run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Mutants caught
   * - ``rxv_hub``
     - ae465f6
     - SIGNOFF PASS, 29 checks
     - +27.3
     - +7.3
     - 0.24% VDD, 0.20% VSS
     - 28 of 30, 19 of 20
   * - ``rxv_slice``
     - ae465f6
     - SIGNOFF PASS, 29 checks
     - +49.6
     - +10.0
     - 0.18% VDD, 0.19% VSS
     - 27 of 30, 19 of 20
   * - ``rxv_top``
     - e0af0d0
     - SIGNOFF PASS, 29 checks
     - +46.8
     - +9.8
     - 1.27% VSS, 0.96% VDD, 0.54% VDDPLL
     - 27 of 30, 20 of 20

Excerpts of the runs are in ``runs/signoff/2026-12-24-*-release.txt``. IR and power figures rest on
typical-only SRAM and register file views and are estimates.

The project's own checks ran after the whole runs, in the same clone on commit e0af0d0 and with the
runs' parasitics (``runs/signoff/2026-12-24-own-checks-release.txt``).

.. list-table:: Own checks of the release
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - Pass at every level (74 chains at the top, 26,869 flops, longest 392)
   * - Reset
     - Pass at every level
   * - Flat timing
     - Pass: setup +19.6 ps at SS, hold +4.9 ps at FF in the functional mode, +1.4 ps in the shift mode
       at FF
   * - Partition budgets
     - Fail: ``u_slice1/res_cpl_ready`` takes 485.1 ps against its 470 ps budget; every other pin meets
       its budget, the next closest by 9.7 ps (``u_slice1/res_dma_ready``)
   * - SLVT share
     - Pass: 4.55% slice, 18.34% hub, 8.37% top, 6.36% over the chip
   * - Idle power
     - Pass: 3.58% of full load at TT, 7.83% at SS (estimate, typical-only SRAM views)
   * - Equivalence
     - Pass at every level
   * - ``core_clk_out`` latency
     - Lags the mean register arrival by 109.6 ps at SS, 76.8 ps at TT and 56.7 ps at FF

``make handoff`` in the same clone wrote 44 files, with a manifest naming commit e0af0d0.

What is open
------------

The budget of ``u_slice1/res_cpl_ready`` is missed by 15.1 ps. Its path starts at the top's core
reset register, which the tree clocks at 569 ps at SS (13 levels below the PLL), and runs through
eight buffers of the reset net to the AND gate that forms the capture's ready (``in_ready =
~skid_valid & rst_n``). Against the slice's timing model the top meets it with 91.9 ps to spare, and
both sign-off runs pass, but the slice was closed to its 470 ps budget, so the contract between the
levels does not hold at this pin. On the layout of commit aa78d38 the same pin met its budget by 23.1
ps; the placement changes of the last two commits moved the reset net. A register of its own for the
reset term of each capture's ready, placed beside the slice's pin like the sleep requests, would take
the reset net out of the path; it has not been tried.

The global route of the release top keeps 4 tracks of overflow on 4 GCell edges, which the router
resolves with no violation. The top's hold buffers are 2,263 (``runs/2026-12-24-hold.rst``).
