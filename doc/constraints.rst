Timing constraints
==================

Tinos-RXV runs its core at 952 ps on the PLL's clock, with the register ring at 4 ns and the PLL's
reference at 6.667 ns beside it. Each level has one SDC file for each mode in ``constraints/``:
``rxv_top_func.sdc``, ``rxv_top_shift.sdc``, ``rxv_hub_func.sdc``, ``rxv_hub_shift.sdc``,
``rxv_slice_func.sdc`` and ``rxv_slice_shift.sdc``. They source ``rxv_common.sdc`` (uncertainty,
derates, port drive and load) and the level's crossing file. Times are in ps and loads in fF. Every file
names ports, leaf cells and leaf pins only, so it reads the same on the synthesized netlist and on the
flat layout.

Clocks and margins
------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Functional mode
     - Shift mode
   * - ``core_clk``
     - ``u_pll/clk_out`` at the top, port ``clk`` in a partition
     - 952 ps, 60 ps source latency at the top
     - 10 ns, the reference clock through the PLL bypass
   * - ``ref_clk``
     - port ``ref_clk`` (top only)
     - 6667 ps
     - 10 ns
   * - ``ring_clk``
     - port ``ring_clk``
     - 4000 ps
     - 10 ns
   * - ``core_clk_out``
     - port ``core_clk_out``, generated from ``u_pll/clk_out``
     - as ``core_clk``
     - as ``core_clk``

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5% early and
late. The SRAMs and register files have a typical view only, and the PLL's three views carry the data
sheet's single set of figures, so these macros are derated by 10%. Every input,
clock ports included, is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

In the functional mode ``test_mode`` and ``scan_en`` are held at 0. The reference clock is stopped at the
PLL output, since its only path there is the bypass arc. In the shift mode ``test_mode`` is held at 1 and
``scan_en`` is an ordinary input. The tester is taken to drive ``ref_clk`` and ``ring_clk`` in phase, so
shift paths between the two domains are timed as synchronous ones.

Port budgets count from the mean clock arrival at the level's registers, through the sign-off command's
``at_mean_arrival`` procedure (``/opt/signoff/sdc.tcl``). A budget is the time that the outside of a level takes, written as the input or
output delay. Where the three netlists are timed flat, the mean takes in the partitions' registers too.

Top-level budgets
-----------------

The top's budgets are those of the interface page, each with a minimum of 0. In the shift mode
``rst_n``, ``scan_en`` and the core ports are timed against ``core_clk``, which is the tester's
reference clock behind the bypass, ``ring_rst_n`` against ``ring_clk`` and ``pll_rst_n`` against
``ref_clk``. The PLL's configuration pins are timed by its Liberty (150 ps setup and 50 ps hold to
``ref_clk``), and ``lock`` by its 300 ps arc.

The parser, the DMA engine and the scheduler are clocked from ``core_clk_out``, a generated clock on its
port, and their budgets count from that port. The SDC counts from the mean register clock instead, which
``core_clk_out`` lags, so ``rxv_common.sdc`` sets an allowance for the lag at each corner and the top adds
it to the maximum input delay of every core port and takes it off the minimum output delay. An input
from a partner then arrives later by the lag, and an output to a partner must hold longer by it. The other two edges keep
the plain budget, because a late partner clock only gives them time. Sign-off reads the SDC once a
corner and takes that corner's figure. A layout session with SS and FF loaded gives the inputs the SS
figure and the outputs the FF figure, because setup binds at SS and hold at FF.

.. list-table:: Allowance for the lag of ``core_clk_out``, with the west header port as an example
   :header-rows: 1

   * - Corner
     - Allowance
     - ``hdr_data`` maximum input delay
     - ``hdr_ready`` minimum output delay
   * - SS
     - 60 ps
     - 440 ps
     - -60 ps
   * - TT
     - 45 ps
     - 425 ps
     - -45 ps
   * - FF
     - 30 ps
     - 410 ps
     - -30 ps

The lag is the late rising arrival of ``core_clk_out`` at its port less the mean late rising arrival at
the top's own registers, which the SDC's reference register stands for. The top's final layout stage
measures it at SS and FF on the flow's extraction and fails beyond the allowance, and ``make
clock-out-latency`` does the same at SS, TT and FF on the sign-off extraction. The release 1.4 layout
lags by 20.4, 19.0 and 16.5 ps at SS, TT and FF (``make clock-out-latency`` of the release run), and
the integration notes give the arrivals behind those figures.

Scan ports
----------

Each scan input and output is timed to the clock of its chain in both modes. The layout flow's scan plan
fixes the chains' order. At the top, chains 0 to 15 shift on the core clock, 16 on the ring clock and 17
on the reference clock. The partitions' chains follow at bits 18 to 73, and each partition's last chain
shifts on the ring clock. In the functional mode the scan inputs and outputs take the top's west budget
of 380 ps, and a partition's those of its core ports (470 ps in, 672 ps out). The raw resets keep their
bound to the reset synchronizers in the shift mode too, on top of the tester's budget, because the
synchronizers still sample them while scan bypasses them.

Partition budgets
-----------------

A boundary path starts at a register in one level, leaves through its pin, crosses the top's wires and
ends at a register in another level. Every partition output is a register output and every partition
input feeds a register, so each such path has one source part, one wire and one destination part. We
split the 952 ps period as follows.

.. list-table:: Split of a boundary path at 952 ps
   :header-rows: 1

   * - Part
     - ps
     - Reason
   * - Uncertainty
     - 30
     - Counted once on the flat path
   * - Skew between the levels' mean clock arrivals
     - 20
     - Left to the top's clock tree, which balances the partitions' insertion delays
   * - Source level, clock pin to output pin
     - 250
     - Clock to output of a flop (about 70 ps at SS), the AND with the registered reset on valids and
       readies, and an output buffer
   * - Top wire
     - 200
     - About 350 um of buffered M5 or M6 at SS with the 5% derate (about 0.55 ps per um), against up
       to 250 um between a hub queue and its slice
   * - Destination level, input pin to register
     - 452
     - The rest, for input buffers, the fan-out of readies and the logic before the register

A partition output then has an output delay of 952 - 30 - 250 = 672 ps, and an input has an input delay
of 250 + 200 + 20 = 470 ps. A path that meets both budgets meets the period flat, because
250 + 200 + 20 + 452 + 30 = 952.

The same budgets hold for all four slices. Slices 2 and 3 are mirrored about the x axis, so their header
pins face the hub and their result pins face the south strip, exactly as slices 0 and 1 face the hub and
the north strip. The longest wire of any placement is within the 200 ps allowance, so no budget depends
on which edge a slice sits at.

The hub's west header port takes its input straight from the top's pins. Its output budget is the
380 ps outside the block, 120 ps for the top's buffer and about 100 um of wire, and 20 ps of skew: 520 ps
on ``hdr_ready``. The inputs ``hdr_valid`` and ``hdr_data`` first had the same 520 ps, but the routed top
took up to 167 ps from its pins to the hub's, skew included (partition budget check on the flat timing
of the layouts of commit f3c9ef0 with the top's M8 grid, ``hdr_data[95]``), so they got 580 ps: 180 ps
for the top's input buffers and wire, and 20 ps of skew. The top's inputs now arrive later by the
allowance for the lag of ``core_clk_out``, 60 ps at SS, which the same 580 ps take from the top's share:
120 ps for its buffers and wire and 20 ps of skew. The release 1.3 top took 123 ps there with its skew
(``hdr_data[79]``, partition budget check of that release). That leaves 342 ps inside the hub, where each
header bit passes one buffer and one gate before its register (about 135 ps with the setup time at SS in
the same run).

.. list-table:: Partition budgets
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - Hub ``hdr_valid``, ``hdr_data``
     - 580 in
     - 4020 in
   * - Hub ``hdr_ready``
     - 520 out
     - 4020 out
   * - Scan inputs and outputs
     - 470 in, 672 out
     - 4020 in and out
   * - ``scan_en`` and raw resets
     - not timed (held, or bounded at 400 ps to the reset synchronizers)
     - 4020 in
   * - Other core ports, inputs
     - 470
     - 4020
   * - Other core ports, outputs
     - 672
     - 7970
   * - ``ring_in``
     - 2020
     - 4020
   * - ``ring_out``
     - 2970
     - 7970

The ring uses the same split at 4000 ps, with 1000 ps for the source level, 1000 ps of wire and 20 ps of
skew. The shift mode uses 2000 ps for the source level and 2000 ps of wire at 10 ns. Ports that come
straight from the top's pins in shift have the 3000 ps budget, 1000 ps of wire and 20 ps of skew.

Crossings and resets
--------------------

Every crossing goes through a two-flop synchronizer, whose first stage is named ``sync_first``, or is
data held still by a four-phase handshake. Each keeps a ``set_max_delay -ignore_clock_latency`` of the
shorter of the two clock periods and has no hold check. These are the crossings.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - What
   * - hub
     - ``ring_clk``
     - ``core_clk``
     - QP setup request, and the held QP and PSN (``u_ring.setup_qpn``, ``u_ring.setup_psn``)
   * - hub
     - ``core_clk``
     - ``ring_clk``
     - Setup acknowledge and the core reset state
   * - top
     - ``ring_clk``
     - ``ref_clk``
     - PLL apply request, and the held value (``u_ring.apply_value``)
   * - top
     - ``ref_clk``
     - ``ring_clk``
     - Apply acknowledge, multiplier and lock status
   * - top
     - ``core_clk``
     - ``ring_clk``
     - Clock gate state
   * - slice
     - ``core_clk``
     - ``ring_clk``
     - Sweep and sleep status

The held data is stable from before the request rises until the acknowledge has fallen, and the request
passes two flops of the receiving clock first, so a bound of one period of the faster clock leaves at
least one period of margin.

A raw reset may change at any time and reaches the first stage of its reset synchronizer. Its delay is
bounded at 950 ps in all, less than one core period: 550 ps at the top, from the pin or the clock good
register to the top's own synchronizers and to the partitions' reset pins, and 400 ps inside a partition.
In the shift mode the synchronizers are bypassed and the resets are ordinary inputs with the shift budget.
The synchronizers still sample the raw resets there, though no register uses their outputs, so their
bound in that mode is one tester period (10,000 ps), as for every other register of the mode. The bound
ignores clock latency, while the reset's input delay of 3,000 ps counts from the mean register clock
arrival. A bound of the tester's 3,000 ps plus the functional share failed at the top by 126.7 ps
(whole sign-off run on the layout of commit 983b43e), although the route from the pin took only 232 ps.
The other 421 ps were the clock latency at the reference register, which the input delay counts and
the bound does not (sign-off slack check of the same layout, shift mode, SS).
