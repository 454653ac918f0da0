R20 repaired aligner, new 75 MHz layout
=======================================

The 15-cycle region latency was missed by one cycle on release 1.2's RTL:
a 16-hit region on back-to-back words after a single-hit region of 18 to
22 bits reached its buffer in 16 cycles. The aligner added a cycle to every
region, and in a burst the loop finished the head slice from an earlier
copy while the aligner sent that slice whole, so the whole copy of the next
slice came one cycle late. Commit 6049109 lets the aligner show a word to
the speculator from its input register in the cycle in which it is stored,
and counts a slice that holds only a frame's tag as whole. An isolated
region now takes 14 cycles and a burst 15.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.2 RTL
     - Commit 6049109
   * - decoder unit testbench, 16-hit region on back-to-back words
     - 16 cycles (32-bit slice), 18 (24-bit, frame 16 bits into a slice)
     - 15 at both
   * - top-level ``latency`` run, 15th hit on the bus (bound 21)
     - 22 cycles
     - 19 to 20 cycles
   * - sign-off bench, coverage and mutant checks (run alone)
     - bench open on ``latency``; coverage and mutants not judged
     - 15 of 15 runs pass; 99.83% of lines, 99.06% of branches; 30 of 30
       mutants caught, 19 of 20 in control logic
   * - synthesis
     - 162,402 logic cells, 25,620 registers, 1,442,531 um2
     - 165,725 logic cells, 25,636 registers, 1,456,164 um2
   * - utilization at the floorplan, same outline
     - 43.98%
     - 44.14%

The sustained workload's figures are unchanged (97.95% at 15.97 bits per
hit), and so are the dense runs'. The one mutant that survives is the
aligner's ``word_count[3]``, which the specification explains; with it the
unit testbench still passes, and 2 of 733 hits of the burst test are
written 3 cycles late.

Layout
------

The first run of the flow on this RTL stopped in the routed repair stage:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (1).
    ANTENNA_48
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The global-route stage's antenna repair had put a diode against a tie cell
(``conb_1``), inside the padding that the flow gives tie cells. The routed
repair locks every unchanged cell around its detailed placement, so the
diode could not move. Commit 4f445db leaves antenna diodes free there; the
placer moved that diode by 0.46 um and the stage went on. A second attempt
was stopped by the machine's out-of-memory killer while a sign-off run of
release 1.2's layout ran beside it (below), and the third ran alone.

The routed repair stage took 1,770 s with 8 threads. It started at
+0.516 ns of setup at ss_100C_1v60 on its own extraction, and two passes
ended at +0.588 ns with no fault, +0.146 ns of hold at ff_n40C_1v95 and no
pin over a limit. The router left no violation, and the routed
utilization is 54%. The final files:

.. code-block:: text

   3364c53823c986420b392f6570a73d42040288c330aa3a0c8d4ea0cac445acd6  build/flow/final.def
   2987d13f095f92de5ed7b186ad566e05199bad1dfde811dbfd71b9294d37a218  build/flow/final.v

Sign-off
--------

No complete sign-off run has been made on this layout. The sign-off
command's timing, equivalence and gate-level simulation groups ran alone
(``--only timing,equiv,gatesim``, 6 jobs), a partial run that records
nothing and gives no verdict:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  electrical   19 of 19 items passed, 2814 s
   PASS  parasitics   3 of 3 items passed, 2819 s
   PASS  slack        42 of 42 items passed, 2822 s
   PASS  corners      12 of 12 items passed, 2826 s
   PASS  exceptions   3 of 3 items passed, 4808 s
   PASS  constrained  19 of 19 items passed, 4810 s
   PASS  clocks       10 of 10 items passed, 4811 s
   PASS  sdc          20 of 20 items passed, 4812 s
   figures: period_ns=13.333 setup_slack_ns=0.534 hold_slack_ns=0.13965 timed_endpoints=1.0671e+05 exceptions=7 excepted_endpoints=12 max_delays_ns=6.6665
   SIGNOFF PARTIAL ascella_hmd (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, size, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The worst paths (``make timing-excerpt``):

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream2.u_boundary.parse_state[0]$_SDFFE_PP0P_
   end    u_stream2.u_boundary.g_slot[0].u_gate.u_cell_copy7
   slack  +0.5340 ns, 60 stages from the launching register
   hold, func, ff_n40C_1v95
   start  u_stream2.u_speculator.stage_window[127]$_DFF_P_
   end    u_stream2.u_boundary.g_slot[0].kept_window[127]$_DFF_P_
   slack  +0.1396 ns, 2 stages from the launching register

The setup slack is 0.066 ns short of the flow's 0.60 ns repair margin, as
R17's was by 0.071 ns. The own checks of ``make signoff-75mhz`` were run by
hand on this extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 78 MHz timing of the layout (``make timing-78mhz``)
     - 0 failing setup endpoints at 12.821 ns
   * - scan shift simulation of the final netlist
     - pass, 16 chains of 1,602 to 1,603 flops, all 25,636 scan flops
   * - reset from an unknown state, final netlist and RTL
     - pass
   * - floorplan, pins and scan chains on the final layout
     - pass
   * - clock report
     - fails its derived bounds: latency 6.960 to 7.591 ns and skew
       0.631 ns at ss_100C_1v60 (R17: 5.134 to 5.625 ns, 0.491 ns), latency
       2.531 to 2.772 ns and skew 0.240 ns at ff_n40C_1v95
   * - hand-off views
     - not built

The clock tree's latency grew by about 1.9 ns at ss against R17's; the
cause has not been traced.

ECO round 1 at 12.821 ns (``make eco``) started from this extraction at
+0.020 ns of setup at ss and +0.140 ns of hold at ff, left both alone and
touched no cell (0 of 249,955), so its DEF and netlist are this layout's.
``make eco-equivalence`` proved the round's netlist against the 75 MHz
netlist. The frozen check of the 78 MHz configuration, run alone, stopped as
before with 'frozen.start is the final layout itself'.

Still not run on this layout: the complete sign-off runs of both revisions
(``make signoff-75mhz``, ``make signoff-78mhz``), and with them DRC, LVS,
routing, power, IR drop and the record.

Release 1.2's layout
--------------------

While the repair was made, a complete ``make signoff-75mhz`` of release
1.2's layout (R17, rebuilt at commit 1c1a05c with the same DEF and netlist
hashes) was running. It was stopped after 2 hours 14 minutes to free the
machine for this layout, and wrote no verdict and no record. Every check that had reported agreed with R17's
killed run:

.. code-block:: text

   OPEN  bench        14 of 15 items passed, 66 s
   OPEN  coverage     1 of 2 items passed, 70 s
   OPEN  mutants      0 of 1 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 732 s
   OPEN  gatesim      22 of 24 items passed, 1453 s
   PASS  power        3 of 3 items passed, 2465 s
   PASS  rtl          7 of 7 items passed, 3965 s
   PASS  lvs          10 of 10 items passed, 4525 s
   PASS  slack        42 of 42 items passed, 5337 s
   PASS  ir           2 of 2 items passed, 7599 s
   PASS  macros       7 of 7 items passed, 7985 s

Lock, design, size, structure, antenna, placement, crossings, electrical,
parasitics, corners, grid, exceptions, constrained, clocks and sdc passed
as well. DRC, routing, levels, goals, faults and record had not reported.

The frozen check of the 78 MHz revision was tried again on that layout with
other starts. With the flow's database as the start, the sign-off command's
OpenROAD cannot read it (``incompatible database schema revision 0.139 >
0.129``); with the final netlist, the check allows only ports, logic,
netlist and clock tree, not pins, pin order and outline.
