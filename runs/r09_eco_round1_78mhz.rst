R09 ECO round 1 toward 78 MHz
=============================

The first timing ECO round of the 78 MHz revision, on the routed 75 MHz
layout of R08 (same final DEF and netlist checksums). The round is ``make
eco`` at commit 16cf19f with ``ECO_ROUNDS`` = 1: ``eco/round.tcl`` with
``eco/settings.tcl`` at 12.821 ns (``constraints/func_78mhz.sdc``), starting
from the 75 MHz sign-off extraction at ss_100C_1v60 and ff_n40C_1v95.

The start layout already met 12.821 ns on the sign-off extraction, with a
worst setup slack of +0.001 ns, so the round repaired limits alone. It freed
the scan enable for the limit repair and left setup and hold as they were.
The round's hand edit (``eco/edits/slew_pins.tcl``) then buffered the two
flop inputs that the 75 MHz sign-off found 2.4 ps over the slew limit, at
the middle of their 1.2 mm net, because the limit repair works on estimated
wires and saw that net within its limit. The round legalized the changed
cells with the others locked and routed the changed nets again.

.. code-block:: text

   eco: before setup at func_slow: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
   eco: before hold at func_fast: worst slack 0.100 ns, 0 failing endpoints
   eco: left setup alone at a worst slack of 0.001133 ns (45 s)
   eco: buffered 2 loads of net123147 at (2183.62, 408.0) um
   eco: added 41, resized 55, moved 2, removed 0 cells: 98 of 202772, 0.048% (at most 3%)
   eco: 87 nets rerouted, 0 router markers, 0 antenna faults
   eco: after setup at func_slow: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
   eco: after hold at func_fast: worst slack 0.108 ns, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (R08)
     - After round 1
   * - failing setup endpoints at 12.821 ns, ss
     - 0 (sign-off extraction)
     - 0 (the round's extraction)
   * - worst hold slack at ff
     - +0.100 ns
     - +0.108 ns
   * - cells touched
     -
     - 98 of 202,772 (0.048%)
   * - registers, macros, pins, clock tree
     -
     - unchanged (the round's own comparison with the start)

The before figures rest on the sign-off extraction and the after figures on
the round's own extraction, which uses one nominal rule set for both
corners, so the two columns are not read on the same parasitics.

The project's own checks on the round's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence with the 75 MHz netlist (``make eco-equivalence``)
     - proved; a copy with one NAND turned into a NOR was rejected
   * - scan shift simulation of the round's netlist
     - pass, 16 chains, 17,727 flops
   * - reset from an unknown state, the round's netlist
     - pass
   * - floorplan, pins and scan chains
     - pass

The RTL-based equivalence check does not serve the routed netlists: it
found 449 registers without a partner, the copied clock gates among them,
and gave no answer. The round is therefore proved against the 75 MHz
netlist, which the sign-off command proves against the RTL.

Two tries came first. One repaired setup toward the 0.50 ns margin although
no endpoint failed. It touched 183 cells (0.090%) and ended with 54 failing
endpoints at -0.199 ns on its own extraction, because the repair works on
estimated wires that came out more hopeful than the routed ones. The round
now repairs setup only where an endpoint fails. The next try repaired limits
alone and left the two slew pins' net untouched, which the hand edit now
mends.

Sign-off on the round's layout
------------------------------

The sign-off command ran on ``signoff/ascella_hmd_78mhz.toml`` with
``--only slack,electrical,frozen`` (36 minutes with 4 jobs). Timing and the
frozen netlist, macros, pins and tree pass at 12.821 ns; electrical fails:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 439 s
   FAIL  electrical   15 of 19 items passed, 2169 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew177308/A 1.187 ns (at most 0.5), load_slew177307/X 1.124 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew177308/A 0.6958 ns (at most 0.5), load_slew177307/X 0.6332 ns (at most 0.5)
   PASS  slack        42 of 42 items passed, 2170 s
   figures: period_ns=12.821 setup_slack_ns=0.021352 hold_slack_ns=0.10003

The two pins that failed at 75 MHz are no longer over the limit, so the
hand edit mended them. The seven pins now over it lie on the round's own
limit buffers (``load_slew1773*``) and on two older repeaters whose nets the
round changed. The round repairs limits on estimated wires, and the new
buffers' routed wires came out far longer, up to 1.19 ns of slew at ss. The
next round must time the changed nets on their extraction before it keeps
them, or place its limit buffers along the nets' routes.

Not run yet: the rest of the sign-off command on the 78 MHz configuration,
and the clock report on its extraction.

The round's second version, which repairs the limits without a margin and
checks them on its own extraction, replaces this one: see R10.
