# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R08: the two SRAM columns on the
west and east edges, the stream, configuration and hit pins on the south edge
and the clock, reset and scan pins on the west edge. The logic sits in the
central region and the south strip, and leaves the north-centre of the core
empty.

The RTL is frozen (see the specification's section on the RTL freeze). From
now on an RTL change needs a reason from a report, a review or a failing
test.

To place, supply, clock and time the block in a chip, read the integration
guide, [doc/integration.rst](doc/integration.rst), and build the hand-off
views with `make views` and `make views-78mhz`. The release notes of
release 1.0 are in [doc/release_notes.rst](doc/release_notes.rst).

## Targets

The block has two revisions. The 75 MHz figures come from run R08: `make
signoff-75mhz`, the first half of `make signoff`, from a clean checkout at
commit 6aec28e (RTL frozen at commit 977c452, with the assertion-only change
c45c69f). The 78 MHz figures come from run R10: the first ECO round, at
commit 3d7b194, on the R08 layout, and the sign-off command's full run on it
at commit e3e1361. Run R12, `make signoff` as one command from a clean
checkout at commit f881182, rebuilt both layouts byte for byte and gave the
same verdicts and figures. Sign-off timing is at ss_100C_1v60 and
ff_n40C_1v95 with propagated clocks on the command's own extraction.

| Target | Specification | 75 MHz revision | 78 MHz revision | Source |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: electrical open on 2 pins | SIGNOFF PASS | R08, R10 |
| Release bars | no open item | fail: the 2 electrical pins (run stopped in DRC) | pass: `SIGNOFF PASS`, 31 passed, record 20 of 20 | R11 |
| Main clock | 75 MHz (13.333 ns), 78 MHz (12.821 ns) at ss_100C_1v60 with OCV | setup slack +0.544 ns | setup slack +0.034 ns | R08, R10 sign-off |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.100 ns at ff_n40C_1v95 | hold slack +0.100 ns at ff_n40C_1v95 | R08, R10 sign-off |
| Clock raise | 78 MHz by ECO rounds of at most 3% of the cells each, within four rounds | repair margin 0.6 ns at ss asked of the 75 MHz flow: +0.544 ns, 0.056 ns short | one round, 1 of 202,772 cells (0.0005%) | R08, R10 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 139,933 logic cells, 1.19 mm2 of cells after synthesis | the same netlist and one buffer | R08, R10 |
| Outline | frozen: die 3259.10 x 2450.72 um, 4:3 core at 44% | die 3259.10 x 2450.72 um, core 3238.86 x 2428.96 um; 44.01% at the floorplan, 51.5% routed | the same outline, pins, macros and tree (sign-off's frozen check) | R08, R10 sign-off |
| Electrical | every pin within its slew, load and fanout limits | 2 pins over the 0.50 ns slew limit at ss, by 2.4 ps; no load or fanout fault | no pin over a slew, load or fanout limit (the 2 pins of the 75 MHz revision mended) | R08, R10 sign-off |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 99.99% at 19.07 bits per hit | the same per cycle | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% | the same per cycle | bench `dense` |
| Region latency to the buffer | at most 15 cycles | within 15 (16 for word bursts, bound 17) | the same in cycles | bench `latency`, decoder assertion, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | as the 75 MHz revision | floorplan check on each final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified | as specified | R08, R10 sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 1,107 to 1,108 flops, all 17,727 flops shift through | the same | scan shift simulation of each final netlist |
| Power | reported | 262.9 mW | 271.5 mW | R08, R10 sign-off workload at tt_025C_1v80 |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.051% (VSS), 0.045% (VDD) | 0.051% (VSS), 0.046% (VDD) | R08, R10 sign-off |
| DRC and LVS | clean | DRC clean (236 KLayout rules, no marker; density not checked), LVS clean (SRAMs as black boxes), router checker clean | DRC clean, LVS clean (SRAMs as black boxes), router checker clean | R08, R10 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | the same RTL and bench | R08 sign-off |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist; matched to the RTL register by register, with 37 of 53,933 compare points resting on random simulation | proved against the R08 netlist (own check); the sign-off command's equivalence check passes | R08, R10 |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 4.97 to 5.32 ns and skew 0.351 ns at ss, 1.82 to 1.96 ns and 0.135 ns at ff, missed; port registers within 0.121 ns of the mean (sign-off allows 0.5 ns) | the same tree and figures, missed | R08, R10, `make clock-report` on the sign-off extraction |

The sustained workload's decode rate is a share of a slice per cycle, so the
bench's 97% goal holds for the 78 MHz revision as well.

## Status

The 78 MHz revision is signed off. R10 ran the sign-off command in full on
its layout, ECO round 1 on the R08 layout with one buffer added, on
`signoff/ascella_hmd_78mhz.toml`, both modes at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95 (1 hour 48 minutes with 6 jobs), and gave:

```text
SIGNOFF PASS ascella_hmd_78mhz: 30 passed; not applicable: rebuilt, levels, faults, record
```

At 12.821 ns the setup slack is +0.034 ns at ss_100C_1v60 and the hold slack
+0.100 ns at ff_n40C_1v95 on the command's extraction, and no pin is over a
slew, load or fanout limit. The frozen check finds R08's netlist, macros,
pins, pin order, outline and clock tree unchanged. It passes the release
bars too (R11, at commit f881182 on R12's build): `SIGNOFF PASS
ascella_hmd_78mhz: 31 passed; not applicable: rebuilt, levels, faults`, with
every recorded figure within the record.

The 75 MHz revision is not signed off. R08 ran the sign-off command in full
on its routed layout, both modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, from a clean checkout (1 hour 46 minutes with 6 jobs), and gave:

```text
SIGNOFF OPEN ascella_hmd (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
```

Every check passed except electrical, whose two failing pins are listed in
`signoff/pending`: the D inputs of `u_stream2.u_boundary.g_slot[0]` and
`[1].kept_end[7]`, at 0.5024 and 0.5023 ns against 0.50 ns. Both hang on one
net that runs 1.2 mm from a buffer, which the flow's repair saw within its
20% margin on its own wire estimates. The 75 MHz layout is frozen, so the
two pins stay open in that revision; the 78 MHz revision's ECO round buffers
their net halfway. Its release run (R11) fails on the same two pins.
`make signoff-75mhz` ended with exit 1, because the clock report fails its
derived bounds.

The project's own checks on each final layout:

| Check | 75 MHz (R08) | 78 MHz (R10) |
| --- | --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,107 to 1,108 flops | pass, the same chains |
| reset from an unknown state, final netlist and RTL | pass | pass |
| floorplan, pins and scan chains on the final layout | pass | pass |
| equivalence of the ECO round's netlist with the R08 netlist | | proved |
| the ECO round's own checks: share, frozen objects, wires, router markers, antennas, limits on its own extraction | | pass |
| clock report on the sign-off extraction | fails its derived bounds: latency 4.97 to 5.32 ns (bound 2.90) and skew 0.351 ns (bound 0.256) at ss, latency 1.82 to 1.96 ns (bound 1.74) and skew 0.135 ns at ff | the same tree, the same figures |
| 78 MHz timing of the 75 MHz layout on its sign-off extraction | 0 failing endpoints at 12.821 ns | |

The first version of the ECO round (R09) repaired the limits with the flow's
20% margin. Its new buffers' nets, routed again around a congested column
next to the south pins, broke the slew limit on 7 pins by up to 0.69 ns. The
round now repairs at the limits on the sign-off extraction, and rejects
itself when its own extraction finds a pin over a limit (R10).

Other open items and weaknesses:

- `make signoff` ends with an error, because the clock report of each
  revision fails its derived bounds (R12); every other step passes.
- The ECO stage of the 75 MHz flow repairs on the global routes' estimates,
  because OpenROAD's extraction reaches the timer only through a SPEF, which
  the stage does not write. The stage is left so, since its layout is frozen
  for the 78 MHz revision; the ECO rounds repair on the sign-off extraction.
- The clock tree misses the latency bounds that the specification derives,
  at both corners, and its skew at ss on the sign-off extraction, in both
  revisions. The tree is the tree builder's, below copies of every clock
  gate; two designed trunks were tried and gave 1.2 to 1.5 ns of skew (R07).
  The skew bound takes the strictest reading of the sign-off command's port
  window (2% of the period); with macros the command allows 3% or 500 ps.
- The setup margin of the 75 MHz revision at ss is 0.056 ns short of the
  0.60 ns that the plan asks of the repair, but every endpoint meets
  12.821 ns on the sign-off extraction.
- The ECO round's own extraction uses the platform's rule set for both
  corners, 0.9% above the sign-off's slow-corner capacitance. The kit's
  largest-interconnect rules, read into the flow's database, gave 6.7% more
  than the sign-off's own use of them, and the cause was not found.
- The ECO round's before and after timing are read on different parasitics:
  the sign-off extraction before, the round's own extraction after.
- The ECO settings' hand edit applies in every round; with more than one
  round it would buffer the mended net again.
- The GDS carries the pins on the pin datatype only, and the drawn metal of
  some south pins stops 0.17 to 0.27 um inside the die edge. A chip wire that
  ends at the edge needs to overlap the pin.
- The supply straps are fed over their whole length in the sign-off IR
  analysis. Fed at the strap ends only, an estimate (not a run) gives about
  0.6% drop per rail.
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
outside CI. `make signoff-75mhz` rebuilds every level to GDS (11 minutes
with 8 threads in R08), runs the sign-off command in full (about two hours
with 6 jobs; its own process holds about 24 GB, and with the tools that it
starts R12's 78 MHz run left under 1 GB of the machine's 47 GB free for a
moment, so run nothing large beside it) and then
the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. R12 is one run of
`make signoff` from a clean checkout: 3 hours 47 minutes, with the flow in
10 minutes, the 75 MHz sign-off run in 1 hour 42 minutes, the ECO round and
its GDS in 3 minutes and the 78 MHz sign-off run in 1 hour 49 minutes. It
ends with an error because the clock report of each revision fails its
derived bounds. `SIGNOFF_ARGS` passes more options to both sign-off runs.

`make release` runs the sign-off command's release bars on both revisions,
each into `build/release/`, once both have been signed off with a recorded
run: a release run compares its figures with the record and allows no open
item. Like a sign-off run it takes about two hours a revision; run one at a
time, since two side by side reached 44 of the machine's 47 GB, and a
second time 45.7 GB, when a watchdog stopped one of them (R11).

| Target | What it does |
| --- | --- |
| `make synth` | synthesis of the RTL in `design.json` |
| `make floorplan` | floorplan, scan flop replacement and power grid |
| `make ci-flow` | global placement and stitching of the 16 scan chains |
| `make place` | repair and detailed placement, with timing reports |
| `make route` | clock tree, repair, global and detailed routing, the ECO stage and filler |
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
| `make bench` | the testbench in the simulator, one run per entry |
| `make units` | the unit testbenches of the decoder, the datapath, the configuration unit, the hit buffer and the top level |
| `make picture` | the layout picture above |

The flow runs at a pinned thread count, so a rebuild repeats exactly. Four
rebuilds from clean checkouts, two at commit eccbc45, R08 at commit 6aec28e
and R12 at commit f881182, gave the same final DEF and netlist (SHA-256
beginning 24efc26b and 7bb3b42f), and R12's ECO round the same files as
R10's (5ccc3c47 and 5b844904).

Results go under `build/`. A stage is redone only when the content of its
committed inputs changes. Each `*-bad` target (`scan-sim-bad`,
`reset-x-bad`, `units-bad`, `clock-report-bad`, `views-check-bad`, `views-pins-bad`, `eco-bad`, `eco-equivalence-bad`) runs a check on its
broken input and passes only if the check fails.

The project needs the sign-off command `signoff`, the sky130A PDK with its
SRAM macros under `$PDK_ROOT`, KLayout's Python module (GDS merge), OpenROAD
(picture) and the four tools that synthesize, place and route, simulate and
check equivalence; `tools/README.rst` names them, their versions and the
steps that each one runs.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, SRAM model, scan shift and reset benches, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes, and the 78 MHz variant |
| `eco/` | the timing ECO rounds of the 78 MHz revision, their settings, hand edits and make rules |
| `flow/` | the flow's stages from the floorplan to the routed layout, and their settings |
| `scripts/` | floorplan and scan check, scan shift check, clock report, 78 MHz timing, GDS merge, layout picture, hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | tool commands, synthesis script, tool versions and log excerpts |
| `doc/` | specification, interface, integration guide, design review, release notes |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must reject |
