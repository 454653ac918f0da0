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

Not run. A release run compares its figures with those that the last
recorded sign-off run of the same configuration wrote, and the command
refuses ``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"). The 78 MHz
configuration's first recorded run is R10's, which ended too late for a
second full run of about two hours to follow it here. ``make release`` runs
it; until then the 78 MHz revision has not passed the release bars.
