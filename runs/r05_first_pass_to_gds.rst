R05 first pass to GDS
=====================

The RTL of commit bb9a270 (140,178 logic cells) taken through the new stages
after detailed placement at commit 5bdd344: clock tree, repair after the tree,
global routing with antenna repair, detailed routing, filler and the GDS
merge. The stages after placement time both modes at both corners. The whole
flow, synthesis included, took 24 minutes with 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - detailed placement (ideal clocks)
     - -0.425
     - +0.443
     -
   * - clock tree
     - -3.727
     - -4.375
     - port budgets still on the ideal clock
   * - repair after the tree
     - +0.454
     - +0.099
     - 15,851 buffers, 101,775 cells resized
   * - global routing
     - +0.112
     - +0.102
     - 78 diodes and 61 repeaters for antennas
   * - routed, router's extraction
     - +0.319
     - +0.108
     - no router marker

The tree has 1,768 buffers in 14 levels, 17,726 register and 16 SRAM clock
pins, and a latency of 4.41 to 4.68 ns at the slow corner (268 ps of skew by
the tree builder). The SRAM clock pins lie inside the registers' spread.
Global routing ended with 3,631 tracks over the reduced capacity on 3,090
edges, all of which had free tracks, and its tightest spot (115%) in the south
strip under the west column. Detailed routing took 29 seconds and left no
marker, with 8,725,583 um of wire and 1,621,570 vias.

Two findings went into the next run. The worst path at global routing was
``rst_n`` into the reset synchronizer's bypass mux: its input delay counted
from the mean tree arrival (5.1 ns), which left 1.6 ns of the 6.7 ns bound,
so the constraint now anchors ``rst_n`` to the clock's source edge. The
paths into the clock gates' enables lose 2.0 ns because each gate sits 2 ns
up the tree from the registers it feeds; copying the gates
(``-clone_clock_gates``) gained 0.2 ns, and a looser skew bound or stronger
tree buffers did not shorten the tree, so neither was kept.

The full sign-off command ran on this layout in a clean worktree at commit
5bdd344 (2 hours 3 minutes with 4 jobs). It passed 25 checks and failed
four:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 2111 s
   FAIL  electrical   16 of 19 items passed, 3887 s
   PASS  slack        42 of 42 items passed, 3896 s
   PASS  lvs          10 of 10 items passed, 4123 s
   FAIL  drc          3 of 4 items passed, 6811 s
   PASS  routing      6 of 6 items passed, 7329 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ascella_hmd (not signed off): 25 passed; failed: crossings, drc, electrical, record; open: size

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix in R06
   * - crossings, reset
     - the synchronizer's first stage also released the five ready flags
     - only the second stage fans out, and one more register holds the logic
   * - crossings, shift entry
     - the check does not search the shift mode, so the entry matched nothing
     - entry dropped
   * - drc, npc.2 (35)
     - every marker lies beside an ``and2_0``
     - ``and2_0`` kept out of synthesis and repair
   * - electrical, slew at ss (22 pins, 0.59 ns against 0.50)
     - the scan enable's tree, which repair skipped under case analysis, on
       the sign-off extraction's maximum wires
     - 20% slew and load margins in repair, scan enable repaired
   * - electrical, port buffers
     - ``cfg_valid`` and ``stream0_data[55]`` met logic directly
     - every switching port buffered after the tree
   * - record
     - no row in ``runs/signoff.csv`` yet
     - the sign-off run of R06 records it

Sign-off's own figures for this layout: setup slack +0.306 ns at
ss_100C_1v60, hold slack +0.105 ns at ff_n40C_1v95, clock latency 4.73 ns
and skew 0.37 ns at the slow corner, 1,662,577 um2 of placed cells, 51.3%
utilization, 255.8 mW in the workload and 0.05% static IR drop. The size
check stayed open as listed.
