Flat timing and partition budgets on the placed levels
======================================================

The flat timing and budget checks (``make flat-timing partition-budgets`` with ``tools/timing.mk``, at
commit a941659) were first run before any level was routed. Their inputs were netlists written from the
placed databases, with the placement estimate of every wire and ideal clocks, since no clock tree was
built. The partitions were those placed at 15:48 (hub) and 15:50 (slice), and the top the one placed at
15:31, so the top had not yet been placed against those partitions' latest views. These figures test the
checks, and say little about the routed chip.

.. list-table:: Flat timing on the placed levels (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func SS
     - 35.1
     - 0
     - 10.5
     - 0
   * - func FF
     - 246.3
     - 0
     - 0.5
     - 0
   * - shift SS
     - 5027.9
     - 0
     - -19.3
     - -19.3
   * - shift FF
     - 5995.6
     - 0
     - -15.6
     - -15.6

The only failure is hold in the shift mode, at one endpoint: ``pll_rst_n`` into
``u_pll_control.u_reset_sync.sync_first``. With ideal clocks this says only that the path has no
delay to spare; it will be judged again on the routed top.

A first flat run on the databases placed at 12:40, with the top's SDC alone, failed setup by 700 ps in the hub, from
``u_ring.setup_qpn`` to ``u_input.push_data``. The top's constraints know the partitions only by their
pins, so the hub's own crossing bounds were missing and the setup crossing was timed as a core_clk path.
Each partition's crossings file is now applied inside its instance.

The budget check failed on two pins, both ``res_ack_ready``, which the top's capture logic drives into
the slices:

.. code-block:: text

   FAIL  u_slice1/res_ack_ready (input): the top takes 481.3 ps on core_clk, the budget in signoff/rxv_slice.toml is 470.0 ps
   FAIL  u_slice2/res_ack_ready (input): the top takes 472.3 ps on core_clk, the budget in signoff/rxv_slice.toml is 470.0 ps

The hub's ``hdr_data`` inputs have 3.6 ps left of 520 ps. Scan ports, ``test_mode`` and the raw resets
have no functional budget and were not judged, and neither was hold at the partition pins.

Routed partitions
-----------------

Once the hub and the slice had routed netlists (15:56 and 15:57), one func SS session was run by hand
with those netlists, the slice's own SPEF from the layout flow, the hub's from sign-off's extraction
(``build/signoff/rxv_hub/parasitics/SS.spef``, which holds ``SS``, ``TT`` and ``FF`` files of equal size),
and the placed top with its estimate, again with ideal clocks. Every loaded driver of the partitions
had parasitics. Setup met by 13.1 ps and hold by 10.5 ps, and the budget check failed on the same two
``res_ack_ready`` inputs (481.3 and 472.4 ps). That run showed that a routed partition's ``clk`` pin,
which feeds a clock buffer, was taken for a data input, which commit 29c8d2c mends.

What was not checked
--------------------

Nothing here was routed or extracted, and the clocks were ideal. Sign-off's own extraction was not read,
since no whole sign-off run had been made. Within the flat run, the top's SDC takes the mean clock
arrival over every register of the hierarchy, while the top alone counts only its own, so the top's port
budgets shift slightly once a tree is built. The top's reset bound of 550 ps reaches the partitions'
reset synchronizers as well in the flat run, which is stricter than the 950 ps that the top and the
partition share between them.
