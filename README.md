# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R21, which both revisions share:
the two SRAM columns on the west and east edges, the stream, configuration
and hit pins on the south edge and the clock, reset and scan pins on the
west edge. The logic sits in the central region and the south strip, and
leaves the north-centre of the core empty.

The RTL and the 75 MHz layout are frozen (see the specification's section
on the RTL and layout freeze). From now on an RTL change needs a reason from
a report, a review or a failing test.

To place, supply, clock and time the block in a chip, read the integration
guide, [doc/integration.rst](doc/integration.rst), and build the hand-off
views with `make views` and `make views-78mhz`. The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

## Targets

This is release 1.3 (tag v1.3). It carries the repair that makes a disable act on a waiting frame word (RTL frozen at commit 8cc60fd) and its layout, run R21, which both revisions share; the 78 MHz revision is ECO round 1 of that layout. Both revisions are signed off: the 75 MHz figures come from `make signoff-75mhz` at commit 4464429 and the 78 MHz figures from `make signoff-78mhz` at commit 400f2b8, on the same layout files. Release 1.2 (tag v1.2) holds the earlier RTL and its layout (runs R17 and R18), and its figures stay in the release notes. Sign-off timing is at ss_100C_1v60 and ff_n40C_1v95 with
propagated clocks on the sign-off command's own extraction.

| Target | Specification | 75 MHz revision | 78 MHz revision | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (2 h 35 min with 6 jobs) | SIGNOFF PASS, 30 checks passed, frozen among them (3 h 12 min with 4 jobs) | R21, `make signoff-75mhz` at commit 4464429, `make signoff-78mhz` at commit 400f2b8 |
| Release bars | no open item | not run | not run | |
| Main clock | 75 MHz (13.333 ns), 78 MHz (12.821 ns) at ss_100C_1v60 with OCV | setup slack +0.733 ns | setup slack +0.221 ns | R21 sign-off runs |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.152 ns | hold slack +0.152 ns | R21 sign-off runs |
| Clock raise | 78 MHz by ECO rounds of at most 3% of the cells each, within four rounds | repair margin 0.6 ns at ss asked of the 75 MHz flow: +0.733 ns, met | one round, 2 of 249,837 cells: its slew and load repair resized one buffer and added one; setup and hold were left alone (+0.219 ns and +0.152 ns at 12.821 ns on the 75 MHz sign-off extraction) | R21 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 166,438 logic cells (169,720 cells, 25,648 registers), 1.467 mm2 of cells after synthesis | the same netlist, with one buffer added and one resized | R21 synthesis |
| Outline | a 4:3 core at 44% starting utilization; die area 8,579,000 to 8,581,000 um2 | die 3377.32 x 2540.48 um (8,580,012 um2), core 3357.08 x 2518.72 um; 44.27% at the floorplan | the same outline | R21, sign-off goals check |
| Electrical | every pin within its slew, load and fanout limits | no pin over a limit | no pin over a limit | R21 sign-off runs |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 97.95% at 15.97 bits per hit (the sign-off command's run); 97.53% to 100.00% over 20 seeds in the simulator on this RTL; over 20 seeds in Verilator on this RTL, 98.24% to 100.00% but seed 8 at 95.82%, a miss | the same per cycle | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% (single-hit regions), 99.98% (10- and 22-bit regions), 99.97% (16-hit regions among 22-bit ones, each stream) | the same per cycle | bench `dense` |
| Decode rate, four streams of unequal events | at least 97% | 99.99% (sizes 15 to 47 hits), 99.99% (one stream of 120 hits beside three of 40) | the same per cycle | bench `dense` |
| Region latency to the buffer | at most 15 cycles | 14 cycles for an isolated region, 15 for a 16-hit region on back-to-back words (first in its frame or after a single-hit region, the frame starting 0, 8 or 16 bits into a slice); the 15th hit on the bus 19 to 20 cycles after its word, against 21 | the same in cycles | bench `latency`, decoder assertion, decoder unit testbench |
| Enable and disable | a disable acts at once, also on a frame word that waits to start its event | a disable while a frame word waits, for the drain of an earlier disable or for table room, closes its event after the words taken before it | the same RTL | bench `enable`, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | the same pins | floorplan check on each final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified; 0 routing violations, opens and shorts | as specified; 0 routing violations, opens and shorts | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 1,603 flops, all 25,648 flops shift through | the same, on the round's netlist | scan shift simulation of each final netlist |
| Power | reported | 285.5 mW at tt_025C_1v80 on the sign-off workload | 295.0 mW at tt_025C_1v80 on the sign-off workload | sign-off power check |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.051% on VDD (0.912 mV), 0.046% on VSS | 0.051% on VDD (0.926 mV), 0.047% on VSS | sign-off IR check |
| DRC and LVS | clean | 0 markers of the deck's 236 rules; LVS clean (878,515 instances, 252,257 nets) | 0 markers of the deck's 236 rules; LVS clean (878,514 instances, 252,258 nets) | sign-off DRC and LVS checks |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.07% of branches | the same RTL | sign-off coverage check |
| Mutants | the sign-off command's mutant check | 30 of 30 caught, 19 of 20 in control logic; the survivor is the aligner's `word_count[3]`, which the specification shows no test can catch | the same RTL | sign-off mutant check |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist (6 of 6 items, with `scan_en` at 0); matched to the RTL (7 of 7 items, 25,083 of 77,696 compare points on random runs rather than proof); gate-level simulation of the synthesized and final netlists passes every run (24 of 24) | the round's netlist proved equal to the 75 MHz netlist (`make eco-equivalence`); the sign-off command's equiv (6 of 6), rtl (7 of 7) and gatesim (24 of 24) checks passed on it | sign-off equiv, rtl and gatesim checks; `make eco-equivalence` |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 6.309 to 6.881 ns and skew 0.571 ns at ss, 2.314 to 2.518 ns and 0.205 ns at ff, missed | the same figures on its own extraction, missed | `make clock-report` on each revision's sign-off extraction |

The decode rates are shares of a slice per cycle, so they hold for the
78 MHz revision as well. They hold at the delivered 24-bit slice; the
specification gives the lower figures at 32 bits. The rates and coverage
come from the sign-off command's function checks in the 75 MHz run.

## Status

Both revisions are signed off. `make signoff-75mhz` at commit 4464429 ran
the sign-off command in full on the 75 MHz layout, which gave SIGNOFF PASS
with 29 checks passed. `make signoff-78mhz` at commit 400f2b8 ran it in full
on the 78 MHz layout, which gave SIGNOFF PASS with 30 checks passed (the
frozen check among them), in 3 hours 12 minutes with 4 jobs. Both runs
recorded their figures in `runs/signoff.csv`. A first 78 MHz run at 6
jobs was stopped by the out-of-memory killer; the complete run at 4 jobs
had a 32 GB swap file beside the machine's 47 GB of memory, and used up to
3 GB of it (run R21 has the figures). Both targets end with an error on the clock report's derived
bounds alone (a listed row).

R21 built the 75 MHz layout of the RTL frozen at commit 8cc60fd, whose
repair makes a disable act on a frame word that waits to start its event
(the specification's section on enable and disable). `make gds` took 30
minutes with 8 threads. The router left no violation, the routed repair
stage started at +0.650 ns of setup on its own extraction and ended after
one pass at +0.650 ns of setup and +0.156 ns of hold with no pin over a
limit, and the routed utilization is 54%.

The 78 MHz revision is ECO round 1 of that layout. Every endpoint met
12.821 ns on the 75 MHz sign-off extraction (+0.219 ns at ss, +0.152 ns of
hold at ff), so the round left setup and hold alone; its slew and load
repair resized one buffer and added one on the net that it found over a
limit, 2 of 249,837 cells. The 78 MHz layout therefore differs from the
75 MHz freeze, and the sign-off command's frozen check compares the two
(it passed, 6 of 6 items).

The project's own checks on the R21 layouts:

| Check | 75 MHz | 78 MHz |
| --- | --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,603 flops, all 25,648 scan flops | pass, the same chains |
| reset from an unknown state, final netlist and RTL | pass | pass |
| floorplan, pins and scan chains on the final layout | pass | pass |
| 78 MHz timing of the 75 MHz layout on its sign-off extraction | 0 failing endpoints at 12.821 ns | |
| the ECO round's own checks: share, frozen objects, wires, router markers, antennas, limits on its own extraction and in OpenROAD | | pass, 2 cells touched |
| equivalence of the ECO round's netlist with the 75 MHz netlist | | proved |
| clock report on the sign-off extraction | fails its derived bounds: latency 6.309 to 6.881 ns (bound 2.90) and skew 0.571 ns (bound 0.256) at ss, latency 2.314 to 2.518 ns (bound 1.74) and skew 0.205 ns at ff | the same figures on the 78 MHz run's extraction, missed |
| hand-off views | pass (after the views check's correction, commit 2ed67de) | pass, on the 78 MHz run's extraction |

`make signoff-75mhz` ended with an error, on the clock report's bounds (a
listed row) and, in its run, on the views check, whose rule for the setup
requirement at `hit_ready` was wrong for a negative requirement; commit
2ed67de corrects it (run R21 has the figures), and the views were built
again and passed. `make signoff-78mhz` ran its own checks after its sign-off command: all pass but the clock report.

Open items and weaknesses:

- The clock tree misses the latency and skew bounds that the specification
  derives (on R21's sign-off extraction, latency 6.309 to 6.881 ns against
  2.90 ns and skew 0.571 ns against 0.256 ns at ss_100C_1v60, latency 2.314
  to 2.518 ns against 1.74 ns at ff_n40C_1v95; R17 had 5.13 to 5.63 ns and
  0.491 ns at ss). The latency grew by about 1.2 ns from R17's: the tree
  builder made a tree of 21 levels with 2,446 buffers, against R17's 17
  levels with 3,309, on the same flow files, and why it chose the deeper
  tree for this RTL's placement is not traced. The tree is the tree builder's, below copies of every
  clock gate; two designed trunks were tried and gave 1.2 to 1.5 ns of skew
  (R07). The skew bound takes the strictest reading of the sign-off
  command's port window; the command's own clock checks pass.
- The release bars (`make release`) have not been run since release 1.1;
  release 1.3 rests on the two sign-off runs alone.
- The 78 MHz sign-off command filled the machine's 47 GB of memory at
  4 jobs and used up to 3 GB of swap (R21): its own process grows to 26 GB,
  and the routing check's OpenROAD to 14 GB beside it. Run it alone, with
  swap or with fewer jobs.
- The sustained workload's lowest stream follows the random imbalance of
  the event sizes, because a stream can run only as far ahead as the tag
  window allows. On the RTL of commit 8cc60fd, 20 seeds in the simulator
  gave 97.53% to 100.00% (at 15.93 to 16.02 bits per hit), two of them
  within 0.6 points of the bound. The same 20 seeds in Verilator 5.046
  (which draws other stimulus from a seed) gave 98.24% to 100.00% on 19
  of them and 95.82% on seed 8 (stream 2, at 15.99 bits per hit), below
  97%: the bench fails that draw, as it did on release 1.2's RTL (95.8%).
  In that draw stream 2 carries 6,231 words against stream 1's 6,573
  (5.2% fewer), the imbalance that the specification's table of rates
  describes, and stream 1 runs at 100.00%. The requirement is missed on
  that input. The sign-off command's run gives 97.95%.
- At a 32-bit slice some inputs at 16 bits per hit stay below 97%
  (specification, the table of rates), and the top-level testbench, which
  fixes a 24-bit slice, fails its `workload` and `dense` runs when both it
  and the RTL are set to 32 bits (94.88% and 95.6 to 95.9%); the delivered
  slice is 24 bits.
- A 16-hit region after two single-hit regions, starting in its frame's
  third slice, takes 16 to 17 cycles at a 24-bit slice in a sweep of 2,400
  cases (about 470 of them); the specification's 15-cycle bound covers a
  region first in its frame or after one single-hit region.
- The skid buffer's mark of a word taken behind a cut word changes only the
  table's markers, which do not reach the ports, so only the decoder unit
  testbench sees it; the top-level bench passes with the mark held at 0.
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
signoff-75mhz` rebuilds every level to GDS (30 minutes with 8 threads in
R21, 18.5 of them in the routed repair stage and its checks in OpenROAD),
runs the sign-off command in full (2 hours 35 minutes with 6 jobs in R21;
its own process held up to 24 GB, and the DRC deck up to 8.7 GB beside it;
the targets now give it 4 jobs, because R21's first 78 MHz run was stopped
by the out-of-memory killer at 6, and the 78 MHz run took 3 hours 12
minutes at 4 with swap in use)
and then the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. Either target fails
when its sign-off run ends other than PASS or an own check fails. Today
both end with an error because the clock report of each revision fails its
derived bounds (a listed row).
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
(R19). The R21 layout (SHA-256 beginning f421f5d4 and 43844351) has been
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
