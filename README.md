# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R13, which both revisions share:
the two SRAM columns on the west and east edges, the stream, configuration
and hit pins on the south edge and the clock, reset and scan pins on the
west edge. The logic sits in the central region and the south strip, and
leaves the north-centre of the core empty.

The RTL and the 75 MHz layout are frozen (see the specification's section
on the RTL and layout freeze). From now on an RTL change needs a reason from
a report, a review or a failing test.

To place, supply, clock and time the block in a chip, read the integration
guide, [doc/integration.rst](doc/integration.rst), and build the hand-off
views with `make views` and `make views-78mhz`. The release notes of
releases 1.0 and 1.1 are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets

The block has two revisions. Release 1.1 rebuilt the 75 MHz layout with a
routed repair that works on the routed wires' own extraction and checks every
limit in OpenROAD, and froze it (run R13). The 78 MHz revision is derived
from that layout by ECO round 1 (run R14). Both come from one clean checkout
of commit e1b6c9b, at which `make signoff-75mhz` built the 75 MHz layout and
signed it off; the ECO round and the 78 MHz sign-off ran in the same
checkout, brought to commit c4baf2d, which changes only the ECO round, its
make rules and the equivalence script. Run R15 rebuilt both layouts byte for
byte from one clean checkout of commit ec7dd80 and ran the release bars on
them; its figures equal R13's and R14's. Sign-off timing is at ss_100C_1v60
and ff_n40C_1v95 with propagated clocks on the command's own extraction.

| Target | Specification | 75 MHz revision | 78 MHz revision | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | not signed off: every check passes but frozen, which the command cannot run on a layout that equals its start (listed as a tool fault) | R13, R14, R15 |
| Release bars | no open item | SIGNOFF PASS, 30 passed | SIGNOFF FAIL: 30 passed, frozen failed (the tool fault above) | R15 |
| Main clock | 75 MHz (13.333 ns), 78 MHz (12.821 ns) at ss_100C_1v60 with OCV | setup slack +0.528 ns | setup slack +0.016 ns | R13, R14 sign-off |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.147 ns | hold slack +0.147 ns | R13, R14 sign-off |
| Clock raise | 78 MHz by ECO rounds of at most 3% of the cells each, within four rounds | repair margin 0.6 ns at ss asked of the 75 MHz flow: +0.528 ns, 0.072 ns short on the sign-off extraction (0.606 ns on the flow's own) | one round, 0 of 204,930 cells touched: the 75 MHz layout meets 12.821 ns as it stands (+0.014 ns at ss on the 75 MHz sign-off extraction) | R13, R14 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 139,933 logic cells, 1.19 mm2 of cells after synthesis | the same netlist | R13, R14 |
| Outline | frozen: die 3259.10 x 2450.72 um, 4:3 core at 44% | die 3259.10 x 2450.72 um, core 3238.86 x 2428.96 um; 44.01% at the floorplan, 51.6% routed | the same layout byte for byte (the ECO round's own comparison; the sign-off command's frozen check cannot compare it) | R13, R14 sign-off |
| Electrical | every pin within its slew, load and fanout limits | no pin over a slew, load or fanout limit | no pin over a slew, load or fanout limit | R13, R14 sign-off |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 99.99% at 19.07 bits per hit | the same per cycle | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% | the same per cycle | bench `dense` |
| Region latency to the buffer | at most 15 cycles | within 15 (16 for word bursts, bound 17) | the same in cycles | bench `latency`, decoder assertion, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified; in the GDS every signal pin has drawn metal to the die edge, a pin shape and a label | as the 75 MHz revision | floorplan check and views pin check on each final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified | as specified | R13, R14 sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 1,107 to 1,108 flops, all 17,727 flops shift through | the same | scan shift simulation of each final netlist |
| Power | reported | 263.2 mW | 271.8 mW | R13, R14 sign-off workload at tt_025C_1v80 |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.051% (VSS), 0.045% (VDD) | 0.051% (VSS), 0.046% (VDD) | R13, R14 sign-off, straps fed over their length |
| DRC and LVS | clean | DRC clean (236 KLayout rules, no marker; density not checked), LVS clean (SRAMs as black boxes), router checker clean | DRC clean (236 KLayout rules, no marker; density not checked), LVS clean (SRAMs as black boxes), router checker clean | R13, R14 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches; mutants 30 of 30 and 19 of 20 in control logic | the same RTL and bench | R13 sign-off |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist, and matched to the RTL by the sign-off command | the round's netlist proved against the 75 MHz netlist (own check), and the sign-off command's checks | R13, R14 |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 4.97 to 5.32 ns and skew 0.349 ns at ss, 1.82 to 1.96 ns and 0.134 ns at ff, missed; port registers within 0.121 ns of the mean (sign-off allows 0.5 ns), clock slew 137 ps at tt (at most 150) | the same tree, latency 4.97 to 5.32 ns and skew 0.349 ns at ss, 1.82 to 1.96 ns and 0.134 ns at ff, missed | R13, R14, `make clock-report` on the sign-off extraction |

The sustained workload's decode rate is a share of a slice per cycle, so the
bench's 97% goal holds for the 78 MHz revision as well. The figures of
release 1.0 (R08 to R12) are in its release notes.

## Status

The 75 MHz revision is signed off and passes the release bars. R13 ran
`make signoff-75mhz` from a clean checkout of commit e1b6c9b: the flow to GDS
in 26 minutes with 8 threads, then the sign-off command in full on the
routed layout, both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(2 hours 33 minutes with 6 jobs):

```text
SIGNOFF PASS ascella_hmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

At 13.333 ns the setup slack is +0.528 ns at ss_100C_1v60 and the hold slack
+0.147 ns at ff_n40C_1v95 on the command's extraction, and no pin is over a
slew, load or fanout limit (worst slew 0.314 ns, at an SRAM address pin).
This layout is the freeze of the 78 MHz revision. R15 rebuilt it byte for
byte from a clean checkout of commit ec7dd80 and ran the release bars on it
(1 hour 48 minutes with 6 jobs), which compare every figure with R13's
record and allow no open item:

```text
SIGNOFF PASS ascella_hmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The 78 MHz revision is not signed off, on one check that the sign-off
command cannot run on it. ECO round 1 (R14, and again in R15) starts from
the R13 layout and its sign-off extraction and touches no cell, because
every endpoint already meets 12.821 ns, so the 78 MHz layout is the 75 MHz
one byte for byte. The frozen check then stops with "frozen.start is the
final layout itself". `signoff/pending` lists it with a reason that starts
with 'tool:', and the round's own comparison of registers, macros, pins and
clock tree with its start stands in. R14's full sign-off run ended
`SIGNOFF FAIL` on that check alone. The sign-off command now in use lists
the error as open under the 'tool:' row (a run of the frozen check alone in
R15 gave `OPEN`), so a sign-off run ends `SIGNOFF OPEN` at best, and the
release bars, which allow no open item, fail. R15's release run on the 78 MHz
layout gave:

```text
SIGNOFF FAIL ascella_hmd_78mhz (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
```

At 12.821 ns the setup slack is +0.016 ns at ss_100C_1v60 and the hold
slack +0.147 ns at ff_n40C_1v95, and no pin is over a limit. A round that
repaired the thin setup slack toward a margin would give the check two
layouts to compare. It has not been run: the layout meets every limit at 12.821 ns as it
stands.

The project's own checks on each final layout. `make signoff-75mhz` ran the
75 MHz column in R13. The 78 MHz column's checks are the steps of `make
signoff-78mhz`, run one by one on R14's files. R15 ran the steps of both
targets one by one on its release runs' extraction, with the same results:

| Check | 75 MHz (R13, R15) | 78 MHz (R14, R15) |
| --- | --- | --- |
| routed repair: limits in OpenROAD on the kit's slow-corner extraction, endpoints at both corners | pass, after one pass that buffered 5 nets | |
| scan shift simulation of the final netlist | pass, 16 chains of 1,107 to 1,108 flops | pass, the same chains |
| reset from an unknown state, final netlist and RTL | pass | pass |
| floorplan, pins and scan chains on the final layout | pass | pass |
| hand-off views: models, headers, scan arcs, GDS pins against the LEF | pass (598 signal pins) | pass (598 signal pins) |
| 78 MHz timing of the 75 MHz layout on its sign-off extraction | 0 failing endpoints at 12.821 ns | |
| the ECO round's own checks: share, frozen objects, wires, router markers, antennas, hold rules, limits on its own extraction and in OpenROAD | | pass, 0 cells touched |
| equivalence of the ECO round's netlist with the 75 MHz netlist | | proved; the round left the netlist byte for byte as it was |
| clock report on the sign-off extraction | fails its derived bounds: latency 4.97 to 5.32 ns (bound 2.90) and skew 0.349 ns (bound 0.256) at ss, latency 1.82 to 1.96 ns (bound 1.74) and skew 0.134 ns at ff | the same tree, the same figures, missed |

`make signoff-75mhz` ended with an error on the clock report alone.

What release 1.1 closed:

- The 75 MHz revision's slew miss, at its cause. The routed repair stage now
  hands its own extraction to the timer, repairs on it, routes the changed
  nets and fails on any limit or endpoint still missed. The router's own
  timer gives a load pin its driver's slew whatever the wire between them
  (0.12 ns where sign-off reads 0.50 ns at the end of R08's 1.2 mm net), so
  the stage also has OpenROAD extract the layout with the kit's slow-corner
  rules and report every pin over a limit, and buffers those nets. `make
  routed-repair-bad` shows the check rejecting the R08 route with its repair
  turned off (10 pins over the limit).
- The 78 MHz revision is derived from the new freeze by a round without hand
  edits, whose record compares before and after on the same extraction, and
  whose fast-corner hold is timed on the kit's minimum rules (0.6 ps below
  the sign-off's fast extraction). `make eco-bad` rejects the platform's
  rules there, which read hold 7.7 ps kinder.
- The GDS draws metal under every pin shape, so every signal pin's metal
  reaches the die edge and covers its LEF pin, with a pin shape and a label.
  The views check compares the GDS pins with the LEF's, and `make
  views-pins-bad` shows it rejecting a pin cut back 0.2 um.
- Each Liberty model carries its corner's process, voltage and temperature,
  and shift-mode models at both corners give the scan ports' timing at
  25 MHz.
- `make signoff` also builds both revisions' views, and fails when a
  sign-off run ends other than PASS.
- The 75 MHz revision passes the release bars (R15).

Open items and weaknesses:

- The 78 MHz revision is not signed off and fails the release bars, on the
  frozen check alone: the command stops on a layout that is byte for byte
  its start (R14, R15). The row in `signoff/pending` says so under 'tool:',
  which leaves a sign-off run open and fails a release run.
- The clock tree misses the latency and skew bounds that the specification
  derives, in both revisions (latency 4.97 to 5.32 ns against 2.90 ns and
  skew 0.349 ns against 0.256 ns at ss_100C_1v60, latency 1.82 to 1.96 ns
  against 1.74 ns at ff_n40C_1v95). With the 78 MHz frozen check above, it
  is what makes `make signoff` fail. The tree is the tree builder's, below copies of every
  clock gate; two designed trunks were tried and gave 1.2 to 1.5 ns of skew
  (R07). The skew bound takes the strictest reading of the sign-off
  command's port window (2% of the period); with macros the command allows
  3% or 500 ps, and its own clock checks pass.
- The 75 MHz setup slack at ss on the sign-off extraction is +0.528 ns, 0.072 ns
  short of the 0.60 ns repair margin that the plan asks. The stage's own
  extraction reads 0.606 ns, because the router's timer reads the slow
  corner 0.08 ns kinder than sign-off. Every endpoint meets 12.821 ns on the
  sign-off extraction, with +0.014 ns at ss.
- Neither `make signoff` nor `make release` has run as one command for
  release 1.1. R13 and R14 ran `make signoff` in two halves in one checkout.
  R15 ran the release runs of both revisions in one clean checkout, each as
  `make release` runs it, and the own-check steps of `make signoff-75mhz`
  and `make signoff-78mhz` one by one on the release runs' extraction.
- The limits of the routed repair and of the ECO round are repaired by the
  router's timer, which cannot see a long wire's slew. The OpenROAD check
  finds those pins, and the flow buffers them, but the ECO round only
  rejects itself on them.
- The ECO round's own slow-corner extraction reads setup 0.080 ns kinder
  than the sign-off's, so its after figure overstates the setup margin. The
  round repairs setup on the start parasitics only.
- The supply straps are fed over their whole length in the sign-off IR
  analysis. Fed at the strap ends only, as a chip grid on sky130 must feed
  them, an estimate from the technology file (not a run) gives about 0.66%
  drop per rail along a strap; the integration guide gives its method.
- One mutant of 50 survives (the aligner's `word_count[3]` stuck at 1). It
  skips a look-ahead slice only at the tail of a burst of 8 words after the
  previous one, and the last regions of that burst then reach the buffer up
  to 3 cycles later. The specification gives no bound for regions queued
  behind other words, so no test written from it can catch the mutant. The
  specification's test plan gives the analysis, and the decoder's unit
  testbench drives that case without a failure. The real design skips the
  same slice at the tail of a 16-word burst.
- The unit testbenches ran by hand only until release 1.0, and the
  datapath bench's reset test had not followed the reset synchronizer's
  change: it still expected the ports ready after two edges, not three, and
  failed. `make units` now runs the 21 unit runs in CI, with that test at
  the interface's three edges, and `make units-bad` shows it rejecting RTL
  whose ports leave reset an edge early.
- Coverage leaves three branch points: two arms of the boundary loop's
  retire count that no input reaches, and the idle counter's hold at
  0xFFFF, which needs 65,535 idle cycles.
- The decoder's latency assertion watches only the first region after an
  empty pipeline. The testbench's `latency` run and the decoder's unit
  testbench time the other cases, which the specification's test plan lists.
- At windows of 1 and 2 the builder steps past undelivered tags every second
  or third cycle, as the specification states.
- The sustained workload's figure depends on the random seed: over 13 seeds
  the lowest stream ranged from 98.1% to 99.9%.
- The floorplan check's trace through inverters has no broken case of its
  own; the scan shift simulation checks the same chains.


## Using the repository

The test command is `.ci/run`, which installs what is missing and runs
`make ci`: the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and scan stitching, the
equivalence check of that netlist against the RTL, the early sign-off on the
placed layout, the floorplan and scan check, the scan shift and reset
simulations of the stitched netlist, and the unit testbenches. Each of the
project's own checks is also run on an input that it must reject.

`make signoff` builds and signs off both revisions from a clean checkout,
outside CI, and then builds each revision's hand-off views. `make
signoff-75mhz` rebuilds every level to GDS (26 minutes with 8 threads in
R13, 17 of them in the routed repair stage and its checks in OpenROAD),
runs the sign-off command in full (about two hours with 6 jobs; its own
process holds up to 18 GB, and the DRC deck up to 7 GB beside it) and then
the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. Either target fails
when its sign-off run ends other than PASS or an own check fails. Today
both end with an error, because the clock report of each revision fails its
derived bounds. `SIGNOFF_ARGS` passes more options to both sign-off runs.

`make release` runs the sign-off command's release bars on both revisions,
each into `build/release/`, once both have been signed off with a recorded
run: a release run compares its figures with the record and allows no open
item. Like a sign-off run it takes about two hours a revision (1 hour
48 minutes for the 75 MHz revision in R15); run one at a time, since two
side by side reached 44 of the machine's 47 GB, and a second time 45.7 GB,
when a watchdog stopped one of them (R11). In R15 a watchdog stopped the
78 MHz release run 8 minutes after its start beside the 75 MHz one, with
less than 2 GB free, and it was started again once the first had ended.

| Target | What it does |
| --- | --- |
| `make synth` | synthesis of the RTL in `design.json` |
| `make floorplan` | floorplan, scan flop replacement and power grid |
| `make ci-flow` | global placement and stitching of the 16 scan chains |
| `make place` | repair and detailed placement, with timing reports |
| `make route` | clock tree, repair, global and detailed routing, the routed repair with its limit check in OpenROAD, and filler |
| `make gds` | the GDS of the routed layout, merged with the cells and SRAMs |
| `make signoff` | both revisions: `signoff-75mhz`, then `signoff-78mhz` |
| `make signoff-75mhz` | the 75 MHz layout to GDS, the sign-off command and the own checks |
| `make signoff-78mhz` | the ECO rounds, the 78 MHz sign-off run, the rounds' equivalence and the own checks |
| `make release` | the release bars on both revisions |
| `make eco` | the ECO rounds (`ECO_ROUNDS`, 1 to 4) from the 75 MHz layout, and the 78 MHz GDS |
| `make eco-equivalence` | each round's netlist proved against the netlist it started from |
| `make views` | hand-off views of the 75 MHz revision under `build/views/75mhz/` (`views-78mhz` for the 78 MHz revision, under `build/views/78mhz/`) |
| `make equivalence` | equivalence of the stitched netlist with the RTL |
| `make early` | early sign-off of the stitched placement |
| `make check-floorplan` | floorplan and scan targets, and the rejected bad case |
| `make scan-sim` | shift through all 16 chains of a netlist (`CHECK_NETLIST`) |
| `make reset-x` | reset from an unknown state, on a netlist and on the RTL |
| `make clock-report` | clock latency and skew at both corners, and utilization (`CLOCK_DB`) |
| `make timing-78mhz` | the routed 75 MHz layout timed at 12.821 ns, with its failing endpoints |
| `make timing-excerpt` | the worst setup path at ss and hold path at ff of a sign-off run (`EXCERPT_OUT`), in short |
| `make bench` | the testbench in the simulator, one run per entry |
| `make units` | the unit testbenches of the decoder, the datapath, the configuration unit, the hit buffer and the top level |
| `make picture` | the layout picture above |

The flow runs at a pinned thread count, so a rebuild repeats exactly. In
release 1.0 four rebuilds from clean checkouts gave the same final DEF and
netlist. Release 1.1's layout (R13, SHA-256 beginning bd8fdd03 and
62496a52) has been built twice from clean checkouts (R13, R15); the routed repair
stage rebuilt the R08 route up to detailed routing byte for byte.

Results go under `build/`. A stage is redone only when the content of its
committed inputs changes. Each `*-bad` target (`scan-sim-bad`,
`reset-x-bad`, `units-bad`, `clock-report-bad`, `views-check-bad`,
`views-pins-bad`, `routed-repair-bad`, `eco-bad`, `eco-equivalence-bad`)
runs a check on its broken input and passes only if the check fails.

The project needs the sign-off command `signoff`, the sky130A PDK with its
SRAM macros under `$PDK_ROOT`, KLayout's Python module (GDS merge), OpenROAD
(the routed repair's limit check, and the picture) and the four tools that synthesize, place and route, simulate and
check equivalence; `tools/README.rst` names them, their versions and the
steps that each one runs.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, SRAM model, scan shift and reset benches, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes, and the 78 MHz variant |
| `eco/` | the timing ECO rounds of the 78 MHz revision, their settings, rejected cases and make rules |
| `flow/` | the flow's stages from the floorplan to the routed layout, and their settings |
| `scripts/` | floorplan and scan check, scan shift check, clock report, 78 MHz timing, timing report excerpts, GDS merge, layout picture, hand-off views and their checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | tool commands, synthesis script, tool versions and log excerpts |
| `doc/` | specification, interface, integration guide, design review, release notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must reject |
