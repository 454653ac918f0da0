# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision to be derived by timing ECO on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run R06: the two SRAM columns on the
west and east edges, the stream, configuration and hit pins on the south edge
and the clock, reset and scan pins on the west edge. The logic sits in the
central region and the south strip, and leaves the north-centre of the core
empty.

The RTL is frozen (see the specification's section on the RTL freeze). From
now on an RTL change needs a reason from a report, a review or a failing
test.

## Targets

Figures come from run R06 (the flow of commit fa19b05 on the frozen RTL of
commit 977c452) and its sign-off run. Sign-off timing is at ss_100C_1v60 and
ff_n40C_1v95 with propagated clocks on the command's own extraction.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Main clock | 75 MHz (13.333 ns) at ss_100C_1v60 with OCV | setup slack +0.363 ns | R06 sign-off |
| Hold | 50 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95 | hold slack +0.107 ns at ff_n40C_1v95 | R06 sign-off |
| Clock raise | 78 MHz by ECO, repair margin 0.6 ns at ss | margin missed by 0.24 ns; at 12.821 ns WNS -0.151 ns, 4 failing endpoints, 182 instances on their paths (0.09% of the cells) | R06, `make timing-78mhz` on the sign-off extraction |
| Size | about 38,000 cells (sign-off allows 114,000 logic cells) | 139,933 logic cells, 1.19 mm2 of cells after synthesis | R06, missed |
| Outline | 4:3 at 44% starting utilization | die 3259.10 x 2450.72 um, core 3238.86 x 2428.96 um; 44.01% at the floorplan, 51.24% routed | R06 |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream | 99.99% at 19.07 bits per hit | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% | bench `dense` |
| Region latency to the buffer | at most 15 cycles | within 15 (16 for word bursts, bound 17) | bench `latency`, decoder assertion |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | floorplan check on the final layout |
| Layers | signals met1 to met4; power met4 and met5 | as specified | sign-off routing check |
| Scan | full scan, 16 chains | 16 chains of 1,107 to 1,108 flops, all 17,727 flops shift through | scan shift simulation of the final netlist |
| Static IR drop | 3% per rail with 6 mW per SRAM | 0.05% | R06 sign-off |
| DRC and LVS | clean | DRC clean (no marker; density not checked), LVS clean (SRAMs as black boxes), router checker clean | R06 sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | R06 sign-off |
| Equivalence | final netlist equal to the RTL | proved against the synthesized netlist; matched to the RTL register by register, with 17,175 of 53,933 compare points resting on random simulation | R06 sign-off |
| Clock tree | the project's own bounds at ss: skew 0.25 ns, latency 4.0 ns | skew 0.47 ns and latency 4.56 to 5.03 ns at ss on the sign-off extraction, missed; 0.15 ns and 1.69 to 1.84 ns at ff | `make clock-report` |

## Status

The block is not signed off. The sign-off command ran in full on the
routed layout of R06, both modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, in a clean worktree (1 hour 55 minutes with 6 jobs), and gave:

```text
SIGNOFF FAIL ascella_hmd (not signed off): 27 passed; failed: electrical; open: size; not applicable: frozen, rebuilt, levels, faults, record
```

Every check passed except those below. `signoff/pending` lists both with
their figures; the electrical row was added after this run, which therefore
still reads FAIL rather than OPEN.

- The cell count (size) is 139,933 logic cells, 3.7 times the planned
  38,000 and above the 114,000 that the size check allows. Each stream
  decoder is about 28,400 cells, 12,000 of them the length speculator's tree
  levels, which are evaluated at every look-ahead position of every slice.
- Slew (electrical) at ss_100C_1v60: 66 pins over the 0.50 ns limit, worst
  0.78 ns, most of them scan-enable pins behind the scan enable's buffer
  tree. The flow's repair times `scan_en` as a constant, so it never saw
  these slews; the tree must be repaired with `scan_en` left free.

The project's own checks on the final layout:

| Check | Result |
| --- | --- |
| scan shift simulation of the final netlist | pass, 16 chains of 1,107 to 1,108 flops |
| reset from an unknown state, final netlist and RTL | pass |
| floorplan, pins and scan chains on the final layout | pass |
| clock report on the sign-off extraction | fails its own bounds at ss: skew 0.47 ns (bound 0.25), latency 4.56 to 5.03 ns (bound 4.0) |
| 78 MHz timing on the sign-off extraction | 4 failing endpoints, worst -0.151 ns, TNS -0.323 ns, 182 instances on their paths |

Other open items and weaknesses:

- The repair's setup margin of 0.60 ns (for the 78 MHz step) is missed by
  0.24 ns. The four endpoints that fail at 12.821 ns are the enables of
  clock gates (two speculator stage gates and two boundary-loop slot
  gates), which sit 2 ns up the tree from the registers that launch into
  them. Their 182 instances are 0.09% of the cells, far inside four ECO
  rounds of 3%.
- The clock tree has 14 levels; copying the clock gates, a looser skew
  bound and stronger buffers did not shorten it.
- The ECO stage on the routed layout keeps one round; its round was taken
  back here for too little gain, so the routed layout is that of detailed
  routing.
- One mutant of 50 survives (the aligner's `word_count[3]` stuck at 1). It
  skips a look-ahead slice only at the tail of a burst of 8 words after the
  previous one, and the last regions of that burst then reach the buffer up
  to 3 cycles later. The specification gives no bound for regions queued
  behind other words, so no test written from it can catch the mutant. The
  specification's test plan gives the analysis, and the decoder's unit
  testbench drives that case without a failure.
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

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command in full and then the project's own checks on the final
layout. It takes about 25 minutes to GDS and two hours for the sign-off
command, and is not part of CI. It has not yet been run end to end as one
command: for R06 its stages, the sign-off command and each own check were
run one by one.

| Target | What it does |
| --- | --- |
| `make synth` | synthesis of the RTL in `design.json` |
| `make floorplan` | floorplan, scan flop replacement and power grid |
| `make ci-flow` | global placement and stitching of the 16 scan chains |
| `make place` | repair and detailed placement, with timing reports |
| `make route` | clock tree, repair, global and detailed routing, the ECO stage and filler |
| `make gds` | the GDS of the routed layout, merged with the cells and SRAMs |
| `make signoff` | all of the above, the sign-off command and the own checks |
| `make equivalence` | equivalence of the stitched netlist with the RTL |
| `make early` | early sign-off of the stitched placement |
| `make check-floorplan` | floorplan and scan targets, and the rejected bad case |
| `make scan-sim` | shift through all 16 chains of a netlist (`CHECK_NETLIST`) |
| `make reset-x` | reset from an unknown state, on a netlist and on the RTL |
| `make clock-report` | clock latency and skew at both corners, and utilization (`CLOCK_DB`) |
| `make timing-78mhz` | the routed layout timed at 12.821 ns, with its failing endpoints |
| `make bench` | the testbench in the simulator, one run per entry |
| `make picture` | the layout picture above |

Results go under `build/`. A stage is redone only when the content of its
committed inputs changes. Each `*-bad` target runs a check on its broken
input from `tests/cases/` and passes only if the check fails.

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
| `flow/` | the flow's stages from the floorplan to the routed layout, and their settings |
| `scripts/` | floorplan and scan check, scan shift check, clock report, 78 MHz timing, GDS merge, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | tool commands, synthesis script, tool versions and log excerpts |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must reject |
