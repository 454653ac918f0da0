R02 placement at a 24-bit slice
===============================

The RTL of commit 5932ceb with ``SLICE_BITS`` = 24, the builder's staging
FIFOs at 16 entries and the first area cuts in the decoder, taken through
synthesis, the floorplan, scan replacement, the power grid, global placement,
scan stitching, repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01 (32-bit slice)
     - R02 (24-bit slice)
   * - logic cells
     - 167,748
     - 138,196
   * - standard-cell area
     - 1,431,044 um2
     - 1,158,435 um2
   * - core
     - 3351.56 x 2513.28 um
     - 3225.98 x 2420.80 um
   * - utilization at the floorplan
     - 44.01%
     - 43.98%
   * - utilization after repair
     - 50.6%
     - 50.5%
   * - global placement, worst setup slack
     - -0.49 ns
     - +0.04 ns
   * - detailed placement, worst setup slack
     - -0.574 ns
     - -0.115 ns
   * - detailed placement, setup TNS
     - -57.18 ns
     - -0.424 ns
   * - worst hold slack
     - +0.407 ns
     - +0.484 ns
   * - scan chains
     - 16 of 1,437 to 1,438 flops
     - 16 of 1,099 to 1,100 flops

The worst path now runs from the boundary loop's entry start through the
region extractor into the expander's hit slots:

.. code-block:: text

   Startpoint: u_stream1.u_boundary.item_start[13]$_DFFE_PP_
   Endpoint: u_stream1.u_expander.slot_hits[1][0]$_DFFE_PP_
                                    12.572   data arrival time
                                    12.456   data required time
                                    -0.115   slack (VIOLATED)

The placed slack is within 1% of the period, inside the 5% allowed at this
stage. The plan's setup margin of 0.6 ns for the clock raise is not met yet
on this path. The floorplan check passed on the floorplan and on the stitched
placement. Timing is at ss_100C_1v60 with ideal clocks; clock tree, routing
and sign-off were not run.
