Floorplan at 1.6:1 with channels within 12 um
==============================================

The signed-off layouts of commit b4e7e60 had a 1.45:1 die of 454.57 x 313.20 um, a column channel of
24 um, spine channels of 16 um, and slices 0 and 2 (and 1 and 3) facing each other across 66 um of open
spine row beside the 260 um hub. The requirements fix a 1.6:1 die and channels within 12 um, and the
RTL freeze outline adds a goal of at most 142,400 um2.

Candidate
---------

The floorplan keeps the 2 x 2 slices and closes every gap to 12 um or less: a column channel of 11.98 um
and spine channels of 11.87 and 11.93 um. The die is then 477.25 x 298.08 um (1.601:1, 142,259 um2) with
strips of 24.57 um and an east column of 79.7 um. The spine row must be closed along the whole width of
the slice columns, so the hub now runs from the slices' west edge to the PLL's halo (342.58 um) and the
PLL with its halo closes the east end. The PLL is mirrored so that its clock output and the root gates
face the east column, and its halo is 5.04 um so that it meets the hub on the M5 grid.

The capture registers stay in the strips. Moving them to the east column would put slice 0's capture
about 300 um from its pins, and each capture register's ready output goes back to its slice within the
470 ps that the slice budget leaves the top, where the worst margin was 14.9 ps (``u_slice0/res_dma_ready``,
``make partition-budgets``, commit b4e7e60).

Two grid fixes came with the move. pdngen ended the PLL's M9 ground strap at its last M8 strap and the
core's ground strap in line with it about 1 um outside the PLL, so the PLL's ground was cut off
(PSM-0069); ``flow/grid.tcl`` now bridges the two gaps. The first 342.58 um hub dropped 0.80% on VDD
at a clock buffer at the end of rows beyond their last M5 strap (whole sign-off run of that layout), so
the hub's M5 straps now run every 5.4 um, and it missed hold by 0.02 ps on a header input whose
register is clocked 16 ps after the mean arrival, so its hold margin is 15 ps.

.. list-table:: Runs of the candidate
   :header-rows: 1

   * - Run
     - Overflow
     - Setup / hold (ps)
     - Hold buffers
   * - Trial global route, first hub layout
     - 4 tracks on 4 gcell edges
     - +24.6 / +11.1 (estimate)
     - 1,352 + 6,089
   * - Flow to GDS, commit 664c935
     - 6 tracks on 6 gcell edges at global route, 0 router violations
     - +71.8 / +15.8 SS, +216.7 / +3.4 FF (flow's own report)
     - 927 + 6,507
   * - Floorplan check, same layout
     - aspect 1.601:1, widest channel 11.976 um
     -
     -

Hold buffers
------------

The hold buffers are traced but not yet cut. Sampled at FF on the b4e7e60 layout (``g_capture[1]``,
single-corner session with the flow's parasitics), ``u_slice1/clk`` takes the clock at 132.3 ps and
its result registers launch 197 to 201 ps later through the slice's model, while the capture registers
take the clock at 333.0 ps. The slice's model gives a min_clock_tree_path of 147 ps and a
max_clock_tree_path of 187 to 200 ps at FF, and the slice's own layout puts its registers between 145
ps (result FIFOs) and 203 ps (SRAM clock pins). The tree builder balances the slice pin by the maximum,
so the captures clock about 56 ps after the launching registers. At the global route the flow's
estimate of the top's merge branch is another 32 ps later than extraction (365.0 against 333.0 ps at
``g_capture[1].u_dma_capture.skid_data[92]``). With the 15 ps margin, repair put eight buffers (125 ps)
on a path that sign-off timing shows 6 ps short without them. On the new floorplan the slice pins take
the clock at 147 to 183 ps and the captures at 383 to 418 ps (global-route estimate), and the count
rose to 7,434. Options not yet tried: balancing the slice pins by the result registers' latency, and
hold repair on extracted parasitics after routing.

Open
----

No whole sign-off has run on the top of this floorplan, so the top's IR, DRC, routing and budget
checks are open there, as are flat timing, partition budgets and idle power. The slice's layout is
byte-identical to that of b4e7e60.
