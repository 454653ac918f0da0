R03 placement after the decoder's latency and enable fixes
==========================================================

The RTL of commit 36d2a49: a 24-bit slice, the decoder's second pass (row
level registered in the speculator, shorter extractor cut, the slice after a
partial one sent again for word bursts, words following the ``ENABLE`` value
they were taken with) and the builder's restructured tag end, taken through
the same stages as R02.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - logic cells
     - 138,196
     - 140,495
   * - standard-cell area
     - 1,158,435 um2
     - 1,174,534 um2
   * - die
     - 3246.22 x 2442.56 um
     - 3254.04 x 2448.00 um
   * - utilization at the floorplan / after repair
     - 43.98% / 50.5%
     - 43.98% / 50.3%
   * - global placement, worst setup slack
     - +0.04 ns
     - +0.13 ns
   * - detailed placement, worst setup slack (TNS)
     - -0.115 ns (-0.424 ns)
     - -0.062 ns (-0.166 ns)
   * - worst hold slack
     - +0.484 ns
     - +0.530 ns
   * - scan chains
     - 16 of 1,099 to 1,100 flops
     - 16 of 1,104 to 1,105 flops

The latency fix for word bursts added about 430 cells to each decoder, and the
decoder's area work took off about 2,000, so the block grew by 2,300 cells
overall with the builder's changes. The worst path is still the boundary
loop's entry start into the extractor and expander, now in stream 3:

.. code-block:: text

   Startpoint: u_stream3.u_boundary.item_start[13]$_DFFE_PP_
   Endpoint: u_stream3.u_expander.slot_hits[...]
                                    -0.062   slack (VIOLATED)

Three endpoints miss, by 62 ps at most, well within the 5% (0.67 ns) allowed
at placement. Clock tree, routing and sign-off were not run.
