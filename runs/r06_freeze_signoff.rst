R06 RTL freeze and sign-off
===========================

The RTL of commit 977c452, which the specification freezes: R05's RTL with
the reset synchronizer's fan-out taken from its second stage (139,933 logic
cells). The flow is that of commit fa19b05: ``rst_n`` anchored to the
clock's source edge, ``and2_0`` kept out of synthesis and repair, every
switching port buffered after the tree, 20% slew and load margins in repair
with the scan enable's tree included, and a single-round ECO stage on the
routed layout. The whole flow took 25 minutes with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - detailed placement (ideal clocks)
     - +0.050
     - +0.509
     -
   * - repair after the tree
     - +0.875
     - +0.097
     - 221 input and 296 output port buffers
   * - global routing
     - +0.096
     - +0.095
     - 126 diodes and 106 repeaters for antennas
   * - routed, router's extraction
     - +0.347
     - +0.111
     - no router marker, no pin over a limit
   * - ECO stage
     - +0.347
     - +0.111
     - its round gained too little and was taken back

The tree has 1,318 buffers in 14 levels and a latency of 4.42 to 4.70 ns at
the slow corner (277 ps of skew by the tree builder). Global routing ended
with 6,369 tracks over the reduced capacity on 5,359 edges, all with free
tracks, the tightest spot at 115%. Detailed routing took 48 seconds and left
no marker, with 8,873,185 um of wire and 1,653,413 vias.

The ECO stage first ran three rounds: rounds two and three gained 0.08 ns of
setup and left four pins over the slew limit, so the stage keeps one round.
The setup margin of 0.60 ns is missed by 0.25 ns on the router's extraction.
The paths that miss it end at the enables of the clock gates, which sit 2 ns
up the tree from the registers that launch into them.

The full sign-off command ran on this layout in a clean worktree at commit
fa19b05, with ``--record`` (1 hour 55 minutes with 6 jobs):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 596 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  rtl          7 of 7 items passed, 3791 s
   PASS  lvs          10 of 10 items passed, 3923 s
   FAIL  electrical   17 of 19 items passed, 4190 s
           fail slew/func/ss_100C_1v60: 66 pins over; worst u_stream2.u_boundary.parse_state[0]$_SDFFE_PP0P_/SCE 0.7815 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 4198 s
   PASS  crossings    3 of 3 items passed, 4245 s
   PASS  ir           2 of 2 items passed, 5989 s
   PASS  drc          3 of 3 items passed, 6556 s
   PASS  routing      6 of 6 items passed, 6834 s
   SIGNOFF FAIL ascella_hmd (not signed off): 27 passed; failed: electrical; open: size

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - setup slack, ss_100C_1v60
     - +0.306 ns
     - +0.363 ns
   * - hold slack, ff_n40C_1v95
     - +0.105 ns
     - +0.107 ns
   * - clock latency and skew, ss_100C_1v60
     - 4.73 ns, 0.37 ns
     - 4.78 ns, 0.47 ns
   * - clock slew at typical (limit 150 ps)
     - 111 ps
     - 144 ps
   * - placed cells, cell area
     - 205,040, 1,662,577 um2
     - 205,421, 1,667,064 um2
   * - utilization (cells, taps, macros over the core)
     - 51.3%
     - 51.2%
   * - workload power, static IR drop
     - 255.8 mW, 0.05%
     - 255.0 mW, 0.05%
   * - DRC markers (npc.2)
     - 35
     - 0
   * - slew, pins over 0.50 ns at ss
     - 22 (worst 0.59 ns)
     - 66 (worst 0.78 ns)
   * - coverage, lines and branches
     - 99.5%, 98.5%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20

The crossings, DRC and port-buffer misses of R05 are closed. The slew miss
grew: most of the 66 pins are scan-enable pins behind the scan enable's
buffer tree. In both modes ``scan_en`` is a constant under case analysis, so
the flow's repair, which times the same modes, sees no transition on that
tree and gave its buffers up for setup. The next pass must repair the tree
in a scenario that leaves ``scan_en`` free. The row for it was added to
``signoff/pending`` after this run, which read the list without it.

The project's own checks on the final layout: the scan shift simulation
passes all 16 chains (1,107 to 1,108 flops, 17,727 in all), the reset
simulation from an unknown state passes on the final netlist and the RTL,
and the floorplan check passes once its trace follows inverters and every
buffer kind. The clock report on the sign-off extraction misses the
project's bounds at the slow corner, with a skew of 0.47 ns against 0.25 ns
and a latency of 4.56 to 5.03 ns against 4.0 ns; at the fast corner it is
0.15 ns and 1.69 to 1.84 ns.

Timed at 12.821 ns on the sign-off extraction (``make timing-78mhz``):

.. code-block:: text

   period 12.821 ns, setup uncertainty 0.40 ns, parasitics: sign-off SPEF
   setup WNS slow: -0.151 ns, TNS -0.323 ns
   failing setup endpoints at the slow corner: 4
   instances on their worst paths: 182 of 205429 cells
   share of the cells: 0.09%

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Instances on the path
   * - ``u_stream2.u_speculator.u_stage_gate.u_cell/GATE``
     - -0.151
     - 58
   * - ``u_stream1.u_speculator.u_stage_gate.u_cell/GATE``
     - -0.135
     - 62
   * - ``u_stream1.u_boundary.g_slot[0].u_gate.u_cell/GATE``
     - -0.026
     - 60
   * - ``u_stream3.u_boundary.g_slot[1].u_gate.u_cell/GATE``
     - -0.012
     - 59

The 182 instances are 0.09% of the cells, against four rounds of 3%.
