Tinos-RXV specification
=======================

Tinos-RXV is the receive validator of one 400GbE port of an RDMA SmartNIC. It takes one RoCE header per
core cycle at 1.05 GHz, keeps a selective-repeat receive window for each of 2048 queue pairs (QPs), and
answers every header with a placement command, an ACK or SACK request and, when messages finish, a
completion. The ports, formats and rules are in the interface page.

Structure
---------

The block has three levels. The hub partition ``rxv_hub`` (instance ``u_hub``) steers headers by
``qpn[1:0]`` into four queues. Four copies of the slice partition ``rxv_slice`` (``u_slice0`` to
``u_slice3``) each own 512 QPs and run the window. The top level ``rxv_top`` holds the core-clock PLL
``core_pll`` (``u_pll``), the merge of the slices' results onto the three east ports, and the clock,
reset, sleep and test control. A 48-bit register ring on its own 250 MHz clock passes through every
partition.

.. code-block:: text

   west pins          hub            slice k              top merge              east pins
   hdr_* -----> input stage ---> queue k ---> front -> loop -> result buffers ---> capture
                (steer by qpn)   (64 entries)  (8-cycle bitmap loop)             pair merge
                                                                                  final merge ---> dma_*, ack_*, cpl_*

Each slice holds eight SRAMs and the hub eight register files, so the block has 40 memories.

.. list-table:: Memories
   :header-rows: 1

   * - Level
     - Macro
     - Count
     - Use
   * - slice
     - ``fakeram_256x128``
     - 4
     - Received bitmap, bits 127:0 and 255:128, one pair per bank
   * - slice
     - ``fakeram_256x64``
     - 2
     - Expected PSN (24 bits), highest PSN (24 bits) and 16 bits of QP state with the valid flag
   * - slice
     - ``fakeram_256x64``
     - 2
     - Four 16-bit message records
   * - hub
     - ``fakeregfile_64x64``
     - 8
     - Four 64-entry queues of 128 bits, two register files side by side

Slice
-----

A slice's local QP is ``qpn[10:2]``. Its top bit selects one of two banks and its low eight bits are the
word address, so each bank holds 256 QPs in four single-port SRAMs. The slice starts at most one loop
operation every second cycle. Reads take the even cycles and write-backs the odd cycles, so a
single-port SRAM never sees a read and a write at one edge.

.. list-table:: Loop stages
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - E0
     - read issue
     - Address and read enable at the SRAMs of the bank (even edge)
   * - E1
     - SRAM out
     - Bitmap, expected and highest PSN, state and records registered
   * - E2
     - classify
     - ``d = P - E``, new, duplicate, behind or beyond the window, set bit ``d``
   * - E3
     - find first zero
     - Advance ``n`` over the consecutive set bits from bit 0
   * - E4
     - shift and records
     - Bitmap shifted down by ``n``, ``E + n``, records counted down or completed
   * - E5, E6
     - margin
     - SACK ranges extracted from the shifted bitmap, write data held
   * - E7
     - write-back
     - Bitmap, state and records written (odd edge)

A second operation on the same QP waits in the front until the first has been written back, and is read
at the next even edge, E8. The same-QP gap is therefore 8 cycles, and there is no bypass. The front
compares the local QP of the waiting header with the up to four operations in the loop.

The loop cannot stop, because a held stage would move its odd write-back onto an even read slot. The
front therefore admits an operation only when each of the three result buffers (placement, ACK and
completion) has an entry reserved for it. The buffers are deep enough to cover the four operations in
the loop and the handshake to the top. Back-pressure at an east port fills the top's merge, then the
slice's buffers, then stops the front, the hub's queue and ``hdr_ready``. Nothing is dropped.

After a core reset the slice writes every word of its state SRAMs with the valid flag clear, both banks at
once, in 256 cycles. Its ``hdr_ready`` stays low meanwhile, and headers wait in the hub's queue.

Hub
---

The input stage registers the west header, clears the command bit and writes it into queue
``qpn[1:0]``. Each queue is 64 entries of two register files side by side, followed by an output stage
of two registers, the head entry that it offers to the slice and a skid entry behind it. A QP setup written over the ring crosses into the hub's core
domain through a four-phase handshake and is inserted into its queue as a command entry, taking the
input stage for one cycle while ``hdr_ready`` is low. A setup therefore meets headers of its QP in a
defined order, waits at most one queue drain (64 entries at one every second cycle, 128 cycles), and
wakes a sleeping slice through ``queue_busy`` like any header.

Top
---

Each stream has a capture stage at every slice, a pair merge per slice row in the north and south strips,
and a final round-robin merge at the east edge whose output registers drive the pins. A header that
completes messages is always placed, so the slice marks that placement and hands over the completion
after it. The top counts the marked placements of each slice taken at the ``dma`` pins, and a completion
passes the final merge only when its slice has a marked placement that no completion has used yet. The
host therefore never sees a completion before its data is placed. A first design compared a 6-bit
placement tag carried with the completion, which wrapped when completions were held back while more
than 31 placements passed, and hung the completion port in a directed test (commit 366614e).

Latency
-------

A header's results leave within 22 cycles of the west handshake when nothing else is in the way.

.. list-table:: Latency budget
   :header-rows: 1

   * - Level
     - Cycles
     - Path
   * - hub
     - 5
     - Input register, queue write, queue read, output register, slice capture
   * - slice
     - 11
     - Front and even-slot wait (up to 2), loop E0 to E7 (8), result register (1)
   * - top
     - 6
     - Capture, pair merge, final merge and output register, with margin for the completion's order wait

A sleeping slice adds nothing. The hub raises ``queue_busy`` one cycle after the header enters, the
slice's root gate opens for the next edge, and ``sleep_req`` falls with it, so the slice is clocked and
ready two or three cycles before the header leaves the hub's queue.

Clocks and modes
----------------

``core_clk`` is the PLL output, 150 MHz times 7 (952 ps), with 60 ps of source latency. It is timed at SS
(0.63 V, 100 C) and FF with 30 ps of setup uncertainty, 8 ps of hold uncertainty and 5% on-chip
variation. ``ring_clk`` (4 ns) and ``ref_clk`` (6.667 ns) are asynchronous to the core and to each
other. Every crossing passes a synchronizer wrapper and is bounded by a maximum delay in the constraints.

The clock tree starts at the PLL output at the east end of the hub row. The root gates of the four slices
and of the merge branches stand just outside the PLL's 5 um halo, so each slice's tree can be stopped at
its root. The hub and the top's control logic take the free clock. ``core_clk_out`` forwards the core
clock to the parser, the DMA engine and the scheduler on the south side, and the budgets of the core
ports count from it.

In the ``shift`` mode ``test_mode`` selects the PLL bypass, so ``core_clk`` is the tester's ``ref_clk``
at 100 MHz. ``ring_clk`` also runs at 100 MHz, every clock gate is open and ``scan_en`` is a timed
input. Every level has full scan with chains of at most 400 flops. Only the reset and clock-domain
synchronizers stay off the chains.

Resets
------

Each domain has its own reset (``rst_n``, ``ring_rst_n`` and ``pll_rst_n``). Inside every partition a
reset passes a two-flop synchronizer and one more register, so its assertion and its release are both
timed. Functional flops reset synchronously, and every valid and ready is the AND of a register and the
registered reset. Where such a valid or ready drives a partition pin, the AND takes a twin of the
registered reset, a register beside the port with the same input, so that the reset tree stays off the
short paths between partitions: one for each queue and for the input stage in the hub, one for each
result capture at the top. The core is also held in reset while the reference domain's clock good flag is low,
which covers lock loss and a PLL apply. The minimum lengths and the port behaviour are in the interface
page.

Floorplan
---------

The die is a 1.6:1 rectangle, long side east-west. Slices 0 and 1 lie north of the hub and slices 2 and
3 south of it, mirrored about the x axis, so every slice takes headers on the edge that faces the hub and
sends results from its outer edge into the top's north or south strip. The hub is a spine between the
slice rows with queue *k* beside slice *k*. The PLL sits at the east end of the spine row, against the
hub, and the final merge and the output registers fill a column along the east edge.

.. list-table:: First size estimate
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (0.15 um2 each)
     - Macro area
     - Outline at 62%
   * - slice
     - 55,000
     - 8,250 um2
     - 8,427 um2
     - 26,900 um2, about 227 x 118 um
   * - hub
     - 30,000
     - 4,500 um2
     - 1,873 um2
     - 10,280 um2, about 300 x 34 um
   * - top
     - 30,000
     - 4,500 um2
     - 1,200 um2 (PLL)
     - about 500 x 312 um for the die

The first synthesis gave far fewer cells than this estimate (17,334 in a slice, 4,886 in the hub and
19,279 in the top), and the window already stands at its largest accepted value. At 62% the slice is
therefore 190.3 x 95.6 um.

Channels between partitions stay within 12 um. The column channel is 11.98 um and the spine channels
11.87 and 11.93 um. Slices 0 and 2 (and 1 and 3) face each other across the spine row, so the row must be
closed along the whole width of the slice columns: the hub runs from the west edge of the slice columns
to the PLL's halo, and the PLL with its 5 um halo closes the last 50 um. That sets the hub's width to
342.58 um, and the register files (28 um high) set its height to 34.02 um. The hub's routed cells and register
files fill 24.8% of its 11,654 um2 (sign-off run of the layout of commit 5b24bda) rather than 62%. A hub
at 62% would be about 135 um wide and leave about 208 um of the spine row open, where slices would face
each other across 58 um.

Over the partitions the top has only M7, which runs north and south, so every east-west wire of the top
runs in a strip or a channel. The results of two slices cross each strip, about 500 wires, and the
capture registers stay in the strips beside their slices, since each capture register's ready output
goes back to its slice within the 470 ps that the slice's budget leaves the top. The strips are 24.57 um
and the east column 79.7 um. The ring, scan and reset wires cross the slices on M7 instead of filling the
channel between the slice columns.

A slice's bank group is three macro columns (a 256x128, a 256x128, and the two 256x64 stacked, each
84 um tall), because two 256x128 macros do not stack within 118 um. The fakeram pins are all on one
vertical edge on M4, so every column has a pin channel of at least 5 um on that side, and escapes run over
the inner macros on M6 (the macros obstruct M1 to M4 only), with short M5 jogs between the SRAMs' own M5
supply straps: 23.6 mm of M6 and 3.0 mm of M5 lie over the SRAMs in the slice layout of commit f3c9ef0.
The slice's logic region is therefore denser than 62%, near 70%, and its congestion is judged with the
channels counted.

Partitions route M1 to M6 with their supply pins on M6. The top routes signals on M1 to M7 and carries the
grid to M9, where the bumps are, on a 40 um pitch. M8 carries no signal at the top and spreads the bumps'
current every 6 um. M7 runs every 10.8 um over the top's own logic, every 5.4 um over the slices and
every 2.7 um over the hub, whose power density is the highest. The PLL's supply and ground each have an
M9 strap over the PLL, and each is a bump line. No top signal crosses the PLL below M8, and its halo holds no cells.

Spare cells
~~~~~~~~~~~

Every level carries spare cells in its base layers, so that a fix of function or timing after the masks
are cut needs new metal and via masks only. The spares stand in groups of the 16 cells below (7.13 um of
row, 1.92 um2). The mix follows the cells that the routed netlists of release 1.2 use most, whose
histogram is in ``runs/2026-12-25-spare-cells.rst``.

.. list-table:: Spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - ``inv1``, ``inv4``
     - ``INVx1_ASAP7_75t_R``, ``INVx4_ASAP7_75t_R``
     - inversion, and a stronger driver
   * - ``buf2``, ``buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - delay on a hold path, repeaters
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2`` and ``OR2x2``, each ``_ASAP7_75t_R``
     - gating and decode terms
   * - ``aoi21``, ``oai22``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - complex terms
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - parity and compare
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - a 2:1 select together with ``inv1``, since the library has no mux
   * - ``sdf``
     - ``SDFHx1_ASAP7_75t_R``
     - a register, the scan flop of every level
   * - ``icg``
     - ``ICGx1_ASAP7_75t_R``
     - a clock gate, the one that every level uses
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - constants; the ``tielo`` also ties the group's own inputs

The logic cells, the flop and the clock gate are RVT. RVT is the flavour of most cells at every level
(9,349 of the 11,306 inverters and 12,504 of the 12,532 scan flops in release 1.2), and it leaks least
of the three flavours. Flops and clock gates may not be SLVT in any case. A metal-only change cannot
swap a flavour, so a path that needs more speed takes a stronger spare. The ties are LVT, like those
that synthesis puts in. The spares count in the SLVT share like every other cell, and since none of
them is SLVT they lower it slightly.

The layout stage ``spares`` runs after detailed placement, and so after the scan chains are stitched.
It covers every 3 um bin that a row crosses, that holds a placed cell or that holds a pin (beside which
a port buffer goes later), sweeping from west to east. The first bin not yet covered takes the group
that covers it and the most other open bins within the reach, and the group's cells fill the three
nearest rows around that bin's centre before they are legalized. The reach is 27 um at the hub and the
top, which with the 3 um bins keeps every cell within 30 um of a whole group, and 18 um at the slice,
where 27 um would leave the spares under 1% of the dense logic's area. No row runs over the slice's pin
channels, inside the PLL's halo or over a partition, so no group stands there.

.. list-table:: Spares per level (release 1.3, ``make spare-cells``)
   :header-rows: 1

   * - Level
     - Groups
     - Spare area
     - Share of the level's cell area
     - Largest distance from a cell to a whole group
   * - hub
     - 18
     - 34.64 um2
     - 3.39%
     - 27.3 um
   * - slice
     - 25
     - 48.11 um2
     - 1.42%
     - 18.7 um
   * - top
     - 82
     - 157.81 um2
     - 3.06%
     - 28.0 um

Every data input of a group is tied low by the group's ``tielo`` (net ``spare_gNNN_low``), and every
output is left open. The spare flops are clocked from a tree of their own. Once the register tree is
built, a clock buffer on the net behind the tree's root buffer (behind the clock port at the partitions,
behind the merge gate at the top) drives a second tree that holds the spare flops alone. Each spare flop
is then a timed sink of the core clock, and an ECO only has to wire its D and Q. A flop with a tied clock
would be an unclocked register, which sign-off's constraint check does not accept. On the register tree
itself the spare flops changed it: ahead of the tree the top's 82 spare flops made it 16 ps longer at FF,
and hung on the nearest leaves they pulled up to 187 um of wire from leaves that clock the capture
registers. The spare clock gate's clock pin is tied low with its enables, because a gate on a tree with
nothing behind it would only load the tree. An ECO that uses it moves its clock pin to a leaf. The logic
cells, the ties and the tie nets are held (dont_touch) from the stage on, and the flops and clock gates
from the clock tree on, so the tree, resizing, hold repair and the other timing repairs leave every spare
alone.

The spares carry the prefix ``spare_``. Scan stitching and the scan-shift check leave spare flops off the
chains by that prefix alone, and a design flop off the chains still fails the check (case
``scan_off_chain``). The spare flops drive nothing, so the equivalence checks compare the routed netlists
with them in place. The spares are in every power figure, with their leakage and the clock pins of the
spare flops on the tree.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a3d3c1a. Later RTL changes need a reason from a report or a failing test.
The slice stands at 62% of its synthesized area and reaches 65.0% once routed (taps, port and hold
buffers, and the clock tree). The outlines below are those of the 1.6:1 floorplan, whose die meets the
RTL freeze goal of at most 142,400 um2. The hub's width follows from the spine row (see above).

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Width x height
     - Area
     - Utilization, routed
   * - Die and core of ``rxv_top``
     - 477.25 x 298.08 um (1.601:1)
     - 142,259 um2
     - 63.9%, cells with taps, partitions and the PLL (release 1.2, commit 08eb0c4)
   * - ``rxv_slice`` (four copies)
     - 190.30 x 95.58 um
     - 18,188 um2
     - 65.0% (release 1.2 sign-off run, commit 08eb0c4, layout as in 1.1)
   * - ``rxv_hub``
     - 342.58 x 34.02 um
     - 11,654 um2
     - 24.8% (release 1.2 sign-off run, commit 08eb0c4, layout as in 1.1)

The top's core is its die, since the partitions and the PLL are placed against no ring.

Power
-----

Fine clock gates sit on every register group with an enable. Each slice's whole tree is gated at its root
when the slice sleeps. When all four slices sleep and the top's merge is empty, the top gates its merge
branches and the hub its queue side, which leaves only the hub's input stage, the sleep control and the
ring clocked. Flops and clock buffers use no SLVT cells, and SLVT stays at or below 32% of cells. Idle
standard-cell power must be at most 15% of full load, judged at the typical corner with the SS figure
reported beside it. The PLL has its own 0.7 V supply ``VDDPLL`` from a dedicated bump. Static IR drop is
at most 2% on every supply, split as 0.5% inside a partition and 1.5% at the top. SRAM power for IR is
6 mW per 256x128, 4 mW per 256x64 and 2 mW per 64x64 register file. These figures and the typical-only
SRAM views make every power and IR result an estimate.

Verification
------------

The protocol and the slice loop were model-checked in Murphi before the slice RTL was written (see
``model/murphi``). A Python reference model (``model/``) checks the testbench's transaction traces. The
self-checking top-level testbench (``tb/``) was written from this specification and the interface page,
apart from the RTL. It drives all four slices, and the partitions are tested where they stand.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Purpose
   * - ``test=workload``
     - One header per cycle on random QPs over all 2048, every output ready. Prints ``throughput_pct`` and
       gives the activity for power.
   * - ``test=latency``
     - Single headers to each slice from reset and then awake. Prints ``latency_cycles``.
   * - ``test=same_qp``
     - Back-to-back headers on one QP. Prints ``qp_gap_cycles``.
   * - ``test=idle``
     - A long idle stretch with every slice asleep, for idle power.
   * - ``test=backpressure``
     - Long and random back-pressure on each output, and traffic that ends under back-pressure.
   * - ``test=window``
     - PSN wrap, window edges, duplicates, SACK ranges, message records, invalid QPs.
   * - ``test=ring``
     - Every register, QP setups against headers, setups into sleeping and saturated slices.
   * - ``test=sleep``
     - Sleep and wake, a header in each cycle of the handshake and during the sweep, and sleep entry
       timed against the 16 idle cycles, with ``SLEEP_STATUS`` read every ring cycle at multiplier 1.
   * - ``test=reset_core``, ``test=reset_ring``, ``test=reset_pll``
     - Each reset alone in mid-traffic, at its minimum length, with an access in the first cycle after,
       and asserted in each cycle of a transfer. ``reset_core`` also fills the hub's queue for each slice
       while the slices sweep, ends a setup's busy flag at each ring cycle around the reset, and writes a
       second setup where it could displace the first (the cases of ``test=reset_setup``).
       ``reset_pll`` also sweeps a reference reset in 2.3 ns steps across an apply and past its busy
       flag, reading ``PLL_STATUS`` in every ring cycle (the cases of ``test=reset_apply``).
   * - ``test=reset_all``
     - All resets together from a random start state.
