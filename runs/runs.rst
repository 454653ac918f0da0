Runs
====

Each row is a run of the flow that decided something; its record is beside
this table, with the sign-off command's own figures where it ran. Setup timing is at ss_100C_1v60 and hold at ff_n40C_1v95, with
ideal clocks until a clock tree is built, and on the router's extraction
once the layout is routed. Overflow is the global placer's final density
overflow for placement runs, and the global router's tracks over the reduced
capacity for routed runs. DRC is the router's marker count. Cell area is
synthesis's standard-cell area for placement runs, and the placed cells'
area by the sign-off command (fill and taps aside) for routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Logic cells
   * - :doc:`r01_trial_placement`
     - c7f3c24
     - detailed placement
     - -0.574
     - -57.18
     - +0.407
     - 0.099
     -
     - 1,431,044
     - 167,748
   * - :doc:`r02_slice24_placement`
     - 5932ceb
     - detailed placement
     - -0.115
     - -0.424
     - +0.484
     - 0.100
     -
     - 1,158,435
     - 138,196
   * - :doc:`r03_decoder_fixes_placement`
     - 36d2a49
     - detailed placement
     - -0.062
     - -0.166
     - +0.530
     - 0.100
     -
     - 1,174,534
     - 140,495
   * - :doc:`r04_window_rule_placement`
     - a5d3a78
     - detailed placement
     - -0.203
     - -0.898
     - +0.498
     - 0.099
     -
     - 1,178,527
     - 140,468
   * - :doc:`r05_first_pass_to_gds`
     - bb9a270
     - GDS
     - +0.319
     - 0.000
     - +0.108
     - 3,631 tracks
     - 0
     - 1,662,577
     - 140,178
   * - :doc:`r06_freeze_signoff`
     - 977c452
     - GDS, full sign-off run
     - +0.347
     - 0.000
     - +0.111
     - 6,369 tracks
     - 0
     - 1,667,064
     - 139,933
   * - :doc:`r07_closure_development`
     - 977c452, c45c69f
     - GDS (four builds)
     - +0.569
     - 0.000
     - +0.108
     - 6,254 tracks
     - 0
     - 1,685,210 (as R08)
     - 139,933
   * - :doc:`r08_closure_signoff`
     - 977c452, c45c69f
     - GDS, full sign-off run
     - +0.569
     - 0.000
     - +0.108
     - 6,254 tracks
     - 0
     - 1,685,210
     - 139,933
   * - :doc:`r09_eco_round1_78mhz`
     - 977c452, c45c69f
     - ECO round 1 (first version) at 12.821 ns, GDS, partial sign-off
     - +0.021 (12.821 ns, sign-off)
     - 0.000
     - +0.100 (sign-off)
     -
     - 0
     - R08 with 98 cells changed
     - 139,933
   * - :doc:`r10_eco_round1_78mhz_signoff`
     - 977c452, c45c69f
     - ECO round 1 (second version) at 12.821 ns, GDS, full sign-off run
     - +0.034 (12.821 ns, sign-off)
     - 0.000
     - +0.100 (sign-off)
     -
     - 0
     - R08 with 1 cell added
     - 139,933
   * - :doc:`r11_release_bars`
     - 977c452, c45c69f
     - release bars of both revisions (the 75 MHz run stopped in DRC)
     - +0.544 (as R08)
     - 0.000
     - +0.100 (as R08)
     -
     -
     - 1,685,210 (as R08)
     - 139,933
   * - :doc:`r12_make_signoff`
     - 977c452, c45c69f
     - ``make signoff`` from a clean checkout: both revisions to GDS, full sign-off runs
     - +0.544 (13.333 ns) and +0.034 (12.821 ns), sign-off
     - 0.000
     - +0.100 (sign-off)
     - 6,254 tracks (as R08)
     - 0
     - 1,685,210
     - 139,933
   * - :doc:`r13_routed_repair_75mhz`
     - 977c452, c45c69f
     - ``make signoff-75mhz`` from a clean checkout: GDS, full sign-off run
     - +0.528 (13.333 ns, sign-off)
     - 0.000
     - +0.147 (sign-off)
     - 6,254 tracks (as R08)
     - 0
     - 1,693,630
     - 139,933
   * - :doc:`r14_eco_round1_78mhz`
     - 977c452, c45c69f
     - ECO round 1 at 12.821 ns (no cell touched), GDS, full sign-off run
     - +0.016 (12.821 ns, sign-off)
     - 0.000
     - +0.147 (sign-off)
     -
     - 0
     - 1,693,630 (as R13)
     - 139,933
   * - :doc:`r15_release_bars`
     - 977c452, c45c69f
     - both layouts rebuilt from a clean checkout (as R13 and R14), release runs of both revisions
     - +0.528 (13.333 ns) and +0.016 (12.821 ns), sign-off
     - 0.000
     - +0.147 (sign-off)
     - 6,254 tracks (as R13)
     - 0
     - 1,693,630 (as R13)
     - 139,933
   * - :doc:`r16_repaired_rtl_trial`
     - 8a6d8a5 with the queue and staging sizes
     - GDS on a trial outline (no sign-off)
     - +0.577 (13.333 ns, router's extraction)
     - 0.000
     - +0.151
     - 4,796 tracks
     - 0
     - 1,452,006
     - 163,058
   * - :doc:`r17_repaired_rtl_75mhz`
     - 7cb28ae
     - ``make signoff-75mhz``: GDS, sign-off run killed before its verdict
     - +0.529 (13.333 ns, sign-off)
     - 0.000
     - +0.145 (sign-off)
     - 5,299 tracks
     - 0
     - 2,165,270 (R18's sign-off, same layout)
     - 162,402
   * - :doc:`r18_eco_round1_78mhz`
     - 7cb28ae
     - ECO round 1 at 12.821 ns (no cell touched), GDS, full sign-off run
     - +0.017 (12.821 ns, sign-off)
     - 0.000
     - +0.145 (sign-off)
     -
     - 0
     - 2,165,270 (sign-off)
     - 162,402
   * - :doc:`r19_rebuilt_layout_routing_timing`
     - 7cb28ae
     - layout rebuilt (same DEF and netlist as R17), sign-off routing and timing groups alone
     - +0.529 (13.333 ns, sign-off)
     -
     - +0.145 (sign-off)
     -
     - 0
     - 2,165,270 (as R18)
     - 162,402
   * - :doc:`r20_repaired_aligner_layout`
     - 6049109
     - layout of the repaired aligner at 4f445db, sign-off timing, equivalence and gate-level simulation alone, ECO round 1 (no cell touched)
     - +0.534 (13.333 ns, sign-off)
     - 0.000
     - +0.140 (sign-off)
     - 5,688 tracks
     - 0
     -
     - 165,725
   * - :doc:`r21_second_disable_layout`
     - 8cc60fd
     - layout of the second-disable repair, complete sign-off of the 75 MHz revision and of its ECO round 1 (2 cells touched) at 78 MHz
     - +0.733 (13.333 ns, sign-off); +0.221 (12.821 ns, 78 MHz sign-off)
     - 0.000
     - +0.152 (sign-off, both revisions)
     - 4,852 tracks
     - 0
     - 2,161,796
     - 166,438
