Ascella-HMD integration
=======================

Ascella-HMD is delivered as one flat sky130hd hard block, ``ascella_hmd``, of
3377.32 x 2540.48 um. It has one clock, ``clk``, and one supply pair, ``VDD``
and ``VSS``, on met5 straps across the block. Its 562 stream, configuration
and hit pins lie on the south edge and its 36 clock, reset and scan pins on
the west edge. The block is delivered in two revisions with the same pins,
outline, SRAMs and clock tree. The 75 MHz revision is the routed layout of
the flow. The 78 MHz revision is derived from it by timing ECO rounds, which
resize, buffer or move cells only.

What the block does at its ports is specified in :doc:`interface`. This page
tells you how to place, supply, clock and time the block in the chip.

The figures on this page are those of run R21, which built both revisions
from one layout: the 75 MHz layout of the RTL frozen at commit 8cc60fd, and
its ECO round 1, which met 12.821 ns after resizing one buffer and adding
one. Both revisions are signed off. The Status section of the Ascella-HMD overview
and the release notes (:doc:`release_notes`) list the open items.

Views
-----

Each revision's views are written into a folder of its own under
``build/views/`` by ``scripts/write_views.tcl``. Every view is made from the
revision's routed database, final netlist, GDS and constraints, so the same
scripts serve both revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - Make target
     - Folder
     - Layout
     - Constraints
   * - 75 MHz
     - ``make views``
     - ``build/views/75mhz``
     - ``build/flow/final.odb``, ``.v`` and ``.gds`` (``make route`` and
       ``make gds``)
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - 78 MHz
     - ``make views-78mhz``
     - ``build/views/78mhz``
     - ``eco.odb`` and ``eco.v`` of the last ECO round under ``build/eco/``
       (``VIEWS_78MHZ_ROUND``), and ``build/eco/final.gds``
     - ``constraints/func_78mhz.sdc`` and ``constraints/shift.sdc``

The variables ``VIEWS_75MHZ_*`` and ``VIEWS_78MHZ_*`` in ``scripts/views.mk``
name each revision's inputs, and you can set any of them on the make command
line. A revision folder holds the files below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``ascella_hmd.gds``
     - a copy of the revision's GDS
   * - Netlist
     - ``ascella_hmd.v``
     - a copy of the revision's final netlist
   * - Abstract
     - ``ascella_hmd.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with met5 left to the
       supply pins
   * - Pin order
     - ``pin_order.csv``
     - the pins of the routed database, in the order along the edges
   * - Parasitics
     - ``spef/ascella_hmd_<corner>.spef``
     - a copy of the sign-off extraction of the corner where it is newer
       than the layout, or else the flow's extraction with the platform's
       rules, as ``spef/sources.txt`` says
   * - Pin check
     - ``pins_check.txt``
     - ``scripts/views_pins.py``, which fails unless every signal pin of the
       abstract has drawn metal to the die edge, a pin shape and a label in
       the GDS
   * - Timing models
     - ``lib/ascella_hmd_<corner>.lib`` (functional) and
       ``lib/ascella_hmd_shift_<corner>.lib`` (scan shift)
     - ``write_timing_model`` in each mode, one session for each mode and
       corner, with the corner's operating conditions put into the header
   * - Constraints
     - ``sdc/func.sdc`` and ``sdc/shift.sdc``
     - ``write_sdc`` of each mode as the timer read it at ss_100C_1v60
   * - Timing reports
     - ``timing/<mode>_<corner>/``
     - one session for each mode and corner, on the parasitics above
   * - Model check
     - ``model_check.txt``
     - ``scripts/views_check.tcl``, which fails unless every model's header
       matches its corner's cell library, every scan pin of the shift models
       has its arcs, and the fast model is faster than the slow one on every
       arc it compares

There are four timing models, one for each mode and corner. The library
name gives the mode and the corner, and the cell is ``ascella_hmd`` in each.

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Mode
     - Operating conditions
   * - ``lib/ascella_hmd_ss_100C_1v60.lib``
     - ``ascella_hmd_ss_100C_1v60``
     - functional
     - ss_100C_1v60: 1.60 V, 100 C
   * - ``lib/ascella_hmd_ff_n40C_1v95.lib``
     - ``ascella_hmd_ff_n40C_1v95``
     - functional
     - ff_n40C_1v95: 1.95 V, -40 C
   * - ``lib/ascella_hmd_shift_ss_100C_1v60.lib``
     - ``ascella_hmd_shift_ss_100C_1v60``
     - scan shift
     - ss_100C_1v60: 1.60 V, 100 C
   * - ``lib/ascella_hmd_shift_ff_n40C_1v95.lib``
     - ``ascella_hmd_shift_ff_n40C_1v95``
     - scan shift
     - ff_n40C_1v95: 1.95 V, -40 C

Each header carries the ``nom_process``, ``nom_temperature`` and
``nom_voltage`` of its corner and an ``operating_conditions`` group named
after the corner, which is also its ``default_operating_conditions``, and
the ``VDD`` entry of its voltage map is the corner's voltage. These are
copied from the sky130_fd_sc_hd library of the same corner, and the model
check compares them with it again. That library gives the process as 1.0
at both corners, so the process corner (ss or ff) shows in the name of the
operating conditions.

The timing models are written from a copy of each mode's constraints
without ``set_driving_cell``, so that no driving cell of the block's own
constraints is counted into the model's arcs. Give the block's inputs the
drive of your own cells instead. Each model is written in a session that has
only its own corner loaded, because with both corners loaded the fast model
can take the slow corner's clock delays. The SRAMs have a typical view
only, which both corners take with a 10% derate, so every timing figure
through an SRAM is an estimate.

The files in ``sdc/`` are plain SDC, written by the timer. The port delays
count from the clock arrival at one register of the block, the one whose
arrival is nearest the mean of all registers at ss_100C_1v60, named with
``-reference_pin``. Use them to time the block on its own from its netlist
and SPEF, as its reports do. The constraints as read at each corner are in
``timing/<mode>_<corner>/constraints.sdc``, beside that corner's reports.

Until the sign-off extraction of a revision exists, both corners carry the
same nominal extraction. Timing from such views is an estimate.

Pins
----

The pins on the south edge follow the hub's order: streams 0 to 3 from the
west, then the configuration channel, then the hit bus. Their layers
alternate between met2 and met4 at an average pitch of 5.06 um. The clock,
reset and scan pins are on the west edge on met3 at a pitch of 5.44 um,
below the west SRAM column, in the order clock, reset, scan enable, test
mode, scan inputs and scan outputs from the north. Every pin is a single
rectangle at the die edge, and its centre is given in ``pin_order.csv``.

In the GDS every signal pin's rectangle is drawn on its layer's drawing
datatype (20) and its pin datatype (16), and a label with the port's name
lies inside it on the label datatype (5). The drawn metal covers the whole
rectangle up to the die edge, so a chip wire that ends at the edge overlaps
it. The GDS of release 1.0 had the rectangles on the pin datatype only, and
the drawn metal of some south pins stopped 0.17 to 0.27 um inside the edge,
so do not merge that GDS.

The pin check (``pins_check.txt``) compares the GDS with the abstract. For
every signal pin of the abstract it must find, in the top cell of the GDS,
drawn metal on the pin's layer that covers the rectangle and reaches the die
edge, a pin shape over the whole rectangle, and the pin's label inside it.
It prints a line for each fault, and ``make views`` fails on any fault or
when the abstract has no signal pins. ``make views-pins-bad`` shows it
rejecting a copy of the GDS in which the drawn metal of ``stream0_data[0]``
is cut back 0.2 um from the edge.

The table below is generated from ``pin_order.csv`` of the 75 MHz views by
``scripts/views_pin_table.tcl`` (``make views-doc``). Each row is one port or
one run of neighbouring bus bits. Positions are x on the south edge and y on
the west edge, at the pin centre, in the order of the rows. Where a row names
two layers, the first pin of the run is on the first of them.

.. Pin table, generated from pin_order.csv by scripts/views_pin_table.tcl

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - First (um)
     - Last (um)
   * - ``stream0_data[0]`` to ``stream0_data[63]``
     - south
     - met2, met4
     - 64
     - 269.33
     - 588.34
   * - ``stream0_frame``
     - south
     - met2
     - 1
     - 593.17
     -
   * - ``stream0_ready``
     - south
     - met4
     - 1
     - 598.46
     -
   * - ``stream0_valid``
     - south
     - met2
     - 1
     - 603.29
     -
   * - ``stream1_data[0]`` to ``stream1_data[63]``
     - south
     - met4, met2
     - 64
     - 608.58
     - 927.13
   * - ``stream1_frame``
     - south
     - met4
     - 1
     - 932.42
     -
   * - ``stream1_ready``
     - south
     - met2
     - 1
     - 937.25
     -
   * - ``stream1_valid``
     - south
     - met4
     - 1
     - 942.54
     -
   * - ``stream2_data[0]`` to ``stream2_data[63]``
     - south
     - met2, met4
     - 64
     - 947.37
     - 1266.38
   * - ``stream2_frame``
     - south
     - met2
     - 1
     - 1271.21
     -
   * - ``stream2_ready``
     - south
     - met4
     - 1
     - 1276.50
     -
   * - ``stream2_valid``
     - south
     - met2
     - 1
     - 1281.33
     -
   * - ``stream3_data[0]`` to ``stream3_data[63]``
     - south
     - met4, met2
     - 64
     - 1286.62
     - 1605.17
   * - ``stream3_frame``
     - south
     - met4
     - 1
     - 1610.46
     -
   * - ``stream3_ready``
     - south
     - met2
     - 1
     - 1615.29
     -
   * - ``stream3_valid``
     - south
     - met4
     - 1
     - 1620.58
     -
   * - ``cfg_data[0]`` to ``cfg_data[15]``
     - south
     - met2, met4
     - 16
     - 1625.41
     - 1701.54
   * - ``cfg_ready``
     - south
     - met2
     - 1
     - 1706.37
     -
   * - ``cfg_valid``
     - south
     - met4
     - 1
     - 1711.66
     -
   * - ``hit_data[0]`` to ``hit_data[255]``
     - south
     - met2, met4
     - 256
     - 1716.49
     - 3007.02
   * - ``hit_lanes[0]`` to ``hit_lanes[7]``
     - south
     - met2, met4
     - 8
     - 3011.85
     - 3047.50
   * - ``hit_last``
     - south
     - met2
     - 1
     - 3052.33
     -
   * - ``hit_ready``
     - south
     - met4
     - 1
     - 3057.62
     -
   * - ``hit_status``
     - south
     - met2
     - 1
     - 3062.45
     -
   * - ``hit_tag[0]`` to ``hit_tag[7]``
     - south
     - met4, met2
     - 8
     - 3067.74
     - 3102.93
   * - ``hit_valid``
     - south
     - met4
     - 1
     - 3108.22
     -
   * - ``clk``
     - west
     - met3
     - 1
     - 379.78
     -
   * - ``rst_n``
     - west
     - met3
     - 1
     - 374.34
     -
   * - ``scan_en``
     - west
     - met3
     - 1
     - 368.90
     -
   * - ``test_mode``
     - west
     - met3
     - 1
     - 363.46
     -
   * - ``scan_in[0]`` to ``scan_in[15]``
     - west
     - met3
     - 16
     - 358.02
     - 276.42
   * - ``scan_out[0]`` to ``scan_out[15]``
     - west
     - met3
     - 16
     - 270.98
     - 189.38

.. End of the pin table

Clock
-----

The clock root is the pin ``clk`` on the west edge, the northernmost of the
west pins. It drives a tree of 2,446 buffers and inverters and 848 clock
gates (run R21) that reaches every register and both clock pins of each
SRAM. The table gives the insertion delay from ``clk`` to the register and
SRAM clock pins and its spread at both corners, midway between the early
and late arrivals.

.. list-table::
   :header-rows: 1

   * - Revision
     - Run
     - Corner
     - Insertion delay (ns)
     - Skew (ns)
   * - 75 MHz
     - R21
     - ss_100C_1v60
     - 6.309 to 6.881
     - 0.571
   * - 75 MHz
     - R21
     - ff_n40C_1v95
     - 2.314 to 2.518
     - 0.205
   * - 78 MHz
     - R21, ECO round 1
     - ss_100C_1v60
     - 6.309 to 6.881
     - 0.571
   * - 78 MHz
     - R21, ECO round 1
     - ff_n40C_1v95
     - 2.314 to 2.518
     - 0.205

The figures come from the project's clock report (``make clock-report``) on
the sign-off extraction of each revision. The ECO round touched no cell of
the tree, so the 78 MHz revision has the same tree. Both revisions miss the latency bounds that the
specification derives (2.90 ns at ss_100C_1v60, 1.74 ns at ff_n40C_1v95) and
its skew bound of 0.256 ns at ss_100C_1v60.

The timing models carry the insertion delay as the clock tree path of
``clk``. Your clock tree must deliver the edge to ``clk`` that much earlier
than to the registers that talk to the block, so that the block's registers
are clocked together with yours. A block clocked late by its insertion delay
fails hold on its inputs.

Port budgets
------------

Each interface's budget is a share of the period, counted from the mean clock
arrival at the block's registers, in both directions. An input budget is the
time that your logic may take from that edge until the input is stable at
the pin. An output budget is the time that the block leaves you from the
output to the next edge. The minimum delays are 0 in both directions, so an
input must not change before the mean clock arrival, and an output does not
change before it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Share
     - 75 MHz (ns)
     - 78 MHz (ns)
   * - streams
     - ``streamN_data``, ``streamN_frame``, ``streamN_valid``,
       ``streamN_ready``
     - 40%
     - 5.33
     - 5.13
   * - configuration
     - ``cfg_data``, ``cfg_valid``, ``cfg_ready``
     - 50%
     - 6.67
     - 6.41
   * - hit bus
     - ``hit_data``, ``hit_lanes``, ``hit_tag``, ``hit_last``,
       ``hit_status``, ``hit_valid``, ``hit_ready``
     - 45%
     - 6.00
     - 5.77
   * - scan, in the functional mode
     - ``scan_in``, ``scan_out``
     - 50%
     - 6.67
     - 6.41

The periods are 13.333 ns and 12.821 ns, and the setup uncertainty is
0.40 ns in both revisions. Every input lands in a register and every output
leaves one, through a buffer at the pin. The constraints load each output
with 20 fF.

The mean clock arrival that the budgets count from is written for each
corner into ``timing/func_<corner>/summary.txt`` of the views.

.. list-table::
   :header-rows: 1

   * - Revision
     - Run
     - Mean clock arrival, ss_100C_1v60 (ns)
     - Mean clock arrival, ff_n40C_1v95 (ns)
   * - 75 MHz
     - R21
     - 6.618
     - 2.440
   * - 78 MHz
     - R21, ECO round 1
     - 6.618
     - 2.440

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through
a two-stage synchronizer, and it reaches nothing else in the functional mode.
While ``rst_n`` is 0, and for three rising edges of ``clk`` after it rises,
the block is in reset. ``streamN_ready``, ``cfg_ready`` and ``hit_valid``
are then 0 and no transfer takes place. From the fourth rising edge after
``rst_n`` rises the ports work normally, and a word that you offer in that
first cycle is accepted. A reset in mid-traffic drops every word, hit and
event in flight.

The constraints time ``rst_n`` from the clock's source edge, with a bound of
half a period (6.67 ns at 75 MHz, 6.41 ns at 78 MHz) to the synchronizer and
no hold check. The count of three edges holds when ``rst_n`` comes from a
register on ``clk`` and meets that bound. When you release it from another
source, the synchronizer may take one edge more, so wait for the ready
outputs rather than count edges.

Scan and test mode
------------------

Every flop is a scan flop, stitched by location into 16 chains from
``scan_in[i]`` to ``scan_out[i]``. The chains hold 1,603 flops each,
25,648 in all, and every one shifts in the scan shift simulation of the
final netlists of both revisions of run R21. The
order of the flops in each chain is that of the final netlist.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
     - Clock
   * - functional
     - 0
     - 0
     - reset
     - 13.333 ns (75 MHz) or 12.821 ns (78 MHz)
   * - scan shift
     - 1
     - 1
     - 1
     - 40 ns (25 MHz)

You must hold ``scan_en`` and ``test_mode`` at 0 in functional operation.
When ``test_mode`` is 1 the reset synchronizer is bypassed, so that ``rst_n``
acts at once, and the clock gates are opened to the scan enable. In the
shift mode the scan ports have half the period each way and the functional
ports keep their functional shares of the 40 ns period. Only these two modes
are timed. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 has no
constraints of its own.

The shift mode has timing models of its own,
``lib/ascella_hmd_shift_ss_100C_1v60.lib`` and
``lib/ascella_hmd_shift_ff_n40C_1v95.lib``, written from
``constraints/shift.sdc`` in the same way as the functional models. Load
them in your chip's shift-mode timing with ``scan_en``, ``test_mode`` and
``rst_n`` held at 1. Your scan paths into ``scan_in`` and out of
``scan_out`` are then timed against the block's own registers, with the
block's clock insertion delay included.

The table gives the scan ports' arcs in the shift models of the 75 MHz
revision, the worst of the 16 pins of each bus. The times count from the
rising edge at ``clk``, at zero slew on ``clk`` and ``scan_in`` and with
20 fF on ``scan_out``. The first flop of each chain is clocked an insertion
delay after ``clk``, so the setup is negative and the hold long. The table
is generated from the models by ``scripts/views_shift_table.tcl``
(``make views-doc``). The 78 MHz revision's views carry models of their own.

.. Scan timing table, generated from the shift-mode models by scripts/views_shift_table.tcl

.. list-table::
   :header-rows: 1

   * - Corner
     - ``scan_in`` setup (ns)
     - ``scan_in`` hold (ns)
     - ``scan_out`` clock to output, min (ns)
     - ``scan_out`` clock to output, max (ns)
     - Parasitics
   * - ss_100C_1v60
     - -3.090
     - 5.387
     - 8.445
     - 10.000
     - sign-off extraction
   * - ff_n40C_1v95
     - -1.233
     - 1.999
     - 3.053
     - 3.596
     - sign-off extraction

.. End of the scan timing table

Supply
------

The block's supply pins are its met5 straps, which run across the core from
west to east. VDD and VSS straps alternate. The block's met1 rails and met4
straps, and the SRAMs' met4 rings, are joined to them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Extent in x (um)
   * - ``VDD``
     - power
     - met5
     - 92
     - 1.60
     - 27.20
     - 10.12 to 3367.20
   * - ``VSS``
     - ground
     - met5
     - 93
     - 1.60
     - 27.20
     - 10.12 to 3367.20

Feed every strap from the chip's grid at both its west and its east end. The
straps end 10.12 um inside the block's outline, and the abstract leaves met5
free outside the straps, so your met5 can reach their ends.

The power of the 75 MHz revision is 285.5 mW (run R21, the sign-off
workload of four streams at 16 bits a hit, at tt_025C_1v80, SRAMs
included, by the sign-off's power check). At 1.80 V that is 158.6 mA in
each rail, or 1.72 mA in each VDD strap and 1.71 mA in each VSS strap. The
static IR drop of run R21 is 0.051% of the supply at most (0.912 mV in VDD,
and 0.046% in VSS), with 6 mW taken for each SRAM. That is 1.7% of the
specification's limit of 3% per rail. The 78 MHz revision takes 295.0 mW
on the same workload (run R21, its sign-off), 163.9 mA in each rail or
1.78 mA in each VDD strap and 1.76 mA in each VSS strap, and its static IR
drop is 0.051% (0.926 mV in VDD, and 0.047% in VSS). The chip's grid and the block share that limit, because their drops
add.

The sign-off's IR analysis feeds every met5 strap along its whole length, so
its figure covers only the drop below the straps: the met4 straps, the
rails and the SRAM rings. That figure holds in the chip only where your grid
holds each strap at the supply over its length. Met5 is the kit's top metal,
so no grid can cross the straps from above. A grid that joins them at their
west and east ends adds the drop along each strap to the figure, and your
chip-level analysis must count that drop in your own share of the 3% limit.

The drop along a strap fed at both ends is an estimate, not a run. The
technology file's met5 sheet resistance of 0.0285 ohm per square gives a
strap of 3,357.08 um by 1.60 um a resistance of 59.8 ohm. Each strap carries
an equal share of its rail's current, spread evenly along its length, and a
line fed at both ends with an even load drops RI/8 at its middle. At the
75 MHz revision's currents per strap that is about 12.9 mV in a VDD strap
and 12.7 mV in a VSS strap (0.72% and 0.71% of 1.80 V), and at the 78 MHz
revision's about 13.3 mV and 13.2 mV (0.74% and 0.73%). The block has not
been analysed with its feed at the strap ends alone.

Routing layers and keep-outs
----------------------------

The block routes its signals on met1 to met4 and its supplies on met1, met4
and met5. The abstract blocks the wells, li1 and met1 to met4 over the whole
outline, so you can route nothing across the block on these layers. Met5 is
free between the straps in the abstract, but the block's timing views do not
count any coupling to your wires there, so keep chip signals off the block
on met5 as well.

The south pins are reached from below the block on met2 and met4, and the
west pins from its west on met3. The 562 south pins need a routing channel
along the whole south edge between x = 260 um and x = 3110 um.

Pending and unverified
----------------------

* Both revisions' clock trees miss the latency and skew bounds that the
  specification derives, and the clock section gives the figures.
* The IR figure takes the straps as fed over their whole length. The drop
  along a strap fed at its ends is an estimate from the technology file, not
  a run (see Supply).
* The SRAMs have a typical model only, so every SRAM figure of this guide
  is an estimate.
