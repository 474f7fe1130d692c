Top hold buffers by path class
==============================

The routed top of release 1.1 (commit e644422, clean build) carries 2,725 hold buffers, 7.4% of its
36,834 routed cells (fill and taps aside). This record sorts them by the kind of path that each one
serves and gives, for each class, the hold slack before repair and the clock arrivals at both ends.
The figures come from ``make hold-buffers`` with the scripts of commit bf68344, in a clone whose design files are
those of e644422, reading ``build/rxv_top/layout/final.odb`` and the sign-off run's
``build/signoff/rxv_top/parasitics/FF.spef``. The target ran in 14.2 s on 2 threads.

Method
------

A hold buffer is recognised by its instance name: ``hold<N>`` from the repair after the clock tree
and at global routing, and ``eco<round>_hold_<N>`` from the hold ECO (none on this layout). That is
the count that the release record gives. ``scripts/hold_buffers.tcl`` runs two sessions at FF with
``constraints/rxv_top_func.sdc`` and the partitions' FF views. Both free ``scan_en`` and take the
core-clock inputs 20 ps early, as the repair at global routing does, so that shift paths into SI and
SE are timed.

* The routed session reads the unmodified database with the sign-off SPEF. For every buffer it finds
  the worst hold path through its input to each endpoint (8,247 paths in all, none without a timed
  path). It records the startpoint, the endpoint, both clocks, the early arrival at the launch clock
  pin and the late arrival at the capture clock pin, and the arrival and slew at each partition's
  ``clk`` pin.
* The unbuffered session reads the same database, removes exactly the listed buffers and times hold
  on the estimate that the top's repair used: ``set_wire_rc -clock -layer M5`` and
  ``estimate_parasitics -placement`` (``hold_wires placement`` in ``flow/rxv_top.tcl``). The list is
  checked before ``remove_buffers`` sees it, because that command strips every buffer, the clock
  tree's too, when it is given no names. ``remove_buffers`` kept 16 buffers that sit on a port's net
  (15 on ``ring_in`` and one on ``hdr_data[29]``), and these were cut out by moving their loads onto
  the port's net. The session wrote no database.

The slack "before repair" is therefore the final layout with its final sizes and placement, less
the hold buffers, on the repair's estimate. It is not what the repair saw at the time, when the
other repairs had not yet run. ``scripts/hold_buffers.py`` then classes each buffer by the first
rule in this order that any of its paths fits:

.. list-table:: Class rules, in order of precedence
   :header-rows: 1

   * - Class
     - A path fits when
   * - Slice result to ``g_capture``
     - it starts at an output pin of ``u_slice0`` to ``u_slice3`` and ends at a ``g_capture[*]`` register
   * - Hub to top
     - it starts at an output pin of ``u_hub``
   * - Scan shift
     - it ends at an SI or SE pin, or starts or ends at ``scan_in[*]``, ``scan_out[*]`` or ``scan_en``
   * - Reset
     - it starts at ``rst_n``, ``ring_rst_n`` or ``pll_rst_n`` or at a register whose name has
       ``reset`` or ``rst`` as a word, or ends at an asynchronous set or reset pin
   * - Input and output ports
     - it starts or ends at any other top port
   * - Ring and crossings
     - either clock is ``ring_clk``, or the two clocks differ
   * - Other
     - none of the above

Scan shift and reset come ahead of the ports, so that ``scan_en`` paths count as scan. The top has
no asynchronous reset pin on any hold path.

Results
-------

.. list-table:: Hold buffers of the routed top at FF, release 1.1, ``make hold-buffers``
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Hold before repair, worst / median (ps)
     - Launch clock, min / median / max (ps)
     - Capture clock, min / median / max (ps)
   * - Slice result to ``g_capture``
     - 2,143
     - 183.17
     - -12.4 / 10.1
     - 128.4 / 141.1 / 155.2 at the slice pins
     - 333.6 / 347.3 / 369.2
   * - Hub to top
     - 0
     - 0
     - n/a
     - n/a
     - n/a
   * - Scan shift
     - 325
     - 26.00
     - -19.6 / -4.0
     - 288.9 / 300.8 / 328.2
     - 122.3 / 347.7 / 369.2
   * - Reset
     - 0
     - 0
     - n/a
     - n/a
     - n/a
   * - Input and output ports
     - 237
     - 18.59
     - -24.0 / -5.1
     - none (ports)
     - 166.2 / 168.0 / 365.3
   * - Ring and crossings
     - 1
     - 0.07
     - 13.4
     - 148.7
     - 169.5
   * - Other
     - 19
     - 1.41
     - 5.6 / 36.9
     - 297.5 / 309.7 / 319.7
     - 334.7 / 349.3 / 367.3
   * - All
     - 2,725
     - 229.24
     - -24.0
     -
     -

The hold figure of a buffer is the worst slack before repair among its endpoints, and the class gives
the worst and the median over its buffers. The clock figures are taken once for each distinct clock
pin of the class's paths, and they include ``core_clk``'s 60 ps source latency. For a partition the
launch clock is the arrival at its ``clk`` pin, and the model adds its own clock tree path inside:

.. list-table:: Partition clock pins at FF, with the FF model's clock tree paths at the pin's slew (ps)
   :header-rows: 1

   * - Pin
     - Early arrival
     - ``min_clock_tree_path``
     - Sum
     - Slice-to-capture buffers
   * - ``u_slice0/clk``
     - 152.5
     - 150.1
     - 302.6
     - 258
   * - ``u_slice1/clk``
     - 128.4
     - 149.9
     - 278.3
     - 989
   * - ``u_slice2/clk``
     - 155.2
     - 150.2
     - 305.4
     - 139
   * - ``u_slice3/clk``
     - 129.7
     - 150.1
     - 279.8
     - 757
   * - ``u_hub/clk``
     - 173.3
     - 115.4
     - 288.8
     - n/a

Cause
-----

Nearly four buffers in five (2,143, 183 um2 of the 229 um2) delay slice results into the capture
registers. The earliest result registers of a slice clock at its pin's arrival plus the model's
minimum tree path, 278 to 305 ps, while the ``g_capture`` registers clock at 334 to 369 ps (late
arrival). Slices 1 and 3, whose pins the tree reaches about 25 ps sooner than slices 0 and 2
(128 and 130 ps against 152 and 155 ps), take 1,746 of these buffers, and slices 0 and 2 take 397.
This is the imbalance that ``runs/2026-12-24-hold.rst`` left in place: the tree meets the slices'
pins with the model's maximum tree path (190 ps here), while their result registers are the
earliest in the slice.

Scan shift is second with 325 buffers: 316 on paths into SI pins between the top's own registers
(196 SI pins), 5 on paths into both SI and D pins, and 4 on the ``scan_en`` tree, which reach 4,951
SE pins. The SI paths start at registers clocked 289 to 328 ps and end at registers up to 369 ps, so
they reflect the same late capture registers. The 237 port buffers are 127 on ``ring_in`` into ``u_ring`` (the worst before
repair, -24.0 ps, as those inputs have a minimum delay of 0 from the mean ``ring_clk`` arrival), 106
on ``hdr_data`` and ``hdr_valid`` into the hub (taken 20 ps early by the repair) and 4 on
``dma_ready``. No hold path starts at a hub output. The one ring buffer delays the ring lock
synchronizer (``u_ring.u_lock_sync``) in the ``ring_clk`` domain, and the 19 others serve paths
between the top's own core-clock registers (``g_capture`` into ``g_capture``, ``g_pair`` into
``u_cpl_final``).

Area and leakage of release 1.1
-------------------------------

``make top-cells`` with the scripts of commit 9d0c200, in a clone whose design files are those of e644422, read the same
``build/rxv_top/layout/final.odb`` in two timing sessions of the layout tool, one at TT with the sign-off run's
``TT.spef`` and one at SS with its ``SS.spef``, in 12 s on 3 threads. The figures cover the top's own
standard cells only. The partitions and the PLL are left out (the top has no SRAM of its own), and so
are fill, decap and taps.

.. list-table:: Own cells of the routed top, release 1.1, ``make top-cells``
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Leakage TT (uW)
     - Leakage SS (uW)
   * - All own cells
     - 36,834
     - 5,194.01
     - 70.70
     - 517.3
   * - Hold buffers
     - 2,725
     - 229.24
     - 0.485 (0.69%)
     - 7.90 (1.53%)
   * - RVT
     - 30,397
     - 4,544.56
     - 5.44
     - 74.1
   * - LVT
     - 3,664
     - 383.18
     - 8.03
     - 81.0
   * - SLVT
     - 2,773
     - 266.27
     - 57.71
     - 370.1

Left out were 20,451 fill cells (420.98 um2), 148,602 decap cells (43,481.35 um2), 8,977 taps
(261.77 um2) and 6 blocks (85,608.40 um2). SS is the kit's 100 C corner and TT its 25 C one, which is
why SS leaks seven times as much. The hold buffers are 4.4% of the own cells' area but leak only 0.7%
at TT, because nearly all of them are RVT, while the 2,773 SLVT cells give 82% of the leakage.

The kit gives leakage per state, with conditions on a cell's inputs and its output together, and the
timer weighs each state by the product of the pins' probabilities as if they were independent. Left at
the default duty of 0.5, a buffer is then counted at half its leakage (``BUFx3_ASAP7_75t_SL`` at
10.2 nW, where the library gives 20.3 nW and 20.5 nW for its two states), and a first session gave
44.95 uW at TT. The sessions therefore hold every input port and every partition and PLL output low
without switching, so that the timer derives one state for every pin (122,347 propagated, 3
constant, none unknown) and each cell is counted at exactly one state's leakage. Before the block
outputs were held too, five inverters behind a hub output had no derived state and a leakage of 0,
and the session now ends on such a pin. The figures are those of this one state. With every input
held high instead, a trial session gave 72.28 uW at TT (2% more) and 476.5 uW at SS (8% less).

Two figures were compared with other sources:

* Area. ``report_design_area`` in each session gives 91,064 um2, which is the sum of the own cells,
  taps and blocks (91,064.18 um2), so that command counts neither fill nor decap. The target fails
  when the two differ by more than 1 um2.
* TT leakage. The sign-off run's ``build/signoff/rxv_top/power/instances.tsv`` (TT, workload
  activity) sums to 68.55 uW over the same 36,834 instances, and to 0.462 uW over the hold buffers,
  3.0% and 4.8% below this report. The sign-off figure weighs the states by the workload's
  probabilities with the same independence, so it is low by a little too. Its fill, decap and taps
  have no leakage. No sign-off figure exists at SS, so the SS leakage was not compared.

``make check-top-cells-cases`` passed. With ``TOP_CELLS_SPEF_SS`` pointed at a file that is not
there, ``make top-cells`` failed with exit code 1, and the table failed on a kept SS summary whose
leakage line was cut short:

.. code-block:: text

   FAIL  SS session: missing input build/top_cells_cases/absent.spef
   FAIL  tests/cases/top_cells_unparsed_SS/summary.txt:14: unparsed line 'leakage_w 5.172750e-04'

Leakage does not depend on the parasitics, so the SPEF is read and checked to exist but changes no
figure. As for the hold buffers, nothing checks that the SPEF belongs to the database. The state
check was seen to fire only in the trial without the block outputs held, and is not kept as a case.

Overlaps and open points
------------------------

Of the buffers, 160 fit more than one rule and take the class of the first: 127 ports and ring
(``ring_in``), 29 scan and reset (the ``g_capture[*].ready_reset_n`` registers into SI pins), 3 scan
and ports, and 1 scan, ports and ring (all on ``scan_en``). ``build/hold_buffers/classes.tsv`` lists
every rule that a buffer fits. The ring and crossings class and the reset class are near empty only
by this precedence. A first run matched ``rst`` anywhere in a register name and counted
``u_ring.u_lock_sync.sync_first[1]`` as reset, so the rule now takes it as a word only. Only the
functional SDC was read, with ``scan_en`` free as in the repair. The shift mode SDC was not read,
so a ``scan_in`` or ``scan_out`` path that only the shift mode times was not seen. Each buffer is
classed by the worst path to each of its endpoints, so a second path to the same endpoint through
the same buffer is not seen. The models' clock tree paths are read from their rise tables at the
pin's early rise slew.

``make check-hold-cases`` ran both bad inputs and saw each fail with its own message:

.. code-block:: text

   hold buffers: build/rxv_top/layout/placed.odb
   FAIL  no hold buffer found in build/rxv_top/layout/placed.odb
   hold buffers: build/rxv_top/layout/final.odb
   FAIL  routed session: missing input build/hold_buffers_cases/absent.spef
   hold cases: the placed database and the missing SPEF both failed

``tests/test_hold_buffers.py`` checks that the table fails on no buffers, an unparsed line and a
missing end line. One weakness remains. The placed case also read the routed layout's SPEF, and the
routed session does not check that a SPEF belongs to the database, so a layout timed with another
layout's SPEF would pass if it had hold buffers.
