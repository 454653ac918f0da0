R15 Release bars of release 1.1
===============================

The release bars of both revisions, from one clean checkout of commit
ec7dd80, whose sources, flow, ECO round and sign-off configuration equal
those of R13 and R14 (later commits change the documents, the run records,
the picture and the wording of the pending list). The layout was built in a
fresh checkout of the same commit with an empty build folder, and that
build was copied into the clean checkout, where make found every stage up
to date.

The 75 MHz layout
-----------------

The flow rebuilt the 75 MHz layout from the sources in 22 minutes with
8 threads, byte for byte as in R13:

.. code-block:: text

   bd8fdd03efe33e03596a4521c9f01aec46a6b03697da2914169362a2614e6587  build/flow/final.def
   62496a52cc76166bdc810bc5c30d8b71dee4728c6fd80156181578bf180b9122  build/flow/final.v

``signoff run signoff/ascella_hmd.toml -j 6 --release --out
build/release/ascella_hmd``, the command that ``make release`` runs for this
revision, took 1 hour 48 minutes and passed. Its figures equal R13's
record (setup +0.528 ns at ss_100C_1v60, hold +0.147 ns at ff_n40C_1v95,
263.25 mW):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  lvs          10 of 10 items passed, 3706 s
   PASS  ir           2 of 2 items passed, 4228 s
   PASS  electrical   19 of 19 items passed, 4668 s
   PASS  slack        42 of 42 items passed, 4683 s
   PASS  drc          3 of 3 items passed, 5805 s
   PASS  routing      6 of 6 items passed, 6495 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ascella_hmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst paths, from the run's timing reports (``make timing-excerpt
EXCERPT_OUT=build/release/ascella_hmd``):

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream2.u_boundary.read_slot$_SDFF_PP0_
   end    u_stream2.u_speculator.u_stage_gate.u_cell_copy13
   slack  +0.5285 ns, 58 stages from the launching register
   stage  0.7925 ns  u_stream2.u_boundary.read_slot$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_2)
   stage  0.5114 ns  load_slew167732/X (sky130_fd_sc_hd__buf_2)
   stage  0.3917 ns  load_slew150330/X (sky130_fd_sc_hd__buf_16)
   hold, func, ff_n40C_1v95
   start  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_
   end    u_builder.lane_select[7]$_DFF_P_
   slack  +0.1471 ns, 2 stages from the launching register
   stage  0.2039 ns  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   stage  0.0001 ns  u_builder.lane_select[7]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)

The steps of ``make signoff-75mhz`` after its sign-off run were run one by
one on the release run's extraction: the 78 MHz timing of the layout (0
failing endpoints at 12.821 ns), the scan shift simulation (16 chains of
1,107 and 1,108 flops), the reset check on the netlist and the RTL, the
floorplan check and the hand-off views with their checks all passed. The
clock report failed its derived bounds with R13's figures (latency 4.970 to
5.319 ns and skew 0.349 ns at ss_100C_1v60, 1.822 to 1.956 ns and 0.134 ns
at ff_n40C_1v95).

The 78 MHz layout
-----------------

``make eco`` ran ECO round 1 on the rebuilt layout with the 75 MHz release
run's extraction as its start parasitics, in 10 minutes (the OpenROAD
limit check took 8 of them). The round left every cell as it was, as in R14,
and its final DEF and netlist are the 75 MHz ones byte for byte:

.. code-block:: text

   eco: before (start parasitics) setup at func_slow: worst slack 0.014 ns, WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
   eco: before (start parasitics) hold at func_fast: worst slack 0.147 ns, 0 failing endpoints
   eco: hold at func_fast on the start database: 0.1470 ns on the start parasitics, 0.1464 ns on the own extraction, -0.0006 ns (at most +0.0020 ns)
   eco: added 0, resized 0, moved 0, removed 0 cells: 0 of 204930, 0.0000% (at most 3%)
   eco: checked the limits in the open timer, 0 pins over (617 s)

A run of the frozen check alone, ``signoff run
signoff/ascella_hmd_78mhz.toml --only frozen``, showed that the sign-off
command in use (1.6d) now lists the check's error as open under the
'tool:' row of ``signoff/pending``, where R14's run had failed it:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 49 s
           error run: frozen.start is the final layout itself [open: tool: run R14: ...]

The release run, ``signoff run signoff/ascella_hmd_78mhz.toml -j 6
--release --out build/release/ascella_hmd_78mhz``, was first started beside
the 75 MHz one. A watchdog stopped it after 8 minutes, when less than 2 GB
of the machine's memory was free, and it was started again once the 75 MHz
run had ended. It took 1 hour 32 minutes and failed on the frozen check alone, which a
release run does not excuse:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 63 s
           error run: frozen.start is the final layout itself [open: tool: run R14: ...]
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 2922 s
   PASS  lvs          10 of 10 items passed, 3015 s
   PASS  electrical   19 of 19 items passed, 3918 s
   PASS  slack        42 of 42 items passed, 3928 s
   PASS  drc          3 of 3 items passed, 4888 s
   PASS  routing      6 of 6 items passed, 5548 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ascella_hmd_78mhz (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

Every check but frozen passed, and the figures equal R14's record (setup
+0.016 ns at ss_100C_1v60, hold +0.147 ns at ff_n40C_1v95, 271.84 mW). The
worst paths are the 75 MHz revision's, at the shorter period:

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream2.u_boundary.read_slot$_SDFF_PP0_
   end    u_stream2.u_speculator.u_stage_gate.u_cell_copy13
   slack  +0.0164 ns, 58 stages from the launching register
   stage  0.7925 ns  u_stream2.u_boundary.read_slot$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_2)
   stage  0.5114 ns  load_slew167732/X (sky130_fd_sc_hd__buf_2)
   stage  0.3917 ns  load_slew150330/X (sky130_fd_sc_hd__buf_16)
   hold, func, ff_n40C_1v95
   start  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_
   end    u_builder.lane_select[7]$_DFF_P_
   slack  +0.1471 ns, 2 stages from the launching register
   stage  0.2039 ns  u_builder.u_output.gen_queue[0].word[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   stage  0.0001 ns  u_builder.lane_select[7]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)

The steps of ``make signoff-78mhz`` after its sign-off run were run one by
one on this run's extraction: the round's equivalence with the 75 MHz
netlist (proved, registers paired), the scan shift simulation, the reset
check, the floorplan check and the hand-off views with their checks passed.
The clock report failed its derived bounds with the 75 MHz revision's
figures, since the tree is the same.

``make eco-bad`` ran again on this build, now that the round also checks
its limits in OpenROAD, and rejected its four rounds as expected: the
first version's limit margins (``func_slow limit missed at
load_slew171210/A by 0.12``), the platform's rules at the fast corner
(hold 7.7 ps kinder than the start parasitics), a share limit below one
resized buffer and a moved register.

Release 1.0
-----------

A clean checkout of release 1.0's commit bd9a529 rebuilt its 75 MHz layout
with ``make gds``, with the same final DEF and netlist as release 1.0
(SHA-256 beginning 24efc26b and 7bb3b42f). Its ECO round was not run again.

Not run
-------

``make signoff`` and ``make release`` did not run as single commands. The
recorded sign-off runs of the two revisions are R13's and R14's, whose
figures the release runs compared with.
