Metal-only ECO rehearsal at the slice and the top
=================================================

The metal-only ECO stage (``flow/metal_eco.tcl``, ``make metal-eco-<level>``) was rehearsed on the
routed slice and top of release 1.3 with a patch of no function: one spare inverter pair put into a
net that has setup and hold to spare. The layouts are those of commit 7c82017, built in a work folder
with the release's settings; their ``final.def`` files are byte for byte those of the release run of
commit 089a07d (sha256 4ef5dabe7884... for the slice, 0879dd46282e... for the top). The rehearsal's
outputs stay in that work folder and are not part of the release.

The net was taken from ``make eco-candidates-<level>``, which lists nets with one driver and one load
near a spare inverter, with at least 100 ps of setup and 30 ps of hold on the sign-off extraction.
The sign-off SPEF came from ``signoff run signoff/<level>.toml --only slack`` on the same layout.

.. list-table:: Patches (``eco/rxv_slice/rehearsal.patch``, ``eco/rxv_top/rehearsal.patch``)
   :header-rows: 1

   * - Level
     - Spares
     - Net
     - Setup / hold through the net before (sign-off SPEF)
     - After (the stage's own extraction)
   * - slice
     - ``spare_g009_inv1``, ``spare_g009_inv4``
     - ``_09258_`` (``_21710_/Y`` to ``_21711_/B2``)
     - +261.5 / +70.8 ps
     - +210.2 / +85.3 ps
   * - top
     - ``spare_g042_inv1``, ``spare_g042_inv4``
     - ``_13680_`` (``_26503_/Y`` to ``_26504_/B1``)
     - +719.6 / +48.3 ps
     - +681.2 / +63.5 ps

Each stage routed the patch in one attempt with no router violation and destroyed no net beyond the
patch. The nets whose wires differ between the start DEF and the ECO's DEF are exactly the patch's
four (the two nets that the patch created, the net it split and the group's tie net), so the router
moved no neighbouring wire here (``reports/rerouted.txt``).

.. list-table:: Stage, per step (s)
   :header-rows: 1

   * - Level
     - Load
     - Timing before
     - Guides
     - Edit
     - Detailed route
     - Write
     - Timing after
     - Stage in all, with the GDS
   * - slice
     - 4
     - 1
     - 0
     - 1
     - 0
     - 1
     - 1
     - 17
   * - top
     - 4
     - 1
     - 1
     - 0
     - 5
     - 0
     - 4
     - 36

Sign-off
--------

Each ECO'd level ran ``signoff run signoff/eco/<level>.toml --only
frozen,equiv,rtl,routing,antenna,drc,lvs,slack -j 4`` with its own ``--out``
(``build/eco_signoff/<level>``). The top's run took ``-D partition_models=abstract``, the
partitions' models of the layout flow, since the work folder held no whole sign-off runs of the
partitions. Excerpts are in ``runs/signoff/2026-12-25-rxv_slice-metal-eco-rehearsal.txt`` and
``runs/signoff/2026-12-25-rxv_top-metal-eco-rehearsal.txt``.

.. list-table:: Checks (s is the time at which the check ended)
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - frozen
     - PASS, 94 s
     - PASS, 173 s
   * - equiv
     - PASS, 161 s
     - PASS, 1,061 s
   * - rtl
     - PASS, 435 s
     - PASS, 990 s
   * - routing
     - PASS, 308 s
     - PASS, 3,914 s
   * - antenna
     - not applicable (the kit has no antenna rules)
     - not applicable
   * - drc
     - PASS, 959 s
     - PASS, 6,255 s
   * - lvs
     - PASS, 154 s
     - PASS, 817 s
   * - slack
     - PASS, 437 s
     - PASS, 1,132 s
   * - Whole run
     - 967 s
     - 6,265 s

.. list-table:: Frozen figures
   :header-rows: 1

   * - Level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - slice
     - 0
     - 0
     - 0
     - 0
     - 4
   * - top
     - 0
     - 0
     - 0
     - 0
     - 4

The slice's ``[frozen]`` keeps base layers, pins and outline and holds no layer, since every grid
layer of the slice also carries signal wires. The top's also holds ``V7``, ``M8``, ``V8`` and ``M9``,
which carry only the grid. The sign-off slack is that of the level: the slice's worst setup path
(+31.7 ps) and hold path (+9.9 ps) are the same as on the start layout, and the top's is +49.2 ps setup and +10.5 ps hold, as on its start with the same partition models.

The drc check runs the deck on 40 of the die's 200 windows of the slice. Window 2 of the slice's draw
holds the patched cells and nets (18,307 shapes touch a 4 um box around the group, against at most 163 in any other window). At the
top the deck ran on 288 of 1,440 windows, and windows 4 and 118 hold the patch (8,691 and 9,123
shapes in a box around group 042). The windows were read with KLayout's Python module from the
run's ``window*.gds`` files.

Not checked: the antenna rules (none in the kit), a patch with a change of function, and an ECO of
the hub.
