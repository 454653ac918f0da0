R19 rebuilt 75 MHz layout, routing and timing checks alone
==========================================================

The build folder of R17 and R18 was lost when the machine was shut down.
``make gds`` at commit a616d0d rebuilt the 75 MHz layout from an empty build
folder with 8 threads, and gave the same final DEF and netlist as R17:

.. code-block:: text

   9e091c677505c50d866f17ce8c0205113670bf1400752633294dbfc081b9dc3c  build/flow/final.def
   d583ac4cd645f7da757c384777510815c749499c7ce9bfd86dca24774d5a51a1  build/flow/final.v

Two runs of the sign-off command on ``signoff/ascella_hmd.toml`` then ran
side by side with 4 jobs each, each with an ``--out`` of its own. They are
partial runs: they record nothing and give no verdict on the revision.

``--only routing``, the check whose line neither R17's nor R18's run left
to read:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2138 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.1094e+07

The report gives 0 router violations, 2,041,824 vias and 11,094,095 um of
wire (met1 3,441,291, met2 3,252,654, met3 2,438,730, met4 1,961,420 um).

``--only timing``, run to give the ECO round its start parasitics:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3326 s
   PASS  parasitics   3 of 3 items passed, 3345 s
   PASS  slack        42 of 42 items passed, 3351 s
   PASS  corners      12 of 12 items passed, 3355 s
   PASS  exceptions   3 of 3 items passed, 5183 s
   PASS  clocks       10 of 10 items passed, 5184 s
   PASS  constrained  19 of 19 items passed, 5184 s
   PASS  sdc          20 of 20 items passed, 5186 s
   figures: period_ns=13.333 setup_slack_ns=0.52895 hold_slack_ns=0.14538 timed_endpoints=1.0664e+05 exceptions=7 excepted_endpoints=10 max_delays_ns=6.6665

The slacks equal R17's (+0.529 ns at ss_100C_1v60, +0.145 ns at
ff_n40C_1v95). ``make eco`` then ran round 1 again on this extraction and
gave the same final DEF as the 75 MHz layout (SHA-256 9e091c67...), as in
R18. The frozen check alone on the 78 MHz configuration (``--only frozen``,
sign-off command 1.6d) was run to try its 'tool:' row again, and stopped as
before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 78 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Still not run on this layout: a complete ``make signoff-75mhz`` with
``--record``, which is what the 75 MHz revision needs to be signed off.
