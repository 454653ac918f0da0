Runs
====

Each row is a run of the flow that decided something; its record is beside
this table. Timing is at ss_100C_1v60 (setup) with ideal clocks until a clock
tree is built. Overflow is the global placer's final density overflow until
global routing runs. DRC counts are blank until the layout is routed.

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
