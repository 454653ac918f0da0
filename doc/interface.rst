Ascella-HMD interface
=====================

This page lists what is seen at the ports of ``ascella_hmd`` and through its
registers. The stream code and the hit word are defined in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``streamN_data`` (N = 0 to 3)
     - in
     - 64
     - payload word, bit 63 first
   * - ``streamN_frame``
     - in
     - 1
     - the word starts a frame
   * - ``streamN_valid``
     - in
     - 1
     - a word is offered
   * - ``streamN_ready``
     - out
     - 1
     - the word is accepted in this cycle
   * - ``cfg_data``
     - in
     - 16
     - configuration word
   * - ``cfg_valid``
     - in
     - 1
     - a configuration word is offered
   * - ``cfg_ready``
     - out
     - 1
     - the word is accepted in this cycle
   * - ``hit_data``
     - out
     - 256
     - lane ``i`` in bits ``32*i+31:32*i``
   * - ``hit_lanes``
     - out
     - 8
     - lanes that carry a hit, contiguous from lane 0
   * - ``hit_tag``
     - out
     - 8
     - trigger tag of the beat
   * - ``hit_last``
     - out
     - 1
     - last beat of the tag, or a status beat
   * - ``hit_status``
     - out
     - 1
     - the beat is a status packet
   * - ``hit_valid``
     - out
     - 1
     - a beat is offered
   * - ``hit_ready``
     - in
     - 1
     - the beat is taken in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer and opens clock gates to scan; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every input lands in a register and every output leaves one.

Handshakes
----------

All three channels transfer in a cycle where valid and ready are both 1 at the
rising edge of ``clk``. An offered stream word or configuration word must stay
stable until it is taken. A beat on the hit bus stays stable while
``hit_valid`` is 1 and ``hit_ready`` is 0. Ready outputs may rise and fall in
any cycle; a stream port keeps ``streamN_ready`` at 1 while its aligner has
room, whether or not the stream is enabled.

Reset
-----

While ``rst_n`` is 0, and for three rising edges after it rises, the block is
in reset: ``streamN_ready``, ``cfg_ready`` and ``hit_valid`` are 0 and no
transfer takes place. From the fourth rising edge after ``rst_n`` rises the
ports work normally, and a word offered in that first cycle is accepted. A
reset in mid-traffic drops every word, hit and event in flight; no beat is
sent for them afterwards. Registers return to their reset values.

Configuration registers
-----------------------

A configuration word holds the register address in bits 15:12 and the data in
bits 11:0. Words to other addresses are accepted and ignored. ``cfg_ready`` is
1 in every cycle outside reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Data
     - Reset
     - Effect
   * - 0
     - ``ENABLE``
     - 3:0, one bit a stream
     - 0xF
     - a bit that falls disables its stream at once; a bit that rises enables
       it at its next frame
   * - 1 to 4
     - ``CHIP_ID0`` to ``CHIP_ID3``
     - 9:0
     - 0, 1, 2, 3
     - chip identifier in bits 31:22 of the stream's hits; a change applies to
       hits decoded afterwards
   * - 5
     - ``WINDOW``
     - 4:0
     - 16
     - tag window; 0 is taken as 1 and values above 16 as 16
   * - 6
     - ``TIMEOUT``
     - 11:0
     - 64
     - idle timeout in units of 16 cycles; 0 turns off the idle timeout and the
       missing timer; a new value applies at once to the idle and missing
       counts already reached
   * - 7
     - ``STATUS``
     - none
     -
     - requests one status beat
   * - 8
     - ``TAG``
     - 7:0
     - 0
     - sets the current tag. Write ``TAG`` only while no event is in flight.
       Frames decoded in the four cycles after the write may be judged
       against the old tag

Status beat
-----------

A status beat has ``hit_status`` 1, ``hit_last`` 1, ``hit_lanes`` 0 and
``hit_tag`` equal to the current tag. Its lanes hold:

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - Content
   * - 0
     - 31:24
     - current tag
   * - 0
     - 23:20
     - ``ENABLE`` register
   * - 0
     - 19:16
     - the builder's view of the enables
   * - 0
     - 15:11
     - window
   * - 0
     - 10:0
     - 0
   * - 1 + N
     - 29:20
     - stream N, events discarded (tag passed)
   * - 1 + N
     - 19:10
     - stream N, events closed with the error flag
   * - 1 + N
     - 9:0
     - stream N, tags marked missing, including tags that no stream delivered
       while another stream held a later event
   * - 5
     - 11:0
     - ``TIMEOUT`` register
   * - 6, 7
     - all
     - 0

Unused bits are 0. The counters saturate at 1,023 and are cleared only by
reset. A frame whose tag is passed when it is decoded counts as discarded
only, also when it is cut short.

Hit bus
-------

Beats of one tag carry ``hit_tag`` equal to that tag, and tags follow each
other in increasing order modulo 256. Within a tag, each stream's hits appear
in decode order, and hits of different streams may be interleaved in any
order. A beat carries 1 to 8 hits, except the single beat of a tag whose
events have no hits, which has ``hit_lanes`` zero and ``hit_last`` 1. A beat
other than the last of its tag may carry fewer than eight hits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - hits of one tag from several streams
     - packed into the same beats; the order between streams is free
   * - write and read of the same SRAM address in one cycle
     - never happens: the builder reads only hits written in an earlier cycle
   * - a stream full of later events while the builder waits on another
       stream
     - its staging FIFO and buffer fill, then its ``streamN_ready`` falls
   * - ``ENABLE`` falls while the stream's event is open
     - the words accepted before the disable are decoded, also while their
       tag waits, and the event that they leave open is closed with its error
       flag and delivered whole
   * - ``ENABLE`` rises while the stream is in mid-frame
     - the stream stays disabled until the next word with its frame bit
   * - ``ENABLE`` falls while a frame word accepted after an enable waits to
       start its event, for the drain of an earlier disable or for table room
     - the event starts with the words accepted before this disable and is
       closed with its error flag; the words accepted after the next enable
       are discarded until the next word with its frame bit
   * - ``ENABLE`` written twice before the builder reaches the markers
     - the markers are followed in order
   * - tag passed (``d`` 128 to 255)
     - the frame is accepted and dropped, and counted as discarded
   * - tag ahead of the window (``d`` from the window to 127)
     - the stream stalls until the tag is inside the window, and is finished
       with the current tag meanwhile
   * - every stream stalled on tags ahead of the window
     - the current tag steps forward, with no beat, until a waiting tag is
       inside the window
   * - idle timeout with no open frame and no event pending in any stream
     - nothing happens; the current tag is kept
   * - no table entry and no open frame while another stream holds an event
     - after the timeout the stream is marked missing for the current tag and
       counted; its later event for that tag is discarded as passed
   * - a second event with the current tag from one stream
     - discarded as passed when it reaches the head of the table
   * - idle timeout with an open frame
     - the event is closed with its error flag and counted
   * - status request while a tag is being sent
     - the status beat follows the tag's last beat
   * - two status requests before the status beat is presented on the hit bus
     - one status beat; a later request gets a beat of its own
   * - configuration word in the same cycle as a frame start
     - the word acts in the next cycle; a frame that has already opened
       keeps the enable that it saw
