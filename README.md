# Ascella-HMD

Ascella-HMD is the hit-map stream decoder of a pixel-tracker readout
concentrator. It decodes the serial hit-map streams of the four front-end
chips of one detector module and merges their hits, in trigger-tag order,
onto a 256-bit hit bus of eight 32-bit hits per cycle. It is one flat sky130hd
block with eight 512x32 SRAMs (two per stream), clocked at 75 MHz, with a
78 MHz revision to be derived by timing ECO on the routed database.

![Detailed placement](doc/images/placement.png)

The picture shows the detailed placement of run R04: the two SRAM columns on
the west and east edges, the stream and hit pins on the south edge and the
clock, reset and scan pins on the west edge.

## Targets

Figures come from commit a5d3a78 (run R04 in `runs/`). Timing is at
ss_100C_1v60 with ideal clocks, since no clock tree has been built yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Main clock | 75 MHz (13.333 ns) at ss_100C_1v60 with OCV | placed worst setup slack -0.203 ns, TNS -0.898 ns, ideal clocks | R04 |
| Clock raise | 78 MHz by at most four ECO rounds | not started | |
| Hold | 50 ps uncertainty, ss and ff_n40C_1v95 | +0.498 ns at ss after placement; ff not timed yet | R04 |
| Size | about 38,000 cells (sign-off allows 114,000 logic cells) | 140,468 logic cells, 1.18 mm2 of cells | R04, missed |
| Slice width | 24 to 32 bits, nearest to the planned size | 24 bits | R04 |
| Outline | 4:3 at 44% starting utilization | 44.01%, core 3235.64 x 2426.24 um, die 3255.88 x 2448.00 um | R04 |
| Decode rate, sustained workload | at least 97% of a slice per cycle, lowest stream | 99.99% at 19.07 bits per hit | bench `workload` |
| Decode rate, one stream at 16 bits per hit | at least 97% | 99.97% | bench `dense` |
| Region latency to the buffer | at most 15 cycles | within 15 (16 for word bursts, bound 17) | bench `latency`, decoder assertion |
| Pins | south edge in the hub's order; clock, reset, scan on the west | as specified | floorplan check, R04 |
| Layers | signals met1 to met4; power met4 and met5 | as set; routing not run | floorplan check, R04 |
| Scan | full scan, 16 chains | 16 chains of 1,107 to 1,108 flops | R04 |
| Static IR drop | 3% per rail with 6 mW per SRAM | not run | |
| Equivalence | placed netlist equal to the RTL | proved | R04 |

## Status

The block is not signed off. What has been run:

- The RTL is complete at full size and passes all twelve testbench runs
  (commit bb9a270, which also fixed a frame stopped by the idle timeout
  losing the last region that it fully received). The mutant check passes
  and caught 47 of 50 mutants at that commit.
- The flow runs from synthesis through the floorplan, scan replacement, the
  power grid, global placement, scan stitching, repair and detailed
  placement; the worst placed slack is 1.5% of the period.
- The stitched placement is proved equivalent to the RTL, the early
  sign-off passes its constraint, exception and tap checks, and the
  floorplan and scan check passes.

Open items:

- The cell count is 3.7 times the planned 38,000 and above the 114,000 that
  the size check allows (`signoff/pending`). Each stream decoder is about
  28,400 cells, 12,000 of them the length speculator's tree levels, which
  are evaluated at every look-ahead position of every slice.
- Clock tree, routing, GDS and the full sign-off have not been run, so no
  sign-off check past placement has a figure yet.
- The 78 MHz revision and its ECO rounds have not started.
- Coverage has not been measured.
- The decoder's latency assertion watches only the first region after an
  empty pipeline, and not a region that ends in the word that armed it when
  another word follows at once; the testbench's `latency` run times the
  other cases.
- Three mutant survivors have no test yet. One changes the error counter
  only when a disable's flush falls in the very cycle in which an
  idle-timeout close waits and region credit frees; a sweep of 40 disable
  offsets did not reach it. One skips a repeated slice issue after exactly
  eight words, which costs the loop a cycle of waiting and no data; no
  difference at the ports was found. The third sticks a bit of the tag that
  a stream waits on ahead of the window, in the distance that tells the
  builder to step; it has not been analysed yet.
- At windows of 1 and 2 the builder steps past undelivered tags every second
  or third cycle, as the specification now states.
- The sustained workload's figure depends on the random seed: over 13 seeds
  the lowest stream ranged from 98.1% to 99.9%.

## Using the repository

The test command is `.ci/run`, which installs what is missing and runs
`make ci`: the sign-off command's lock, design, bench and mutant checks, the
flow through global placement and scan stitching, the equivalence check of
that netlist against the RTL, the early sign-off on the placed layout, and
the floorplan and scan check (which must also reject a broken floorplan).

| Target | What it does |
| --- | --- |
| `make synth` | synthesis of the RTL in `design.json` |
| `make floorplan` | floorplan, scan flop replacement and power grid |
| `make ci-flow` | global placement and stitching of the 16 scan chains |
| `make place` | repair and detailed placement, with timing reports |
| `make equivalence` | equivalence of the stitched netlist with the RTL |
| `make early` | early sign-off of the stitched placement |
| `make check-floorplan` | floorplan and scan targets, and the rejected bad case |
| `make bench` | the testbench in the simulator, one run per entry |
| `make picture` | the layout picture above |

Results go under `build/`. A stage is redone only when the content of its
committed inputs changes.

The project needs the sign-off command `signoff`, the sky130A PDK with its
SRAM macros under `$PDK_ROOT`, OpenROAD (for the picture) and the four tools
that synthesize, place, simulate and check equivalence; `tools/README.rst`
names them, their versions and the steps that each one runs.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model, SRAM model, unit benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, scan, power grid and placement stages, and their settings |
| `scripts/` | floorplan and scan check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tools/` | tool commands, synthesis script, tool versions and log excerpts |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project's own checks must reject |
