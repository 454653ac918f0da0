# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R20, which both revisions share:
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
releases 1.0 to 1.2, and the changes made since release 1.2, are in
[doc/release_notes.rst](doc/release_notes.rst).

## Targets

The head of main is not a release. It carries the aligner repair that meets
the 15-cycle region latency (RTL frozen at commit 6049109) and its layout,
run R20, which the flow builds at commit 4f445db. Its 78 MHz revision is ECO round 1 of that layout, which touched no
cell. Neither revision of this layout has been through a complete sign-off
run. Release 1.2
(tag v1.2) holds the earlier RTL and its layout (runs R17 and R18), and its
figures stay in the release notes. Sign-off timing is at ss_100C_1v60 and
ff_n40C_1v95 with propagated clocks on the sign-off command's own
extraction.

| Target | Specification | 75 MHz revision | 78 MHz revision | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | not signed off: no complete sign-off run has been made on this layout; the sign-off command's function checks (bench, coverage, mutants) pass on this RTL, and its timing, equivalence and gate-level simulation checks pass alone on this layout | not signed off: no sign-off run has been made | R20 |
| Release bars | no open item | not run | not run | |
| Main clock | 75 MHz (13.333 ns), 78 MHz (12.821 ns) at ss_100C_1v60 with OCV | setup slack +0.534 ns | setup slack +0.020 ns on the 75 MHz sign-off extraction (ECO round 1's start); no sign-off run | R20, sign-off timing group alone |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.140 ns | +0.140 ns on the same extraction | R20 |
| Clock raise | 78 MHz by ECO rounds of at most 3% of the cells each, within four rounds | repair margin 0.6 ns at ss asked of the 75 MHz flow: +0.534 ns, 0.066 ns short | one round, 0 of 249,955 cells touched: the 75 MHz layout meets 12.821 ns as it stands (+0.020 ns at ss on the 75 MHz sign-off extraction) | R20 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 165,725 logic cells (168,955 cells, 25,636 registers), 1.456 mm2 of cells after synthesis | the same netlist before the ECO round | R20 synthesis |
| Outline | a 4:3 core at 44% starting utilization | die 3377.32 x 2540.48 um, core 3357.08 x 2518.72 um; 44.14% at the floorplan | the same outline | R20 |
| Electrical | every pin within its slew, load and fanout limits | no pin over a limit | no pin over a limit in the ECO round's own check | R20 |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 97.95% at 15.97 bits per hit (the sign-off command's run); 95.8% to 100.0% over seeds, below 97% on one of 20 (seeds measured on the RTL of release 1.2) | the same per cycle | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% (single-hit regions), 99.98% (10- and 22-bit regions), 99.97% (16-hit regions among 22-bit ones, each stream) | the same per cycle | bench `dense` |
| Decode rate, four streams of unequal events | at least 97% | 99.99% (sizes 15 to 47 hits), 99.99% (one stream of 120 hits beside three of 40) | the same per cycle | bench `dense` |
| Region latency to the buffer | at most 15 cycles | 14 cycles for an isolated region, 15 for a 16-hit region on back-to-back words (first in its frame or after a single-hit region, the frame starting 0, 8 or 16 bits into a slice); the 15th hit on the bus 19 to 20 cycles after its word, against 21 | the same in cycles | bench `latency`, decoder assertion, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | the same pins | floorplan check on the final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified; the router reports 0 violations | | floorplan check |
| Scan | full scan, 16 chains | 16 chains of 1,602 to 1,603 flops, all 25,636 flops shift through | | scan shift simulation of the final netlist |
| Power | reported | not measured on this layout | not measured | |
| Static IR drop | 3% per rail with 6 mW per SRAM | not measured on this layout | not measured | |
| DRC and LVS | clean | not run on this layout; the router reports 0 markers | not run | R20 flow |
| Coverage | 90% of lines and branches | 99.83% of lines, 99.06% of branches | the same RTL | sign-off coverage check on this RTL |
| Mutants | the sign-off command's mutant check | 30 of 30 caught, 19 of 20 in control logic; the survivor is the aligner's `word_count[3]`, which the specification shows no test can catch | the same RTL | sign-off mutant check on this RTL |
| Equivalence | final netlist equal to the RTL | matched to the RTL by the sign-off command's equivalence check (6 of 6); gate-level simulation of the synthesized and final netlists passes every run (24 of 24) | the same netlist (the round changed nothing) | R20 |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 6.96 to 7.59 ns and skew 0.631 ns at ss, 2.53 to 2.77 ns and 0.240 ns at ff, missed | the same tree | `make clock-report` on the R20 extraction |

The decode rates are shares of a slice per cycle, so they hold for the
78 MHz revision as well. They hold at the delivered 24-bit slice; the
specification gives the lower figures at 32 bits. The rates and coverage
come from the sign-off command's function checks, run alone on the RTL of
commit 6049109.

## Status

Neither revision of this layout is signed off, and no complete sign-off run
has been made on it. A complete run of the 75 MHz revision takes about two
and a half hours alone on this machine, the 78 MHz one as long again, and
the two cannot run side by side (see below), so both are still to be made.
The region latency, the one miss of release 1.2, is met.

R20 built the 75 MHz layout of the repaired RTL with the flow at commit
4f445db (the routed repair stage took 29.5 minutes with 8 threads). The
router left no violation, the routed repair ended at +0.588 ns of setup on its own
extraction at ss_100C_1v60 and +0.146 ns of hold at ff_n40C_1v95 with no
pin over a limit, and the routed utilization is 54%. The sign-off command's
timing, equivalence and gate-level simulation groups, run alone on this layout (partial runs, which record
nothing and give no verdict), passed all ten of their checks (4,812 s with 6 jobs; 106,710 timed endpoints).

At 13.333 ns the setup slack is +0.534 ns at ss_100C_1v60 and the hold
slack +0.140 ns at ff_n40C_1v95 on the command's extraction, and no pin is
over a slew, load or fanout limit. The latency run passes on the
synthesized and final netlists as on the RTL.

The 78 MHz revision is ECO round 1 of that layout. The round touched no
cell, because every endpoint meets 12.821 ns on the 75 MHz sign-off
extraction (+0.020 ns at ss, +0.140 ns of hold at ff), so the 78 MHz layout
is the 75 MHz one byte for byte, as it was in release 1.2. The frozen check
of the 78 MHz configuration, run alone, again stops with 'frozen.start is
the final layout itself' (the 'tool:' row in `signoff/pending`). With the
flow's database as the start, the command's OpenROAD cannot read it
(database schema 0.139 against 0.129), and with the final netlist as the
start the check allows only ports, logic, netlist and clock tree, so
neither stands in. The round's own comparison of its registers, macros,
pins, pin shapes and clock tree with its start passed.

The project's own checks on the R20 layout:

| Check | 75 MHz (R20) | 78 MHz |
| --- | --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,602 to 1,603 flops, all 25,636 scan flops | not run |
| reset from an unknown state, final netlist and RTL | pass | not run |
| floorplan, pins and scan chains on the final layout | pass | not run |
| 78 MHz timing of the 75 MHz layout on its sign-off extraction | 0 failing endpoints at 12.821 ns | |
| the ECO round's own checks: share, frozen objects, wires, router markers, antennas, limits on its own extraction and in OpenROAD | | pass, 0 cells touched |
| equivalence of the ECO round's netlist with the 75 MHz netlist | | proved; the round left the netlist byte for byte as it was |
| clock report on the sign-off extraction | fails its derived bounds: latency 6.960 to 7.591 ns (bound 2.90) and skew 0.631 ns (bound 0.256) at ss, latency 2.531 to 2.772 ns (bound 1.74) and skew 0.240 ns at ff | the same tree |
| hand-off views | not built for this layout | not built |

Release 1.2's 75 MHz layout (R17) was in a complete sign-off run when the
repair was made. That run was stopped after 2 hours 14 minutes to free the
machine for the R20 layout, with every check that had reported as in R17's
run: open on the latency miss, and passed among others on equivalence,
timing, power, IR drop and LVS. It wrote no verdict and no record, so
`runs/signoff.csv` still holds release 1.1's figures for the 75 MHz
revision and R18's for the 78 MHz revision. Its lines are in R20's record.

Open items and weaknesses:

- No complete sign-off run has been made on the R20 layout, for either
  revision. `make signoff-75mhz` and then `make signoff-78mhz` make them,
  about two and a half hours each, one after the other.
- The 78 MHz revision's frozen check cannot run on a layout that equals its
  start (R14, R15, R18, R20; 'tool:' row).
- The 75 MHz setup slack at ss is +0.534 ns, 0.066 ns short of the 0.60 ns
  repair margin that the plan asks. Every endpoint meets 12.821 ns on the
  sign-off extraction, with +0.020 ns.
- The clock tree misses the latency and skew bounds that the specification
  derives (latency 6.96 to 7.59 ns against 2.90 ns and skew 0.631 ns against 0.256 ns at ss_100C_1v60, latency 2.53 to 2.77 ns against 1.74 ns at ff_n40C_1v95, on R20's sign-off extraction; 5.13 to 5.63 ns and 0.491 ns at ss on R17's). The tree is the tree builder's, below copies of every
  clock gate; two designed trunks were tried and gave 1.2 to 1.5 ns of skew
  (R07). The skew bound takes the strictest reading of the sign-off
  command's port window; the command's own clock checks pass.
- The release bars (`make release`) have not been run since release 1.1.
- The hand-off views, the power and IR drop figures and the integration
  guide's figures are release 1.2's (R17, R18) until the R20 layout is
  signed off.
- The sustained workload's lowest stream follows the random imbalance of
  the event sizes, because a stream can run only as far ahead as the tag
  window allows. On release 1.2's RTL, 97.5% to 100.0% over 12 seeds in the
  simulator, and one of 20 seeds in Verilator (seed 8) gave 95.8%, below
  97%; the seeds have not been run again on the repaired aligner. The
  sign-off command's run gives 97.95%.
- At a 32-bit slice some inputs at 16 bits per hit stay below 97%
  (specification, the table of rates), and the top-level testbench, which
  fixes a 24-bit slice, fails its `workload` and `dense` runs when both it
  and the RTL are set to 32 bits (94.88% and 95.6 to 95.9%); the delivered
  slice is 24 bits.
- A 16-hit region after two single-hit regions, starting in its frame's
  third slice, takes 16 to 17 cycles at a 24-bit slice in a sweep of 2,400
  cases (about 470 of them); the specification's 15-cycle bound covers a
  region first in its frame or after one single-hit region.
- The ECO round's own extraction does not match the sign-off's exactly: on
  R17's layout its fast corner read hold 9.2 ps kinder (the round allows
  10 ps) and its slow corner setup 0.061 ns harsher. The round repairs on
  the start parasitics only.
- The supply straps are fed over their whole length in the sign-off IR
  analysis. Fed at the strap ends only, the drop along a strap is an
  estimate (integration guide).
- One aligner mutant (`word_count[3]`) survives, as the specification
  explains, and coverage leaves 2 lines and 5 branches of the boundary
  decoder and the aligner.
- At windows of 1 and 2 the builder steps past undelivered tags every second
  or third cycle, as the specification states.
- The floorplan check's trace through inverters has no broken case of its
  own; the scan shift simulation checks the same chains.


## Using the repository

The test command is `.ci/run`, which installs what is missing and runs
`make ci`: the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and scan stitching, the
equivalence check of that netlist against the RTL, the early sign-off on the
placed layout, the floorplan and scan check, the scan shift and reset
simulations of the stitched netlist, and the unit testbenches. Each of the
project's own checks is also run on an input that it must reject. The
function checks end PARTIAL, since the run leaves the layout checks out,
and `make units` counts a unit testbench run as a listed miss only while
its row stands in `signoff/pending` (none is listed now).

`make signoff` builds and signs off both revisions from a clean checkout,
outside CI, and then builds each revision's hand-off views. `make
signoff-75mhz` rebuilds every level to GDS (45 minutes with 8 threads in
R17, 33 of them in the routed repair stage and its checks in OpenROAD; 29.5
minutes for that stage in R20),
runs the sign-off command in full (about two hours and a half with 6 jobs;
its own process holds up to 20 GB, and the DRC deck up to 7.6 GB beside it)
and then the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. Either target fails
when its sign-off run ends other than PASS or an own check fails. Today
both end with an error at least because the clock report of each revision
fails its derived bounds, and the 78 MHz run ends open on the frozen
check's 'tool:' row.
`SIGNOFF_ARGS` passes more options to both sign-off runs. Never run these
targets with `make -n`: their recipes call make, so make runs them for real,
and a second sign-off run beside a first one exhausts the machine's memory
(R17).

`make release` runs the sign-off command's release bars on both revisions,
each into `build/release/`, once both have been signed off with a recorded
run: a release run compares its figures with the record and allows no open
item. Like a sign-off run it takes about two hours a revision (1 hour
48 minutes for the 75 MHz revision of release 1.1 in R15); run one at a
time, since two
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
releases 1.0 and 1.1 rebuilds from clean checkouts gave the same final DEF
and netlist, and release 1.2's layout (R17, SHA-256 beginning 9e091c67 and
d583ac4c) was built again from an empty build folder with the same hashes
(R19). The R20 layout (SHA-256 beginning 3364c538 and 2987d13f) has been
built once.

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
