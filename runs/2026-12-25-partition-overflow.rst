Global route overflow of the hub and the slice
===============================================

The runs table gives release 1.2 (commit 08eb0c4) 13 tracks of global route overflow at the hub and 1
at the slice. This record reads where they are and why, from the release logs and congestion report,
and from the global route stage run again on the release's ``cts.odb`` with route guides written
(``-guide_file`` added to a scratch copy of ``flow/global_route.tcl``, 4 threads). That run gives the
release's figures exactly (13 tracks, setup +1.2 ps, hold +11.5 ps at the hub, and the same at the
slice), and its congestion report has the sha256 that the release log records for the stage's report
(52e76305...). The report left in the release's ``reports/`` is another one: the detailed route stage
writes its own global route to the same file name, with 19 edges at the hub. Candidates were run on
scratch copies of ``flow/`` into scratch layout folders, from the floorplan to the global route stage
unless noted. Nothing here was routed in detail.

The slice
---------

The slice ends both global routes of the stage with no overflow. The 1 is the last overflow count
in the log, which the router prints after its fourth extra round; the fifth round clears that edge
and prints no count of its own. The final congestion table is zero on every layer, the log has no
closing line on edges left over capacity, and no congestion report is written (the hub's log has
both). The global route in front of detailed routing has no such line either, where the hub's reports
19 edges. With ``-congestion_report_iter_step 1`` the edge left after the fourth round is horizontal
at (120.84, 1.14) um, usage 17 on capacity 16 (M4 8, M6 6, M2 3 of the nets crossing it). It lies on
the south edge, between the east end of the header pins and the 6 um pin channel of bank 1's records
and state column (x 122.1 to 128.1 um), where the ring node's frame bits run from their registers at
x 91 to 100 um to the ring output logic below that channel (x 125 to 127 um, y 1.2 um). The tightest
area of the stage is (118.6, 0.0) to (120.8, 2.3) um at 97%.

The hub
-------

All 13 edges are horizontal, one track over each, on M2 (2), M4 (6) and M6 (5), and 12 of them lie
in the strip between the die's south edge and the westmost register file ``u_queue0.u_high`` (R0 at
x 125.28 um, y 2.976 um, 8.36 by 28 um), at x 126.0 to 133.4 um and y 0 to 2.85 um; the thirteenth is
on M6 just above the file's south edge (y 3.42 um). The file's pin channel (x 119.9 to 125.28 um) and
the last slice 2 port pin (x 119.8 um) lie just west of them. No clock net is among the 131 nets of
the report, so the tree's non-default rule plays no part, and no partition pin lies in the strip.

Report lines of the hub's stage (second global route), with the first of the 13 entries of its
congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              264271         17922            6.78%             1 /  0 /  2
    M4              255876         46707           18.25%             1 /  0 /  6
    M6              181614         53361           29.38%             1 /  0 /  5
    Total          1292071        167886           12.99%             3 /  0 / 13

    violation type: Horizontal congestion
            comment: capacity:22 usage:23 congestion:1
            bbox = (126.5400, 0.0000) - (127.1100, 0.5700) on Layer -

Over a register file the view closes M1 to M4, so M6 is the only east-west layer across its 28 um.
There the global route gives M6 six tracks per GCell after the 25% derating, and the M6 straps
(0.288 um every 5.4 um from y 2.7 um) leave one or two in their rows. The strip below the file is
2.98 um high and holds seven rows of cells (the row halo is 1.0 um), with their M2 rails and the M6
strap at y 2.7 um, which leaves about 22 tracks per GCell on M2, M4 and M6 together.

365 nets cross ``u_queue0.u_high`` from west to east. The three files behind it send their read data
west: queue 2's two files (128 nets) to queue 2's read logic at x 104 to 122 um next to slice 2's
port on the south edge, and queue 0's second file (64 nets) to queue 0's read logic near slice 0's
port on the north edge. The write bus runs from the input stage at the west end to all four queues,
so about 100 of its nets cross the whole west group to reach queues 1 and 3. Every file's read pins
sit in its lowest 6.2 um (``rdata_out`` from y 3.07 to 9.12 um here), so the read data crowds the
south end of the column. At x 129.39 um the guides put 223 nets over the file, on M6 at 5 or 6 per
GCell almost everywhere, 112 in the south strip and 20 in the north strip. Of the 112, 73 are queue
2's read data, 14 queue 0's, 17 write bus branches with the hold buffers that the repair placed in
the strip, and 6 nets of the repair's buffers. So the strip runs at its derated capacity, with the M6
above it full and the north strip nearly empty, and a few edges end one track over. The router's
closing note says that every one of the 13 edges still has free tracks (the excess is on the derated
capacity), and the detailed router finished the release hub with no violation
(``route_drc.rpt`` is empty). The east group (queues 1 and 3) is laid out the same way, but only 208
nets cross its outer file, and it ends without overflow. The detailed route stage's 19 edges lie in
the same place: in the strip, over the file's lowest 6 um on M6, and along its west edge at y 10.3
and 17.1 um, beside its write data pins (y 10.4 to 16.5 um).

Candidates
----------

Each was chosen from the picture above, and each was judged on the overflow of the stage's last global
route and on the worst setup and hold slack that the stage prints.

.. list-table:: Hub global route stage, scratch runs on 4 threads
   :header-rows: 1

   * - Run
     - First route
     - Stage result
     - Tightest area
     - Wire length (um)
     - Setup / hold (ps)
   * - Release 1.2 settings (from ``cts.odb`` and from the floorplan, the same)
     - 21
     - 13 (M2 2, M4 6, M6 5)
     - 99%
     - 111,445
     - +1.2 / +11.5
   * - (a) M6 derated by 10% in place of 25%, from ``cts.odb``
     - 13
     - 12 (M2 3, M3 1, M4 7, M6 1)
     - 108% at x 262 um
     - 112,413
     - +2.5 / +7.7
   * - (b) no rows under any file (row halo 3.1 um in y)
     - 310
     - 298
     - 106%
     - 130,878
     - -4.0 / +8.7
   * - (c) no rows under queue 0's two files only (``row_keepouts`` 3.1 um)
     - 8
     - 26
     - 106%
     - 116,761
     - -0.6 / +10.6
   * - (d) files 1.5 um further north (``column_y`` 4.464 um)
     - 23
     - 29
     - 99%
     - 120,362
     - -20.2 / +11.5
   * - (e) queues 0 and 1 at y 6.0 um, queues 2 and 3 at y 0
     - 27
     - 34
     - 103%
     - 115,378
     - -0.6 / +13.4
   * - (f) queue 2's files nearest the west port, queue 0's behind them
     - 4
     - 14
     - 105%
     - 109,959
     - -9.8 / +11.0
   * - (g) as (f), and queue 3's files nearest the east port
     - 1
     - 0
     - 103%
     - 108,607
     - -9.6 / +8.2
   * - (h) M6 straps from y 5.4 um, out of the south strip
     - 17
     - 21
     - 106% at y 10 to 12 um
     - 111,520
     - +12.2 / +14.6

(a) leaves the overflow in the same strip, now mostly on M2 and M4, since the read data still leaves
its pins on M4 next to the strip, and the tightest area moves to the east group. (b) shows that the
cells under the files keep each queue's own logic near its files: without them the wire length grows
by 17%. (f) and (g) place each
south-port queue next to its port, so that its read data no longer passes under the other queue's
files, and both shorten the wires (1 and 3%). Their west groups are the same, yet (f) ends with 14
tracks there and (g) with none, so the stage's count in this strip moves by more than 10 tracks with
placement changes elsewhere in the hub. The spare cells of the coming release will move it too. (h)
frees M6 in the strip's top GCell row and takes the overflow out of the strip, but the same column
then overflows over the file at the write pins (21 edges), so the lower half of the column is short
as a whole.

The worst setup path of the stage is an output budget at the east end of the north edge in every
run: ``scan_out[0]`` in the release and in (a), (b), (c), (f), (g) and (h), ``scan_out[1]`` in (d)
and ``queue_busy[1]`` in (e). The path to ``scan_out[0]`` starts at the last register of scan chain
0, a ``u_queue0.head_data`` bit, which clocks 44 to 56 ps after the mean arrival that the budget
counts from, and that mean arrival moves from 219 to 284 ps between the runs. The stage's setup
figure follows the clock tree at least as much as the route.

Outcome
-------

No flow setting goes into the release. The only run without overflow, (g), costs 10.8 ps of setup and
3.3 ps of hold at the stage, and (f) shows that its zero rests on placement as much as on the order
of the files. The cause is in the hub's floorplan: the three files behind ``u_queue0.u_high`` send
their read data, and the write bus its branches, across a column whose only east-west layer over the
file is M6, and the files' read pins face the south strip whatever the queue's port edge. A lasting
fix has to move that demand, for example by mirroring queue 0's and queue 1's files in y so that their
read pins face their ports on the north edge, which needs the M4 track offset for mirrored macros that
``flow/floorplan.tcl`` applies to blocks placed by instance but not to the macro slots, or by a
different split of the write bus. Neither was run.

Not checked: detailed routing of any candidate, the setup and hold of the later stages, IR drop and
the floorplan check for (d) to (h), and the top on a changed hub. The hub's figures above
come from scratch runs whose databases are not kept.
