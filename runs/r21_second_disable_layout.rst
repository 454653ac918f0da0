R21 second-disable repair, the 75 MHz layout and sign-off of both revisions
==========================================================================

A disable that came while a stream held a frame word waiting to start its
event was lost: the stream was inactive, so its stop never rose, and once
the waiting word started its event the words taken after the next enable
were decoded into it. Commit 8cc60fd marks waiting words as cut by a
disable and stops the stream as a cut frame word starts its event; commit
4464429 runs the top-level case on every stream and in three shapes. This
run lays the RTL of commit 8cc60fd out once and signs off both revisions.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of commit 6049109
     - Commit 8cc60fd
   * - top-level bench, second-disable cases of the ``enable`` run (each
       stream, three shapes)
     - 738 failed checks; in the first case stream 0 sends the hits of
       the words taken after the second enable under tag 7, where the model
       has decoded 8
     - pass
   * - decoder unit testbench, ``test_second_disable`` (a frame word
       behind a full table; frame words behind a waiting frame)
     - both fail on hits and table entries
     - both pass
   * - top-level bench, all 12 runs; unit benches
     - not run again
     - 12 of 12; 21 of 21

The sign-off command's mutant check, run alone on commit 8cc60fd, passed
with two survivors in the new logic besides the known ``word_count[3]``:
stream 3's skid-buffer cut mark stuck at 0, and its input-register cut mark
updated as if the register were reloaded in every cycle. The top-level case
drove stream 0 only. Commit 4464429 runs it on each stream, with the held
frame word alone and with the rest of its frame offered after the enable.
Copies of the RTL with the two mutations fail the ``enable`` run (358 and
45 failed checks), and the mutant check run alone on that commit leaves
only ``word_count[3]``.

The skid buffer's mark of a word taken after the cut changes only the
table's markers, which do not reach the ports; the unit testbench's test
fails with that mark held at 0, and the top-level second-disable cases pass
with it.

The function checks of the sign-off command on this RTL, run alone: bench
15 of 15 (the sustained workload at 97.95% of a slice and 15.97 bits per
hit, as before), coverage 3 of 3, mutants 2 of 2. The sustained workload
run with seeds 1 to 20 in the simulator (``+seed=N``) gives 97.53% to
100.00% of a slice at 15.93 to 16.02 bits per hit, every run passing.

The same run was built in Verilator 5.046 (``--binary --timing``, the
bench's files and the kit's cell models as the simulator takes them) from
commit 400f2b8, whose RTL and bench are those of commit 4464429, and run
with ``+test=workload +seed=N +period_ns=13.333`` for seeds 1 to 20.
Verilator draws other stimulus from a seed. Nineteen seeds gave 98.24% to
100.00%; seed 8 gave 95.82% on stream 2 (97.78%, 100.00% and 99.33% on the
others, 15.99 bits per hit) and the bench failed it, as on release 1.2's
RTL. Without a seed, as the sign-off command runs it, the Verilator build
gave 100.00% at 15.91 bits per hit. In seed 8 stream 2 carries 6,231 words
against stream 1's 6,573 (5.2% fewer), and stream 1 runs at 100.00%: the
imbalance of event sizes that the specification's table of rates
describes, which the bench fails. The miss is listed.

Synthesis and layout
--------------------

Synthesis gave 166,438 logic cells (169,720 cells), 25,648 registers and
1,466,643 um2 of cells (R20: 165,725, 25,636 and 1,456,164 um2). On the
frozen outline the floorplan reports 44.27%, inside the floorplan check's
band, so the outline stays: die 3377.32 x 2540.48 um (8,580,012 um2, the
specification's goal is 8,579,000 to 8,581,000 um2).

``make gds`` at commit 8cc60fd (the flow's files as at commit 4f445db) took
30 minutes 21 seconds with 8 threads, 18.5 minutes of it in the routed
repair stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold at ff (ns)
     - Note
   * - detailed placement
     - -0.197
     - +0.408
     - floorplan check passes, 16 chains of 1,603 flops
   * - repair after the clock tree
     - +1.004
     - +0.094
     -
   * - global route
     - +0.624
     - +0.105
     - 4,852 tracks over the reduced capacity on 4,472 gcell edges, all
       with free tracks (R20: 5,688)
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna violations
   * - routed repair, start
     - +0.650
     - +0.098
     - 2 pins over a limit in OpenROAD
   * - routed repair, pass 1
     - +0.650
     - +0.156
     - 0 faults, 2,748 cells added; the stage passes

The routed utilization is 54%. The final files:

.. code-block:: text

   f421f5d4be381b8e7667a86fa13b45d66a9a95c711fea8b640141d54432cebf7  build/flow/final.def
   438443510215497f3fb9c13b06b6116ddc433ec801eb9dfe9943f9baa9e38ad6  build/flow/final.v

Sign-off of the 75 MHz revision
-------------------------------

``make signoff-75mhz`` ran at commit 4464429 and found every flow stage up
to date. Its sign-off command (``--record``, 6 jobs) took 2 hours 35
minutes and passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  equiv        6 of 6 items passed, 785 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  rtl          7 of 7 items passed, 3804 s
   PASS  lvs          10 of 10 items passed, 4410 s
   PASS  slack        42 of 42 items passed, 5482 s
   PASS  power        3 of 3 items passed, 6859 s
   PASS  drc          3 of 3 items passed, 7857 s
   PASS  ir           2 of 2 items passed, 8028 s
   PASS  routing      6 of 6 items passed, 9329 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ascella_hmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, structure, antenna, grid, placement, crossings,
electrical, parasitics, corners, macros, exceptions, constrained, clocks
and sdc passed as well. The recorded figures (``runs/signoff.csv``) include
setup slack +0.733 ns at ss_100C_1v60, hold slack +0.152 ns at
ff_n40C_1v95, 106,755 timed endpoints, 285.5 mW at tt_025C_1v80 on the
sign-off workload, and a die of 8,580,012 um2 inside the goal. The static
IR drop is 0.051% on VDD (0.912 mV) and 0.046% on VSS, the DRC deck's 236
rules leave 0 markers, LVS compares 878,515 instances and 252,257 nets with
no fault, and the routing check finds 0 violations, opens and shorts.

The worst paths (``make timing-excerpt``):

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream0.u_boundary.parse_state[0]$_SDFFE_PP0P_
   end    u_stream0.u_boundary.g_slot[1].u_gate.u_cell_copy1
   slack  +0.7334 ns, 59 stages from the launching register
   hold, func, ff_n40C_1v95
   start  u_stream2.u_boundary.g_slot[1].kept_end[132]$_DFF_P_
   end    u_stream2.u_boundary.g_slot[1].kept_end[133]$_DFF_P_
   slack  +0.1524 ns, 2 stages from the launching register

The setup slack meets the flow's 0.60 ns repair margin again (R20: +0.534).

The own checks of the target, on the run's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 78 MHz timing of the layout (``make timing-78mhz``)
     - 0 failing setup endpoints at 12.821 ns
   * - scan shift simulation of the final netlist
     - pass, 16 chains of 1,603 flops, all 25,648 scan flops
   * - reset from an unknown state, final netlist and RTL
     - pass
   * - floorplan, pins and scan chains on the final layout
     - pass
   * - clock report
     - fails its derived bounds: latency 6.309 to 6.881 ns and skew
       0.571 ns at ss_100C_1v60 (R20: 6.960 to 7.591 ns, 0.631 ns),
       latency 2.314 to 2.518 ns and skew 0.205 ns at ff_n40C_1v95;
       2,446 buffers and inverters and 848 clock gates
   * - hand-off views
     - failed on the first run: the views check asked the fast model's
       setup requirement at ``hit_ready`` to be below the slow model's, and
       it was -0.660 ns against -1.581 ns, because the clock insertion
       delay (6.722 ns slow, 2.461 ns fast) is larger than the data path.
       Commit 2ed67de compares the requirement with the late insertion
       delay added back, as the check's own comment describes (5.140 ns
       slow, 1.801 ns fast); ``make views-75mhz`` then passed, and
       ``make views-check-bad`` still rejects the swapped models

The target therefore ended with an error, on the clock report (a listed
row) and on the views check before its correction.

ECO round 1 at 78 MHz
---------------------

``make eco`` ran while the 75 MHz sign-off command was running, once that
command had written its extraction, and read that extraction as the start
parasitics. The round took 15 minutes (844 s of it in OpenROAD's limit
check):

.. code-block:: text

   before (start parasitics) setup func_slow: worst 0.219 ns, 0 failing, WNS 0.000 ns, TNS 0.000 ns; hold func_fast: worst 0.152 ns, 0 failing
   before (own extraction)   setup func_slow: worst 0.138 ns, 0 failing, WNS 0.000 ns, TNS 0.000 ns; hold func_fast: worst 0.155 ns, 0 failing
   after (own extraction)    setup func_slow: worst 0.138 ns, 0 failing, WNS 0.000 ns, TNS 0.000 ns; hold func_fast: worst 0.155 ns, 0 failing
   cells added 1, resized 1, moved 0, removed 0: 2 of 249837 (0.0008%)
   nets rerouted 3, router markers 0, antenna faults 0

Setup and hold were left alone. The round's slew, load and fanout repair
resized ``load_slew202018`` (buf_4 to clkbuf_1) and added ``load_slew207911``
(buf_6) on one net, so unlike R14, R18 and R20 the 78 MHz layout differs
from the 75 MHz freeze:

.. code-block:: text

   40425e0fb48261cc22a08953742d1b25060515c58a5bf7f4ca32dc8930dc45cb  build/eco/final.def
   ceda94640328629b6ea13d3b339eb8d9830dc015c61d9b6485702f5bc84a5362  build/eco/final.v

The 78 MHz revision's own checks that need no sign-off extraction ran by
hand with the commands of ``make signoff-78mhz``, beside the 75 MHz sign-off
command: the round's netlist proved equivalent to the 75 MHz netlist
(``make eco-equivalence``), the scan shift simulation of its netlist passed
(16 chains of 1,603 flops), reset from an unknown state passed on the
netlist and the RTL, and the floorplan check passed on the round's
database.

Sign-off of the 78 MHz revision
-------------------------------

First run, stopped
~~~~~~~~~~~~~~~~~~

The 78 MHz sign-off command (``--record``, 6 jobs, at commit 4464429) was
started alone as soon as the 75 MHz command had given its verdict, while
the 75 MHz target's own checks ran. It was stopped by the machine's
out-of-memory killer 4,686 s in:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1258 s
           note: nothing fails under the pending row ascella_hmd_78mhz:frozen in signoff 1.6d: remove the row if its fault is mended
   PASS  rtl          7 of 7 items passed, 3767 s
   PASS  slack        42 of 42 items passed, 4537 s
   PASS  corners      12 of 12 items passed, 4545 s
   Out of memory: Killed process 28017 (python3) total-vm:28806192kB, anon-rss:24332668kB

Lock, design, bench, size, coverage, structure, equiv, mutants, gatesim,
crossings, placement, antenna, electrical and parasitics had passed as well,
18 checks in all, and none had failed. Grid, LVS, DRC, power, IR, macros,
routing, exceptions, constrained, clocks, sdc, goals and record had not
reported. The machine's memory sampler read 23.8 GB in the command's own
process, 12.5 GB in the routing check's OpenROAD, 7.7 GB in the LVS
extractor and 3.8 GB in the DRC deck just before the kill; the 75 MHz run
had come within 2 GB of the machine's 47 GB while the ECO round's own checks
ran beside it. No other job of this run was going then. The run wrote no
verdict and no record.

The frozen check passed, because the round's two cells make the 78 MHz
layout differ from its start, so its 'tool:' row is removed.

The stopped run's timing reports (``make timing-excerpt
EXCERPT_OUT=build/signoff/ascella_hmd_78mhz``) give setup +0.2214 ns at
ss_100C_1v60 (the same path as at 75 MHz) and hold +0.1524 ns at
ff_n40C_1v95. On its extraction the clock report fails its bounds with the
75 MHz revision's figures, and ``make views-78mhz`` passed.

The sign-off targets now give the command 4 jobs (commit e93f773).

Complete run
~~~~~~~~~~~~

``make signoff-78mhz`` ran again at commit 400f2b8, alone on the machine,
with the sign-off command at 4 jobs. The ECO round and the 78 MHz GDS were
up to date, so the target went straight to the sign-off command. For this
run the machine had a 32 GB swap file beside its 47 GB of memory, set up by
hand outside the project: the command's own process grew to 26.2 GB, and
with the DRC deck, the LVS extractor and the routing check's OpenROAD (up
to 14.2 GB) beside it, free memory fell to about 4 GB and up to 3 GB of
swap was in use. The command (``--record``) took 3 hours 12 minutes and
passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 663 s
   PASS  equiv        6 of 6 items passed, 936 s
   PASS  gatesim      24 of 24 items passed, 1968 s
   PASS  frozen       6 of 6 items passed, 2224 s
   PASS  mutants      2 of 2 items passed, 2291 s
   PASS  rtl          7 of 7 items passed, 4951 s
   PASS  lvs          10 of 10 items passed, 5816 s
   PASS  power        3 of 3 items passed, 6275 s
   PASS  slack        42 of 42 items passed, 7556 s
   PASS  ir           2 of 2 items passed, 7834 s
   PASS  drc          3 of 3 items passed, 9410 s
   PASS  routing      6 of 6 items passed, 11494 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ascella_hmd_78mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Lock, design, size, structure, crossings, placement, antenna, grid, macros,
electrical, parasitics, corners, exceptions, constrained, clocks and sdc
passed as well. The recorded figures (``runs/signoff.csv``) include setup
slack +0.221 ns at ss_100C_1v60 and 12.821 ns, hold slack +0.152 ns at
ff_n40C_1v95, 106,755 timed endpoints, 295.0 mW at tt_025C_1v80 on the
sign-off workload, 2,161,803 um2 of placed cells and the same die of
8,580,012 um2 inside the goal. The static IR drop is 0.051% on VDD
(0.926 mV) and 0.047% on VSS (0.838 mV), the DRC deck's 236 rules leave
0 markers, LVS compares 878,514 instances and 252,258 nets with no fault,
and the routing check finds 0 violations, opens and shorts in 252,174
signal nets. The worst paths (``make timing-excerpt
EXCERPT_OUT=build/signoff/ascella_hmd_78mhz``) are those of the 75 MHz run:

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream0.u_boundary.parse_state[0]$_SDFFE_PP0P_
   end    u_stream0.u_boundary.g_slot[1].u_gate.u_cell_copy1
   slack  +0.2214 ns, 59 stages from the launching register
   hold, func, ff_n40C_1v95
   start  u_stream2.u_boundary.g_slot[1].kept_end[132]$_DFF_P_
   end    u_stream2.u_boundary.g_slot[1].kept_end[133]$_DFF_P_
   slack  +0.1524 ns, 2 stages from the launching register

The target's own checks then ran: the round's equivalence with the 75 MHz
netlist was up to date (proved in the first run's session), the scan shift
simulation of the round's netlist passed (16 chains of 1,603 flops), reset
from an unknown state passed on the netlist and the RTL, the floorplan
check passed on the round's database, and ``make views-78mhz`` passed on
this run's extraction. The clock report failed its derived bounds with the
same figures as at 75 MHz (latency 6.309 to 6.881 ns and skew 0.571 ns at
ss_100C_1v60, 2.314 to 2.518 ns and 0.205 ns at ff_n40C_1v95; a listed
row), so the target ended with an error on that check alone, 3 hours
15 minutes after its start.

The tree builder's log of the 75 MHz flow gives 2,446 clock buffers and a
tree of 21 levels for 25,664 sinks, against 3,309 buffers and 17 levels in
R17, whose flow files differ from R21's only in the ECO stage. The deeper
tree carries the larger latency; why the builder chose it for this RTL's
placement is not traced.
