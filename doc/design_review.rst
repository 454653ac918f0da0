Design review
=============

The plan was reviewed before design work by reads that had only the
requirements and the plan. Each finding below was worked through a concrete
case, and the plan was changed where it held. A second read of the plan and
the requirements added R10 to R14. The last column names the testbench run
(``+test=NAME``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two fixed lanes for each stream, a tag costs the largest chip's
       hits over two beats. Chips at 8 and 24 hits decode at 70% of a slice
       per cycle at 16 bits per hit.
     - serious
     - The builder reads every buffer ahead into a staging FIFO and packs the
       current tag's hits from any stream into any of the eight lanes.
     - ``workload``, ``events``, ``dense`` (four streams of unequal events)
   * - R2
     - Tag and column fields take selects of the boundary loop. A word with a
       tag, a column, three regions and an end field takes four cycles.
     - serious
     - Column and end fields are part of an entry, and only entry starts use
       the selects. A tag takes one select at each frame start, which costs
       one select an event.
     - ``dense``
   * - R3
     - One region per cycle through extraction and expansion gives one hit
       per cycle on single-hit regions.
     - serious
     - Two region records per cycle, and the expander takes its second hit
       from the next region.
     - ``dense``
   * - R4
     - The builder read only complete events, so a 1,100-hit event never
       completes in a 1,024-hit buffer and the stream hangs.
     - serious
     - Hits are read as soon as they are written; completion only ends the
       event.
     - ``events``
   * - R5
     - A slow chip could not be told from a silent one, and a window of 16
       with one silent chip deadlocked the other streams.
     - serious
     - A stream with an open frame is always waited for; a missing stream is
       declared only after the idle timeout with no open frame; passed tags
       are discarded and counted.
     - ``silent``, ``events``, ``tags``
   * - R6
     - An enable change waited for an event boundary that a stopped link never
       reaches, the closed gate froze the ready output, and a re-enable sent
       old tags after newer ones.
     - serious
     - Disable acts at once, enable at the next frame bit, and each change is
       a marker in the event table; enable, ready and table stay on the
       ungated clock.
     - ``enable``
   * - R7
     - A repair margin of 0.5 ns is less than the 0.512 ns period step to
       78 MHz at unchanged uncertainty.
     - serious
     - Setup repair margin of 0.6 ns at 75 MHz, and the routed layout is
       also timed at 12.821 ns at RTL freeze.
     - not yet run (routed layout)
   * - R8
     - The latency sum left out the expander's own stage, and the speculator
       needs two stages, so the budget is 15 cycles with no margin.
     - serious
     - Speculator in two stages, aligner in one cycle with the skid buffer
       empty; an assertion in the decoder checks the bound.
     - decoder assertion in every run; ``latency``
   * - R9
     - Port 1's address bits 7 and 8 sit beside port 0, not with the rest of
       port 1, which lengthens the read-address branch.
     - minor
     - A copy of the read-address register for bits 7 and 8 in the write
       strip.
     - not yet checked: the copy is a register of its own, and its place in
       the write strip and the timing of the address pins come with the
       clock tree
   * - R10
     - After a pause in triggers longer than the timeout, every idle stream
       is marked missing and the builder runs through tags that have not
       arrived, so the next events are discarded.
     - serious
     - A stream is marked missing only while another enabled stream holds an
       event; with nothing pending the current tag is kept.
     - ``tags``
   * - R11
     - A disable stops the stream's clock with hits still in the region FIFO,
       so the closed event never completes and the builder hangs.
     - serious
     - The stream's gate stays open until the hits in its pipeline are
       written.
     - ``enable``
   * - R12
     - A stream that runs ahead of the tag window has its valid events
       discarded, although its table and buffer have room.
     - serious
     - A tag ahead of the window stalls the stream; only passed tags are
       discarded.
     - ``window``
   * - R13
     - Single-hit regions at 16 bits per hit give three entry starts in every
       second slice, so the loop falls to 67% of a slice per cycle.
     - serious
     - Speculated slices queue ahead of the loop, and the second select may
       take the first entry of the next slice.
     - ``dense``
   * - R14
     - A region that ends on a word boundary waits for the next word, because
       the following column is part of it; a pause then breaks the latency
       bound, and a timeout loses the region.
     - serious
     - A region is committed once its own bits are present; the column
       belongs to the next entry, and the end field is an entry of its own.
     - ``latency``
