# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R17, which both revisions share:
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
releases 1.0 to 1.2 are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets

Release 1.2 repairs the RTL and lays it out once. The 75 MHz layout of run
R17 is built by the flow at commit 7248f2b from the RTL frozen at commit
7cb28ae, on an outline derived again from its synthesis, and went through
the sign-off command at commit 19c30b8, which changes only tests of the
testbench, pending rows and documents. The 78 MHz revision is its ECO round 1
(run R18), made at commit 7472796 and run through the sign-off command at
commit 0db89a5, which adds a testbench check, a pending row's wording and
documents. Sign-off timing is at ss_100C_1v60 and
ff_n40C_1v95 with propagated clocks on the command's own extraction.

| Target | Specification | 75 MHz revision | 78 MHz revision | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | not signed off: the run was killed by the machine's out-of-memory killer after every check but routing, goals and record had reported; open on the latency miss below | not signed off: the run ended and recorded its figures, but its verdict line was lost with the build folder when the machine was shut down; open on the latency miss and on the frozen check's 'tool:' row | R17, R18 |
| Release bars | no open item | not run | not run | |
| Main clock | 75 MHz (13.333 ns), 78 MHz (12.821 ns) at ss_100C_1v60 with OCV | setup slack +0.529 ns | setup slack +0.017 ns | R17, R18 sign-off |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.145 ns | hold slack +0.145 ns | R17, R18 sign-off |
| Clock raise | 78 MHz by ECO rounds of at most 3% of the cells each, within four rounds | repair margin 0.6 ns at ss asked of the 75 MHz flow: +0.529 ns, 0.071 ns short | one round, 0 of 250,884 cells touched: the 75 MHz layout meets 12.821 ns as it stands (+0.015 ns at ss on the 75 MHz sign-off extraction) | R17, R18 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 162,402 logic cells, 1.44 mm2 of cells after synthesis | the same netlist | R17 |
| Outline | a 4:3 core at 44% starting utilization | die 3377.32 x 2540.48 um, core 3357.08 x 2518.72 um; 43.98% at the floorplan, 53.7% routed | the same layout byte for byte | R17 |
| Electrical | every pin within its slew, load and fanout limits | no pin over a limit | no pin over a limit | R17, R18 sign-off |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 97.95% at 15.97 bits per hit (sign-off's run); 95.8% to 100.0% over seeds, below 97% on one of 20 | the same per cycle | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% (single-hit regions), 99.98% (10- and 22-bit regions), 99.97% (16-hit regions among 22-bit ones, each stream) | the same per cycle | bench `dense` |
| Decode rate, four streams of unequal events | at least 97% | 99.99% (sizes 15 to 47 hits), 99.99% (one stream of 120 hits beside three of 40) | the same per cycle | bench `dense` |
| Region latency to the buffer | at most 15 cycles | missed by one cycle: 16 cycles (22 at the bus against 21) for a 16-hit region on back-to-back words after a single-hit region of 18 to 22 bits; every other case within 15 | the same in cycles | bench `latency`, decoder assertion, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified; in the GDS every signal pin has drawn metal to the die edge, a pin shape and a label | the same layout | floorplan check and views pin check |
| Layers | signals met1 to met4; power met4 and met5 | as specified | the same layout | floorplan check; sign-off routing check passed on the rebuilt layout (R19, routing alone) |
| Scan | full scan, 16 chains | 16 chains of 1,601 to 1,602 flops, all 25,620 flops shift through | the same netlist | scan shift simulation of the final netlist |
| Power | reported | 242.8 mW (the power check's instance table; the run stopped before it wrote its figure) | 300.5 mW recorded by the sign-off run: 252.5 mW in the cells and 48 mW for the eight SRAMs at 6 mW each | R17, R18 sign-off workload at tt_025C_1v80 |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.051% (VDD), 0.046% (VSS) | 0.051% (VDD), 0.047% (VSS) | R17, R18 sign-off, straps fed over their length |
| DRC and LVS | clean | DRC clean (no marker; density not checked), LVS clean (SRAMs as black boxes) | DRC and LVS passed (read from the run's log while it ran) | R17, R18 sign-off |
| Coverage | 90% of lines and branches | not judged by the sign-off command while the latency run fails; passed on a copy whose bench allows 16 cycles | the same RTL and bench | R17 |
| Mutants | the sign-off command's mutant check | not judged by the sign-off command; on the same copy, two survivors, one explained in the specification and one now caught by the `window` run | the same | R17 |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist, and matched to the RTL by the sign-off command | the same netlist (the round changed nothing) | R17, R18 |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 5.13 to 5.63 ns and skew 0.491 ns at ss, 1.93 to 2.07 ns and 0.146 ns at ff, missed | the same tree | `make clock-report` on the R17 sign-off extraction |

The decode rates are shares of a slice per cycle, so they hold for the
78 MHz revision as well. They hold at the delivered 24-bit slice; the
specification gives the lower figures at 32 bits. The figures of releases
1.0 and 1.1 are in their release notes.

## Status

Neither revision is signed off. The one miss of the design is the region
latency. A 16-hit region whose words arrive back to back after a single-hit
region of 18 to 22 bits reaches its buffer in 16 cycles, one more than the
requirement allows, because the aligner must send the head slice whole
before it advances while the loop is already finishing that slice from an
earlier copy. The `latency` run checks the requirement's 15 cycles and fails,
so the sign-off command leaves bench and gate-level simulation open on that
run, and coverage and mutants, which it runs only when every bench run
passes, are not judged. `signoff/pending` lists all four.

R17 built the 75 MHz layout with the flow at commit 7248f2b (45 minutes with
8 threads) and ran `make signoff-75mhz` at commit 19c30b8. Its sign-off
command was killed by the out-of-memory killer after 2 hours 18 minutes,
when a dry run of `make signoff-78mhz` (`make -n`, which runs a recipe that
calls make) started a second sign-off run beside it. By then every check but
routing, goals and record had reported, with bench, coverage, mutants and
gatesim open on the latency miss and every other check passed, among them
equivalence, the RTL match, timing, electrical, power, IR drop, DRC and LVS.
The run wrote no verdict and no record, so `runs/signoff.csv` still holds
R13's figures for this revision. In R19 the flow rebuilt the layout from an
empty build folder with the same DEF and netlist hashes, and the sign-off
command's routing check, run alone, passed on it (0 router violations);
its timing group, run alone, passed as well with the same slacks
(+0.529 ns setup at ss, +0.145 ns hold at ff). A complete recorded run of this revision is still to be made. A run of routing and goals alone for this revision was
started beside R18's and stopped again when the machine's free memory fell
to 4 GB.

At 13.333 ns the setup slack is +0.529 ns at ss_100C_1v60 and the hold slack
+0.145 ns at ff_n40C_1v95 on the command's extraction, and no pin is over a
slew, load or fanout limit.

The 78 MHz revision is ECO round 1 of that layout (R18). The round touched
no cell, because every endpoint meets 12.821 ns on the 75 MHz sign-off
extraction (+0.015 ns at ss), so the 78 MHz layout is the 75 MHz one byte
for byte and the frozen check again cannot compare it with its start
(the 'tool:' row in `signoff/pending`; tried again in R19 with the same
stop). `make signoff-78mhz` ran at commit
0db89a5:

The run ended and wrote this revision's figures to `runs/signoff.csv`, but
the machine was shut down afterwards and the build folder, with the run's
log and report, was lost, so its verdict line was not read. Read from its
log while it ran: bench, coverage, mutants and gatesim open on the latency
miss, frozen open on the 'tool:' row, and every other check up to and
including DRC and LVS passed. The routing and goals lines were not read.
With items open the verdict cannot be SIGNOFF PASS.

At 12.821 ns the setup slack is +0.017 ns at ss_100C_1v60 and the hold
slack +0.145 ns at ff_n40C_1v95, and no pin is over a limit. The round's
own extraction reads 12 clock-gate enables at up to -0.046 ns there, which
the sign-off extraction passes (R18's record gives the figures).

The project's own checks on the final layout, from `make signoff-75mhz` and
`make signoff-78mhz`:

| Check | 75 MHz (R17) | 78 MHz (R18) |
| --- | --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,601 to 1,602 flops | pass, the same chains |
| reset from an unknown state, final netlist and RTL | pass | pass |
| floorplan, pins and scan chains on the final layout | pass | pass |
| hand-off views: models, headers, scan arcs, GDS pins against the LEF | pass (598 signal pins) | pass (598 signal pins) |
| 78 MHz timing of the 75 MHz layout on its sign-off extraction | 0 failing endpoints at 12.821 ns | |
| the ECO round's own checks: share, frozen objects, wires, router markers, antennas, hold rules, limits on its own extraction and in OpenROAD | | pass, 0 cells touched |
| equivalence of the ECO round's netlist with the 75 MHz netlist | | proved; the round left the netlist byte for byte as it was |
| clock report on the sign-off extraction | fails its derived bounds: latency 5.134 to 5.625 ns (bound 2.90) and skew 0.491 ns (bound 0.256) at ss, latency 1.925 to 2.071 ns (bound 1.74) and skew 0.146 ns at ff | the same tree and figures on R18's own extraction, missed |

What release 1.2 closed:

- A frame accepted before a disable was thrown away, without a count, when
  its tag waited ahead of the window or on a full table. The decoder now
  decodes it and delivers the event whole, or closes it with its error
  flag and counts it (`enable` run).
- Words of one frame that came a few cycles apart were decoded wrong from
  the first region that spanned them (50 of 81 hits in the failing case).
  The boundary loop keeps the newer copy of a queued slice, and a slice
  that the aligner has moved past stays queued until the loop has passed it
  (`backpressure` run, decoder unit testbench).
- Two status requests before the beat was presented gave two beats. They now
  merge into one, as do requests while the beat waits on the bus
  (`backpressure` run).
- One stream of 16-hit regions among 22-bit regions decoded 96.6% of a
  slice per cycle, because the expander's region queue had four slots. It
  has eight, and the rate is 99.97% on each stream (`dense` run).
- Four streams whose event sizes differ fell to 79.6%. The staging FIFOs
  have 64 entries at a 24-bit slice (16 before), and the rate is 99.99%
  (`dense` run).
- Two wrong comments on the reset synchronizer.
- The sustained workload runs all four streams at 16 bits per hit with
  event sizes drawn for each stream (19.07 bits before), and the datapath
  unit testbench's rate run drives 1.5 hits per cycle a stream. Both check
  97%. The region latency is checked against 15 cycles again (17 before),
  which the RTL misses in the case above.
- The outline is derived again at 44% from the repaired RTL.
- The specification and interface state eleven port-visible rules that had
  to be guessed before.

Open items and weaknesses:

- The region latency misses 15 cycles by one in the case above (`signoff/pending`
  rows under bench, gatesim, coverage and mutants, and `region_latency` for
  the unit testbench, which `make units` counts as a listed miss).
- Coverage and mutants are not judged by the sign-off command while that
  run fails. On a scratch copy whose bench allows 16 cycles (R17), coverage
  passed and the mutant check passed with two survivors in control logic:
  the aligner's `word_count[3]` stuck at 1, which the specification shows no
  test can catch, and a tag slot's `enter` flag forced to 1, which the
  `window` run now catches (added after R17's and before R18's sign-off
  run).
- The 75 MHz sign-off run has no verdict or record (see above). Its record
  in `runs/signoff.csv` is R13's, so a release run of this revision would
  fail the record check until a recorded run is made.
- The 78 MHz revision's frozen check cannot run on a layout that equals its
  start (R14, R15, R18; 'tool:' row).
- The release bars (`make release`) have not been run for release 1.2.
- The clock tree misses the latency and skew bounds that the specification
  derives (latency 5.13 to 5.63 ns against 2.90 ns and skew 0.491 ns against
  0.256 ns at ss_100C_1v60, latency 1.93 to 2.07 ns against 1.74 ns at
  ff_n40C_1v95). The tree is the tree builder's, below copies of every
  clock gate; two designed trunks were tried and gave 1.2 to 1.5 ns of skew
  (R07). The skew bound takes the strictest reading of the sign-off
  command's port window; the command's own clock checks pass.
- The 75 MHz setup slack at ss is +0.529 ns, 0.071 ns short of the 0.60 ns
  repair margin that the plan asks. Every endpoint meets 12.821 ns on the
  sign-off extraction, with +0.015 ns.
- The sustained workload's lowest stream follows the random imbalance of
  the event sizes, because a stream can run only as far ahead as the tag
  window allows: 97.5% to 100.0% over 12 seeds in the simulator on the RTL with the new
  queue and staging sizes, and one of 20 seeds in Verilator (seed 8) gives
  95.8%, below 97%. The sign-off's run
  gives 97.95%.
- At a 32-bit slice some inputs at 16 bits per hit stay below 97%
  (specification, the table of rates); the delivered slice is 24 bits.
- The ECO round's own extraction no longer matches the sign-off's on this
  layout: its fast corner reads hold 9.2 ps kinder (the round now allows
  10 ps, 2 before), and its slow corner reads setup 0.061 ns harsher (12
  clock-gate enables at up to -0.046 ns at 12.821 ns that the sign-off
  extraction passes). The round repairs on the start parasitics only.
- The routed repair's OpenROAD check found 298 pins over the slew limit
  that the router's timer had passed; two passes buffered them. The ECO
  round only rejects itself on such pins.
- The supply straps are fed over their whole length in the sign-off IR
  analysis. Fed at the strap ends only, the drop along a strap is an
  estimate (integration guide).
- One aligner mutant (`word_count[3]`) survives, as above, and coverage
  leaves the branch points that the specification's test plan names.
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
function checks end PARTIAL with the latency miss open, and `make units`
counts the decoder's unit testbench as a listed miss while its row stands
in `signoff/pending`.

`make signoff` builds and signs off both revisions from a clean checkout,
outside CI, and then builds each revision's hand-off views. `make
signoff-75mhz` rebuilds every level to GDS (45 minutes with 8 threads in
R17, 33 of them in the routed repair stage and its checks in OpenROAD),
runs the sign-off command in full (about two hours and a half with 6 jobs;
its own process holds up to 20 GB, and the DRC deck up to 7.6 GB beside it)
and then the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. Either target fails
when its sign-off run ends other than PASS or an own check fails. Today
both end with an error, because the sign-off runs end open on the latency
miss and the clock report of each revision fails its derived bounds.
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
and netlist. Release 1.2's layout (R17, SHA-256 beginning 9e091c67 and
d583ac4c) has been built once.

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
