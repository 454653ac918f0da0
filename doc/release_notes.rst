Ascella-HMD release notes
=========================

Release 1.3
-----------

Release 1.3 (tag v1.3) makes a disable act on a frame word that waits to
start its event, meets the 15-cycle region latency again, and lays the
block out once more (run R21). Both revisions come from that one layout and
are signed off: the 75 MHz revision by ``make signoff-75mhz`` at commit
4464429, and the 78 MHz revision, its ECO round 1, by ``make
signoff-78mhz`` at commit 400f2b8.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

* The region latency meets 15 cycles. The aligner shows a word to the
  speculator from its input register in the cycle in which the word is
  stored, so an isolated region takes 14 cycles, and a slice that holds only
  a frame's tag after the frame's start counts as whole once that word is
  present. A 16-hit region on back-to-back words after a single-hit region
  of 18 to 22 bits took 16 cycles before, and 17 to 18 at a 24-bit slice
  when its frame started 16 bits into a slice.
* A disable acts on a frame word that waits to start its event, whether it
  waits for the drain of an earlier disable or for table room. The event
  starts with the words taken before that disable and is closed with its
  error flag, the disable marker follows, and the words taken after the next
  enable are discarded until a frame word. Before, such a disable entered
  no marker, and the words taken after the next enable were decoded into
  the waiting frame's event.
* New tests: the decoder's unit testbench times a 16-hit region first in its
  frame and after each single-hit size with the frame starting 0, 8 and
  16 bits into a 24-bit slice, and disables a frame word that waits behind
  a full table or behind a waiting frame; the ``enable`` run disables a
  waiting frame word on each stream in three shapes. Each fails on the RTL
  before its repair.
* The routed repair leaves antenna diodes free when it legalizes its
  changed cells, because the antenna repair can leave one against a tie
  cell's padding.
* The hand-off views check compares the setup requirement at ``hit_ready``
  with the late clock insertion delay added back, because a requirement
  that the insertion delay makes negative is nearer 0 at the fast corner.
* The repaired RTL is laid out once more on the same outline (44.27% at the
  floorplan), and the specification's limits hold the outline's die area
  as a goal again.

Builds of the release
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Final DEF and netlist, SHA-256
     - Run
   * - 75 MHz
     - the flow at commit 8cc60fd (RTL frozen there)
     - f421f5d4..., 43844351...
     - R21
   * - 78 MHz
     - ECO round 1 on the R21 layout
     - 40425e0f..., ceda9464...
     - R21

The layout has been built once. The layouts of releases 1.0 to 1.2 stay
buildable from their own tags (v1.0, v1.1, v1.2).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 78 MHz
   * - sign-off
     - SIGNOFF PASS, 29 checks (commit 4464429)
     - SIGNOFF PASS, 30 checks, frozen among them (commit 400f2b8)
   * - release bars
     - not run
     - not run
   * - setup slack at ss_100C_1v60
     - +0.733 ns
     - +0.221 ns
   * - hold slack at ff_n40C_1v95
     - +0.152 ns
     - +0.152 ns
   * - pins over a slew, load or fanout limit
     - 0
     - 0
   * - ECO cells touched
     -
     - 2 of 249,837 (one buffer resized, one added)
   * - workload power at tt_025C_1v80
     - 285.5 mW
     - 295.0 mW
   * - static IR drop, straps fed over their length
     - 0.051% (VDD)
     - 0.051% (VDD)
   * - DRC markers; LVS
     - 0; clean
     - 0; clean
   * - clock insertion delay and skew, ss_100C_1v60
     - 6.31 to 6.88 ns, 0.571 ns
     - the same tree and figures
   * - clock insertion delay and skew, ff_n40C_1v95
     - 2.31 to 2.52 ns, 0.205 ns
     - the same tree and figures

Open items
~~~~~~~~~~

* The release bars have not been run; the release rests on the two
  sign-off runs.
* The 78 MHz sign-off command filled the machine's 47 GB of memory at
  4 jobs and used up to 3 GB of swap.
* The clock tree misses the bounds that the specification derives.
* The sustained workload's lowest stream falls below 97% on one of 20
  Verilator seeds on this RTL (seed 8, 95.82%), as on release 1.2's;
  the other 19 give 98.24% to 100.00%, and 20 seeds in the simulator give
  97.53% to 100.00%. The rates at a 32-bit slice stay below 97% for some
  inputs.
* The IR drop along a strap fed at its ends is an estimate, not a run, and
  the other weaknesses that the Status section of the README lists.

Release 1.2
-----------

Release 1.2 mends five faults of the RTL, holds the region latency and the
sustained workload to the requirements again, and lays the repaired block
out once, on an outline derived again from its synthesis. Both revisions
come from that one layout (run R17), and the 78 MHz revision is its ECO
round 1 (run R18).

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* A frame accepted before a disable is decoded even while its tag waits
  ahead of the window or on a full table, and its event is delivered whole
  or closed with its error flag and counted. The decoder used to flush it
  without a count.
* Words of one frame that arrive a few cycles apart decode right. The
  boundary loop keeps the newer copy of a queued slice instead of dropping
  both copies, and every slice that the aligner has moved past stays queued
  until the loop has passed it, so the aligner never sends a slice again
  from ring slots that newer words have overwritten.
* Status requests that arrive before the status beat is presented on the
  hit bus merge into it, also while the beat waits in the builder.
* The region queue ahead of each expander has eight slots (four before), so
  a stream of 16-hit regions among 22-bit single-hit regions decodes at
  99.97% of a slice per cycle (96.6% before).
* The staging FIFOs have 64 entries at a 24-bit slice (16 before) and 80 at
  29 bits and more, so four streams whose event sizes differ keep at least
  97% (79.6% before for one stream of 120 hits beside three of 40).
* Two comments on the reset synchronizer are corrected.
* The testbench's ``latency`` run and the decoder's unit testbench bound a
  16-hit region on back-to-back words by 15 cycles again (17 before), and
  the RTL misses that by one cycle in some cases (listed below).
* The sustained workload runs all four streams at 16 bits per hit (19.07
  before), with event sizes drawn for each stream, and fails below 97%. The
  datapath unit testbench's rate run drives 1.5 hits per cycle.
* The outline is a 4:3 core at 44% of the repaired RTL: a die of
  3377.32 x 2540.48 um (8.580 mm2, 7.987 mm2 before).
* The specification and interface state eleven port-visible rules that a
  reader had to guess before, among them when a status beat merges, when a
  table entry frees and that ``TAG`` may be written only while no event is
  in flight.
* New tests: the disable cases in the ``enable`` run, the status merging
  and spaced-word cases in the ``backpressure`` run, the 16-hit region case
  and four streams of unequal events in the ``dense`` run (each stream's
  queue in turn), a tag held ahead of the window in the ``window`` run, and
  spaced and back-to-back words in the decoder's unit testbench. Each fails
  on the RTL of release 1.1 or on the mutant that it was written for.

Builds of the release
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Final DEF and netlist, SHA-256
     - Run
   * - 75 MHz
     - the flow at commit 7248f2b
     - 9e091c67..., d583ac4c...
     - R17
   * - 78 MHz
     - ECO round 1 at commit 7472796 on the R17 layout
     - 9e091c67..., d583ac4c... (the round touched no cell)
     - R18

The layout has been built once. Release 1.1's layout stays buildable from
release 1.1's own commit (tag v1.1), and release 1.0's from its own (tag
v1.0).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz (R17)
     - 78 MHz (R18)
   * - sign-off
     - no verdict: the run was killed by the out-of-memory killer after
       every check but routing, goals and record had reported, with bench,
       coverage, mutants and gatesim open on the latency miss
     - not signed off: the run ended and recorded its figures, but its
       verdict line was lost with the build folder; open on the latency
       miss and the frozen check's 'tool:' row, every other check read up to
       DRC and LVS passed
   * - release bars
     - not run
     - not run
   * - setup slack at ss_100C_1v60
     - +0.529 ns
     - +0.017 ns
   * - hold slack at ff_n40C_1v95
     - +0.145 ns
     - +0.145 ns
   * - pins over a slew, load or fanout limit
     - 0
     - 0
   * - ECO cells touched
     -
     - 0 of 250,884
   * - workload power at tt_025C_1v80
     - 242.8 mW (the power check's instance table)
     - 252.5 mW (the power check's instance table)
   * - static IR drop, straps fed over their length
     - 0.051% (VDD)
     - 0.051% (VDD)
   * - clock insertion delay and skew, ss_100C_1v60
     - 5.13 to 5.63 ns, 0.491 ns
     - the same tree
   * - clock insertion delay and skew, ff_n40C_1v95
     - 1.93 to 2.07 ns, 0.146 ns
     - the same tree

Open items
~~~~~~~~~~

* The region latency misses the 15-cycle bound by one cycle: a 16-hit
  region on back-to-back words after a single-hit region of 18 to 22 bits
  reaches its buffer in 16 cycles. The sign-off command leaves bench and
  gate-level simulation open on the ``latency`` run, and does not judge
  coverage and mutants while a bench run fails.
* Neither revision has a sign-off verdict of PASS. The 75 MHz run has no
  verdict or record at all (see above), so ``runs/signoff.csv`` holds
  release 1.1's figures for it.
* The 78 MHz revision's frozen check cannot compare a layout that equals
  its start ('tool:' row).
* The release bars have not been run.
* The clock tree misses the bounds that the specification derives.
* The 75 MHz setup slack at ss is 0.071 ns short of the plan's 0.60 ns
  repair margin; every endpoint meets 12.821 ns.
* The sustained workload's lowest stream falls below 97% on one of 20
  seeds (95.8%), and the rates at a 32-bit slice stay below 97% for some
  inputs.
* The IR drop along a strap fed at its ends is an estimate, not a run, and
  the other weaknesses that the Status section of the README lists.

Release 1.1
-----------

Release 1.1 signs off the 75 MHz revision at the cause of its slew miss,
derives the 78 MHz revision again from it, and mends the hand-off views.
Release 1.0 handed over a 75 MHz layout that was frozen before it signed off.
Its routed repair had extracted the routed wires but never handed them to
the timer, and the router's own timer gives a load pin its driver's slew
whatever the wire between them, so two flop inputs at the end of a 1.2 mm
net stayed 2.4 ps over the slew limit.

Release 1.1 is tagged v1.1. Its figures come from runs R13 and R14 and from
R15, which rebuilt both layouts byte for byte from one clean checkout of
commit ec7dd80, the release commit, and ran the release bars on them. The
commits after ec7dd80 up to the tag change only these notes, the README,
the run records and the wording of a pending row. Release 1.0's layout
stays buildable from release 1.0's own commit (bd9a529, tag v1.0): beside
R15, a clean checkout of that commit rebuilt its 75 MHz layout byte for
byte (final DEF and netlist SHA-256 beginning 24efc26b and 7bb3b42f). The
sources of release 1.1 build the new layout.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* The routed repair stage hands its own extraction to the timer at both
  corners (SPEF), repairs limits, setup and hold on it, routes the changed
  nets, extracts again and fails on any limit missed at ss_100C_1v60 in
  either mode or any failing endpoint. Because the router's timer gives a
  load pin its driver's slew, OpenROAD checks every pin's limits on the
  kit's slow-corner extraction with Arnoldi reduction, and the stage
  buffers the nets that it lists. ``make routed-repair-bad`` shows the
  check rejecting the R08 route with the repair turned off. (R13)
* The 75 MHz layout of R13 is the new freeze. The 78 MHz revision is its
  ECO round 1, which touched no cell, because the freeze meets 12.821 ns on
  its own sign-off extraction. The hand edit that buffered R08's pins is
  gone. (R14)
* An ECO round reports before and after on its own extraction, beside the
  start parasitics, times hold at ff_n40C_1v95 on the kit's
  minimum-interconnect rules (0.6 ps below the sign-off's fast extraction;
  the platform's rules read 7.7 ps kinder and ``make eco-bad`` rejects
  them), checks its limits in OpenROAD too, and proves its netlist against
  its start with registers paired, which a changed gate now fails with a
  proof rather than without an answer.
* The GDS draws metal under every pin shape. Every signal pin's metal
  reaches the die edge and covers its LEF pin, with the pin datatype and a
  label, and the views check compares the GDS pins with the LEF's (``make
  views-pins-bad``).
* Each Liberty model carries its corner's operating conditions, and
  shift-mode models at both corners give the scan ports' timing at 25 MHz.
  The integration guide's scan table is generated from them, and its supply
  section says how the chip must feed the straps.
* ``make signoff`` builds both revisions' views and fails on any sign-off
  verdict but PASS. The equivalence test of an ECO round reads the project's
  own verdict line, and the tool's messages stay in ``tools/``.

Builds of the release
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Final DEF and netlist, SHA-256
     - Run
   * - 75 MHz
     - the flow at commit e1b6c9b, from a clean checkout
     - bd8fdd03..., 62496a52...
     - R13
   * - 78 MHz
     - ECO round 1 at commit c4baf2d on the R13 layout, in the same checkout
     - bd8fdd03..., 62496a52... (the round touched no cell)
     - R14
   * - both
     - the flow and ECO round 1 at commit ec7dd80, from a clean checkout
     - bd8fdd03..., 62496a52... for both
     - R15

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz (R13)
     - 78 MHz (R14)
   * - sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL ascella_hmd_78mhz (not signed off)``
   * - release bars (``make release``'s runs, R15)
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF FAIL``, 30 passed, frozen failed
   * - setup slack at ss_100C_1v60
     - +0.528 ns
     - +0.016 ns
   * - hold slack at ff_n40C_1v95
     - +0.147 ns
     - +0.147 ns
   * - pins over a slew, load or fanout limit
     - 0
     - 0
   * - ECO cells touched
     -
     - 0 of 204,930
   * - workload power at tt_025C_1v80
     - 263.2 mW
     - 271.8 mW
   * - static IR drop, straps fed over their length
     - 0.051% (VSS)
     - 0.051% (VSS)
   * - clock insertion delay and skew, ss_100C_1v60
     - 4.97 to 5.32 ns, 0.349 ns
     - 4.97 to 5.32 ns, 0.349 ns
   * - clock insertion delay and skew, ff_n40C_1v95
     - 1.82 to 1.96 ns, 0.134 ns
     - 1.82 to 1.96 ns, 0.134 ns

Open items
~~~~~~~~~~

* The 78 MHz revision is not signed off and fails the release bars, on the
  frozen check alone: ECO round 1 touched no cell, so its layout is the
  75 MHz freeze byte for byte, and the sign-off command stops that check
  with "frozen.start is the final layout itself". ``signoff/pending`` lists
  it under 'tool:', and the round's own comparison with its start stands
  in. R14's sign-off run ended ``SIGNOFF FAIL`` on it; the command now in
  use lists it as open under that row, which a release run does not allow.
* Neither ``make signoff`` nor ``make release`` ran as one command. R13 and
  R14 ran the two halves of ``make signoff`` in one checkout. R15 ran each
  release run as ``make release`` does, and the own checks of both
  revisions step by step.
* The clock tree misses the bounds that the specification derives (latency
  4.97 to 5.32 ns against 2.90 ns and skew 0.349 ns against 0.256 ns at
  ss_100C_1v60, latency 1.82 to 1.96 ns against 1.74 ns at ff_n40C_1v95),
  so ``make signoff`` ends with an error on the clock report of each
  revision. Sign-off's own clock checks pass.
* The 75 MHz setup slack at ss is 0.072 ns short of the plan's 0.60 ns
  repair margin; every endpoint meets 12.821 ns.
* The IR drop along a strap fed at its ends is an estimate (0.66%), not a
  run.
* The router's timer cannot see a long wire's slew. OpenROAD's check finds
  such pins; the flow buffers them, and an ECO round rejects itself on them.
* One mutant of 50 survives, and the other weaknesses that the Status
  section of the README lists.

Release 1.0
-----------

Release 1.0 hands the block ``ascella_hmd`` to chip integration in two
revisions: the 75 MHz layout of the flow and the 78 MHz layout derived from
it by a timing ECO round. The 78 MHz revision is signed off (``SIGNOFF
PASS``, run R10). The 75 MHz revision is not (``SIGNOFF OPEN``, run R08).
The 78 MHz revision passes the release bars (run R11, after the release
commit); the 75 MHz revision does not. The release goes ahead from both routed layouts, with the open
items listed below.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

The release is the repository at the commit that adds these notes. It holds
sources and scripts only; every view is built from them by make into
``build/``, never into the repository.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Built by
   * - RTL, frozen at commit 977c452 (with the assertion-only change c45c69f)
     - ``rtl/``, ``design.json``
     -
   * - testbench, reference model, SRAM model, scan and reset benches
     - ``tb/``
     - ``make bench``, ``make scan-sim``, ``make reset-x``
   * - constraints of the ``func`` and ``shift`` modes, and of the 78 MHz
       ``func`` mode
     - ``constraints/``
     -
   * - the flow from synthesis to the routed 75 MHz layout and its GDS
     - ``flow/``, ``tools/``, ``scripts/def_to_gds.py``
     - ``make gds``
   * - the timing ECO round of the 78 MHz revision and its GDS
     - ``eco/``
     - ``make eco``
   * - the sign-off configurations of both revisions, the locked limits and
       the open items
     - ``signoff/``
     - ``make signoff``, ``make release``
   * - hand-off views of each revision: GDS, LEF abstract, Liberty models at
       ss_100C_1v60 and ff_n40C_1v95, netlist, SPEF, SDC, pin order, timing
       reports
     - ``scripts/views.mk``, ``scripts/write_views.tcl``
     - ``make views``, ``make views-78mhz``
   * - specification, interface, integration guide, design review
     - ``doc/``
     -
   * - run records R01 to R11 and the sign-off command's recorded figures
     - ``runs/``
     -

Both revisions have the same pins, pin order, outline, SRAMs, clock tree,
supply straps and netlist apart from one buffer. The integration guide gives
the pins, clock, port budgets, reset, scan, supplies and keep-outs of both.

Builds of the release
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Final DEF and netlist, SHA-256
     - Run
   * - 75 MHz
     - the flow at commit 6aec28e (the same flow and sources as this
       release), from a clean checkout
     - 24efc26b..., 7bb3b42f...
     - R08
   * - 78 MHz
     - ECO round 1 at commit 3d7b194 on the R08 layout
     - 5ccc3c47..., 5b844904...
     - R10

The flow repeats exactly at its pinned thread count: three clean rebuilds
gave the same 75 MHz files.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off run
     - Release bars (``signoff run --release``)
   * - 75 MHz
     - R08: ``SIGNOFF OPEN``, electrical open on two pins
     - R11: fails on the same two pins; the run was stopped in DRC once
       every other check had reported
   * - 78 MHz
     - R10: ``SIGNOFF PASS``
     - R11: ``SIGNOFF PASS``, 31 passed, every recorded figure within the
       record (run at commit f881182, after the release commit)

The 78 MHz revision is the signed-off one. Its constraints are shares of
the period, so the same layout has more room at 75 MHz, but it has not been
through the sign-off command at 75 MHz. The 75 MHz revision is the frozen
layout of R08, with its two open pins.

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

These runs and changes came after the release commit (bd9a529, tag v1.0),
on the same layouts; the lines above that name them were brought up to date
with them.

* R12: ``make signoff`` ran as one command from a clean checkout of commit
  f881182. It rebuilt both layouts byte for byte (the same final DEF and
  netlist as R08 and R10), gave the same verdicts and recorded the same
  figures, in 3 hours 47 minutes. It ends with an error because the clock
  report of each revision fails its derived bounds.
* R11: the 78 MHz revision's release run, at commit f881182 on R12's build,
  gave ``SIGNOFF PASS ascella_hmd_78mhz: 31 passed; not applicable: rebuilt,
  levels, faults``.
* The unit testbenches now run in ``make units`` and in CI. The datapath
  bench's reset test had not followed the reset synchronizer's change and
  failed as it stood; it now checks the interface's three edges in reset.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz (R08)
     - 78 MHz (R10)
   * - period
     - 13.333 ns
     - 12.821 ns
   * - setup slack at ss_100C_1v60
     - +0.544 ns
     - +0.034 ns
   * - hold slack at ff_n40C_1v95
     - +0.100 ns
     - +0.100 ns
   * - pins over a slew, load or fanout limit
     - 2 (slew, by 2.4 ps)
     - 0
   * - workload power at tt_025C_1v80
     - 262.9 mW
     - 271.5 mW
   * - static IR drop
     - 0.051% (VSS)
     - 0.051%
   * - clock insertion delay, ss_100C_1v60
     - 4.97 to 5.32 ns
     - 4.97 to 5.32 ns
   * - clock insertion delay, ff_n40C_1v95
     - 1.82 to 1.96 ns
     - 1.82 to 1.96 ns
   * - cells
     - 202,772
     - 202,773

Open items
~~~~~~~~~~

* The 75 MHz revision is not signed off: two flop inputs are 2.4 ps over the
  slew limit at ss_100C_1v60. Its layout is frozen, so they stay open there.
* The clock tree misses the bounds that the specification derives: latency
  4.97 to 5.32 ns against 2.90 ns and skew 0.351 ns against 0.256 ns at
  ss_100C_1v60, latency 1.82 to 1.96 ns against 1.74 ns at ff_n40C_1v95.
  Sign-off's own clock checks pass.
* The 75 MHz revision's setup slack at ss is 0.056 ns short of the 0.60 ns
  repair margin of the plan.
* ``make signoff`` ends with an error, on the clock report of each
  revision (R12).
* The GDS carries the pins on the pin datatype only; some south pins' drawn
  metal stops 0.17 to 0.27 um inside the die edge.
* The IR drop is analysed with the straps fed over their whole length; fed
  at their ends only, an estimate gives about 0.6% per rail.
* The timing models cover the functional mode only, and their headers give a
  nominal 1.80 V and 25 C at both corners.
* One mutant of 50 survives, and the other weaknesses that the Status
  section of the README lists.
