Spare cells in every level
==========================

Release 1.3 puts groups of spare cells into the base layers of the hub, the slice and the top, so that
a later fix can be made in metal alone. This record gives the mix, how the groups were placed and
clocked, the runs that decided it, and the figures of the release layouts.

Mix
---

The mix follows the cells that the routed netlists of release 1.2 use most. The histogram below counts
the cells of each function in the routed DEFs of the release 1.2 build (fill, decap, taps, SRAMs and
the PLL apart; hub, slice and top cells, 7,236, 22,088 and 34,656 in all), by threshold flavour and by
the most used cell. It was counted with ``awk`` over the DEFs' COMPONENTS sections.

.. list-table:: Cells of release 1.2 by function (hub / slice / top for the most used cell)
   :header-rows: 1

   * - Function
     - Cells
     - R / L / SL
     - Most used
     - Spare kind
   * - Inverter
     - 11,306
     - 9,349 / 1,316 / 641
     - ``INVx1_ASAP7_75t_R`` 863 / 3,408 / 4,296, then ``INVx2`` and ``INVx4`` (R)
     - ``inv1``, ``inv4``
   * - Buffer
     - 21,360
     - 14,626 / 3,019 / 3,715
     - ``BUFx2_ASAP7_75t_R`` 351 / 2,170 / 6,180, ``BUFx4_ASAP7_75t_R`` 295 / 816 / 194
     - ``buf2``, ``buf4``
   * - NAND2
     - 406
     - 388 / 6 / 12
     - ``NAND2x1_ASAP7_75t_R`` 9 / 374 / 5
     - ``nand2``
   * - NOR2
     - 378
     - 349 / 9 / 20
     - ``NOR2x1_ASAP7_75t_R`` 79 / 154 / 112
     - ``nor2``
   * - AND2
     - 1,193
     - 1,082 / 64 / 47
     - ``AND2x2_ASAP7_75t_R`` 170 / 875 / 36
     - ``and2``
   * - OR2
     - 661
     - 553 / 78 / 30
     - ``OR2x2_ASAP7_75t_R`` 29 / 488 / 31
     - ``or2``
   * - AOI
     - 20
     - 15 / 4 / 1
     - ``AOI21x1_ASAP7_75t_R`` 1 / 7 / 6
     - ``aoi21``
   * - OAI
     - 2,272
     - 2,139 / 45 / 88
     - ``OAI22x1_ASAP7_75t_R`` 1 / 285 / 1,823
     - ``oai22``
   * - XOR2, XNOR2
     - 82
     - 72 / 7 / 3
     - ``XOR2x2_ASAP7_75t_R`` 20 / 26 / 9
     - ``xor2``
   * - AO22 and wider AO2x
     - 564
     - 533 / 17 / 14
     - ``AO221x1_ASAP7_75t_R``; the library has no mux, so ``AO22x1_ASAP7_75t_R`` with ``inv1`` is the select
     - ``ao22``
   * - Scan flop
     - 12,532
     - 12,504 / 28 / 0
     - ``SDFHx1_ASAP7_75t_R`` 1,313 / 4,767 / 6,419
     - ``sdf``
   * - Clock gate
     - 37
     - 37 / 0 / 0
     - ``ICGx1_ASAP7_75t_R`` 1 / 28 / 8
     - ``icg``
   * - Tie
     - 649
     - 0 / 649 / 0
     - ``TIEHIx1_ASAP7_75t_L`` 512 / 0 / 0, ``TIELOx1_ASAP7_75t_L`` 49 / 87 / 1
     - ``tiehi``, ``tielo``

A group is one cell of each kind, 16 cells, 7.13 um of row and 1.92 um2.

Placement
---------

The stage first covered only the bins that held a placed cell, by a greedy cover with a reach of 24 um,
ahead of the repairs. The cells that later stages add ended up far from any group: a port buffer 36.3 um
away in the hub, and a hold buffer over the east SRAM group 58.6 um away in the slice. The stage moved
after detailed placement and covers every bin that a row crosses and every pin as well. A greedy cover
of the whole top then took 113 groups at 24 um (4.79% of its cell area at placement) and 94 to 101 at
27 um, since it left small gaps along the edges of the strips and channels that took a group each. The
sweep from west to east that the stage now uses took 82.

.. list-table:: Groups at the spares stage (cell area at placement)
   :header-rows: 1

   * - Cover
     - Hub
     - Slice
     - Top
   * - placed cells, greedy, 24 um
     - 16 (3.56%)
     - 10 (0.62%)
     - not run
   * - rows, cells and pins, greedy, 24 um
     - 22 (4.42%)
     - 23 (1.42%) at 15 um
     - 113 (4.79%)
   * - rows, cells and pins, greedy, 27 um
     - 19 (3.84%)
     - not run
     - 94 (4.01%), 101 with every bin weighted alike
   * - rows, cells and pins, sweep, 27 um (slice 18 um)
     - 18 (3.64%)
     - 25 (1.54%); 14 (0.87%) at 27 um, 18 (1.12%) at 21 um
     - 82 (3.52%)

Spare flop clocks
-----------------

A spare flop needs a clock: with its clock pin tied, the timer reports an unclocked register (a
session on the hub's routed database gave "There are 2 unclocked register/latch pins" for two tied
flops), which sign-off's ``constrained`` check fails. Four ways were run through the whole flow.

.. list-table:: Top after routing, by how the spare flops are clocked (flow's own figures)
   :header-rows: 1

   * - Spare flops
     - Top hold buffers
     - Slice result paths
     - Note
   * - on the clock net ahead of the tree (commit 0791bbb)
     - 1,086
     - 597
     - a scratch run of the top without spare flops repaired 470 hold buffers up to global route
       against 1,080; the merge gate's tree was 16 ps longer at FF
   * - on the nearest register's leaf after the tree (scratch)
     - 1,089
     - 604 from slices 0 and 2, whose pins took no buffer under their 25 ps limit
     - top spare flops up to 187 um from a register, wire on leaves that clock the captures
   * - on a tree of their own at every level (commit 7d363e9 with the slice limits raised)
     - 1,232
     - not classed
     - the slice's spare tree became its earliest branch (115 ps behind the pin at FF against 133 ps
       for the result registers), which the top's pin rule took as the result registers' latency;
       flow setup at the top fell to +1.8 ps
   * - partitions on the nearest register's leaf, the top on its own tree, one buffer at slices 0
       and 2 (commit 7c82017)
     - 715
     - see the release record
     - flow setup +53.0 ps at SS, hold +9.4 ps at FF

In the partitions the spare flops lie at most 59.0 um (slice) and 62.4 um (hub) from a register, and
their clock pins are the slowest of each level at SS: 49.4 ps (slice) and 51.7 ps (hub), with the flow's
extraction, against sign-off's 60 ps limit at TT.

Release figures
---------------

``make spare-cells`` on the layouts of the release run of commit 089a07d (every rule passes; the
pictures are ``runs/images/rxv_*_spares.png``). The share counts the spares in the level's cell area,
fill, decap and taps apart.

.. list-table:: Spares in release 1.3
   :header-rows: 1

   * - Level
     - Groups (complete)
     - Spares, area
     - Share
     - Farthest cell from a whole group
   * - hub
     - 18 (18)
     - 288, 34.64 um2
     - 3.39% of 1,023.18 um2
     - 27.3 um, ``u_queue3.skid_data[54]``
   * - slice
     - 25 (25)
     - 400, 48.11 um2
     - 1.42% of 3,397.48 um2
     - 18.7 um, ``output1347``
   * - top
     - 82 (82)
     - 1,312, 157.81 um2
     - 3.06% of 5,157.11 um2
     - 28.0 um, ``load_slew11492``

Not checked: a spare flop's clock pin is on a gated leaf where its nearest register is gated, and no
ECO has used a spare flop or clock gate yet.
