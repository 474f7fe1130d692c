Integration notes
=================

Tinos-RXV (``rxv_top``) is the selective-repeat receive validator of one 400GbE port. It is delivered
as a hard block in ASAP7 for 1.05 GHz. Inside it the top level places the hub partition ``rxv_hub``,
four copies of the slice partition ``rxv_slice`` and the core-clock PLL ``core_pll``. The SmartNIC top
places ``rxv_top`` as one block. These notes give what the owner of that top needs to place, power,
clock, time and test it. The ports and their behaviour are specified in the interface page.

Every figure below names the run that made it. Unless another run is named, figures come from the
routed layouts of release 1.2 (commit 08eb0c4) and from the whole sign-off runs and own checks of that
release, made from a clone whose build folder started empty (``runs/2026-12-25-release-1.2.rst``,
``runs/signoff/2026-12-25-*-release-1.2.txt``).

Hand-off views
--------------

``make handoff`` copies the views of each level into ``build/handoff/<level>/`` and the PLL's views into
``build/handoff/core_pll/``. Every view is built by ``make`` from this checkout, the layout views from
the routed database of their level. The parasitics are the whole sign-off run's own extraction, which
the sign-off timing and ``make flat-timing`` read, and the Liberty models and resolved SDC files are
written on that extraction too, so ``make handoff`` needs the sign-off runs.
The layout flow and the scripts named below are listed with their tools in ``tools/README.rst``.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS
     - ``<level>.gds``
     - Streamed from the routed DEF of each level. The top's GDS takes in the hub's and the slice's
       own GDS. The SRAMs, register files and the PLL stay black boxes, named by their cells.
   * - Netlist
     - ``<level>.v``
     - Written by the layout flow's final stage, without fill and tap cells
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - The whole sign-off run's extraction of the routed layout (``build/signoff/<level>/parasitics/``).
       The layout flow's own extraction, handed over before, has some 5 % more capacitance and
       gives the flat timing 2.7 ps more hold WNS at func, SS.
   * - SDC
     - ``<level>_<mode>_<corner>.sdc`` for the modes ``func`` and ``shift`` and the corners SS, TT
       and FF, with ``rxv_common.sdc`` and ``<level>_crossings.sdc``
     - The committed constraints of the mode (``constraints/<level>_<mode>.sdc``), with the port
       budgets resolved: where they source the sign-off command's ``/opt/signoff/sdc.tcl`` and ask
       ``at_mean_arrival`` for each clock, the file names the reference pin that it returned on the
       routed layout with that corner's SPEF and libraries (and the partitions' views for the top),
       which must be the pin of the sign-off run. The pin differs by corner, so there is one file a
       corner. The header names the commit and the layout. Each file reads alone: it sources only the
       two files beside it. The committed files themselves are not handed over.
   * - Abstract LEF
     - ``<level>.lef``
     - Written from the routed database. Real shapes are kept within 2 um of the edge and the rest is
       closed. ``flow/abstract_pins.py`` then merges into each pin the blockage shapes of its own metal
       that touch it. The top's abstract takes the partitions and the PLL as macros.
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing models of the functional mode written from the routed database, one corner a session,
       with the sign-off run's SPEF of that corner and the functional SDC read without its
       ``set_driving_cell`` lines, so that no arc holds the driver of a clock port. The top's model
       takes the partitions' models of the same extraction (``build/<level>/signoff_views/``).
   * - Spare list
     - ``<level>_spares.csv``
     - Every spare cell of the routed DEF with its master, location, orientation and group, written
       by ``scripts/spare_list.py`` (see Metal-only ECO)
   * - PLL
     - ``core_pll/core_pll.lef``, ``core_pll_ss.lib``, ``core_pll_tt.lib``, ``core_pll_ff.lib``,
       ``core_pll.v``
     - Copied from ``views/core_pll/``
   * - Manifest
     - ``manifest.txt``
     - Every file above with the commit of the checkout and its sha256. The commit is marked
       ``-dirty`` when ``git status`` lists any path, so a hand-off for release is made from a clean
       checkout.

The partitions' abstracts are the ones that the top's own layout reads, but their models are not.
The top's layout cannot wait for the partitions' sign-off, so it reads models written with the layout
flow's SPEF (``build/<level>/abstract/``). Those are not handed over. The top's sign-off, the top's
budget sessions for the resolved SDC and ``make handoff-check`` read the hand-off's models. The top's
core clock starts at the PLL output inside the block, so the top's models have no arcs at the
core-clock ports (``hdr_*``, ``dma_*``, ``ack_*``, ``cpl_*``), and their budgets are given only in
``rxv_top_func_<corner>.sdc``. The model writer also leaves out path exceptions given with
``-through`` or ``-to``, which can make a model tighter than the constraints.

The PLL's views are written from the analog data sheet, which gives one set of figures, so the three
Liberty files carry the same values at their own operating points.

The platform has one set of extraction rules for every corner, and the sign-off run extracts once, so
the three SPEF files of a level are the same file.

To time the top from the hand-off alone, read the kit's and the memories' Liberty files of a corner
with ``core_pll/core_pll_<corner>.lib``, the three netlists, link ``rxv_top``, read each partition's
SPEF of the corner under its instances (``read_spef -path u_hub``, ``u_slice0`` to ``u_slice3``) and
the top's, and read ``rxv_top/rxv_top_<mode>_<corner>.sdc``. With the partitions as timing views,
read their ``<level>_<corner>.lib`` in place of their netlists and SPEF. ``make handoff-check`` does
both from ``build/handoff/`` alone, with the timer in its strict mode (``tools/README.rst``), so
that an SDC line that is not applied ends the session: every level's SDC of each mode and corner
with its own views, and the flat timing of the top in both modes at SS and FF, with each partition's
crossings applied inside it as ``make flat-timing`` does. It fails on a missing file, on a line not
applied, or on a figure more than 0.5 ps from ``make flat-timing`` on the same files.

Every file of a level that carries timing rests on the sign-off run's extraction
(``build/signoff/<level>/parasitics/``): the SPEF itself, the Liberty models written with it and the
SDC files resolved on it. The GDS, LEF and netlist come from the routed database and hold no
parasitics. Release 1.1 still handed over models written with the layout flow's SPEF. We compared the
two sets of partition models with ``make model-diff`` on the release 1.1 layouts, each arc read at
20 ps slews and a 10 fF load. The table gives the range of the change (sign-off extraction less the
flow's) over all pins, with both clock pins and the early and late arcs taken together.

.. list-table:: Partition models, sign-off extraction less the flow's (ps)
   :header-rows: 1

   * - Level, corner
     - Clock tree paths
     - Clock to output
     - Input setup
     - Input hold
   * - ``rxv_hub``, SS
     - -0.3 to +1.4
     - -14.1 to +6.8
     - -12.2 to +5.3
     - -4.1 to +9.0
   * - ``rxv_hub``, FF
     - +0.1 to +2.3
     - -4.7 to +6.8
     - -6.0 to +3.8
     - -4.5 to +6.3
   * - ``rxv_slice``, SS
     - -0.4 to +2.2
     - -8.0 to +5.8
     - -10.1 to +9.4
     - -4.4 to +6.1
   * - ``rxv_slice``, FF
     - 0.0 to +3.4
     - -4.2 to +3.4
     - -4.4 to +3.8
     - -2.7 to +3.6

The top's sign-off times the partitions by the same models as the hand-off. On the release 1.1
layouts, ``signoff run signoff/rxv_top.toml --only timing`` gave the same worst slack with either set
(+53.2 ps setup at func SS and +2.9 ps hold at FF, both on paths inside the top), and the same
reference pins in every mode and corner. Paths through partition pins moved by -12.5 to +14.8 ps.
The largest loss of hold at FF was 6.3 ps, from ``hdr_data[58]`` into ``u_hub``, which kept 44.2 ps,
and the tightest hold through a partition pin kept 17.6 ps (17.1 ps with the flow's models). The
top's own models move more between the two extractions, by up to 23.5 ps at scan ports at SS. The
runs are recorded in ``runs/2026-12-25-signoff-models.rst``.

``make flat-timing`` times the routed layouts with these resolved SDC files too. The committed SDC,
read on the flat netlist, would let ``at_mean_arrival`` choose among the partitions' registers as
well, and on the release 1.0 layouts it took reference pins 14.0 ps (SS) and 14.5 ps (FF) earlier
than the top's sign-off. The port paths then had that much more setup slack at the inputs and less
at the outputs than the hand-off gives.

Outline, pins and layers
------------------------

The die and the core are one rectangle of 477.25 x 298.08 um (142,259 um2, 1.6:1). There is no I/O
ring and no power ring. The long side runs east and west. The slices stand in two columns with an
11.98 um channel between them, and the hub with the PLL forms the spine row between the slice rows,
with channels of 11.87 um to the north and 11.93 um to the south. An east column of 79.69 um and
strips along the north (24.61 um) and south (24.49 um) edges hold the top's own logic.

.. list-table:: Blocks inside the die (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Master
     - Origin
     - Orientation
     - Size
   * - ``u_slice0``, ``u_slice1``
     - ``rxv_slice``
     - (4.992, 177.888), (207.264, 177.888)
     - R0
     - 190.30 x 95.58
   * - ``u_slice2``, ``u_slice3``
     - ``rxv_slice``
     - (4.992, 24.492), (207.264, 24.492)
     - MX
     - 190.30 x 95.58
   * - ``u_hub``
     - ``rxv_hub``
     - (4.992, 132.000)
     - R0
     - 342.58 x 34.02
   * - ``u_pll``
     - ``core_pll``
     - (352.608, 134.016)
     - MY
     - 40.00 x 30.00

Every block is fixed. The placements, spans and grid positions in this section and under PLL and
Supplies are read from the top's routed DEF by ``make layout-figures`` (``scripts/layout_figures.py``),
here on the layout of release 1.2 (commit 08eb0c4, clean release run).

Signal pins stand on the die edge. Horizontal edges take their pins on M5 and vertical edges on M4.

.. list-table:: Pins of ``rxv_top``
   :header-rows: 1

   * - Side
     - Layer
     - Ports
     - Span along the edge (um)
   * - west
     - M4
     - ``hdr_valid``, ``hdr_data[127:0]``, ``hdr_ready``
     - y 134.1 to 164.0
   * - east
     - M4
     - ``dma_valid``, ``dma_data[127:0]``, ``dma_ready``, ``ack_valid``, ``ack_data[127:0]``,
       ``ack_ready``, ``cpl_valid``, ``cpl_data[63:0]``, ``cpl_ready``
     - y 10.1 to 173.9
   * - north
     - M5
     - ``ring_in[47:0]``, ``ring_out[47:0]``, ``ring_clk``, ``ring_rst_n``
     - x 186.0 to 229.2
   * - south
     - M5
     - ``ref_clk``, ``pll_rst_n``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[73:0]``,
       ``scan_out[73:0]``, ``core_clk_out``
     - x 20.1 to 455.9 (``core_clk_out`` at x 250.8)

The spans are those of the pin shapes. The pin plan in
``flow/rxv_top.tcl`` keeps the west pins within 15 um of the spine's middle (half the die's height,
149.04 um), the east pins at least 10 um from the corners, the south pins at least 20 um from the
corners and the ring pins within 30 um of the middle of the channel between the slice columns
(x = 201.28 um), which leads to the hub's ring port.

The block routes its signals on M2 to M7, and M7 is its only layer over the partitions. M8 and M9 carry
its power grid and nothing else. The grid set by ``flow/rxv_top.tcl`` is as follows:

* M7 has 0.544 um straps running north and south, every 10.8 um for each supply over the top's own
  logic, every 5.4 um over the slices and every 2.7 um over the hub.
* M8 has 2.0 um straps running east and west every 6 um for each supply over the whole die, except
  over the PLL, which has straps of its own (see PLL).
* M9 has 1.6 um straps running north and south every 40 um for each supply (see Supplies).

The release layout shows the M7 pitches as given. No layer is left free over the outline, so
the owner's wires must go around the block.

PLL
---

The PLL is placed at the east end of the hub row, at (352.608, 134.016) um and mirrored (MY), so that
its signal pins stand on its east edge (x = 392.6 um) and face the east column. A halo of 5.04 um
around it (5 um rounded up to the M5 grid, so that it meets the hub's east edge) holds no cells and no
rows. No top signal crosses it below M8. Its LEF closes M1 to M7 except the M4 notches at its pins,
and the top's floorplan adds routing blockages on M1 to M3 and M5 to M7 over it.

The root clock gates of the four slices and of the merge branches stand in a column just outside the
halo on the side of the PLL's clock pin, level with ``clk_out`` (``flow/taps.tcl``). In the release
layout they occupy x = 398.196 to 399.168 um and y = 152.28 to 153.63 um, beside ``clk_out`` at
y = 152.84 um.

.. list-table:: PLL pins (all on M4 at the east edge of the placed PLL, except the supplies)
   :header-rows: 1

   * - Pin
     - Dir
     - Timing in the Liberty views
   * - ``ref_clk``
     - in
     - Clock, 1 fF
   * - ``reset``
     - in
     - 150 ps setup and 50 ps hold to the rise of ``ref_clk``
   * - ``mult[3:0]``
     - in
     - 150 ps setup and 50 ps hold to the rise of ``ref_clk``
   * - ``bypass``
     - in
     - No arc, since it is static in each mode
   * - ``clk_out``
     - out
     - 60 ps from ``ref_clk`` (the bypass arc, and the source latency of ``core_clk`` in the
       functional mode), 64 fF at most
   * - ``lock``
     - out
     - 300 ps after the rise of ``ref_clk``
   * - ``VDDPLL``, ``VSS``
     - power
     - M7 stripes in the LEF, fed by the top's own M8 and M9 straps

The PLL multiplies the 150 MHz reference by 7 after ``pll_rst_n``. The multiplier can be changed over
the register ring (``PLL_APPLY``), and the core is held in reset while the PLL relocks. The interface
page gives the sequence.

The PLL has its own 0.7 V supply ``VDDPLL`` from a dedicated bump above it. In the release layout its
1.6 um M9 strap runs at x = 383.76 um from y = 135.22 to 160.82 um over the PLL, and the
``VSS`` strap at x = 390 um crosses the PLL in line with the block's other ``VSS`` straps. As
``flow/rxv_top.tcl`` explains, the PLL's ground drops too far when it is fed only through the M7 and
M8 straps, so the ground has an M9 strap over the PLL too. It keeps the block's ``VSS`` pitch at
x = 390 um, 37.39 um into the PLL, and the ``VDDPLL`` strap lies 6.24 um west of it. The block's
``VDD`` strap at x = 370 um stops 1 um short of the PLL on either side. Over the PLL the top's M8
straps give way to the PLL's own, 1.6 um wide every 8 um for each of ``VDDPLL`` and ``VSS``. The PLL
draws 3 mA (2.1 mW), which its Liberty books as static power.

Supplies and IR drop
--------------------

The block has three supply nets, ``VDD`` and ``VSS`` (0.7 V nominal) for the logic and memories and
the PLL's ``VDDPLL``. They are taken from bumps on M9 on a 40 um pitch. In the release layout the M9
straps run north and south over the full height of the die, ``VDD`` at x = 10 + 40k um
(10 to 450 um) and ``VSS`` at x = 30 + 40k um (30 to 470 um), apart from the ``VDD`` strap at
x = 370 um, which stops at the PLL.

Static IR drop has a budget of 2% on every supply, split as 1.5% at the top and 0.5% inside a
partition. The figures are estimates, because the SRAM and register file views are typical only and
their power is taken from those views and the workload.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Net
     - Budget
     - Drop
     - Run
   * - ``rxv_hub``
     - worst
     - 0.5%
     - 0.24%
     - release sign-off run
   * - ``rxv_slice``
     - worst
     - 0.5%
     - 0.19%
     - release sign-off run
   * - ``rxv_top``
     - ``VSS``
     - 1.5%
     - 1.27%, at the hub
     - release sign-off run
   * - ``rxv_top``
     - ``VDD``
     - 1.5%
     - 0.96%
     - release sign-off run
   * - ``rxv_top``
     - ``VDDPLL``
     - 1.5%
     - 0.54%
     - release sign-off run

The sign-off power check of the release's top run gives 236.0 mW for the block, also an estimate.

Clocks
------

``core_clk`` is the PLL output at 952 ps. The SDC defines it at ``u_pll/clk_out`` with 60 ps of
source latency from the reference edge. ``core_clk_out`` is a generated copy of it on the output port,
which the block forwards to the parser, the DMA write engine and the transmit scheduler.
``ring_clk`` (4 ns) and ``ref_clk`` (6.667 ns) come in from the pins and are asynchronous to the core
and to each other.

Inside the block the core clock tree meets each partition's clock pin with the latency of the
partition's latest registers, as its timing model gives it. A slice's result registers clock about
38 ps sooner than those at FF, so slices 1 and 3, which the tree reaches first, get two clock buffers
each in front of their pins, and their result registers then clock with the top's registers that
capture the results (``runs/2026-12-25-slice-clock-pins.rst``). The clock reaches the pins of
slices 1 and 3 about 40 ps later at SS than those of slices 0 and 2, which widens the spread of
register arrivals below.

The parser, the DMA engine and the scheduler are clocked from ``core_clk_out``, and every core port
budget counts from ``core_clk_out`` at the block's port. The constraints count from the mean clock
arrival at the top's registers instead, and allow for the lag of ``core_clk_out`` behind that mean: each
core input's maximum delay is raised and each core output's minimum delay lowered by 60 ps at SS, 45 ps
at TT and 30 ps at FF (constraints page). The lag is measured as the late rising arrival at the port
less the mean late rising arrival at the top's 6,308 registers on the rising edge of ``core_clk``, with
the 5% derates, counted from the ideal edge.

.. list-table:: Lag of ``core_clk_out`` behind the top's registers, functional mode, release 1.4
   :header-rows: 1

   * - Corner
     - ``core_clk_out`` at the port, late
     - Mean register arrival, late
     - Lag
     - Allowance
   * - SS
     - 546.8 ps
     - 526.4 ps
     - 20.4 ps
     - 60 ps
   * - TT
     - 424.4 ps
     - 405.5 ps
     - 19.0 ps
     - 45 ps
   * - FF
     - 353.1 ps
     - 336.6 ps
     - 16.5 ps
     - 30 ps

These figures come from ``make clock-out-latency`` on the release 1.4 layouts with the parasitics of
their whole sign-off runs. Taken midway between early and late against all 26,443 registers, the
partitions' included, the same port lags by 26.2, 22.8 and 19.1 ps. The figures hold for the 4 fF load
that the SDC puts on every output. The port is driven by one ``BUFx3`` buffer, so a heavier load
outside delays it further and uses up the allowance. The top's final layout stage measures the lag at
SS and FF and fails beyond the allowance, and ``make clock-out-latency`` does the same at all three
corners.

Within the allowance the partners' interfaces need no further offset: an input launched on
``core_clk_out`` has its whole budget (380 ps for the parser), and no output of the block changes
before the ``core_clk_out`` edge at the port, which meets the partners' minimum of 0 ps. The insertion delay of the partners' own tree
lies outside the block and is theirs to take from their budget, so it should be short and balanced.

Port budgets
------------

A budget is the time outside the block, written as the input or output delay. Each counts from the
mean register clock arrival of its clock, with a minimum of 0, and the core ports' budgets carry the
allowance for the lag of ``core_clk_out`` described under Clocks. In the SDC the mean is stood for by
one register, the one of the top's own registers whose arrival lies nearest the mean at that corner,
found as the top's sign-off finds it, with the partitions as timing views. The hand-off's SDC files
name that register for each corner, so they hold for the release layout only. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The functional budgets are the specification's,
and the whole top sign-off judges them as ``[[timing.port]]`` entries of ``signoff/rxv_top.toml``.

.. list-table:: Port budgets of ``rxv_top``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - West header
     - ``hdr_valid``, ``hdr_data`` in, ``hdr_ready`` out
     - ``core_clk``
     - 380 ps in and out
     - 3000 ps
   * - Placement
     - ``dma_valid``, ``dma_data`` out, ``dma_ready`` in
     - ``core_clk``
     - 520 ps in and out
     - 3000 ps
   * - ACK
     - ``ack_valid``, ``ack_data`` out, ``ack_ready`` in
     - ``core_clk``
     - 470 ps in and out
     - 3000 ps
   * - Completion
     - ``cpl_valid``, ``cpl_data`` out, ``cpl_ready`` in
     - ``core_clk``
     - 430 ps in and out
     - 3000 ps
   * - Ring
     - ``ring_in`` in, ``ring_out`` out
     - ``ring_clk``
     - 1800 ps in and out
     - 3000 ps
   * - Scan
     - ``scan_in``, ``scan_out``
     - the clock of each chain
     - 380 ps in and out
     - 3000 ps
   * - Scan enable
     - ``scan_en``
     - ``core_clk``
     - held at 0
     - 3000 ps
   * - Resets
     - ``rst_n``, ``ring_rst_n``, ``pll_rst_n``
     - asynchronous
     - 550 ps from the pin to each reset synchronizer, clock latency ignored
     - 3000 ps, and one tester period to each synchronizer
   * - Test mode
     - ``test_mode``
     - static
     - held at 0
     - held at 1

The scan chains' clocks are given under Scan. In the shift mode ``core_clk`` is the tester's
``ref_clk`` through the PLL bypass, so every port there counts from the tester's clock.

Partition budgets
-----------------

The hub and the slices were closed on their own against budgets at their pins, which split each
boundary path of 952 ps between the two levels and the top's wire. The split and its reasons are in the
constraints page. ``scripts/budgets.py`` checks every partition pin in the flat timing against these
budgets, at all four slice placements (``make partition-budgets``).

.. list-table:: Partition budgets, outside the partition
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - Hub ``hdr_valid``, ``hdr_data``
     - 580 ps in
     - 4020 ps in
   * - Hub ``hdr_ready``
     - 520 ps out
     - 4020 ps out
   * - Other core ports, inputs
     - 470 ps
     - 4020 ps
   * - Other core ports, outputs
     - 672 ps
     - 7970 ps
   * - ``ring_in``
     - 2020 ps
     - 4020 ps
   * - ``ring_out``
     - 2970 ps
     - 7970 ps
   * - ``scan_in``, ``scan_out``
     - 470 ps in and 672 ps out, to the clock of each chain
     - 4020 ps in and out
   * - ``scan_en`` and raw resets
     - no budget (``scan_en`` held at 0, the resets bounded at 400 ps inside the partition)
     - 4020 ps in

.. list-table:: Tightest partition pins, func SS
   :header-rows: 1

   * - Instance
     - Pin
     - Budget
     - Taken by the top
     - Margin
   * - ``u_slice0``
     - ``sleep_ack`` (out)
     - 672.0 ps
     - 632.1 ps
     - 39.9 ps
   * - ``u_slice1``
     - ``sleep_ack`` (out)
     - 672.0 ps
     - 567.8 ps
     - 104.2 ps
   * - ``u_slice2``
     - ``sleep_ack`` (out)
     - 672.0 ps
     - 648.1 ps
     - 23.9 ps
   * - ``u_slice3``
     - ``res_cpl_ready`` (in)
     - 470.0 ps
     - 373.2 ps
     - 96.8 ps
   * - ``u_hub``
     - ``hdr_data[89]`` (in)
     - 580.0 ps
     - 571.2 ps
     - 8.8 ps

The margins are from ``make partition-budgets`` on the release 1.4 layouts with the sign-off
parasitics. Every pin meets its budget. The hub's header inputs arrive 60 ps later at SS than in
release 1.3, by the allowance for the lag of ``core_clk_out``, and keep 8.8 ps. ``hdr_ready`` keeps
10.5 ps. The
slices' ready inputs, which the top forms from each capture's skid register and a twin of the
registered core reset beside the capture, take at most 385.6 ps of their 470 ps. The pins of slices 1 and 3 take the clock about 70 ps later at SS than in release 1.1 (see
Clocks), which their outputs' budgets pay for. The flat timing counts the top's port budgets from the resolved SDC files of the hand-off, so
the hub's header inputs take the budget from the same reference pin as the top's sign-off. In the first release run of commit e0af0d0 the ready of ``u_slice1`` took 485.1 ps, since its
reset term came from the core reset register through eight buffers of the reset net.

Flat timing
-----------

The top's own sign-off sees the partitions through their Liberty views. The flat timing reads the three
routed netlists and their parasitics together instead, with the top's SDC and each partition's
crossings, so it times every path across the hierarchy in one piece. It runs the functional and the
shift mode at SS and FF, and is repeated with ``make flat-timing``.

.. list-table:: Flat timing of the whole hierarchy
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Failing endpoints
   * - func, SS
     - +30.2 ps
     - +24.1 ps
     - 0
   * - func, FF
     - +201.8 ps
     - +7.7 ps
     - 0
   * - shift, SS
     - +4442.7 ps
     - +24.1 ps
     - 0
   * - shift, FF
     - +5695.8 ps
     - +7.7 ps
     - 0

These are from ``make flat-timing`` on the release layouts with the sign-off parasitics and the
hand-off's resolved SDC files, and ``make handoff-check`` gave the same figures from the hand-off
alone. The worst setup path runs from ``dma_ready`` to ``u_cpl_order.marked_taken``, and the worst hold
path in both modes is the scan path from ``u_ack_output.out_data[88]`` into the scan input of
``u_sleep.idle_count[3][0]`` at FF. The whole sign-off runs of the same layouts give setup and hold
slack of +27.3 and +7.3 ps in the hub, +49.6 and +10.0 ps in the slice and +30.2 and +7.7 ps at the
top.

Resets
------

The block has one reset for each domain, all active low and asynchronous at the pins. They may be
applied and released in any order. Inside each level a reset passes a two-flop synchronizer and one
more register, so it takes effect at the third clock edge after the pin falls and ends at the third
edge after it rises (the fourth when the pin moves inside the synchronizer's setup window).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - core
     - 8 ``core_clk`` cycles and at least two ``ring_clk`` cycles
     - Clears the core. ``hdr_ready`` rises at the fourth core edge after release, and each slice then
       sweeps its QP state for 256 cycles while headers wait in the hub's queues.
   * - ``ring_rst_n``
     - ring
     - 8 ``ring_clk`` cycles
     - Clears the ring nodes. The PLL setting and the QP state stay.
   * - ``pll_rst_n``
     - reference
     - 8 ``ref_clk`` cycles
     - Restores the multiplier of 7 and resets the PLL. The core stays in reset until the PLL has been
       locked for 64 reference cycles.

At power-up the three resets can be held low together until ``ref_clk`` and ``ring_clk`` run and the
minimum lengths have passed, and then released in any order. The core leaves reset by itself once the
PLL has been locked for 64 reference cycles. ``core_clk_out`` runs whenever the PLL runs, also during
the core reset.

Scan
----

Every level has full scan. Only the reset and clock-domain synchronizers stay off the chains. The top
brings out 74 chains on ``scan_in[73:0]`` and ``scan_out[73:0]``, none longer than 400 flops.

.. list-table:: Scan chains at the top's pins
   :header-rows: 1

   * - Bits
     - Level
     - Shift clock
   * - 0 to 15
     - ``rxv_top``
     - ``core_clk``
   * - 16
     - ``rxv_top``
     - ``ring_clk``
   * - 17
     - ``rxv_top``
     - ``ref_clk``
   * - 18 to 20, 21
     - ``u_hub``
     - ``core_clk``, ``ring_clk``
   * - 22 to 33, 34
     - ``u_slice0``
     - ``core_clk``, ``ring_clk``
   * - 35 to 46, 47
     - ``u_slice1``
     - ``core_clk``, ``ring_clk``
   * - 48 to 59, 60
     - ``u_slice2``
     - ``core_clk``, ``ring_clk``
   * - 61 to 72, 73
     - ``u_slice3``
     - ``core_clk``, ``ring_clk``

For shifting, ``test_mode`` is held at 1. It selects the PLL bypass, so ``core_clk`` is ``ref_clk``
delayed by the PLL's 60 ps arc, opens every clock gate and takes every reset past its synchronizer.
The tester drives ``ref_clk`` and ``ring_clk`` at 100 MHz and in phase, and ``scan_en`` high during
the shift. Each ``scan_out`` shows the inverted state of its chain's last flop. The chains hold 26,881
flops, the longest 392, and ``make scan-sim`` shifted every chain with its reported length on the routed
netlists of the release.

In the functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Metal-only ECO
--------------

Every level carries groups of spare cells, so that a late logic fix can be made in metal alone. A
metal-only ECO reconnects pins of cells that are already placed, and only the nets that it touches are
routed again. Cells, fill, decap and taps stay where they are, so the base layers of the GDS do not
change and the masks below the first metal can be kept.

Each group ``NNN`` holds one cell of each kind below, named ``spare_g<NNN>_<kind>``, and a tie-low cell
``spare_g<NNN>_tielo`` whose output net ``spare_g<NNN>_low`` holds every data input of the group. The
outputs are open. The spares are marked dont_touch in the database. How many groups each level holds
and where they stand is given in the specification (floorplan section, Spare cells). The hand-off
lists each level's spares in ``<level>/<level>_spares.csv``, with instance, master, location (the
cell's lower-left corner in um), orientation and group.

The spare flop is a clocked sink of the core clock, so an ECO that uses it wires only D and Q. In the
hub and the slices its clock pin sits on the leaf of the nearest core-clock register, which may be
behind a clock gate; at the top it sits on a tree of the spare flops alone, behind the merge gate's
root buffer. An ECO that needs the flop on another branch moves its clock pin to a leaf of that branch.
The spare clock gate has its clock pin tied low with its enables, and an ECO that uses it moves the
clock pin to a leaf.

.. list-table:: Spare cells of a group
   :header-rows: 1

   * - Kind
     - Cell
   * - ``inv1``, ``inv4``
     - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
   * - ``buf2``, ``buf4``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``aoi21``, ``oai22``, ``xor2``, ``ao22``
     - buffers and gates of the kind named
   * - ``sdf``
     - ``SDFHx1_ASAP7_75t_R``
   * - ``icg``
     - ``ICGx1_ASAP7_75t_R``
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``

Patch format
~~~~~~~~~~~~

A patch is a text file with one edit a line. A ``#`` starts a comment, and blank lines are ignored.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``disconnect INST PIN``
     - Takes pin ``PIN`` of cell ``INST`` off its net.
   * - ``connect INST PIN NET``
     - Puts an open pin on net ``NET``. A net that the database does not have is created.

The lines are applied in order, so a pin must be disconnected before it is connected elsewhere. To put
a spare inverter pair into net ``n`` ahead of one of its loads, ``u_load/A``:

.. code-block:: text

   # inverter pair ahead of u_load
   disconnect spare_g012_inv1 A
   disconnect spare_g012_inv4 A
   disconnect u_load A
   connect spare_g012_inv1 A n
   connect spare_g012_inv1 Y eco_n_1
   connect spare_g012_inv4 A eco_n_1
   connect spare_g012_inv4 Y eco_n_2
   connect u_load A eco_n_2

The stage refuses a patch, writes nothing and exits with 1 when a line is not one of the two above
(an ``add``, ``place``, ``move`` or sizing line would change a cell, and any other line is not parsed),
when it names a cell or pin that the database does not have or a supply pin or net, when it connects
a pin that is still on a net or disconnects an open one, and when the patch as a whole would leave a
touched net with two drivers or none, or an input that it disconnected open. The message names the
line. ``make check-eco-cases`` (in ``make test``) runs one good and ten refused patches from
``tests/cases/`` against ``tests/cases/eco_small.def``.

Running an ECO
~~~~~~~~~~~~~~

A patch for level ``<level>`` is kept as ``eco/<level>/NAME.patch``, and ``make metal-eco-<level>
ECO=NAME`` runs the stage ``flow/metal_eco.tcl`` on ``build/<level>/layout/final.odb``. The stage:

#. reads the level's routed database and times it at SS (setup) and FF (hold) with the sign-off
   run's SPEF (``build/signoff/<level>/parasitics/``, or the folder that ``ECO_PARASITICS_<level>``
   names),
#. routes every net globally to get guides, then applies the patch inside an incremental global
   route. The dont_touch mark of each spare and net that the patch touches is cleared for the edit
   and set again after it,
#. destroys the wires of every touched net and runs the detailed router. Where the router stops on a
   pin of another net that it finds no access to, that net's wires go too and it runs again, at most
   twice more,
#. writes ``final.odb``, ``final.def`` and ``final.v`` to ``build/<level>/metal_eco/NAME/``, extracts
   the layout with the flow's rules and times it again.

The GDS is streamed from the ECO's DEF as the level's own is, and ``reports/rerouted.txt`` lists every
net whose wires in the DEF differ from the start's, split into the patch's nets and those that the
router moved beyond the patch. The detailed router may move wires of neighbouring nets, and that list
shows how many. ``reports/summary.txt`` gives the worst slack before and after, the slack through
each patched net, the router's violations and the time of each step. The make rule fails on any
router violation. No placement step runs, and fill is left in place.

The stage times with the flow's constraints, so its setup figures can differ from sign-off's. The
after figures rest on the flow's own extraction and are an estimate.

Sign-off of an ECO
~~~~~~~~~~~~~~~~~~

``signoff/eco/rxv_slice.toml`` and ``signoff/eco/rxv_top.toml`` repeat their level's configuration
and locked limits with the ECO's DEF and GDS, chosen by ``-D eco=NAME``, and add ``[frozen]``. Its
start is the level's routed DEF, written with the database that the stage read, fill included. It
keeps the base layers (the same cells in the same places, fill too), the pins and the outline. At
the top it also holds ``V7``, ``M8``, ``V8`` and ``M9``, which carry only the grid, since the top
routes on M2 to M7. Every grid layer of the slice is a routing layer as well (the M1 rails take the
new V1 pads, and M2, M5 and M6 carry signal wires beside the grid), so the slice holds no layer.
``tests/test_eco_signoff.py`` fails when either file drifts from its level's configuration or holds a
layer that the router draws on.

A run takes its own ``--out``, for example::

   signoff run signoff/eco/rxv_slice.toml -D eco=NAME \
     --only frozen,equiv,rtl,routing,antenna,drc,lvs,slack --out build/eco_signoff/rxv_slice -j 4

The drc check of ASAP7 runs the deck on a random fifth of the die's 10 um windows, so a draw can
miss the patched nets. The windows of a draw are the ``window*.gds`` files in the run's ``drc``
folder. When none of them holds the patch, ``--only drc --seed N`` draws again.

Open items
----------

* The lag of ``core_clk_out`` was measured with a 4 fF load at the port only (see Clocks).
* The power and IR figures rest on typical-only SRAM and register file views, and the PLL's views on
  data sheet figures.
