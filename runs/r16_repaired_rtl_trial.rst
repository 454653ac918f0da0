R16 Trial layout of the grown RTL
=================================

The RTL repairs grow the expander's region queue from four to eight slots
and the builder's staging FIFOs from 16 to 64 entries. Before the rest of
the repairs were finished, the size change alone (on commit 8a6d8a5's RTL)
was synthesized and taken through the flow to GDS with 8 threads, to size
the outline and to see whether the grown block still places and routes.

Synthesis gave 163,058 logic cells and 1,452,006 um2 of cells, against
139,933 and 1,185,910 um2 for the frozen RTL of R13. On R13's core that is
47.4% at the floorplan, outside the floorplan check's two points around
44%, so the outline had to be derived again. The trial took a 4:3 core of
3361.22 x 2521.44 um at 43.99%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss (ns)
     - Hold at ff (ns)
     - Note
   * - detailed placement
     - +0.313
     - +0.359
     - floorplan check passes, 16 chains of 1,601 to 1,602 flops
   * - global route
     - +0.520
     -
     - 4,796 tracks over the reduced capacity on 4,227 gcell edges, all
       with free tracks (1.8% of the die above 100%)
   * - detailed route
     -
     -
     - 0 router markers, 0 antenna violations
   * - routed repair
     - +0.577 (final)
     - +0.151
     - passed after one pass, 1,337 s

The flow took 35 minutes to GDS, 22 of them in the routed repair stage, and
the routed utilization was 53.1%. The grown block therefore routes without
a change to the flow. The outline of the final layout (R17) is derived from
the synthesis of the finished repairs instead.
