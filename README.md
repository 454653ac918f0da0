# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision to be derived by timing ECO on the routed database.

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
views with `make views`.

## Targets

The 75 MHz figures come from run R08: `make signoff-75mhz`, the first half
of `make signoff`, from a clean checkout at commit 6aec28e (RTL frozen at
commit 977c452, with the assertion-only change c45c69f). Sign-off timing is at
ss_100C_1v60 and ff_n40C_1v95 with propagated clocks on the command's own
extraction. The 78 MHz revision has had its first ECO round (R09) and no
sign-off run yet.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock | 75 MHz (13.333 ns) at ss_100C_1v60 with OCV | setup slack +0.544 ns | R08 sign-off |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.100 ns at ff_n40C_1v95 | R08 sign-off |
| Clock raise | 78 MHz by ECO, repair margin 0.6 ns at ss | 75 MHz layout at 12.821 ns: 0 failing endpoints, 0 instances to change (worst +0.001 ns in the ECO round's timing of the same extraction); the setup slack of +0.544 ns at 75 MHz is 0.056 ns short of the 0.6 ns margin | R08, `make timing-78mhz` on the sign-off extraction |
| 78 MHz revision | SIGNOFF PASS within four ECO rounds of 3% each | round 1 touched 98 of 202,772 cells (0.048%); sign-off's slack and frozen checks pass at 12.821 ns (setup +0.021 ns, hold +0.100 ns), electrical fails on 7 pins of the round's own limit buffers (worst 1.19 ns); the full sign-off run is to come | R09 |
| Size | about 140,000 cells, corrected from a first estimate of 38,000 (sign-off allows 280,000 logic cells) | 139,933 logic cells, 1.19 mm2 of cells after synthesis | R08 |
| Outline | frozen: die 3259.10 x 2450.72 um, 4:3 core at 44% | die 3259.10 x 2450.72 um, core 3238.86 x 2428.96 um; 44.01% at the floorplan, 51.5% routed | R08 |
| Electrical | every pin within its slew, load and fanout limits | 2 pins over the 0.50 ns slew limit at ss, by 2.4 ps (R06: 66 pins, worst 0.78 ns); no load or fanout fault | R08 sign-off |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream, at either clock | 99.99% at 19.07 bits per hit | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% | bench `dense` |
| Region latency to the buffer | at most 15 cycles | within 15 (16 for word bursts, bound 17) | bench `latency`, decoder assertion, decoder unit testbench |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | floorplan check on the final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified | R08 sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 1,107 to 1,108 flops, all 17,727 flops shift through | R08, scan shift simulation of the final netlist |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.051% (VSS), 0.045% (VDD) | R08 sign-off |
| DRC and LVS | clean | DRC clean (236 KLayout rules, no marker; density not checked), LVS clean (SRAMs as black boxes), router checker clean | R08 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | R08 sign-off |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist; matched to the RTL register by register, with 37 of 53,933 compare points resting on random simulation | R08 sign-off |
| Clock tree | bounds derived in the specification: skew 0.256 ns, latency 2.90 ns at ss and 1.74 ns at ff | latency 4.97 to 5.32 ns and skew 0.351 ns at ss, 1.82 to 1.96 ns and 0.135 ns at ff, missed; port registers within 0.121 ns of the mean (sign-off allows 0.5 ns) | R08, `make clock-report` on the sign-off extraction |

The sustained workload's decode rate is a share of a slice per cycle, so the
bench's 97% goal holds for the 78 MHz revision as well.

## Status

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
20% margin on its own wire estimates. The scan enable's tree, which R06
failed on 66 pins, is clean. The first ECO round of the 78 MHz revision
buffers that net halfway (R09). `make signoff-75mhz` ended with exit 1,
because the clock report fails its derived bounds.

The project's own checks on the R08 layout:

| Check | Result |
| --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,107 to 1,108 flops |
| reset from an unknown state, final netlist and RTL | pass |
| floorplan, pins and scan chains on the final layout | pass |
| clock report on the sign-off extraction | fails its derived bounds: latency 4.97 to 5.32 ns (bound 2.90) and skew 0.351 ns (bound 0.256) at ss, latency 1.82 to 1.96 ns (bound 1.74) and skew 0.135 ns at ff |
| 78 MHz timing on the sign-off extraction | 0 failing endpoints at 12.821 ns, 0 instances to change |

The 78 MHz revision has one ECO round (R09) on the R08 layout: 98 of 202,772
cells touched (0.048%), the netlist proved equal to R08's, and the scan,
reset and floorplan checks passed. The sign-off command's slack, electrical
and frozen checks ran on it. Slack passes at 12.821 ns (setup +0.021 ns,
hold +0.100 ns) and the frozen netlist, macros, pins and tree are unchanged,
but 7 pins on the round's own limit buffers are over the slew limit, worst
1.19 ns at ss, because the round repairs limits on estimated wires. The next
round must mend them. The full 78 MHz sign-off run, the release bars
(`signoff run --release`) on both configurations and release 1.0 are still
to come.

Other open items and weaknesses:

- The ECO stage of the 75 MHz flow repairs on the global routes' estimates,
  because OpenROAD's extraction reaches the timer only through a SPEF, which
  the stage does not write. The stage is left so, since its layout is frozen
  for the 78 MHz revision; the ECO rounds repair on the sign-off extraction.
- The clock tree misses the latency bounds that the specification derives,
  at both corners, and its skew at ss on the sign-off extraction. The tree
  is the tree builder's, below copies of every clock gate; two designed
  trunks were tried and gave 1.2 to 1.5 ns of skew (R07). The skew bound
  takes the strictest reading of the sign-off command's port window (2% of
  the period); with macros the command allows 3% or 500 ps.
- The setup margin at ss is 0.056 ns short of the 0.60 ns that the plan asks
  of the repair, but every endpoint meets 12.821 ns on the sign-off
  extraction.
- The GDS carries the pins on the pin datatype only, and the drawn metal of
  some south pins stops 0.17 to 0.27 um inside the die edge. A chip wire that
  ends at the edge needs to overlap the pin.
- The supply straps are fed over their whole length in the sign-off IR
  analysis. Fed at the strap ends only, an estimate (not a run) gives about
  0.6% drop per rail.
- The ECO round's before and after timing are read on different parasitics:
  the sign-off extraction before, the round's own nominal extraction after.
- One mutant of 50 survives (the aligner's `word_count[3]` stuck at 1). It
  skips a look-ahead slice only at the tail of a burst of 8 words after the
  previous one, and the last regions of that burst then reach the buffer up
  to 3 cycles later. The specification gives no bound for regions queued
  behind other words, so no test written from it can catch the mutant. The
  specification's test plan gives the analysis, and the decoder's unit
  testbench drives that case without a failure. The real design skips the
  same slice at the tail of a 16-word burst.
- The decoder's unit testbenches are run by hand only, not by make or CI.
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
placed layout, the floorplan and scan check, and the scan shift and reset
simulations of the stitched netlist. Each of the project's own checks is
also run on an input that it must reject.

`make signoff` builds and signs off both revisions from a clean checkout,
outside CI. `make signoff-75mhz` rebuilds every level to GDS (11 minutes
with 8 threads in R08), runs the sign-off command in full (about two hours
with 6 jobs and up to 25 GB of memory; run nothing large beside it) and then
the project's own checks on the final layout. `make signoff-78mhz` then
applies the ECO rounds to reach the 78 MHz GDS, runs the sign-off command on
`signoff/ascella_hmd_78mhz.toml`, proves each round against its start
netlist and runs the own checks on the round's layout. R08 is one run of
`make signoff-75mhz` from a clean checkout. `make signoff-78mhz` has not yet
run as one command: R09 ran its ECO round and own checks one by one, and its
sign-off run is still to come.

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
| `make eco` | the ECO rounds (`ECO_ROUNDS`, 1 to 4) from the 75 MHz layout, and the 78 MHz GDS |
| `make eco-equivalence` | each round's netlist proved against the netlist it started from |
| `make views` | hand-off views of the 75 MHz revision under `build/views/75mhz/` (`views-78mhz` for the other) |
| `make equivalence` | equivalence of the stitched netlist with the RTL |
| `make early` | early sign-off of the stitched placement |
| `make check-floorplan` | floorplan and scan targets, and the rejected bad case |
| `make scan-sim` | shift through all 16 chains of a netlist (`CHECK_NETLIST`) |
| `make reset-x` | reset from an unknown state, on a netlist and on the RTL |
| `make clock-report` | clock latency and skew at both corners, and utilization (`CLOCK_DB`) |
| `make timing-78mhz` | the routed 75 MHz layout timed at 12.821 ns, with its failing endpoints |
| `make bench` | the testbench in the simulator, one run per entry |
| `make picture` | the layout picture above |

The flow runs at a pinned thread count, so a rebuild repeats exactly. Three
rebuilds from clean checkouts, two at commit eccbc45 and R08 at commit
6aec28e, gave the same final DEF and netlist (SHA-256 beginning 24efc26b and
7bb3b42f).

Results go under `build/`. A stage is redone only when the content of its
committed inputs changes. Each `*-bad` target (`scan-sim-bad`,
`reset-x-bad`, `clock-report-bad`, `views-check-bad`, `eco-bad`, `eco-equivalence-bad`) runs a check on its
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
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must reject |
