R07 Closure development: scan enable, clock gates and the ECO stage
==================================================================

The frozen RTL (commit 977c452, with the assertion-only change c45c69f) on
the fixed outline, built four times while three classes of R06's misses were
worked down. The last build is the flow of commit 0d67b27, which R08 rebuilt
from a clean checkout with the same result. Figures are the flow's own, at
ss_100C_1v60 for setup and slew and ff_n40C_1v95 for hold. The flow's stages
time on placement and global-route estimates; only the filler stage reads
the router's extraction. The ECO stage's extraction did not reach the timer,
so that stage repaired and reported on the global routes' estimates.

Scan-enable slew
----------------

R06 failed the sign-off command's electrical check with 66 pins over the
0.50 ns slew limit at ss, worst 0.78 ns, most of them scan-enable (SCE) pins.
Both modes hold ``scan_en`` by case analysis, so the flow's repair saw no
slew on its tree, and timing repair then sized its untimed buffers down.

The first try freed ``scan_en`` and ``test_mode`` in the flow's shift mode for
every stage. That put the reset tree and every functional path into shift
timing, where hold repair added about 1,600 buffers at global routing and
lengthened the reset tree until its recovery paths failed (-1.37 ns at
global route). Freeing ``scan_en`` alone still added the functional hold
checks (-0.58 ns, 412 pins over the limit at global route).

The fix frees ``scan_en`` in shift mode for limit repair alone, repeats the
limit repair after timing repair in the repair and global-route stages, and
gives each scan chain's stripe its own scan-enable buffer at the stripe's
centre, so that the tree follows the chain regions. The ECO stage repairs
limits on the extracted wires with the enable free as well.

.. list-table::
   :header-rows: 1

   * - Build
     - Global route setup (ns)
     - Global route slew violators
     - Routed setup (ns)
     - Routed slew violators
   * - free in shift for all repair
     - -1.367
     - 301
     - stopped
     -
   * - limit repair only, once a stage
     - -0.811
     - 685
     - +0.217
     - 19, and 2 scan-enable nets at 1.1 ns with the enable free
   * - limit repair repeated after timing repair
     - +0.541
     - 40
     - +0.628
     - 0 with the enable held
   * - as above, OpenROAD ECO stage
     - +0.541
     - 40
     - +0.569
     - 0 with the enable free or held

Clock gates and the tree
------------------------

Every failing endpoint of R06 at 12.821 ns was a clock-gate enable, whose
gate sat about 2 ns up the tree from the registers that launch the enable.
Each of the 99 clock gates is now copied once for every 32 of its registers
and placed at the centre of its group (429 copies), and the stock tree is
built below them. Two designed trunks were tried at the tree stage and
dropped, since the tree builder did not balance their regions against each
other:

.. list-table::
   :header-rows: 1

   * - Tree (at the tree stage, placement parasitics)
     - Latency at ss (ns)
     - Skew at ss (ns)
     - Worst gate enable at 12.821 ns (ns)
     - Hold at ff (ns)
   * - stock tree (R06 flow)
     - 4.57 to 4.70
     - 0.131
     - -1.889
     - +0.060
   * - gate copies, stock tree (kept)
     - 4.53 to 4.70
     - 0.177
     - -1.746
     - +0.033
   * - own trunk, one tree per region
     - 4.50 to 5.96
     - 1.46
     - -1.647
     - -0.393
   * - own tree, regions padded at their taps
     - 4.48 to 5.70
     - 1.22
     - -1.459
     - -0.143

After repair, the slowest gate enable has +0.580 ns at 12.821 ns with the
copies, against +0.372 ns with the stock tree. On the routed layout of the
last build the clock report gives latency 4.83 to 5.04 ns and skew 0.219 ns
at ss, and 1.91 to 2.02 ns and 0.110 ns at ff, on wires estimated from the
placement. Skew meets its derived bound of 0.256 ns there; latency misses the
derived bounds of 2.90 ns at ss and 1.74 ns at ff. R08 gives the figures on
the sign-off extraction.

ECO stage
---------

The ECO stage called the router's own repair loop, which kept a round with
21 pins over the slew limit. It now uses OpenROAD's commands: limit, setup
and hold repair under incremental global routing, legalization of the
changed cells with the others locked, and detailed routing of the nets whose
pins changed or moved. On the last build it added 12 cells and routed 71
nets again, with no router marker. Its extraction does not reach the timer
without ``write_spef`` and ``read_spef``, so the repair timed the routed
nets on the global routes' estimates. This is left as built, because the
database is frozen for the 78 MHz revision, and the 78 MHz rounds repair on
the sign-off extraction.

Last build
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - repair after the tree
     - +1.142
     - +0.097
   * - global routing
     - +0.541
     - +0.113
   * - ECO stage (global-route estimates)
     - +0.734
     - +0.102
   * - filler, router's extraction
     - +0.569
     - +0.108

Global routing ended with 6,254 tracks over the reduced capacity on 5,270
edges, all with free tracks. The tightest edges run at 156% of the reduced
capacity near (1,242, 1,428) um in the central region, and at 150% in the
south strip under stream 2's boundary loop (x 2,325 to 2,525 um). Detailed
routing left no marker. At 12.821 ns on the router's
extraction no endpoint fails.
