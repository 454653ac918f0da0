R01 trial synthesis and placement
=================================

The first full synthesis of the RTL at ``SLICE_BITS`` = 32 (commit c7f3c24,
with the staging FIFO and hit output modules added to the file list), taken
through the flow to detailed placement on the planned floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells (buffers and ties aside)
     - 167,748
   * - standard-cell area
     - 1,431,044 um2
   * - utilization at the floorplan
     - 44.01%
   * - core
     - 3351.56 x 2513.28 um
   * - global placement, worst setup slack
     - -0.49 ns (TNS -32.4 ns)
   * - detailed placement, worst setup slack
     - -0.574 ns (TNS -57.18 ns)
   * - detailed placement, worst hold slack
     - +0.407 ns
   * - equivalence of the stitched netlist with the RTL
     - proved, 80 s
   * - early sign-off
     - SIGNOFF PARTIAL, no failure
   * - scan chains
     - 16, 1,437 to 1,438 flops each

Timing is at ss_100C_1v60 with ideal clocks, 0.40 ns setup uncertainty and
5% derates (10% on the SRAMs).

Worst placed paths:

.. code-block:: text

   u_stream2.u_boundary.item_start[13] -> u_stream2.extracted_count[4]       -0.574 ns
   u_stream1.u_boundary.item_start[14] -> u_stream1.extracted_count[4]       -0.532 ns
   u_stream2.u_aligner.issue_position[7] -> u_stream2.u_speculator.stage_map_cost[9][5]   -0.458 ns

Diagnosis
---------

The block is 4.4 times the planned 38,000 cells. Each stream decoder
synthesizes to about 31,000 cells at ``SLICE_BITS`` = 32 and 29,000 at 24
(speculator 13,708, extractor 4,977, boundary loop 4,825, expander 2,738,
event tracker 1,815, aligner 1,698 at 32), and the event builder to about
21,000, of which 7,573 are flops. The slice width hardly moves the decoder's
size, because about 44 look-ahead positions of every tree level are evaluated
again for each slice whatever its width.

Fix
---

``SLICE_BITS`` goes to 24, the smallest width that the plan allows, since
every width lies far above the planned count. The builder's staging FIFOs are
sized for a 24-bit slice, and the decoder's tree levels are to be evaluated
once for each bit position as the slices pass. Not checked in this run: the
clock tree, routing and every sign-off check past placement.
