R04 placement after the tag window rule
=======================================

The RTL of commit a5d3a78: R03 plus the rule for streams that wait on tags
ahead of the window (a registered ``ahead_wait`` from each decoder into the
builder), the decoder's idle counter held while a frame waits, and the
extractor's and aligner's cuts from bit-reversed copies. The whole CI ran on
a clean checkout of that commit (18 minutes, passed with the bench's
malformed run and the mutant check open), then repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - logic cells
     - 140,495
     - 140,468
   * - standard-cell area
     - 1,174,534 um2
     - 1,178,527 um2
   * - die
     - 3254.04 x 2448.00 um
     - 3255.88 x 2448.00 um
   * - utilization at the floorplan / after repair
     - 43.98% / 50.3%
     - 44.01% / 50.4%
   * - global placement, worst setup slack
     - +0.13 ns
     - +0.08 ns
   * - detailed placement, worst setup slack (TNS)
     - -0.062 ns (-0.166 ns)
     - -0.203 ns (-0.898 ns)
   * - worst hold slack
     - +0.530 ns
     - +0.498 ns
   * - scan chains
     - 16 of 1,104 to 1,105 flops
     - 16 of 1,107 to 1,108 flops

The worst path is the same loop-to-expander path as in R02 and R03, now in
stream 0:

.. code-block:: text

   Startpoint: u_stream0.u_boundary.item_start[13]$_DFFE_PP_
   Endpoint: u_stream0.u_expander.slot_hits[0][2]$_DFFE_PP_
                                    -0.203   slack (VIOLATED)

The window rule adds a few dozen flops. The worst slack moved by 0.14 ns on
the same path; the cause was not analysed, and the path stays within 1.6% of
the period, inside the 5% allowed at placement. The equivalence check of
the stitched netlist passed, the early sign-off passed its lock, sdc,
constrained, exceptions and tap checks, and the floorplan check passed and
rejected the broken case. Clock tree, routing and sign-off were not run.
