Timing models from the sign-off extraction
==========================================

Release 1.1 handed over each level's SPEF and resolved SDC from the whole sign-off run's extraction,
but its Liberty models were still written with the layout flow's SPEF, another extractor's with some
5 % more capacitance. The top's sign-off also timed the partitions by those models. The models are
now written by ``flow/abstract.tcl`` from ``build/signoff/<level>/parasitics/<corner>.spef``, one
corner a session, into ``build/<level>/signoff_views/``. The top's model reads the partitions' models
of the same extraction. The hand-off copies these models, the top's budget sessions read them, and
``signoff/rxv_top.toml`` times the partitions by them. ``make signoff-levels`` builds the partitions'
models after their runs and before the top's. The top's layout keeps the flow's models, so it does
not wait for the partitions' sign-off.

Everything below was run in one clone on the release 1.1 layouts (commit e644422, whose design files
equal those of this work), with the build folder of the clean release run. No layout and no whole
sign-off run was made again.

Rebuilt views
-------------

``flow/abstract.tcl`` changed, so make wrote every flow view again. Each LEF and Liberty file came out
byte for byte equal to the release's, so no layout stage of the top ran again. The new models have the
same pins and the same arcs as the flow's at every level and corner.

Models compared
---------------

``make model-diff`` reads each arc at 20 ps slews and a 10 fF load and gives the change (sign-off
extraction less the flow's) over all pins, as least and most, in ps.

.. list-table:: Partition models, sign-off extraction less the flow's (ps)
   :header-rows: 1

   * - Level, corner
     - Clock tree, min
     - Clock tree, max
     - Clock to output
     - Setup
     - Hold
   * - ``rxv_hub``, SS
     - -0.31 (``clk``), +0.11
     - -0.03, +1.40 (``clk``)
     - -14.09 (``scan_out[3]``), +6.77 (``scan_out[0]``)
     - -12.16 (``ring_in[47]``), +5.28 (``hdr_data[41]``)
     - -4.13 (``hdr_data[59]``), +9.03 (``hdr_data[58]``)
   * - ``rxv_hub``, FF
     - +0.08, +0.37 (``clk``)
     - +0.12, +2.27 (``clk``)
     - -4.73 (``scan_out[3]``), +6.80 (``scan_out[0]``)
     - -6.03 (``hdr_data[58]``), +3.77 (``hdr_data[88]``)
     - -4.50 (``hdr_data[59]``), +6.29 (``hdr_data[58]``)
   * - ``rxv_slice``, SS
     - -0.04, +0.42 (``ring_clk``)
     - -0.36, +2.17 (``clk``)
     - -7.99 (``ring_out[9]``), +5.81 (``ring_out[0]``)
     - -10.12 (``ring_in[17]``), +9.41 (``ring_in[24]``)
     - -4.39 (``ring_in[18]``), +6.11 (``ring_in[42]``)
   * - ``rxv_slice``, FF
     - +0.43, +0.82 (``clk``)
     - -0.04, +3.35 (``clk``)
     - -4.18 (``ring_out[2]``), +3.39 (``scan_out[10]``)
     - -4.40 (``ring_in[35]``), +3.84 (``ring_in[24]``)
     - -2.69 (``ring_in[47]``), +3.57 (``hdr_data[80]``)

Clock to output takes the early and the late arcs together. Its extremes move less than single
pins do. The hub's slowest output (``hdr_ready`` at SS, ``scan_out[0]`` at FF) is 6.7 and 6.8 ps
slower, and the slice's (``scan_out[1]`` at SS, ``scan_out[0]`` at FF) 0.4 and 1.5 ps slower. The
fastest output of either partition (a ``ring_out`` bit) moves by less than 2 ps. The top's own models
move more, by up to 13.3 ps on the ``ring_clk`` tree and from -17.5 to +23.5 ps on clock to output at
SS, at scan ports. We have not looked into the cause.

Top timing with each set
------------------------

``signoff run signoff/rxv_top.toml --only timing`` ran twice, once with the new models
(``build/signoff_only/top_timing_signoff_views``, from a scratch copy of the configuration that named
them before the change) and once with ``-D partition_models=abstract``
(``build/signoff_only/top_timing_flow_views``). Both ended in SIGNOFF PARTIAL with the eight timing
checks passed (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions). The run
with the flow's models gave every endpoint's slack of the release run within 0.5 ps at SS and FF.
The figures below are from ``scripts/slack_diff.py --before build/signoff_only/top_timing_flow_views
--after build/signoff_only/top_timing_signoff_views``, which compares the endpoints of the two runs'
timing reports. A folder without reports fails it.

.. list-table:: Worst slack of the top (ps)
   :header-rows: 1

   * - Mode, corner
     - Flow's models
     - Sign-off extraction's models
     - Worst path through a partition pin, flow's then sign-off's
   * - func, SS setup
     - +53.2
     - +53.2
     - +61.8, +72.6 (``scan_in[18]`` to ``u_hub/scan_in[0]``)
   * - func, FF hold
     - +2.9
     - +2.9
     - +17.1, +17.6 (``u_slice2/res_ack_data`` to ``g_capture[2].u_ack_capture``)
   * - shift, SS setup
     - +4952.8
     - +4952.8
     - +6347.1, +6348.3 (``rst_n`` to ``u_slice3/rst_n``)
   * - shift, FF hold
     - +2.9
     - +2.9
     - +17.1, +17.6 (as in func)

The worst paths stay inside the top (setup from ``dma_ready`` to ``u_cpl_order.marked_taken``, hold
into the scan input of ``u_ack_output.out_data[94]``). About 1,000 to 1,500 endpoints a mode and corner
moved by more than 0.5 ps, every one of them on a path through a partition pin. These lost the most:

.. list-table:: Largest losses with the sign-off extraction's models
   :header-rows: 1

   * - Corner
     - Check
     - Path
     - Flow's
     - Sign-off's
   * - SS
     - output hold
     - ``u_hub/scan_out[3]`` to ``scan_out[21]``
     - +383.5
     - +371.1
   * - SS
     - setup
     - ``hdr_valid`` to ``u_hub/hdr_valid``
     - +163.4
     - +155.9
   * - FF
     - setup
     - ``u_hub/scan_out[0]`` to ``scan_out[18]``
     - +319.9
     - +312.7
   * - FF
     - hold
     - ``hdr_data[58]`` to ``u_hub/hdr_data[58]``
     - +50.5
     - +44.2

The reference pins that ``at_mean_arrival`` chose (``effective.sdc``) are the same with either set in
both modes at SS, TT and FF.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran on a clean checkout that held the changes of commits
607ae93 to 029015b on the design files of release 1.1. The hand-off
holds 56 files as before. Every ``.lib`` equals the model in ``build/<level>/signoff_views/``, and
every resolved SDC has the text of the release's apart from the commit in its header, so the top's
budget sessions chose the same reference pins with the new partition models as the release run did
with the old ones.

.. list-table:: Hand-off with the changes of commits 607ae93 to 029015b on release 1.1
   :header-rows: 1

   * - Target
     - Result
   * - ``make handoff``
     - exit 0, 56 files, manifest without ``-dirty``
   * - ``make handoff-check``
     - PASS: 18 of 18 hand-off SDC files read alone without fault, and the flat timing from the
       hand-off equal to ``make flat-timing`` (func SS +53.1 and +14.7 ps, func FF +212.0 and
       +2.9 ps, difference +0.0 ps in every figure)

The flat timing does not read the partitions' models, so its figures are those of release 1.1. The
18 read sessions do, and the top's read the new models from the hand-off.

The models follow the content of their inputs. Touching a sign-off SPEF rewrote nothing. A line
appended to the hub's ``FF.spef`` made the FF model's session run again, and it failed on the syntax
error. With the file restored the model was written again, equal to the one before, and the top's FF
model, whose hash takes in the hub's model, was left alone.

Not done
--------

* No whole sign-off run of the top was made with the new configuration, so the checks ``levels`` and
  ``macros`` (Liberty pins against the LEF) have not been run on the new models. We compared their pin
  lists with the flow's models, which pass ``macros``, and found them equal.
* The ``--early`` run of CI with ``-D partition_models=abstract`` was not run here.
