R10 ECO round 1, second version, and the 78 MHz sign-off
=========================================================

The second version of the first timing ECO round of the 78 MHz revision, on
the routed 75 MHz layout of R08 (final DEF SHA-256 beginning 24efc26b), and
the sign-off command's full run on its layout. The round is ``make eco`` at
commit 3d7b194 with ``ECO_ROUNDS`` = 1: ``eco/round.tcl`` with
``eco/settings.tcl`` at 12.821 ns (``constraints/func_78mhz.sdc``), starting
from the 75 MHz sign-off extraction of R08 at ss_100C_1v60 and ff_n40C_1v95.

Why a second version
--------------------

The first version (R09) repaired slew and load with the flow's 20% margin.
On the sign-off extraction that margin only buffers nets that already meet
the limits, and R09's new buffers stood in the congested column next to the
south pins around x = 2,330 um. The router took their nets around the
column: one net between two buffers 200 um apart ran 1,216 um and carried
0.256 pF, and seven pins ended over the slew limit at ss, worst by 0.69 ns
(R09's partial sign-off). The round's own timing did not see it, because it
checked only setup and hold after routing.

The second version changes three things:

* It repairs the limits at the limits (margin 0). The start parasitics are
  the sign-off extraction, so a net that the round does not touch keeps the
  sign-off's own figures.
* It applies its hand edit before the repairs, so that the repairs see the
  two 75 MHz slew pins' net as mended.
* After routing it extracts its own layout and fails when any pin misses a
  slew, load or fanout limit at the slow corner in either mode, or when a
  signal net has no wires. ``make eco-bad`` runs the first version's
  settings (``eco/cases/limit_margin.tcl``) from the same start, and the
  check rejects it with 18 pins over (9 in each mode, worst by 0.25 ns on
  the round's extraction).

The round's own extraction takes the platform's rule set for both corners.
The kit's largest-interconnect rules were tried for the slow corner first:
read into the flow's database they gave 6.7% more total capacitance than the
sign-off's slow extraction (1,961 against 1,837 pF) and 23 endpoints down to
-0.073 ns that the sign-off extraction passes, so they were not kept. The
platform's rules gave 1,853 pF, 0.9% above the sign-off's.

The round
---------

.. code-block:: text

   eco: before setup at func_slow: worst slack 0.031 ns, WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
   eco: before hold at func_fast: worst slack 0.100 ns, 0 failing endpoints
   eco: buffered 2 loads of net123147 at (2183.62, 408.0) um
   eco: left setup alone at a worst slack of 0.030631 ns (32 s)
   eco: left hold alone at a worst slack of 0.099605 ns (32 s)
   eco: added 1, resized 0, moved 0, removed 0 cells: 1 of 202772, 0.0005% (at most 3%)
   eco: 2 nets rerouted, 0 router markers, 0 antenna faults
   eco: after setup at func_slow: worst slack 0.057 ns, WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
   eco: after hold at func_fast: worst slack 0.107 ns, 0 failing endpoints
   eco: timed the round and checked its limits, 0 pins over (66 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (R08)
     - After the round
   * - failing setup endpoints at 12.821 ns, ss
     - 0, worst +0.031 ns (sign-off extraction)
     - 0, worst +0.057 ns (the round's extraction)
   * - worst hold slack at ff
     - +0.100 ns
     - +0.107 ns
   * - pins over a limit at ss
     - 2 (R08 sign-off)
     - 0 (the round's extraction)
   * - cells touched
     -
     - 1 of 202,772 (0.0005%): one buf_8, ``eco_slew177285``
   * - registers, macros, pins, clock tree
     -
     - unchanged (the round's own comparison with the start)

No endpoint failed at 12.821 ns on the sign-off extraction, so the round
left setup and hold alone, and the limit repair found nothing at the limits
once the hand edit had buffered the two 75 MHz slew pins' net at its middle.
The round's final DEF and netlist have SHA-256 checksums beginning 5ccc3c47
and 5b844904; the round run again at commit 3d7b194 (which changes only the
printed share) gave the same files.

The project's own checks on the round's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence with the 75 MHz netlist (``make eco-equivalence``)
     - proved; a copy with one NAND turned into a NOR was rejected
   * - rounds that the round's checks must reject (``make eco-bad``)
     - all three rejected: a share limit below one cell, a moved register,
       and the first version's settings
   * - scan shift simulation of the round's netlist
     - pass, 16 chains, 17,727 flops
   * - reset from an unknown state, the round's netlist and the RTL
     - pass
   * - floorplan, pins and scan chains
     - pass

Sign-off on the round's layout
------------------------------

The sign-off command ran in full on ``signoff/ascella_hmd_78mhz.toml`` with
``--record`` and 6 jobs, on the round's GDS and DEF, from a checkout of
commit e3e1361 in a build folder that holds the R08 build and the round
(1 hour 48 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 722 s
   PASS  frozen       6 of 6 items passed, 1437 s
   PASS  electrical   19 of 19 items passed, 3676 s
   PASS  slack        42 of 42 items passed, 3685 s
   PASS  lvs          10 of 10 items passed, 3854 s
   PASS  power        3 of 3 items passed, 3881 s
   PASS  ir           2 of 2 items passed, 5480 s
   PASS  drc          3 of 3 items passed, 6393 s
   PASS  routing      6 of 6 items passed, 6421 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ascella_hmd_78mhz: 30 passed; not applicable: rebuilt, levels, faults, record

At 12.821 ns the setup slack is +0.034 ns at ss_100C_1v60 and the hold
slack +0.100 ns at ff_n40C_1v95. The workload draws 271.5 mW at
tt_025C_1v80, and the static IR drop is 0.051% (VSS), 0.046% (VDD). The frozen check finds the
netlist, macros, pins, pin order, outline and clock tree of R08 unchanged.

A first full run, at commit a5e3e75, failed the power check and could not
run the IR drop: the workload ran the clock at the bench's default of
13.334 ns, while the configuration's functional mode signs off 12.821 ns.
The configuration now passes the bench ``+period_ns=12.821`` for the
workload. That run was stopped after 1 hour 12 minutes; every other check
that had reported by then passed, electrical (19 of 19 items) and slack (42
of 42) among them. An earlier start of the same command, at commit f7632d5,
was begun by mistake beside the 75 MHz release run of R11 and stopped after
30 minutes, with no check failed.

The project's clock report on the first full run's extraction (the same
layout) gives the same tree as R08, which the round leaves alone: latency 4.97 to 5.32 ns and skew
0.351 ns at ss_100C_1v60, 1.82 to 1.96 ns and 0.135 ns at ff_n40C_1v95. It
misses the bounds that the specification derives, as R08 does.

``make views-78mhz`` built the 78 MHz views on the round's layout and the
first full run's extraction. The two corners' models pass the arc comparison (minimum
period 12.789 ns at ss_100C_1v60), the views' timing at 12.821 ns gives
setup slack +0.032 ns at ss_100C_1v60 and hold slack +0.100 ns at
ff_n40C_1v95 with no pin over a limit, and the mean clock arrival is
5.121 ns at ss_100C_1v60 and 1.881 ns at ff_n40C_1v95. The LEF and the pin
order equal the 75 MHz revision's.

The own checks ran one by one, not as ``make signoff-78mhz``: in this build
folder the content stamps of two flow scripts were older than their files,
because the folder had been used at an older commit, and the target's
sub-makes began to rebuild the flow. They were stopped before any file
changed. From a clean checkout the target runs them in one command; that
has not been run.
