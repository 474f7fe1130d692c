Top setup path and slice clock pin limits after routing
=======================================================

The top's worst setup path in release 1.2 (commit 08eb0c4) runs from the input ``dma_ready`` to
``u_cpl_order.marked_taken``, a register in the north spine channel. It met
timing at sign-off by +30.2 ps at SS, where release 1.1 had +53.2 ps on the same path, and its last
wire was driven by a ``BUFx2`` at 82 ps of slew. This record traces that wire through the layout
stages and changes the top's repair at global routing. It also adds a check of the slices' clock pin
delays on the routed wires, since the limit on them was judged only on the clock tree stage's
estimate.

Every layout run below is the top's flow on 4 threads. Runs by hand took the stage scripts in a
scratch layout folder, from the release's ``cts.odb`` or ``detailed_route.odb``. The unchanged flow
run that way gave the release's ``final.def`` byte for byte. The timing sessions loaded each stage's
database with the flow's settings, as ``flow/timing.tcl`` does.

The setup path
--------------

Cause
~~~~~

The path ends in ``net19367``, from ``load_slew19366`` in the hub's south channel (x 288.0, y 129.6
um) to the register's D pin in the north channel (y 168.8 um), so its wire has to cross the hub on
M7. The global route stage made it. Its slew repair (``repair_design``) put the buffer in as a
``BUFx6f_ASAP7_75t_R`` and sized up the driver before it, ``rebuffer9192``, to drive the wire over
the hub. The setup repair that follows on the global route's wires (``repair_timing -setup``) sizes
every cell for slack and area, and took 539 cells down in that stage, this buffer to
``BUFx2_ASAP7_75t_L`` and ``rebuffer9192`` to ``BUFx3_ASAP7_75t_L``. It judged the new net on its
estimate as 5.5 fF and the path at +59.0 ps, far above its 20 ps margin. The router then took the
net 20 um west along the south channel on M6, across the hub on M7 and back east along the north
channel, 84 um of wire against 41 um in a straight line, and extraction gives it 11.6 fF.

The stages after it left the path alone. The hold ECO inserted 4 buffers elsewhere, and the path has
the same cells and slack from the detailed route to the final database. The slew repair's margin
does not see the wire either, since it is 5% of the library's 320 ps limit and the net reaches at
most 102 ps at the pin on any estimate.

.. list-table:: The path through the stages at SS, flow's constraints
   :header-rows: 1

   * - Stage (wires)
     - Last driver
     - Load (fF)
     - Slew at D (ps)
     - Setup time (ps)
     - Slack (ps)
   * - ``cts`` (placement estimate, clock on M5)
     - ``rebuffer9192`` ``BUFx2_L``, over the hub
     - 12.4
     - 91.0
     - 46.0
     - +38.4
   * - ``global_route``, after the slew repair (global route estimate)
     - ``load_slew19366`` ``BUFx6f_R``
     - 5.5
     - 21.5
     - 30.5
     - +39.3
   * - ``global_route``, after the setup repair
     - ``load_slew19366`` ``BUFx2_L``
     - 5.5
     - 39.0
     - 34.5
     - +59.0
   * - ``global_route`` database, routed again (global route estimate)
     - ``load_slew19366`` ``BUFx2_L``
     - 14.7
     - 101.8
     - 47.6
     - +18.8
   * - ``detailed_route``, ``eco`` (extracted)
     - ``load_slew19366`` ``BUFx2_L``
     - 12.1
     - 82.9
     - 44.2
     - +42.6
   * - ``final`` (extracted)
     - ``load_slew19366`` ``BUFx2_L``
     - 12.1
     - 82.9
     - 44.2
     - +42.5

The rows inside the global route stage come from a copy of ``flow/global_route.tcl`` that reports
the path after each repair. It ended with the cells and the stage's own worst slacks of the release
log (+10.9 ps setup, -22.0 ps hold on its estimates). The row after it loaded ``global_route.odb``
and routed it again, as ``flow/detailed_route.tcl`` does. The sign-off run reads the same path at
+30.2 ps. Its input delay counts from the hand-off's reference pin, 18.4 ps later than the layout
session's, and its capture clock comes 7.8 ps later.

Fix
~~~

A level can now keep the setup repair at global routing from sizing cells down
(``global_route_size_down 0`` in its settings, ``-skip_size_down`` on both setup repairs in
``flow/global_route.tcl``), and the top does so (commit 08947f9). A repair on estimated wires can
still size up, buffer and take buffers out. The partitions keep the repair as it was, since they
were not run with the change.

The layouts were made again with the change (``make PNR_THREADS=4 VIEW_THREADS=4 route-rxv_top`` and
``gds-rxv_top``). The hub and the slice came out as in release 1.2 and the top as in the run by
hand. The top was then timed at sign-off with the slack check alone (``signoff run
signoff/rxv_top.toml --only slack``, with its own output folder, 347 s). The check passed, with
setup +35.4 ps at SS on the same path and hold +6.7 ps at FF. The run is a partial one, so the
layout is not signed off. The wire over the hub keeps its ``BUFx6f``, now ``BUFx6f_ASAP7_75t_L``, at
32 ps of slew. The faster path took two hold buffers in front of the register at the global route's
hold repair, as in release 1.1, so it gains less than its drivers do. From the sign-off run's setup
report (ns):

.. code-block:: text

     1    6.8874    0.0239    0.0298    1.2020 ^ rebuffer9192/Y (BUFx4f_ASAP7_75t_SL)
     1   12.3840    0.0323    0.0316    1.2336 ^ load_slew19366/Y (BUFx6f_ASAP7_75t_L)
     1    0.6481    0.0119    0.0429    1.2764 ^ hold20040/Y (BUFx2_ASAP7_75t_R)
     1    0.5628    0.0133    0.0327    1.3092 ^ hold20041/Y (BUFx4_ASAP7_75t_R)
                    0.0133    0.0000    1.3092 ^ u_cpl_order.marked_taken$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0299    0.0014    1.4042 ^ u_cpl_order.marked_taken$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0296    1.3446   library setup time
                                        0.0354   slack (MET)

.. list-table:: The top before and after the change
   :header-rows: 1

   * - Figure
     - Release 1.2 (08eb0c4)
     - After (08947f9)
   * - Path slack, flow's constraints and ``final.spef``
     - +42.5 ps
     - +48.7 ps
   * - Path slack, hand-off SDC and ``build/rxv_top/parasitics/SS.spef``
     - +31.2 ps
     - +36.8 ps
   * - Sign-off setup at SS (this path), hold at FF
     - +30.2, +7.7 ps
     - +35.4, +6.7 ps (slack check alone)
   * - Last driver and slew at D
     - ``BUFx2_L``, 82.9 ps
     - ``BUFx4_R`` (hold buffer), 13.4 ps
   * - Flow's setup at SS, hold at FF
     - +37.6 ps (``dma_valid``), +6.7 ps
     - +48.7 ps (this path), +7.1 ps
   * - Flat timing, func setup at SS, hold at FF
     - +31.2, +6.7 ps
     - +36.8, +7.1 ps
   * - Hold buffers (hold ECO)
     - 712 (4), 55.49 um2
     - 770 (3), 60.04 um2
   * - Own cells, area
     - 34,656, 4,967.89 um2
     - 34,746, 4,986.26 um2
   * - SLVT cells
     - 3,021
     - 2,886
   * - Leakage of own cells, TT / SS
     - 72.63 / 524.1 uW
     - 69.75 / 509.3 uW
   * - Global route overflow, router violations
     - 7 tracks, 0
     - 7 tracks, 0

The flat timing rows take the partitions' sign-off extraction and the top's flow extraction for both
layouts (``final.spef`` at FF), with the hand-off SDC, so the 1.2 column reads 1.0 ps above the
sign-off's +30.2 ps. The 1.2 leakage is the release record's (``make top-cells``), and the new one
was taken the same way with the flow's SPEF, which leakage does not depend on. The hold buffers rise
by 58 and the cell area by 0.4%, while 135 fewer SLVT cells lower the leakage by 4% at TT.

Slice clock pin delays after routing
------------------------------------

The clock tree stage puts clock buffers in front of a slice's clock pin while its result registers
clock ahead of their captures at FF, and takes the last one out again when the pin comes later at SS
by more than the slice's limit in ``clock_pin_alignment`` (25, 60, 25 and 100 ps for slices 0 to 3).
It judges that on the placement's estimate, with clock wires on M5. In release 1.2 it gave slices 1
and 3 two ``BUFx4`` each, at 51.2 and 50.6 ps.

The eco stage now judges the limit again on its extracted wires, just before it saves the database
(commit 3a9a05c). For each pin it takes the late arrival at the pin less the late arrival at the
first buffer's input, writes ``reports/clock_pin_delays_routed.txt``, and ends with an error when a
pin is over its limit, so that no ``eco.odb`` is written. The buffers stand at the pin, so the tree
reaches the first one over its own wire. Without the buffers the tree would also drive the slice
pin's 4.4 fF instead of a buffer's 0.5 fF, and the figure is a little high for that.

.. list-table:: Added clock delay at the slices' pins at SS (ps)
   :header-rows: 1

   * - Pin
     - Limit
     - Tree stage, estimate
     - Routed, flow's extraction (eco stage)
     - Routed, sign-off extraction
     - Routed, after 08947f9
   * - ``u_slice0/clk``
     - 25
     - 0 (no buffer)
     - 0
     - 0
     - 0
   * - ``u_slice1/clk``
     - 60
     - 51.2
     - 59.4
     - 60.0
     - 59.2
   * - ``u_slice2/clk``
     - 25
     - 0 (no buffer)
     - 0
     - 0
     - 0
   * - ``u_slice3/clk``
     - 100
     - 50.6
     - 60.1
     - 61.0
     - 60.0

The routed wires give 16 to 21% more than the tree stage's estimate, and slice 1 ends within 0.6 ps
of its limit on the flow's extraction and at it on the sign-off's. The sign-off column comes from a
timing session of the 1.2 layout with ``build/signoff/rxv_top/parasitics/SS.spef`` and the
partitions' sign-off models. The release record's 68.7 and 70.9 ps compare the pins of 1.2 with
those of 1.1 in the flat timing, so they also take in the tree ahead of the buffers. By difference,
the tree reaches the buffers 8.7 and 9.9 ps later than it reached the pins in 1.1.

The stage ran on the release's ``detailed_route.odb`` and wrote the release's ``eco.def`` with the
report above. With slice 1's limit set to 55 ps in a scratch copy of ``flow/rxv_top.tcl`` it failed
with exit code 1 and no database:

.. code-block:: text

   Error: eco.tcl, 173 slice clock pin delay over its limit on the routed wires: u_slice1 59.4 ps, limit 55 ps

The budgets that the limits protect move with the layout. In the release's ``make
partition-budgets``, on the sign-off extraction, ``u_slice0/sleep_ack`` kept 18.3 ps (19.8 ps with
the top's flow extraction). The same check on the new layout, run as the make rule does but with
the top's flow extraction, finds that the top takes 45.7 ps less after slice 0's ``sleep_ack`` and
31.6 ps more after slice 2's:

.. list-table:: ``sleep_ack`` budget margins, func mode at SS (ps)
   :header-rows: 1

   * - Pin
     - 1.2, sign-off extraction
     - 1.2, flow extraction
     - After 08947f9
   * - ``u_slice0/sleep_ack``
     - 18.3
     - 19.8
     - 65.5
   * - ``u_slice1/sleep_ack``
     - 115.9
     - 116.1
     - 136.7
   * - ``u_slice2/sleep_ack``
     - 40.3
     - 47.1
     - 15.5
   * - ``u_slice3/sleep_ack``
     - 58.3
     - 54.7
     - 81.1

Every budget passes. Slice 2's pin takes no buffer, but its limit of 25 ps is now larger than the
15.5 ps that its ``sleep_ack`` keeps. A buffer in front of slice 2 would have to wait for the budget
check after routing (``make partition-budgets``), which the eco stage's check does not replace.

Not checked
-----------

Only the sign-off's slack check was run on the new layout. Its other checks (electrical, IR drop,
power, DRC, LVS and the rest) were not, and the layout is not signed off. The budgets and flat
timing of the new layout read the top's flow extraction instead of the sign-off's, which read the
path 1.0 ps better than the sign-off in 1.2 and 1.4 ps better on the new layout. The sign-off hold
fell from +7.7 to +6.7 ps, on a scan path into an SI pin (``g_pair[0]`` to ``u_ack_output``), and
stays above the 6 ps that the hold ECO keeps. The partitions were not run with
``global_route_size_down 0``. The scan shift and reset simulations, equivalence, idle power and
``make test`` were not run on the new layout. The eco stage's check was seen to pass on the 1.2 and the new layout and
to fail once, on the lowered limit, and it takes the limit from the same settings as the tree stage,
so a wrong limit would pass both. The calibration of the tree stage's estimate was not changed. One
``make partition-budgets`` without ``PNR_THREADS`` ran every layout stage again on 8 threads. Its
databases equalled those of the 4-thread run, and the build was made again on 4 threads before these
figures were read.
