R12 make signoff from a clean checkout
======================================

``make signoff`` as one command, from a clean checkout of commit f881182
with an empty ``build/``: the frozen RTL through the flow to the 75 MHz GDS,
the sign-off command on the 75 MHz revision with ``--record`` and the
project's own checks on its layout, then the ECO round to the 78 MHz GDS,
the sign-off command on the 78 MHz revision with ``--record`` and the own
checks on the round's layout. Beside it ran one run of the project's CI,
and for its first 25 minutes a release run of the 78 MHz revision on an
older build, which a memory watchdog then stopped, when the two runs
together had left less than 2.5 GB of the machine's 47 GB free.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis and the flow to the 75 MHz GDS, 8 threads
     - 10 minutes
     - final DEF and netlist equal to R08's
   * - sign-off command, 75 MHz, 6 jobs
     - 1 hour 42 minutes
     - ``SIGNOFF OPEN``, as R08
   * - own checks on the 75 MHz layout
     - 1 minute
     - all pass except the clock report, as in R08
   * - ECO round 1 and the 78 MHz GDS
     - 3 minutes
     - final DEF and netlist equal to R10's
   * - sign-off command, 78 MHz, 6 jobs
     - 1 hour 49 minutes
     - ``SIGNOFF PASS``, as R10
   * - own checks on the 78 MHz layout
     - 1 minute
     - all pass except the clock report, as in R10

The whole command took 3 hours 47 minutes. It ended with an error (make's
exit status 2) on the clock report of each revision, ``signoff: failed:
signoff-75mhz signoff-78mhz`` with ``failed: clock-report`` in both halves:
the tree misses the bounds that the specification derives, as
``signoff/pending`` lists. Every other step passed, and the command ran every
step of both halves, as it is written to.

The flow and the round repeat exactly at their pinned thread counts. The
final files have the same SHA-256 as those of R08 and R10:

.. code-block:: text

   24efc26b7ef32a8a3a22949847608931198634bed2555431055ccf86c3e48b07  build/flow/final.def
   7bb3b42fa190f566a45014795b875ca16c9adfb609b0d661574ea0d5e246dd24  build/flow/final.v
   5ccc3c4752291e32898e605b8fa49d450b5423f2e5bee780ba7b0bd7add39dab  build/eco/round1/eco.def
   5b8449045a348d8026556cb392550f790b38cb0b2f83f0715d46d8c18e4574c1  build/eco/round1/eco.v

75 MHz revision
---------------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3121 s
   PASS  lvs          10 of 10 items passed, 3264 s
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_stream2.u_boundary.g_slot[0].kept_end[7]$_DFF_P_/D 0.5024 ns (at most 0.5), u_stream2.u_boundary.g_slot[1].kept_end[7]$_DFF_P_/D 0.5023 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 3298 s
   PASS  power        3 of 3 items passed, 4823 s
   PASS  ir           2 of 2 items passed, 5276 s
   PASS  drc          3 of 3 items passed, 5980 s
   PASS  routing      6 of 6 items passed, 6142 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=262.93 period_ns=13.333 setup_slack_ns=0.5445 hold_slack_ns=0.099551 ...
   SIGNOFF OPEN ascella_hmd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal R08's, so ``runs/signoff.csv`` did not change.
The own checks on the final layout:

.. code-block:: text

   failing setup endpoints at the slow corner: 0          (the layout at 12.821 ns)
   scan_shift: PASS 16 chains of build/flow/final.v
   RESET_X PASS                                           (netlist, and RTL)
   clock_report: FAIL 9 faults                            (latency 4.970 to 5.321 ns, skew 0.351 ns at ss)
   check_floorplan: PASS

78 MHz revision
---------------

The round's own report:

.. code-block:: text

   eco: added 1, resized 0, moved 0, removed 0 cells: 1 of 202772, 0.0005% (at most 3%)
   eco: 2 nets rerouted, 0 router markers, 0 antenna faults
   before setup func_slow: worst 0.031 ns, 0 failing, WNS 0.000 ns, TNS 0.000 ns; hold func_fast: worst 0.100 ns, 0 failing
   after  setup func_slow: worst 0.057 ns, 0 failing, WNS 0.000 ns, TNS 0.000 ns; hold func_fast: worst 0.107 ns, 0 failing
   eco: timed the round and checked its limits, 0 pins over

The sign-off command (1 hour 49 minutes with 6 jobs):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=271.5 period_ns=12.821 setup_slack_ns=0.034282 hold_slack_ns=0.099551 ...
   SIGNOFF PASS ascella_hmd_78mhz: 30 passed; not applicable: rebuilt, levels, faults, record

Its recorded figures equal R10's, so ``runs/signoff.csv`` did not change
here either. The own checks:

.. code-block:: text

   eqcheck: PASS                                          (round 1 against the R08 netlist)
   scan_shift: PASS 16 chains of build/eco/final.v
   RESET_X PASS                                           (netlist, and RTL)
   clock_report: FAIL 9 faults                            (the same tree and figures as R08)
   check_floorplan: PASS

What this run settles
---------------------

``make signoff`` builds and signs off both revisions from the committed
sources, as one command: the 78 MHz revision passes (``SIGNOFF PASS``), the
75 MHz revision stays ``SIGNOFF OPEN`` on its two listed slew pins, and both
miss the clock report's derived bounds. Its layouts are the ones that R08
and R10 signed off, byte for byte.
