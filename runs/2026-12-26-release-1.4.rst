Release 1.4: an apply and a setup across a domain reset, core ports against core_clk_out, the PLL model at time 0
==============================================================================================================

Release 1.4 is the layouts of commit a21165e. A clone of the repository at that commit, with the locked
files beside it and its build folder empty, ran ``make gds`` and then ``make -j2 -k signoff
SIGNOFF_RECORD="rxv_hub rxv_slice rxv_top"``, and after that ``make handoff``, ``make handoff-check``,
``make spare-cells``, ``make clock-out-latency``, ``make layout-figures``, ``make hold-buffers``,
``make top-cells`` (also with ``TOP_CELLS_LEVEL`` for the hub and the slice) and the routed picture.
Nothing was changed in the clone apart from ``runs/signoff.csv``, which ``--record`` rewrote and which
was copied out and restored before the later targets. A local run of ``.ci/run`` on commit a21165e
failed in the routed check, which refused the top's new lines of the lag of ``core_clk_out`` in the
final stage's summary. Commit 8b2afcd teaches the check those lines and changes no layout input, and
``.ci/run`` then passed on it. The layouts come from RTL in this run: the hub's
and the top's RTL changed, so no ECO of the 1.3 databases would carry them.

An apply lost across a reference reset
--------------------------------------

``PLL_STATUS.busy`` counted only the request and the synchronized acknowledge, and the ring side dropped
its request as soon as it saw the acknowledge. A reference reset after that point cleared the
acknowledge and restored multiplier 7, and the ring side took the cleared acknowledge for the end of the
four-phase handshake: busy cleared while the reference domain was still in reset, and nothing asked for
the value again. The reference domain now also reports its registered reset, which falls one reference
edge before the reset clears the acknowledge, through the acknowledge's own synchronizer. The ring side
lets the request fall only with the reference domain seen active, then holds busy in a release state
until the acknowledge is seen low, and raises the request again when it sees the reference domain in
reset before that (2e89e28).

The bench sweeps ``pll_rst_n`` in 2.3 ns steps from the ``PLL_APPLY`` write to two ring cycles past the
end of busy, 42 falls, with ``PLL_STATUS`` read on every ring cycle (b5a3e77, run inside ``reset_pll``
since 54927e1). On the old RTL it failed at the fall 25.3 ns after the write: "reference reset 25.3 ns
after the apply, in effect at 45.3 ns with busy 1: multiplier 7, expected 5", with busy read 0 at
60.0 ns during the reset. With the repair every fall that takes effect while busy reads 1 ends at 5 with
busy set until the value is on the pins after the reset, except two falls that take effect in the last
two ring cycles of busy, where the acknowledge had already fallen and the apply was made. The bench
accepts 5 or 7 there only when busy clears within three ring cycles of the reset, which the old RTL never
met (it cleared 14.7 ns or more after). An apply without a reset is busy for 22 ring cycles (21 before).

A setup displaced while it could still be run again
---------------------------------------------------

The hub's ring side kept a rerun window of 8 ring cycles after a setup's acknowledge fell, in which a
core reset raised the request again, but busy left the window out. A ``SETUP_CMD`` in the window started
a new setup, cleared the window and took the hold registers, so a core reset seen a little later had
nothing of the first setup left to run. The window is now part of busy, so such a write is dropped with
``SETUP_STATUS.dropped`` set, and busy no longer dips for a ring cycle between the acknowledge falling and
the rerun request. The window is 9 ring cycles, so that a reset that takes effect up to six ring cycles
after the old end of busy is still seen inside it (f904c43). A setup at an idle hub is now busy for 15
ring cycles from its write reaching the hub (6 before), and the workload's 2,048 setups take 21 ring
cycles each instead of 12, so the workload starts at 173,300 ns instead of 99,575 ns.

The bench's new cases write a second setup in the ring cycle in which the first one's busy dipped and one
ring cycle after a core reset that took effect four cycles after the first's busy cleared, and sweep the
reset over 80 points of the first setup's busy period and past it, reading ``SETUP_STATUS`` every ring
cycle (611ee0c, 654e37a, run inside ``reset_core``). On the old RTL the first setup was lost with no flag
in both cases and at sweep points 17 to 30 ("BENCH FAIL busy dip: the setup busy at the core reset was
not carried out after it", and an ACK request of NAK, invalid QP, for its header). With the repair the
first setup is valid at its PSN after every reset up to 12.84 ring cycles after its write reached the
hub, the second is dropped with the flag, busy never dips, and a reset in the last three ring cycles of
busy may or may not run it again. ``reset_core``'s existing sweep over the end of busy states the same
promise in the new terms.

Core ports against core_clk_out
-------------------------------

The partners are clocked from ``core_clk_out``, but every core port was timed from the mean register
clock, which ``core_clk_out`` lagged by 43.8 ps at SS on the 1.3 layouts and by as much as 109.6 ps on an
earlier one, with no bound. Each core input's maximum delay now gains, and each core output's minimum
delay loses, an allowance for the lag: 60, 45 and 30 ps at SS, TT and FF (5797a8e). The top's final layout
stage and ``make clock-out-latency`` measure the lag, the late arrival at the port less the mean late
arrival at the top's own registers, and fail beyond the allowance. On the 1.3 layout the stage read
44.7 ps at SS and 17.8 ps at FF on the flow's extraction, and with the SS allowance set to 40 ps it failed
with "SS 44.7 ps against 40.0". At the new allowances that layout's worst core input path
(``dma_ready`` to ``u_dma_output.skid_valid``) read -7.0 ps at SS, which the new layout's repair closed.

A first try gave the hub's west header inputs the SS allowance on top of their 580 ps. The hub's layout
then ended at -11.8 ps at SS on ``hdr_valid`` to ``u_input.queue_busy[3]``, seven SLVT gates into a
register clocked 44 ps before the hub's mean. The release 1.3 partition budget check had the top taking
123 ps beyond the 380 ps outside (503.0 of 580 ps at ``hdr_data[79]``), so the allowance now comes out of
the top's share of the 580 ps, and the hub's constraints are unchanged (7a70c72).

The PLL model at time 0
-----------------------

``views/core_pll/core_pll.v`` took its rate from a continuous assignment inside a free-running loop.
Icarus Verilog runs the loop at time 0 before that assignment, so the rate was unknown, the half period
infinite and every wait zero, and time never advanced. The model now tests the multiplier in a function
and bounds every wait to 1 ps .. 1 ms (06d97fb). ``make check-pll-model`` runs ``tb/pll/core_pll_tb.v``
on it from unknown inputs in the simulator and in Icarus Verilog, and ``make check-pll-model-cases`` shows the old
model, kept as ``tests/cases/core_pll_time0_stall.v``, timing out in Icarus (the simulator runs it).

Whole sign-off runs
-------------------

``make gds`` took 246 s and ``make -j2 -k signoff`` 6,741 s, both with exit status 0, and every later target ended with exit status 0. Each
run's lock check compared the 6 locked files (3 limits files and 3 bench files): "0 of 6 locked files
are missing or changed".

.. list-table:: Whole sign-off runs of commit a21165e
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Mutants caught
   * - ``rxv_hub``
     - SIGNOFF PASS, 28 checks
     - +25.8 (+33.2 in 1.3)
     - +6.7 (+7.2)
     - 0.20%
     - 28 of 30, 19 of 20
   * - ``rxv_slice``
     - SIGNOFF PASS, 28 checks
     - +31.7 (+31.7)
     - +9.9 (+9.9)
     - 0.12%
     - 27 of 30, 19 of 20
   * - ``rxv_top``
     - SIGNOFF PASS, 29 checks
     - +62.2 (+49.2)
     - +11.6 (+10.5)
     - 1.07% VDD, 0.96% VSS, 0.54% VDDPLL
     - 27 of 30, 19 of 20

The worst setup paths are ``hdr_valid`` into ``u_input.queue_busy[0]`` (hub), ``u_loop.e1_entry[89]`` to
``u_loop.e2_highest[23]`` (slice, as in 1.3) and ``ack_ready`` into the ACK output's data clock gate
(top, with the 60 ps allowance on the input). The hub's worst path is the same kind as the one that
failed with a 640 ps budget; its budget is 580 ps as before, and the hub's new layout left it 25.8 ps.
The top's ``power_mw`` is 215.99 (236.42 in 1.3), the hub's 32.41 (42.81) and the slice's 43.70
(45.52). The power check reads the activity of the bench's workload run, whose 2,048 setups now take
longer, so its headers start at 173,300 ns instead of 99,575 ns; the lower figures were not traced
further than that. The survivors are those of ``tb/survivors``: hub 20, 23
(24 before the hub's ring side changed), 94; slice 12, 17, 27, 98; top 7, 11, 26 and 109, which took
the place in the control draw of a mutant of the old ``PLL_APPLY`` write condition and only adds
write-backs of the word that was read. Excerpts are in ``runs/signoff/2026-12-26-*-release-1.4.txt``.

Own checks
----------

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS at every level: 74 chains and 26,882 flops through the top, every latency equal to the
       chain report
   * - Reset
     - PASS at every level
   * - Flat timing
     - PASS: setup +31.6 ps (func, SS, inside the slices), hold +9.9 ps (FF), in both modes
   * - Partition budgets
     - PASS at all four slice placements: closest ``u_hub/hdr_data[89]`` (input) by 8.8 ps, the top
       taking 571.2 of 580 ps with the 60 ps allowance; ``u_hub/hdr_ready`` 10.5 ps,
       ``u_slice2/sleep_ack`` 23.9 ps; the slices' ready inputs at most 385.6 of 470 ps
   * - SLVT share
     - PASS: slice 3.38%, hub 15.56%, top 7.60%, chip 5.24% (limit 32%)
   * - Idle power
     - PASS: 3.71% at TT (limit 15%), 7.59% at SS (estimate: typical-only SRAM views; 3.90 and 7.70%
       in 1.3)
   * - Equivalence
     - PASS at every level
   * - Clock-out lag
     - PASS: 20.4, 19.0 and 16.5 ps at SS, TT and FF against 60, 45 and 30 ps (the final stage read
       18.5 and 15.9 ps at SS and FF on the flow's extraction)
   * - Spare cells
     - PASS: hub 18 groups, 3.38%, 27.0 um; slice 25, 1.42%, 18.7 um; top 82, 3.03%, 28.0 um (share of
       the level's cell area, largest distance from a cell to a whole group)

Hand-off and reports
--------------------

``make handoff`` wrote 59 files, with the PLL model of commit 06d97fb, and its manifest names commit
a21165e, not dirty. ``make handoff-check`` read each of the 18 SDC files alone without fault, and its
flat timing from the hand-off equals ``make flat-timing`` in every figure. The hand-off's SDC files
carry each corner's allowance for the lag of ``core_clk_out``. ``make hold-buffers`` classes the top's
986 hold buffers (715 in 1.3): 570 on slice results into ``g_capture`` (260), 220 on shift paths (249),
188 on ports (197) and 8 others (9). The slice results' paths start at the partitions' clock pins, which
the tree reaches at 166.5 to 172.9 ps at FF (early), and end at capture registers clocked at 331.2 to
345.5 ps (late). The port class did not grow with the outputs' 30 ps of added hold at FF. Why the top's
new tree needs twice the slice-result buffers of 1.3 was not traced in this run. ``make top-cells``
gives the top's own cells as 36,802 and 5,201.84 um2, with 68.86 uW of leakage at TT and 502.6 uW at
SS (65.14 and 482.3 in 1.3); the hub's 7,637, 1,023.53 um2, 21.77 and 154.4 uW; the slice's 22,286,
3,397.48 um2, 18.97 and 154.1 uW, as in 1.3. Global routing ends with 25 tracks of overflow at the hub
(10 in 1.3), 0 at the slice and 10 at the top (13), by each log's final congestion table; the detailed
router ends every level with no violation. The pictures ``runs/images/rxv_top_routed.png`` (scaled to
``rxv_top_routed_small.png`` with ImageMagick's ``convert -resize 809x523``) and
``runs/images/rxv_*_spares.png`` come from the same clone.

Not checked
-----------

* The crossings check passed on the new synchronizer of the reference domain's reset; no test drives a
  metastable resolution of it.
* Removing the term that waits for the reference domain to be seen active from the ring side's release
  (probe, not kept) passes ``reset_apply``, ``reset_pll`` and ``reset_ring``, because the ring side then
  raises the request one cycle later. The hub's equivalent mutant survives the same way
  (``rxv_hub:survivor-23``).
* A change of the hub's rerun window from 9 to 8 ring cycles, or any longer window, would likely still
  pass the bench, since the check of its reach has about one ring cycle of slack (reasoned, not probed).
* The lag was measured with the 4 fF load that the SDC puts on ``core_clk_out`` only.
