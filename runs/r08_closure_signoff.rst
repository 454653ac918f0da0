R08 Closure sign-off at 75 MHz
==============================

``make signoff-75mhz``, the first half of ``make signoff``, as one command
from a clean checkout of commit 6aec28e with an empty ``build/``: the frozen
RTL (commit 977c452, with the assertion-only change c45c69f) through the
flow of R07 to GDS, the full sign-off command with ``--record``, and the
project's own checks on the final layout. The flow took 11 minutes with 8
threads and the sign-off command 1 hour 46 minutes with 6 jobs.

The final DEF and netlist have the same SHA-256 as those of two earlier
rebuilds from clean checkouts at commit eccbc45, so the flow repeats
exactly at its pinned thread count:

.. code-block:: text

   24efc26b7ef32a8a3a22949847608931198634bed2555431055ccf86c3e48b07  build/flow/final.def
   7bb3b42fa190f566a45014795b875ca16c9adfb609b0d661574ea0d5e246dd24  build/flow/final.v

A first run of the same target at commit eccbc45 was stopped by the
machine's memory limit 64 minutes into the sign-off command, while an ECO
round and its GDS merge ran beside it. Its checks up to then gave the same
results as below.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 3032 s
   PASS  lvs          10 of 10 items passed, 3279 s
   OPEN  electrical   17 of 19 items passed, 3429 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_stream2.u_boundary.g_slot[0].kept_end[7]$_DFF_P_/D 0.5024 ns (at most 0.5), u_stream2.u_boundary.g_slot[1].kept_end[7]$_DFF_P_/D 0.5023 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 3437 s
   PASS  clocks       10 of 10 items passed, 4811 s
   PASS  ir           2 of 2 items passed, 5473 s
   PASS  drc          3 of 3 items passed, 6015 s
   PASS  routing      6 of 6 items passed, 6266 s
   SIGNOFF OPEN ascella_hmd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The only open check is electrical. Its two pins are the D inputs of
``u_stream2.u_boundary.g_slot[0]`` and ``[1].kept_end[7]``, 2.4 ps over the
limit, on one net that runs 1.2 mm from a ``buf_12`` to the two flops. The
flow's repair keeps a 20% margin on its own wire estimates and saw the net
within it. The row in ``signoff/pending`` names them, so the verdict reads
OPEN. The first 78 MHz ECO round buffers the net halfway (R09). The scan
enable's tree, whose 66 pins failed R06, has no pin over the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R08
   * - setup slack, ss_100C_1v60
     - +0.363 ns
     - +0.544 ns
   * - hold slack, ff_n40C_1v95
     - +0.107 ns
     - +0.100 ns
   * - pins over the slew limit at ss
     - 66, worst 0.78 ns
     - 2, worst 0.5024 ns
   * - failing endpoints at 12.821 ns (sign-off extraction)
     - 4, worst -0.151 ns, 182 instances
     - 0
   * - clock latency and skew, ss
     - 4.56 to 5.03 ns, 0.47 ns
     - 4.97 to 5.32 ns, 0.351 ns
   * - clock latency and skew, ff
     - 1.69 to 1.84 ns, 0.15 ns
     - 1.82 to 1.96 ns, 0.135 ns
   * - port registers from the mean arrival, ss
     -
     - 0.121 ns (at most 0.5)
   * - clock slew at tt (limit 150 ps)
     - 144 ps
     - 138 ps
   * - placed cells' area, utilization
     - 1,667,064 um2, 51.2%
     - 1,685,210 um2, 51.5%
   * - wire length
     - 8,873,185 um
     - 9,020,940 um
   * - workload power, static IR drop
     - 255.0 mW, 0.05%
     - 262.9 mW, 0.051%
   * - DRC, LVS, router checker
     - clean
     - clean
   * - logic cells after synthesis, size check
     - 139,933, open (limit then 114,000)
     - 139,933, pass (limit 280,000)
   * - rtl check, compare points on random cycles
     - 17,175 of 53,933
     - 37 of 53,933

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 78 MHz timing on the sign-off extraction (``make timing-78mhz``)
     - 0 failing endpoints, 0 instances to change
   * - scan shift simulation of the final netlist
     - pass, 16 chains of 1,107 to 1,108 flops, 17,727 in all
   * - reset from an unknown state, final netlist and RTL
     - pass
   * - floorplan, pins and scan chains
     - pass
   * - clock report on the sign-off extraction
     - fail: latency above 2.90 ns at ss and 1.74 ns at ff, skew 0.351 ns
       above 0.256 ns at ss (9 faults)

``make signoff-75mhz`` therefore ended with exit 1, on the clock report
alone. The clock tree's bounds and the setup margin, 0.056 ns short of the
plan's 0.60 ns, are listed in ``signoff/pending``.

.. code-block:: text

   slow   registers   17727    4.970    5.121    5.321    0.351  FAIL
   fast   registers   17727    1.822    1.881    1.957    0.135  FAIL
   core: cells, taps and macros               51.5%  min  42%  pass
   clock_report: FAIL 9 faults
