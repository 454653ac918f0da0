Ascella-HMD specification
=========================

Ascella-HMD decodes the hit-map streams of the four front-end chips of one
detector module and merges the decoded hits, in trigger-tag order, onto the
256-bit hit bus of the readout concentrator. It is one flat sky130hd block
(top module ``ascella_hmd``) with eight 512x32 SRAMs, clocked by one clock,
``clk``, at 75 MHz. A second revision at 78 MHz is derived from the routed
75 MHz database by timing ECO rounds, with the netlist, macros, pins and clock
tree frozen.

Ports and registers are listed in :doc:`interface`. The review findings that
shaped this plan are in :doc:`design_review`.

Stream code
-----------

Each chip sends 64-bit payload words on a valid/ready port. A word whose frame
bit is set starts a frame, and a frame carries exactly one event. Fields are
packed from bit 63 of a word downward and continue across word boundaries
into the next word.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - tag
     - 8
     - trigger tag; the first field of a frame
   * - column
     - 6
     - 1 to 63 open a run of regions in that core column; 0 ends the event,
       and the rest of that word is padding
   * - region flags
     - 2
     - ``last`` first, then ``neighbour``
   * - row
     - 8
     - present only when ``neighbour`` is 0
   * - hit map
     - 4 to 30
     - binary tree over the region's 16 pixels
   * - time over threshold
     - 4 per hit
     - one value for each hit, in pixel order

A frame is therefore a tag, a column, the regions of that column run, and
further column runs until a column field of 0. A region whose ``last`` flag is
0 is followed by another region of the same run. A region whose ``last`` flag
is 1 is followed by a column field.

A region covers two pixel rows of eight pixels. When ``neighbour`` is 1 the
region's row is the previous region's row plus one, modulo 256. The previous
region is the one before it in the same event, in any run. At the start of
each event the previous row is taken as 0, so a first region with
``neighbour`` set has row 1.

Hit map
~~~~~~~

The map is a binary tree written depth-first. Each node that contains at
least one hit is written as a pair (left half hit, right half hit), and the
pair 01 is shortened to a single 0:

.. list-table::
   :header-rows: 1

   * - Code
     - Left half
     - Right half
   * - ``0``
     - no hit
     - hit
   * - ``10``
     - hit
     - no hit
   * - ``11``
     - hit
     - hit

The root splits pixel row 0 (left) from pixel row 1 (right). Each row splits
into columns 0 to 3 and 4 to 7, then into pairs of columns, and each pair into
the even and the odd column. After a node's code come its left subtree, if the
left half is hit, and then its right subtree, if the right half is hit. A
single hit costs 4 to 8 map bits, and a full region 30.

Pixels are numbered ``p = 8 * pixel_row + pixel_column``. The tree visits the
hit pixels in increasing ``p``, and the time-over-threshold values follow in
the same order, 4 bits each, most significant bit first.

A region is 10 to 104 bits long: 2 flag bits, 8 row bits or none, 4 to 30 map
bits and 4 to 64 time bits.

Example
~~~~~~~

One frame with tag 0x2A and one column run in core column 5, holding two
regions. The first region has row 0x12 and one hit at pixel row 0, column 2
with time 0x9. The second is a neighbour region with hits at pixel row 1,
columns 6 and 7, times 0x3 and 0xC.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - tag 0x2A
     - ``00101010``
   * - column 5
     - ``000101``
   * - flags, last 0, neighbour 0
     - ``00``
   * - row 0x12
     - ``00010010``
   * - map: root ``10``, row 0 halves ``10``, columns 0-3 pairs ``0``,
       pair 2-3 ``10``
     - ``1010010``
   * - time 0x9
     - ``1001``
   * - flags, last 1, neighbour 1
     - ``11``
   * - map: root ``0``, row 1 halves ``0``, columns 4-7 pairs ``0``,
       pair 6-7 ``11``
     - ``00011``
   * - times 0x3 and 0xC
     - ``00111100``
   * - column 0 (end)
     - ``000000``

These are 56 bits. The frame's first word holds them all, with its frame bit
set, and its last 8 bits are padding. The block sends three hits for tag 0x2A (chip identifier ``c`` of the
stream):

.. list-table::
   :header-rows: 1

   * - Chip
     - Column
     - Row
     - Time
   * - c
     - 42 (5 x 8 + 2)
     - 36 (0x12 x 2 + 0)
     - 0x9
   * - c
     - 46
     - 39 (0x13 x 2 + 1)
     - 0x3
   * - c
     - 47
     - 39
     - 0xC

Hit word
~~~~~~~~

Each hit leaves the block as one 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:22
     - chip identifier of the stream, from configuration
   * - 21:13
     - column, core column x 8 + pixel column
   * - 12:4
     - row, region row x 2 + pixel row
   * - 3:0
     - time over threshold

Malformed input
~~~~~~~~~~~~~~~

Every bit string decodes, so the block cannot detect a corrupt field. It
detects these cases and recovers from each at the next frame:

* A word with its frame bit set arrives while a frame is still open. The open
  event is closed with its error flag, the region being received is dropped,
  and a new frame starts at bit 63 of that word.
* A word without a frame bit arrives while no frame is open. It is accepted
  and discarded.
* The stream stays idle (``streamN_valid`` 0) for the configured timeout
  while a frame is open and every accepted word is decoded. The event is
  closed with its error flag. A frame held back by a full buffer, a full table
  or the tag window is not closed.

Regions that were fully received before a frame was cut short are delivered.

Units and pipeline
------------------

Each stream has one ``stream_decoder`` and one ``hit_buffer``. The four
streams share the ``event_builder`` and the ``config_unit``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Pipeline
   * - ``stream_aligner``
     - input register and skid buffer behind ``streamN_ready`` (bypassed when
       empty); a 256-bit bit buffer that presents one slice of ``SLICE_BITS``
       bits per cycle with 117 bits of look-ahead (a tag, a column and the
       longest region from the slice's last offset) and a count of valid bits
     - none beyond the input register when the skid buffer is empty
   * - ``length_speculator``
     - for every bit offset of a slice and every context, the length of the
       entry that would start there, and whether all its bits are present
     - 2 stages
   * - ``boundary_decoder``
     - the boundary loop; commits up to two entry starts per cycle
     - 1 stage
   * - ``region_extractor``
     - cuts the committed regions' row, map and time bits from the window,
       resolves neighbour rows, writes up to two region records per cycle
       into the region FIFO
     - 1 stage
   * - ``hit_expander``
     - two hits per cycle, taken across region boundaries
     - 1 stage plus one cycle for each two hits
   * - ``event_tracker``
     - 16 events in flight: tag, hit count, open, complete and error flags,
       and enable-change markers
     - table
   * - ``hit_buffer``
     - two 512x32 SRAMs as one 1,024-hit circular buffer
     - write 1 cycle; read half a cycle plus a capture register
   * - ``event_builder``
     - reads each buffer ahead into a staging FIFO, packs the current tag's
       hits into eight lanes
     - read, capture, staging, packing, output register
   * - ``config_unit``
     - configuration words, registers, status requests
     -

Entries and contexts
~~~~~~~~~~~~~~~~~~~~

The boundary loop steps from entry to entry. An entry is one region together
with the fields that its context places in front of it, or a tag:

.. list-table::
   :header-rows: 1

   * - Context
     - Entry at the offset
   * - frame start
     - the tag alone
   * - after the tag or a last region
     - column, then a region; or a column of 0, an end entry
   * - inside a run
     - a region

A frame therefore spends one select on its tag, and the column and first
region follow as the next entry, in the same cycle when the second select
reaches them. Column and end fields never take a select of their own. An end
entry has no hits and reaches to the end of the word in which its column field
ends; when that field spans two words, the padding runs to the end of the
second. A region is committed as soon as its own bits are present. The column
that follows a last region belongs to the next entry, so a pause after a
region that ends on a word boundary never holds that region back.

Boundary loop and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Speculated slices wait in a short queue ahead of the loop, which is bypassed
when empty. A newer copy of a queued slice is stored over the older copy, and
a copy of a slice that the loop has passed is discarded. The loop keeps an
offset into the head slice. Each cycle it
selects the first entry's end from the offset, then the second entry's end
from the first one's, and the second select may take an entry that starts in
the following slice. A slice is retired when the offset passes its end. Two
starts per cycle therefore serve any data whose entries average 16 bits or
more, across slice boundaries: single-hit regions at exactly 16 bits per hit
(a 6-bit column, a 22-bit region with a row and three 12-bit neighbour
regions in 64 bits) keep one slice per cycle.

The loop commits a region only when the region queue ahead of the expander
has room for it. A 16-hit region holds the expander for eight cycles, while
a 24-bit slice brings a 22-bit single-hit region nearly every cycle. The
queue therefore has eight slots, so that the loop goes on committing behind
such a region.

``SLICE_BITS`` is 24 to 32. A stream decodes ``SLICE_BITS`` payload bits per
cycle at most, so its rate is ``SLICE_BITS`` times the clock, 1.8 Gbit/s at
the delivered 24 bits and 2.4 Gbit/s at 32 bits and 75 MHz. The value was set
after the first synthesis to bring the block nearest its planned size.

The first estimate of that size was about 38,000 cells. Trial synthesis gave
167,748 logic cells at a ``SLICE_BITS`` of 32 (run R01) and about 140,000 at
24 (run R02), so ``SLICE_BITS`` is 24 and the planned size is corrected to
about 140,000 cells. The estimate left out the length speculator's cost. Each
stream decoder takes about 28,400 cells, and 12,000 of them are the
speculator's tree levels, which decode an entry's length at every look-ahead
position of the slice. A speculator that decodes each bit position once is
smaller, but it needs one more pipeline stage, and the 15-cycle latency
budget below has no cycle to spare for it. The size limit is twice the
corrected figure, 280,000 logic cells. The eight-slot region queues and the
64-entry staging FIFOs bring the frozen RTL to 166,438 logic cells and
25,648 flops (run R21).

The sustained rates, at least 97% of a slice per cycle at 16 bits per hit,
hold at the delivered 24 bits. At 32 bits some inputs at 16 bits per hit
fall below 97%, because 16 bits per hit then asks each stream for two hits
per cycle, which is exactly the expander's rate, and four such streams fill
the eight lanes of the hit bus, so the cycles lost at region and tag
boundaries cannot be made up. The testbench's rate runs give these figures
for the lowest stream:

.. list-table::
   :header-rows: 1

   * - Input
     - Bits per hit
     - ``SLICE_BITS`` 24
     - ``SLICE_BITS`` 32
   * - one stream, column runs of one 16-hit region and 26 single-hit
       regions of 22 bits in random order (``dense``)
     - 16.3
     - 100.0%
     - 95.6 to 95.7%
   * - frames of 15 to 47 hits in the 16-bit pattern above, padded to whole
       words, one stream (``+test=staging +streams=1``)
     - 17.7
     - 100.0%
     - 100.0%
   * - the same frames on four streams (``dense``)
     - 17.8
     - 98.2 to 100.0%
     - 99.8 to 100.0%
   * - four streams, one in turn with 120 hits and the others with 40 in
       each tag (``dense``)
     - 17.1
     - 100.0%
     - 100.0%
   * - sustained workload, four streams, regions of one to four hits
       (``workload``)
     - 16.0
     - 95.8 to 100.0%
     - 94.8 to 95.7%

In the sustained workload the lowest stream is the one that carries the
fewest words over the run. It can run only as far ahead of the others as the
tag window allows, so its figure follows the random imbalance of the event
sizes rather than the decoder. At 24 bits the heaviest stream stays at 100.0%,
and a run whose lightest stream carries 5% fewer words than the heaviest
gives 95.8%.

Latency
~~~~~~~

A region's hits are written into its buffer at most 15 cycles after the
stream's last word of that region is accepted, when the stream's pipeline
holds nothing else:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - aligner, skid buffer empty
     - 0
   * - speculator
     - 2
   * - boundary loop
     - 1
   * - extractor
     - 1
   * - expander stage
     - 1
   * - sixteen hits at two a cycle
     - 8
   * - SRAM write
     - 1
   * - total
     - 14

The aligner shows the word in its input register to the speculator in the
cycle in which the word is stored, so an isolated region takes 14 cycles. The
15th cycle is needed when a region's words arrive back to back on an
otherwise idle stream. The aligner sends one slice per cycle, and each slice
whole before the next one, so the slice on which the loop waits can go out
one cycle after the region's last word arrives. A slice whose frame start
lies in its last 8 bits holds only that frame's tag after the start, so the
aligner counts it as whole once the frame's first word is present. No stage
may be added. An assertion in the decoder checks the bound on every region
whose pipeline was otherwise empty.

Hit buffer
~~~~~~~~~~

Hit ``k`` of a stream, counted from reset, is written to SRAM ``k mod 2`` at
address ``(k / 2) mod 512`` through port 0. The event builder reads through
port 1. It reads only hits whose write completed in an earlier cycle, so a
read never meets a write to the same address. The read data is valid after
the falling edge of the cycle in which the address is registered, and is
captured at the next rising edge in a register next to the macro. A decoder
stalls while its buffer has fewer free slots than its hits in flight plus 100,
and ``streamN_ready`` falls once its aligner is full.

Event building
--------------

The builder serves one tag at a time, the current tag. It reads each stream's
buffer continuously, two hits per cycle, into a staging FIFO, across event
boundaries. From the staging FIFOs it packs the current tag's hits into the
eight lanes, from any streams, lane 0 first. Each stream's hits keep their
decode order; the order of hits from different streams within a tag is free.
Hits are read as soon as they are written, so an event larger than the buffer
is delivered while it is still being decoded.

While a large event holds the current tag, the other streams can read ahead
only as far as their staging FIFOs reach. Each staging FIFO therefore holds
64 hits, which keeps every stream at 97% of a 24-bit slice per cycle when, in
each tag, one stream in turn sends 120 hits and the other three send 40.
Slices of 29 to 32 bits bring up to 1.9 hits per cycle on that input, so the
FIFO holds 80 hits there.

Each event table entry is an event (tag, hit count, complete and error flags)
or an enable-change marker. Markers are taken in table order, so the builder
changes its view of a stream only when it reaches the marker. A stream is
finished with the current tag when one of these holds:

* its event for the current tag is complete and all its hits are sent;
* its oldest table entry is an event for a later tag;
* its view is disabled;
* its next frame waits on a tag ahead of the window;
* it is marked missing.

Each stream has a missing timer. It counts the cycles in which the stream's
table is empty, no frame is open and no word is in its pipeline, while another
enabled stream holds an event in its table, and it restarts whenever one of
these is not so. When it reaches the configured timeout the stream is marked
missing for the current tag, and it stays finished with that tag. An event for
that tag that arrives later is discarded as passed. With no event pending
anywhere no timer runs, so the current tag is kept however long the pause,
and a chip that starts sending after a pause gets the whole timeout to
deliver its event. A stream whose frame is open and whose words keep arriving
is always waited for. An open frame whose input stays idle
(``streamN_valid`` low) for the timeout is closed with its error flag, and its
hits so far are delivered. A stream whose view is disabled is never marked
missing.

A stream that has delivered its event for the current tag is finished with
it. A second event with the same tag from the same stream is discarded as
passed when it reaches the head of the table.

When every stream is finished, and some stream holds an event for this tag or a
later one or waits ahead of the window, the builder ends the tag and moves to
the next one. A hit reaches the bus 6 cycles after its SRAM write when its tag is
current, its staging FIFO is empty and ``hit_ready`` is 1. While a tag is
unfinished the builder keeps back the last hit that it could send, so that the
tag's last beat carries a hit; that hit leaves with the last beat. The last beat of a tag has ``hit_last`` set. A tag for which at least one
stream delivered an event gives at least one beat, and an event with no hits
at all gives one beat with ``hit_lanes`` zero. A tag for which no stream
delivered an event gives no beat.

Tag window
~~~~~~~~~~

Tags count modulo 256. For the current tag ``c`` and an arriving tag ``t``,
let ``d = (t - c) mod 256``, and let ``W`` be the configured window (1 to
16). The tracker acts when the tag is decoded, against the current tag of up to
two cycles earlier, and enters the event one cycle later:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Outcome
   * - 0 to ``W`` - 1
     - the event is entered in the table
   * - ``W`` to 127
     - the stream is stalled until the tag comes inside the window
   * - 128 to 255
     - the tag is passed: the frame is accepted, its hits are dropped, and
       the stream's discard counter counts it

While a tag waits ahead of the window, its stream takes at most 8 words of
that frame (the input register, the skid buffer, the 256-bit bit buffer and
the slices ahead of the boundary loop) and then holds ``streamN_ready`` low.
A stream whose next frame waits because its tag is ahead of the window is
finished with the current tag, and counts as holding an event for the other
streams' missing timers. When every stream waits so, the builder steps
through the tags that no stream delivered until the first waiting tag comes
inside the window. It steps one tag a cycle at windows of 3 and more, and one
every second or third cycle at windows of 2 and 1, and it may step up to two
tags past the first point at which the waiting tag is inside the window.

An event whose tag is passed while it waits at the head of the table, which
happens only when a chip sends tags out of order, is read out and dropped in
the same way. A full table (16 entries, markers included) stalls the stream.
An entry leaves the table once it is complete and the builder, which holds up
to two entries of each stream, has taken it.

Enable and disable
~~~~~~~~~~~~~~~~~~

A disable acts at once. Words offered from then on are accepted and
discarded until the stream is enabled again, and words accepted before it are
still decoded. The event that they leave open is closed with its error flag,
and the disable marker follows it; a disable that finds the table full enters
its marker when an entry frees. The stream's clock gate stays open until the
hits already in its pipeline are written, so the closed event is delivered
whole.

An enable acts at the next word whose frame bit is set: an enable marker is
entered, then the event of that frame. Each word follows the ``ENABLE`` value
with which it was accepted. A frame word accepted while ``ENABLE`` was 0 does
not enable the stream, and ``ENABLE`` rising and falling again before such a
word enters no marker. A frame word accepted at the edge where a write clears
``ENABLE``, while an enable waits for a frame, starts its event, and the
disable closes it with its error flag unless that word completes it. A frame that finds the event table
full waits at the input until an entry frees. A frame word that waits at the
input, for the drain of an earlier disable or for table room, is disabled like
a decoding stream: a disable while it waits lets its event start with the
words accepted before that disable, closes it with its error flag, and enters
the disable marker, and the words accepted after the next enable are discarded
until a frame word. The enable logic, the ready output and
the event table are on the ungated clock.

Status
~~~~~~

A status request, written through the configuration channel, sends one status
beat between events: after the last beat of a tag, or, when no tag is being
sent and the hit bus is free, 3 cycles after the request is accepted. With
``hit_ready`` low, a request can follow the next tag rather than the tag whose
last beat waits on the bus. Requests that arrive before the status beat is
presented on the hit bus are merged into it; a later request gets a beat of
its own.

Configuration
-------------

Configuration words arrive on the 16-bit channel, one word per transfer, and
act in the cycle after they are accepted. Each word carries a register address
in bits 15:12 and data in bits 11:0; the registers are listed in
:doc:`interface`. After reset all four streams are enabled, the chip
identifiers are 0 to 3, the window is 16, the timeout is 1,024 cycles and the
current tag is 0.

Clocks, reset, modes and test
-----------------------------

There is one clock, ``clk``, with one root at the west edge, and one clock
domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Case analysis
   * - ``func``
     - 13.333 ns (75 MHz); 12.821 ns (78 MHz) in the ECO revision
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so a reset resets the whole block. While the block is in reset
every ready output and ``hit_valid`` are 0. Only the synchronizer's second
stage fans out: it releases the ready flags, and one more register releases
the rest of the logic an edge later, so that a port takes its first transfer
at the edge where the logic leaves reset. When ``test_mode`` is 1 the
synchronizer is bypassed and ``rst_n`` drives the reset directly, so that
scan controls it.

Clock gates are ``clock_gate`` wrappers around the library's gate with a scan
enable, with ``scan_en`` on its test input. Each stream has a gate that
follows its enable, held open while the stream's pipeline drains. Register
banks with a common load enable have gates of their own. Every flop becomes a
scan flop after the floorplan, and 16 chains are stitched by location after
global placement.

Timing is signed off at ss_100C_1v60 for setup and hold and at ff_n40C_1v95
for hold. Setup uncertainty is 3% of the period (0.40 ns), hold uncertainty
50 ps, and derates are 5% early and late, 10% on the SRAMs, which have a
typical view only. Port budgets count from the mean clock arrival at the
registers: streams 40% of the period, configuration 50%, hit bus 45%, in both
directions.

Clock tree
~~~~~~~~~~

After detailed placement, every clock gate is copied once for each group of
32 of its registers, and each copy is placed at the centre of its group. The
copies take the gate's own clock, enable and scan enable, so the logic is
unchanged. The tree is then built from the root at the west edge to the
registers, the gate copies and the 16 SRAM clock pins in one tree, so that
each SRAM is balanced against the registers that launch into it and capture
its read data. A copy that drives one leaf's registers sits near the leaves,
close to the arrival of the registers that launch its enable.

The tree is frozen at 75 MHz and serves the 78 MHz revision too, so its
bounds are derived from the 12.821 ns budget at both corners. The slack
figures are those of the placed layout that the flow builds at commit
75542c0, with ideal clocks and placement parasitics. The clock report
(``make clock-report``) holds the built tree to these bounds.

.. list-table::
   :header-rows: 1

   * - Bound
     - Corner
     - Budget
     - Value
   * - skew between any two clock pins
     - ss_100C_1v60 and ff_n40C_1v95
     - The sign-off command holds the registers on port paths within 2% of
       the period (0.256 ns) of the mean arrival. It also names 300 ps, and
       more for a block with macros, and the tighter figure is taken. A
       spread no wider than the window keeps every register inside it
       wherever the mean falls.
     - 0.256 ns
   * - insertion delay
     - ff_n40C_1v95
     - The tightest register path has 0.174 ns of hold slack, after the
       50 ps uncertainty. The 5% early and late derates charge 10% of the
       latency that two registers do not share to each hold check, and two
       registers may share only the root.
     - 1.74 ns
   * - insertion delay
     - ss_100C_1v60
     - The tightest clock-gate enable has 0.644 ns of setup slack, which is
       also the clock-gating check's budget. A gate that drives its
       registers directly leads them by its own delay, 0.373 ns at a 24 fF
       load (0.354 ns with the early derate), and the derates take 10% of
       the latency.
     - 2.90 ns

Floorplan
---------

The outline is a 4:3 rectangle at 44% starting utilization, which is the
synthesized standard-cell area plus the macro area over the core area. It is
sized from the synthesis of run R17, and is fixed from then on. The frozen
RTL's synthesis (run R21) gives 1,466,643 um2 of standard cells, 44.27%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after synthesis
     - 1,442,531 um2
   * - eight macros
     - 2,276,308 um2
   * - core area at 44%
     - 8,451,907 um2
   * - core width, 4:3, on the 0.46 um site grid
     - 3357.08 um (7,298 sites)
   * - core height, on the 2.72 um row grid
     - 2518.72 um (926 rows)
   * - die, with margins of 10.12 um and 10.88 um
     - 3377.32 x 2540.48 um (8.580 mm2)

The floorplan takes the core as these numbers, so a later synthesis cannot
move the outline. It still prints the utilization, and the floorplan check
holds it within two points of 44%. The
eight macros (683.1 x 416.5 um each, 2.28 mm2 together) stand in two columns
of four along the west edge (streams 0 and 1) and the east edge (streams 2
and 3), about 40 um in from the core edge. Within a column the orientations
alternate, R0, MX, R0, MX from the south in the east column and MY, R180, MY,
R180 in the west column, so that the read faces of the first and second
macros share one horizontal strip, the write faces of the second and third
the next, and the read faces of the third and fourth the one above. The
central region holds the stream decoders above their pins, the configuration
unit, and the event builder and output registers above the hit pins in the
south-east. A south strip of about 200 um under the macro columns holds the
input and output registers. Placement halos of 20 um surround every macro.

All stream, configuration and hit pins (562) sit on the south edge in the
hub's order: streams 0 to 3 from the west, then configuration, then the hit
bus. Clock, reset and scan pins are on the west edge. Signals route on met1 to
met4. The power grid has met1 rails, met4 straps in the logic areas and met5
straps across the core, which also join the macros' rings; the supply pins
are the met5 straps. Static IR drop is held to 3% per rail with 6 mW for each
SRAM.

Test plan
---------

The testbench checks the block against this specification and its reference
model. The decoder's unit testbench (``tb/units/stream_decoder_tb.sv``) drives
one ``stream_decoder`` with the RTL of its units, at the slice width given by
the ``SLICE`` define (32 by default), and checks every hit, table entry and
latency that it expects. Unit testbenches of the datapath (with a stand-in
decoder), the configuration unit, the hit buffer and the top level check
those units in the same way; ``make units`` runs all of them.

Assertions under reset
~~~~~~~~~~~~~~~~~~~~~~

Every concurrent assertion in the RTL is disabled while its module's reset is
asserted, because registers hold arbitrary values until the reset has acted.
The region extractor has no reset of its own, so the decoder passes its reset
to the extractor for the ``start_range`` assertion alone. To check this, run
the decoder's unit testbench or the testbench's ``reset`` run with the
simulator in two-state mode from a random start state. Without the qualifier both fail
at the first clock edge, while the block is still in reset. With it the unit
testbench passes every test from three random starts, and so does the
``reset`` run from two.

Latency checks
~~~~~~~~~~~~~~

The assertion ``latency_bound`` in ``stream_decoder`` arms when a word is
accepted while the stream's pipeline is empty. It follows the first region
that the boundary loop commits after that word and checks that the region's
last hit is written at most 15 cycles after the word was accepted. It is
dropped when another word arrives before the region is committed, because the
pipeline then holds more than that region. The assertion runs in every
simulation of the RTL, including the random and sustained runs, and it is
the check of the 15-cycle bound on a region whose pipeline holds nothing else.

The other latency cases are timed from the acceptance of the region's last
word by the testbench's ``latency`` run and by the decoder's unit testbench.
The ``latency`` run measures at the hit bus, so its bounds add the builder's
6 cycles, and it times the first 15 hits of a region because the builder keeps
back the tag's last hit.

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
     - Checked by
   * - 16-hit region ending on a word boundary or inside a word, its last word
       after a pause
     - 15 cycles
     - the assertion, the ``latency`` run and the unit testbench
   * - 16-hit region whose words arrive back to back, first in its frame
       or after a single-hit region of 10 to 14 or 18 to 22 bits
     - 15 cycles
     - the ``latency`` run, and the unit testbench with the frame starting
       0, 8 and 16 bits into a 24-bit slice
   * - isolated regions after bursts of 1 to 17 words
     - 15 cycles
     - the unit testbench
   * - a later region completed by the same word
     - none, it waits behind the first region
     - the hits and their order only

Aligner word count mutant
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check leaves one survivor in control logic, bit 3 of the aligner's
count of stored words (``word_count``) stuck at 1. That bit is read only by
the look-ahead rule, which sends the slice after a partial slice once when
words were stored since the last look-ahead slice. With the bit stuck the
count is compared modulo 8 instead of modulo 16, so the look-ahead slice is
skipped when exactly 8 words, modulo 16, were stored since the previous one.

A word that reaches an empty pipeline always gives a partial slice with new
words and therefore a look-ahead slice. So does the tail of every burst,
except a burst of 16 words after the last look-ahead slice, where the count
has wrapped and the design itself skips it. The count starts again at each
look-ahead slice, so the mutant's skip can fall only at the tail of a
back-to-back burst of 8 words after the last one. The last regions of that
burst then reach the buffer up to 3 cycles later. These regions wait behind
the words of other regions, and this specification gives no cycle bound for
them. The 15-cycle bound applies only to a pipeline that holds nothing but
the region and its own earlier words. The sustained rates do not change, because with every valid
held high the bit buffer stays full and no partial slice is sent. The hits,
their order and the table entries are the same.

The specification therefore cannot tell the mutant from the design, and no
test written from it can catch it.

The unit testbench's test of isolated regions after bursts of 1 to 17 words
reaches the state in which the mutant skips a slice, an isolated word
followed by a burst of 8 words. It passes with and without the mutant at
slices of 24 and 32 bits. With the mutant, 2 of its 733 hits are written
3 cycles late, both in the last word of that burst.

RTL and layout freeze
---------------------

The RTL is frozen at commit 8cc60fd. From then on an RTL change needs a
reason from a report, a review or a failing test, and is named with that
reason in its commit message. The outline is frozen with it: the die is
3377.32 x 2540.48 um (8.580 mm2), the core 3357.08 x 2518.72 um, and the
utilization 44.27% at the floorplan.

The 75 MHz layout is frozen at commit 8cc60fd (run R21), whose flow files
are those of commit 4f445db. Its netlist, macros, pins and clock tree are
the start of every 78 MHz ECO round, and the 78 MHz sign-off holds them to
it. The flow at that commit gives these files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/flow/final.def``
     - ``f421f5d4be381b8e7667a86fa13b45d66a9a95c711fea8b640141d54432cebf7``
   * - ``build/flow/final.v``
     - ``438443510215497f3fb9c13b06b6116ddc433ec801eb9dfe9943f9baa9e38ad6``

The layouts frozen before it stay buildable from their own commits: R20's
(final DEF ``3364c538...``, never released) from commit 0848417, R17's
(``9e091c67...``) from release 1.2, R13's (``bd8fdd03...``) from release
1.1 and R08's (``24efc26b...``) from release 1.0.
