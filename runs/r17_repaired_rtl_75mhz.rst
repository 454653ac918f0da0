R17 The 75 MHz layout of the repaired RTL
=========================================

The RTL repairs of release 1.2, frozen at commit 7cb28ae, laid out once on
an outline derived from their synthesis, and signed off at 75 MHz.

Synthesis and outline
---------------------

Synthesis gave 162,402 logic cells, 25,620 flops and 1,442,531 um2 of
cells (139,933 cells and 1,185,910 um2 in R13). The eight-slot region
queues and the 64-entry staging FIFOs add about 7,900 flops. On R13's core
the block would start at 47.3%, outside the floorplan check's two points
around 44%, so the 4:3 core was derived again at 44%: 3357.08 x 2518.72 um
(7,298 sites by 926 rows), a die of 3377.32 x 2540.48 um. The floorplan
reports 43.98%.

The flow
--------

``make gds`` at commit 7248f2b took 44 minutes 48 seconds with 8 threads,
33 minutes of it in the routed repair stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold at ff (ns)
     - Note
   * - detailed placement
     - -0.020
     - +0.513
     - floorplan check passes, 16 chains of 1,601 to 1,602 flops
   * - global route
     - -0.465 (estimated wires)
     - +0.102
     - 5,299 tracks over the reduced capacity on 4,738 gcell edges, all
       with free tracks (2.0% of the die above 100%)
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna violations
   * - routed repair, start
     - +0.286
     - +0.090
     - 298 pins over a limit in OpenROAD (slew up to 0.57 ns against 0.50)
   * - routed repair, pass 1
     - +0.385
     - +0.153
     - 27 faults left
   * - routed repair, pass 2
     - +0.466
     - +0.153
     - 0 faults, 9 cells added; the stage passes

Unlike R13 and the trial of R16, the routed wires left 298 pins over the
slew limit in OpenROAD's check on the kit's slow-corner extraction, at
nets that the router's timer had passed. Two repair passes buffered them.
The final files:

.. code-block:: text

   9e091c677505c50d866f17ce8c0205113670bf1400752633294dbfc081b9dc3c  build/flow/final.def
   d583ac4cd645f7da757c384777510815c749499c7ce9bfd86dca24774d5a51a1  build/flow/final.v

Sign-off
--------

``make signoff-75mhz`` ran at commit 19c30b8, after the flow had built the
layout above (so its flow steps found every stage up to date). Its sign-off
command, with ``--record`` and 6 jobs, was killed by the machine's
out-of-memory killer 2 hours 18 minutes in, when a second sign-off run was
started beside it by mistake: ``make -n signoff-78mhz``, meant as a dry
run, runs the recipe that holds ``$(MAKE)``, and so started the 78 MHz
sign-off command. Every check but routing, goals and record had reported,
and none had failed:

.. code-block:: text

   OPEN  bench        14 of 15 items passed, 55 s
           fail run/test=latency: BENCH FAIL ... [open: the 15-cycle region latency is missed by one cycle ...]
   OPEN  coverage     1 of 2 items passed, 57 s
   OPEN  mutants      0 of 1 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 621 s
   OPEN  gatesim      22 of 24 items passed, 1178 s
   PASS  rtl          7 of 7 items passed, 3630 s
   PASS  lvs          10 of 10 items passed, 4574 s
   PASS  electrical   19 of 19 items passed, 5220 s
   PASS  slack        42 of 42 items passed, 5240 s
   PASS  power        3 of 3 items passed, 6901 s
   PASS  drc          3 of 3 items passed, 8273 s
   PASS  ir           2 of 2 items passed, 8312 s
   /bin/bash: line 14: 29081 Killed   signoff run signoff/ascella_hmd.toml -j 6 --record

The run wrote no verdict, no report and no record, so ``runs/signoff.csv``
still holds R13's figures for this revision. A run of routing, levels,
goals and faults alone (``--only``, 2 jobs) was started beside R18's
sign-off run and stopped by a watchdog of this session 21 minutes later,
when the free memory fell to 4 GB, before it reported anything. R18's run
judges the routing of the same layout. The open items are the
latency run's one-cycle miss and the two checks that cannot run while a
bench run fails (coverage and mutants), all listed in ``signoff/pending``.

The worst paths, from the run's timing reports (``make timing-excerpt``):

.. code-block:: text

   setup, func, ss_100C_1v60
   start  u_stream2.u_boundary.read_slot$_SDFF_PP0_
   end    u_stream2.u_boundary.g_slot[0].u_gate.u_cell_copy9
   slack  +0.5290 ns, 58 stages from the launching register
   hold, func, ff_n40C_1v95
   start  u_builder.gen_staging[3].u_staging.gen_entry[16].word[24]$_DFF_P_
   end    u_builder.gen_staging[3].u_staging.gen_entry[0].word[24]$_DFF_P_
   slack  +0.1454 ns, 2 stages from the launching register

The power check's per-instance table sums to 242.8 mW at tt_025C_1v80 on
the sign-off workload, SRAMs included, and the static IR drop is 0.051% on
VDD (0.911 mV) with the straps fed over their length.

The own checks of ``make signoff-75mhz`` ran after the killed command, on
its extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 78 MHz timing of the layout (``make timing-78mhz``)
     - 0 failing setup endpoints at 12.821 ns
   * - scan shift simulation of the final netlist
     - pass, 16 chains, all 25,620 scan flops
   * - reset from an unknown state, final netlist and RTL
     - pass
   * - floorplan, pins and scan chains on the final layout
     - pass
   * - hand-off views
     - pass, 598 signal pins with metal to the die edge, pin shapes and
       labels
   * - clock report on the sign-off extraction
     - fails its derived bounds: latency 5.134 to 5.625 ns and skew
       0.491 ns at ss_100C_1v60 (bounds 2.90 and 0.256 ns), 1.925 to
       2.071 ns and 0.146 ns at ff_n40C_1v95 (bound 1.74 ns)

The target ended ``signoff-75mhz: failed: signoff signoff-verdict
clock-report``.

Coverage and mutants on a copy
------------------------------

Because the sign-off command judges coverage and mutants only when every
bench run passes, both were run once on a scratch copy of commit 19c30b8
whose testbench allows 16 cycles of region latency (one line changed),
with ``signoff run ... --only lock,design,bench,coverage,mutants``. That
copy is not the project's testbench and its result is no sign-off.
Coverage passed. The mutant check passed with two survivors in control
logic: the aligner's ``word_count[3]`` stuck at 1, which the specification
explains, and the tag slot's ``enter`` flag forced to 1 while the slot
holds a tag ahead of the window. The second one breaks the rule that a
stream stalls on a tag ahead of the window, and the ``window`` run now
checks it (commit d5e44b7, after this run): with the mutant planted in
stream 0's first tag slot, 45 of 45 words of the waiting frame are taken
where the design takes 7 and the run fails.
