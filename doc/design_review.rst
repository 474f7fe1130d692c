Risks and cases
===============

The table holds the plan's risks (R1 to R10) and five further cases (C1 to C5). Each row gives the case
in which a design without the answer would fail, its severity, the design's answer as the specification
now states it, and the bench run or layout result that exercises it. Bench runs are named by their
plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Design's answer
     - Exercised by
   * - R1
     - All slices sleep after reset. A QP setup over the ring needs the slice's gated clock, and nothing
       opens it, so either the ring hangs or the first header for the QP reaches the slice before its
       setup.
     - critical
     - Setups become command entries in the hub's queue, inserted ahead of the west input for one
       cycle, so queue occupancy wakes the slice and queue order fixes setup against header. No ring
       access waits for a core clock.
     - ``test=ring`` (idle 300 cycles, a setup into each sleeping slice, first header in the next cycle)
   * - R2
     - The 16-cycle idle timer puts a slice to sleep during its sweep, with a ring operation in the loop,
       or with a header still in the hub's output register.
     - high
     - ``queue_busy`` covers every entry that the hub holds for the slice. The slice acknowledges sleep
       only when its sweep, front, loop and result buffers are empty, and the gate closes only while the
       request and acknowledge are high and ``queue_busy`` is low.
     - ``test=latency`` (starts from reset), ``test=sleep`` (a header in each cycle of the handshake and
       during the sweep)
   * - R3
     - The loop cannot stop, so output back-pressure either loses results or costs throughput.
     - high
     - A loop operation is admitted only with a reserved entry in each of the slice's three result
       buffers. Back-pressure stalls the slice front, the hub queue and then ``hdr_ready``.
     - ``test=backpressure``, ``test=workload``
   * - R4
     - The PLL configuration held in a ring register and copied to a reference register diverges under
       either reset alone, or changes the pins of a running PLL.
     - high
     - The configuration lives only in reference-domain registers, reset by ``pll_rst_n``. Software
       changes it with an acknowledged apply and reads a synchronized copy. A ring reset leaves it.
     - ``test=reset_ring``, ``test=reset_pll``
   * - R5
     - Four QPs of one slice in rotation fill every even read slot, so a setup waiting for a free slot
       never runs.
     - medium-high
     - The answer to R1, under which a setup waits at most one queue drain (128 cycles).
     - ``test=ring`` (saturated slice with a pending setup)
   * - R6
     - Two 256x128 macros do not stack in a 118 um slice, and pins on one edge only face the next
       macro's back.
     - medium-high
     - Three macro columns per bank group, a pin channel of at least 5 um on the pin side of each column,
       escapes over the inner macros on M5 and M6, and supply straps that leave those tracks free.
     - Slice placement and its congestion picture
   * - R7
     - A reset arriving 300 ps after an edge leaves ready and valid high at the next edge, so a transfer
       completes into logic that is being reset.
     - medium
     - Every valid and ready is the AND of a register and the domain's registered reset. Together with C2
       the reset's assertion is synchronized, so the edge at which it takes effect is defined and timed.
     - ``test=reset_core``, ``test=reset_ring`` (reset in each cycle of a transfer)
   * - R8
     - A completion reaches an empty completion merge and leaves before its own placement, which waits
       behind three others.
     - medium
     - A completion of slice *s* leaves only after every placement that slice *s* issued with or before
       it. The slice marks the placement of a header that completes messages, and the top pairs each
       completion with a marked placement taken at the pins.
     - Bench scoreboard in every run, ``test=backpressure``
   * - R9
     - At SS and 100 C the leakage of SLVT cells at the 32% cap alone is 15 to 19% of full load.
     - medium (estimate)
     - Power and the idle ratio are judged at the typical corner, with the SS ratio reported beside it.
       Merge branches and the hub's queue side are gated when all slices sleep. Flops and clock buffers
       use no SLVT cells.
     - ``make idle-power`` on the layouts of commit b4e7e60 (``runs/2026-12-24-closure.rst``), not yet
       run on the 1.6:1 floorplan
   * - R10
     - The partners' budgets count from ``core_clk``, which no port carried.
     - medium
     - ``core_clk_out`` forwards the core clock on the south side. The integration notes give its latency
       against the mean register clock arrival.
     - Generated clock in both modes' constraints, latency in the integration notes (``make
       clock-out-latency`` on the layouts of commit b4e7e60)
   * - C1
     - With ``dma_ready`` low, a last placement and its completion wait in the top while every slice
       sleeps and the queues are empty. Gating the merge then stops the east outputs, so the placement is
       taken again on every cycle and the completion never leaves.
     - high
     - The merge branches are gated only when every capture, merge, ordering and output register of the
       top is empty as well.
     - ``test=backpressure`` (traffic ends under long back-pressure on each output)
   * - C2
     - ``rst_n`` falls just before an edge. An asynchronously asserted reset reaching synchronously reset
       flops clears some ``dma_data`` bits but not ``dma_valid``, so a corrupted command is taken.
     - high
     - Reset assertion is synchronized as well as release, through a two-flop synchronizer and one more
       register per domain. That registered reset drives the functional flops and the valid and ready
       gating, so every reset path is timed.
     - ``test=reset_core``, and timing of the reset paths in every mode
   * - C3
     - A lost PSN with four later single-packet messages fills the four message records. If the
       retransmission is refused the QP hangs, and if it is accepted one of five completions is lost.
     - high
     - Only out-of-order message ends are refused when the records are full. The in-order end completes
       without a record, and a completion counts 1 to 5 messages.
     - ``test=window``
   * - C4
     - The 22-cycle budget leaves no room for SACK extraction after the write-back, and a sleeping slice
       adds two cycles of wake-up handshake.
     - medium
     - SACK ranges are extracted from the shifted bitmap in the two margin stages, in parallel with the
       write-back path. The slice's root gate opens in the cycle after ``queue_busy`` rises, well before
       the header reaches the slice.
     - ``test=latency`` (from reset with sleeping slices, then awake)
   * - C5
     - A new multiplier changes the core clock before the core is reset, and the lock filter could drop
       the clock good flag only after 64 unlocked cycles.
     - high
     - An apply clears the clock good flag first and changes the PLL pins four reference cycles later.
       The flag clears on the first unlocked sample and sets after 64 consecutive locked ones.
     - ``test=reset_pll``

Release 1.3: spare cells and the metal-only ECO
-----------------------------------------------

The second table holds the findings of the review of release 1.2's layout (F1 to F4) and of the review
of the release 1.3 plan (S1 to S5), each with the change that answers it and the run or test that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Finding
     - Answer
     - Shown by
   * - F1
     - The limit on a slice clock pin's delay was judged on the tree stage's placement estimate (51 ps
       at SS), where the routed wires give more.
     - The eco stage takes each pin's buffer delay again on the extracted wires and stops when one is
       over its limit.
     - ``reports/clock_pin_delays_routed.txt`` of the top's eco stage; ``runs/2026-12-25-top-setup-path.rst``
       (1.2: 59.4 and 60.1 ps routed against 60 and 100, and the stage failing on a 55 ps limit);
       release 1.3 figures in ``runs/2026-12-25-release-1.3.rst``
   * - F2
     - ``make hold-buffers`` and ``make top-cells`` took a SPEF without checking that it came from the
       database that they read.
     - Each session ends unless the SPEF's design and its nets match the database's routed nets.
     - ``check-hold-cases`` and ``check-top-cells-cases`` (SPEF of another design, SPEF with an
       unknown net, missing SPEF), in ``make test``
   * - F3
     - The top's worst setup path in 1.2 (``dma_ready`` to ``u_cpl_order.marked_taken``) ended in an
       84 um wire driven by a BUFx2 at 82 ps of slew.
     - The setup repair on the global route's wires had sized the slew repair's BUFx6f down on a 5.5 fF
       estimate. The top's repair there sizes no cell down.
     - ``runs/2026-12-25-top-setup-path.rst`` (+30.2 to +35.4 ps on the 1.2 layout); release 1.3
       sign-off setup in ``runs/2026-12-25-release-1.3.rst``
   * - F4
     - The hub's global route ended with 13 tracks of overflow and the slice's with 1, unexplained.
     - The slice's count was the last one before the router's final round, which ends at 0. The hub's
       lies in the 3 um strip south of register file ``u_queue0.u_high``, where 112 read-data nets
       squeeze past the file's pins. Eight settings were judged at global route and none removed it
       without losing timing, so it stays open with its cause.
     - ``runs/2026-12-25-partition-overflow.rst``
   * - S1
     - Spare flops put in before stitching stop the stitching, and put in after it fail the scan-shift
       check.
     - Spares go in after detailed placement, under the prefix ``spare_``, which the stitching and the
       check leave out by name. Flops and clock gates are held only after the clock tree.
     - ``check-sim-cases``: ``scan_spare`` passes, ``scan_off_chain`` (a design flop off the chains)
       still fails; ``make scan-sim`` on the release layouts
   * - S2
     - ``[frozen] layers`` listing the metal an ECO may change fails every correct ECO.
     - ``base_layers`` carries the metal-only claim, ``layers`` names only the grid layers above the
       routing, and ``start`` is the routed DEF with its fill.
     - The rehearsal's frozen check at the top and the slice (``runs/2026-12-25-metal-eco-rehearsal.rst``)
   * - S3
     - The router moves neighbouring wires, so a refusal of patches by layer cannot be judged before
       routing.
     - The ECO stage refuses unknown cells, added or moved cells and unparsed lines, each with a case,
       and the frozen check judges the layers after routing.
     - ``check-eco-cases``; nets rerouted beyond the patch in the rehearsal record
   * - S4
     - Spare groups in the slice's pin channels would be pushed out or break the floorplan check.
     - Groups stand only where rows run, which leaves the pin channels out.
     - ``make spare-cells`` (largest distance to a whole group) and the floorplan check on the database
       with spares
   * - S5
     - Bounds taken from release 1.1 accept a top that loses most of 1.2's gain.
     - Every timing figure at or above 1.2's less 5 ps, and at most 783 hold buffers at the top.
     - Before-and-after table in the README and ``runs/2026-12-25-release-1.3.rst``
