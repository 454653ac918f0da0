R13 Routed repair at its cause, and the 75 MHz freeze
=====================================================

R08 left two flop inputs 2.4 ps over the 0.50 ns slew limit at
ss_100C_1v60, on one net that runs 1.2 mm from a ``buf_12``. The flow's
routed repair stage had extracted the routed wires but never handed the
extraction to the timer, so it repaired on the global routes' estimates. This
run mends the stage and signs off the layout that it gives, which becomes the
75 MHz freeze.

The router's timer and long wires
---------------------------------

The first version of the new stage (commit 1e7c422) wrote its extraction as
a SPEF, read it into both corners, repaired on it and failed on any limit or
endpoint still missed. On the R08 route it found no fault at all, and on
R08's own final layout neither. The router's timer gives a load pin the slew
of its driver, whatever the resistance of the wire between them. OpenROAD,
given the same layout and the same SPEF, reads the far end of the long net:

.. list-table::
   :header-rows: 1

   * - Timer, on the stage's extraction of R08's final layout
     - ``g_slot[0].kept_end[7]`` D
   * - the router's timer
     - 0.12 ns
   * - OpenROAD, default delay calculator
     - 0.45 ns
   * - OpenROAD, Arnoldi reduction
     - 0.49 ns
   * - sign-off (R08)
     - 0.5024 ns

A sign-off run of the first version's layout was stopped once its
slow-corner extraction had been written. Timed on that extraction in
OpenROAD, four pins were over the limit (the two ``kept_end[7]`` inputs at
0.5035 ns and two ``kept_window[11]`` inputs at 0.5010 ns), so the stage's
repair with a 5% margin could not have seen them.

The stage now writes its layout and has OpenROAD extract it with the kit's
slow-corner rules and report, with Arnoldi reduction, every pin over a slew,
load or fanout limit in either mode (``flow/check_limits.tcl``). It buffers
the loads of each such net halfway from the driver, routes the changed nets
and checks again. The margin of that check comes from the same stopped run,
by timing its layout both ways:

.. list-table::
   :header-rows: 1

   * - Slow-corner slew, 1,483 pins over 0.35 ns at sign-off
     - Largest ratio of sign-off to the check
     - Pins over 0.50 ns
   * - the check, default delay calculator
     - 1.107 (``output76622/A``), 47 pins missed
     - 0
   * - the check, Arnoldi reduction
     - 1.000, none missed
     - 6
   * - sign-off
     -
     - 4

The check with Arnoldi reduction reads no pin sharper than sign-off, so its
margin is 1%, for rounding alone.

The stage on the rebuilt route
------------------------------

.. code-block:: text

   routed repair: start: 10 pins over a limit in the open timer (460 s)
   routed repair: start func_slow setup: worst slack 0.564 ns, 0 failing endpoints
   routed repair: start func_fast hold: worst slack 0.092 ns, 0 failing endpoints
   routed repair: pass 1 buffered 5 nets that the open timer finds over a limit (465 s)
   routed repair: pass 1: 2169 cells added, 4249 nets to route again (482 s)
   routed repair: pass1: 0 pins over a limit in the open timer (994 s)
   routed repair: pass1 func_slow setup: worst slack 0.606 ns, 0 failing endpoints
   routed repair: pass1 func_fast hold: worst slack 0.155 ns, 0 failing endpoints
   routed repair: PASS after 1 repair passes, wrote build/flow/11_eco.odb (997 s)

The five nets are the ten pins' nets. The rest of the 2,169 cells are the
repair's hold buffers at the fast corner and its setup repair toward the
0.60 ns margin, both on the stage's own extraction. The router left no
marker and no antenna fault.

``make routed-repair-bad`` runs the stage with its repair turned off on the
R08 route, which the flow of this commit rebuilds byte for byte up to
detailed routing. Its check rejects it:

.. code-block:: text

   routed repair: start: 10 pins over a limit in the open timer (569 s)
   routed repair: FAIL 10 faults on the extracted wires after 0 repair passes
   routed-repair-bad: the unrepaired layout was rejected, as expected

Sign-off
--------

``make signoff-75mhz`` ran from a clean checkout of commit e1b6c9b into an
empty sign-off folder: the flow from the frozen RTL to GDS in 26 minutes
with 8 threads (17 of them in the routed repair stage), then the sign-off
command with ``--record`` and 6 jobs in 2 hours 33 minutes, of which the
KLayout DRC deck took the last 93 minutes. The final files:

.. code-block:: text

   bd8fdd03efe33e03596a4521c9f01aec46a6b03697da2914169362a2614e6587  build/flow/final.def
   62496a52cc76166bdc810bc5c30d8b71dee4728c6fd80156181578bf180b9122  build/flow/final.v

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 588 s
   PASS  gatesim      24 of 24 items passed, 921 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  rtl          7 of 7 items passed, 3397 s
   PASS  power        3 of 3 items passed, 4094 s
   PASS  electrical   19 of 19 items passed, 4392 s
   PASS  slack        42 of 42 items passed, 4401 s
   PASS  lvs          10 of 10 items passed, 5524 s
   PASS  clocks       10 of 10 items passed, 6289 s
   PASS  ir           2 of 2 items passed, 6623 s
   PASS  routing      6 of 6 items passed, 7825 s
   PASS  drc          3 of 3 items passed, 9137 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ascella_hmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical check's worst slew at ss_100C_1v60 is now an SRAM address
pin at 0.3137 ns. Worst paths, from the sign-off command's reports
(``make timing-excerpt``):

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream2.u_boundary.read_slot$_SDFF_PP0_
   end    u_stream2.u_speculator.u_stage_gate.u_cell_copy13
   slack  +0.5285 ns, 58 stages from the launching register
   stage  0.7925 ns  u_stream2.u_boundary.read_slot$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_2)
   stage  0.5114 ns  load_slew167732/X (sky130_fd_sc_hd__buf_2)
   stage  0.3917 ns  load_slew150330/X (sky130_fd_sc_hd__buf_16)
   hold, func, ff_n40C_1v95
   start  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_
   end    u_builder.lane_select[7]$_DFF_P_
   slack  +0.1471 ns, 2 stages from the launching register
   stage  0.2039 ns  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   stage  0.0001 ns  u_builder.lane_select[7]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)

The setup path is the boundary loop's slot register into the enable of a
copy of the speculator's stage gate, a gating check. The hold path is a
scan-shift neighbour in the output queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R13
   * - setup slack, ss_100C_1v60
     - +0.544 ns
     - +0.528 ns
   * - hold slack, ff_n40C_1v95
     - +0.100 ns
     - +0.147 ns
   * - pins over the slew limit at ss
     - 2, worst 0.5024 ns
     - 0, worst 0.3137 ns
   * - setup slack at 12.821 ns, ss, sign-off extraction
     - +0.001 ns
     - +0.014 ns
   * - cells, fill and taps aside (the ECO round's count)
     - 202,772
     - 204,930
   * - cell area
     - 1,685,210 um2
     - 1,693,630 um2
   * - utilization, routed
     - 51.5%
     - 51.6%
   * - wire length
     - 9.021 m
     - 9.037 m
   * - workload power at tt_025C_1v80
     - 262.9 mW
     - 263.2 mW
   * - static IR drop, VSS and VDD
     - 0.051%, 0.045%
     - 0.051%, 0.045%
   * - clock latency and skew at ss (own clock report)
     - 4.97 to 5.32 ns, 0.351 ns
     - 4.97 to 5.32 ns, 0.349 ns
   * - clock latency and skew at ff (own clock report)
     - 1.82 to 1.96 ns, 0.135 ns
     - 1.82 to 1.96 ns, 0.134 ns
   * - port registers from the mean arrival, ss
     - 0.121 ns
     - 0.121 ns (at most 0.5)
   * - clock slew at tt (limit 150 ps)
     - 138 ps
     - 137 ps
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The setup slack at ss is 0.072 ns short of the 0.60 ns margin that the
plan asks of the repair. The stage repaired setup to 0.606 ns on its own
extraction, which reads the slow corner about 0.08 ns kinder than sign-off,
so the row stays in ``signoff/pending``. Every endpoint meets 12.821 ns on
the sign-off extraction (``make timing-78mhz``: 0 failing endpoints).

The project's own checks on the final layout, run by the same target:

.. code-block:: text

   failing setup endpoints at the slow corner: 0          (the layout at 12.821 ns)
   scan_shift: PASS 16 chains of build/flow/final.v
   RESET_X PASS                                           (netlist, and RTL)
   clock_report: FAIL 9 faults                            (latency 4.970 to 5.319 ns, skew 0.349 ns at ss)
   check_floorplan: PASS

The clock report fails its derived bounds, as in R08, so ``make
signoff-75mhz`` ends with an error. The tree is the same tree builder's
result below the same clock gate copies.
