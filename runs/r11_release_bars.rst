R11 Release bars
================

The sign-off command's release bars (``signoff run --release``) on the two
revisions, for release 1.0. ``make release`` runs both, each into a folder
of its own under ``build/release/``. A release run allows no open item, so a
check that the pending list excuses in a sign-off run fails it, and it
compares the figures with those that the last recorded sign-off run wrote
into ``runs/signoff.csv``; the command refuses ``--release`` together with
``--record``.

75 MHz revision
---------------

``signoff run signoff/ascella_hmd.toml --release -j 6`` ran on the R08 build
(the same final DEF and netlist, SHA-256 beginning 24efc26b and 7bb3b42f),
from a checkout of commit a7b9530, whose sources and flow equal those of
R08's commit 6aec28e. The project's CI ran beside it for 15 minutes.

The run was stopped after 2 hours 35 minutes, while the KLayout DRC deck was
still running: the deck had then written 1,571 lines of the 2,456 that it
wrote in R08, where it found no marker. Every other check had reported by
then, and electrical had failed, so the release verdict is FAIL whatever the
DRC deck gives. It was stopped so that the 78 MHz sign-off run could use the
machine's memory, since two sign-off runs side by side reached 44 of its
47 GB.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 3149 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_stream2.u_boundary.g_slot[0].kept_end[7]$_DFF_P_/D 0.5024 ns (at most 0.5), u_stream2.u_boundary.g_slot[1].kept_end[7]$_DFF_P_/D 0.5023 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst u_stream2.u_boundary.g_slot[0].kept_end[7]$_DFF_P_/D 0.5024 ns (at most 0.5), u_stream2.u_boundary.g_slot[1].kept_end[7]$_DFF_P_/D 0.5023 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 3156 s
   PASS  routing      6 of 6 items passed, 6314 s
   PASS  lvs          10 of 10 items passed, 6580 s

The other 23 checks that reported passed, as in R08: lock, design, bench, size,
coverage, structure, equiv, antenna, crossings, mutants, gatesim, grid,
placement, rtl, parasitics, corners, power, macros, exceptions, clocks,
constrained, sdc and ir; rebuilt and frozen had nothing to judge. Not
reported: drc (stopped), and the levels, goals, faults and record checks
that come last.

The 75 MHz revision therefore does not pass the release bars: the two flop
inputs 2.4 ps over the slew limit at ss_100C_1v60, which are open in
``signoff/pending``, fail it. They are the pins that the 78 MHz revision's
ECO round buffers.

78 MHz revision
---------------

A release run compares its figures with those that the last recorded
sign-off run of the same configuration wrote, and the command refuses
``--release`` together with ``--record`` ("CI and releases compare figures
with the record; write it in a run of your own"). The 78 MHz configuration's
first recorded run is R10's, which ended too late for a second full run to
follow it in the same working session.

A first release run, from a checkout of commit f881182 on the R10 build
(the same final DEF and netlist, SHA-256 beginning 5ccc3c47 and 5b844904),
started beside the ``make signoff`` run of R12. It was stopped after
25 minutes, once every check before it had passed, when the two runs
together left less than 2.5 GB of the machine's memory free (45.7 GB in
use): a watchdog stopped the release run so that R12 could go on.

The release run proper followed R12 in its build, from the same checkout of
commit f881182, with 8 jobs and nothing else large beside it. R12 had just
built the same final DEF and netlist and recorded the same figures as R10:

It took 1 hour 56 minutes and passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1168 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed, 5291 s
   PASS  routing      6 of 6 items passed, 6361 s
   PASS  drc          3 of 3 items passed, 6990 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ascella_hmd_78mhz: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in R10. The record check found each of the
figures that R10 and R12 recorded within its bound. The 78 MHz revision
therefore passes the release bars; the 75 MHz revision does not.
