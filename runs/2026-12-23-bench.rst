Bench on the first complete RTL
===============================

The first run of the top's bench under the sign-off command (``--only bench``) passed 11 of 12 runs.
``test=reset_pll`` read ``PLL_APPLY`` as 8 after the writes 8 and 9, the second dropped while the first
was busy. The bench expected the last value written. The interface page had been changed to make the
register hold the value of the last accepted apply, since a dropped write changes nothing that is
applied, and the bench still had the older reading. The two checks now expect the accepted value, and
all twelve runs pass in about 6 s of simulation after a 2 minute build.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 180 s
   figures: bench_throughput_pct=100 bench_latency_cycles=19 bench_latency_asleep_cycles=18
            bench_latency_awake_cycles=19 bench_qp_gap_cycles=8

A partition's bench run first failed its clock check (``clock/clk: period_ns is 0.952; the runs applied
0.136 ns``). The command passes the partition's first clock period, 0.952 ns, and the bench took it as the
reference period, so the PLL model multiplied it by 7. The bench now takes a period below 2 ns as the
core period and runs the reference seven times slower.

The Python reference model checked the traces (``+trace``) of six runs of the same build, and agreed
with the RTL on every result.

.. list-table::
   :header-rows: 1

   * - Run
     - Headers
     - Placements
     - ACK requests
     - Completions
   * - ``test=workload``
     - 4,500
     - 4,141
     - 1,853
     - 945
   * - ``test=backpressure``
     - 4,324
     - 3,970
     - 2,509
     - 987
   * - ``test=window``
     - 327
     - 315
     - 316
     - 12
   * - ``test=ring``
     - 345
     - 343
     - 89
     - 87
   * - ``test=sleep``
     - 144
     - 126
     - 144
     - 126
   * - ``test=reset_core``
     - 613
     - 245
     - 419
     - 72
