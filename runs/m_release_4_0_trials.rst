==================================================
Runs M1 and M2: Release 4.0 with Seven Memories
==================================================

1 Plan
======

Release 4.0 puts release 1.2's cross-Gram store into one 256x256 macro and
keeps release 1.1's outline, pins, bands, grid and bump map (Jonesboro-PSU
Precoder Selection Unit: Specification, sections 13.1 to 13.4). The new
macro stands at the west end of the two 256x128 macros' span with its pins
east, and a channel of 17.766 um of rows lies in front of them, sized from
the 523 pins. Run M1 judged the floorplan at placement and global route
before detailed routing, and then ran the sign-off command on the whole
layout with the derivative's configuration before it had faults or a
record row.

2 Run M1
========

Run M1 ran ``make synth-7sram`` and the layout stages in four threads. The
table gives the flow's own worst setup slack at SS and worst hold slack at
FF at each stage, beside release 1.1's (run F9).

=====================  ================  ================
Stage                  M1                F9
=====================  ================  ================
Synthesis, cells       47,809            49,074 (1.2)
Placement              +29.0             +24.4
Clock tree             +16.3, +0.9       n/a
Global route, before   +0.1, -16.2       -8.4, -15.1
Global route, after    +6.6, +12.0       +4.3, +12.0
ECO stage              +20.6, +12.0      +14.5, +12.0
=====================  ================  ================

The first global route had no overflow, and its usage by layer is given in
the specification, section 13.5: M3 and M5 about one point over release
1.1's, from the store's wires turning south in the channel, and M6 half a
point under. The congestion map shows a narrow column of use along the new
macro's pin edge and down to the own store's pins, and no area over what
detailed routing can fill but one cell at 113% at the mouth of
preparation's region. Detailed routing ended with no violation.

The sign-off command passed every check but two on the layout:

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail hold_slack_ns: 0.005019 (at least 0.006)
   setup +32.3 ps   hold +5.0 ps   logic power 14.507 mW   macro power 43.887 mW
   placed cells 53,231   IR drop 1.71 %   design: the bench held 15 runs (at most 12)

The worst hold ends were the write data of ``u_bank0``, +5.0 to +6.6 ps,
from the sounding register through one inverter. The flow's own extraction
read +13.2 ps on the same path (``u_ingest.in_data[84]`` to
``u_bank0.u_macro/wd_in[84]``). With the sign-off's FF parasitics read into
the flow's timing the slack fell to +5.8 ps, because the last buffer of the
memory clock (``memory_clock_tail_0``) came out 4.5 ps slower, so the
memory's clock arrived later and the hold check tightened. The flow pads
every end to 12 ps on its own parasitics, and at the memories that left
too little.

The design check failed because the derivative's design description listed
release 1.2's twelve runs and three more. It now lists twelve, with the
many-error case in place of the second random seed.

3 Run M2
========

The repairs of the global-route and ECO stages now aim at 20 ps at the
memories' inputs, through a setting of the derivative
(``memory_hold_margin``) that raises the hold uncertainty at the memories'
clock pins during the repair only. Global-route repair inserted 629 hold
buffers and the ECO stage 75. The sign-off command then passed every check
but the record, which had no row yet.

================================  ============  ============
Figure                            M1            M2
================================  ============  ============
Setup at SS                       +32.3 ps      +33.0 ps
Hold at FF                        +5.0 ps       +9.9 ps
Worst hold end                    ``u_bank0``   ``u_ingest``
                                  write data    register
Placed cells                      53,231        53,375
Logic power, TT                   14.507 mW     14.506 mW
Macro power, TT                   43.887 mW     43.887 mW
Static IR drop                    1.71%         1.71%
Wire length                       432 mm        432 mm
Skew of ``clk`` (sign-off)        47.8 ps       47.3 ps
================================  ============  ============

The skew row is the sign-off command's clock skew figure
(``clock_skew_ns`` in its ``report.json``). The project's clock report,
which measures the registers' arrivals midway between early and late, gives
52.3 ps at SS for run M2's layout, as run F14 records. The worst setup path
runs from the Gram engine's operand register into a multiplier's output
(+33.0 ps), and the worst hold end is a sounding register's input (+9.9 ps). No memory input is among the ten
worst hold ends of the report, which reach +11.9 ps. The final DEF of run M2 has sha256
``6bc5f446de6fbeaa8f3e93e55bae77f91103534345e646a995c6c9f56dac8e71``.

The faults of the derivative were added after run M2, and its own checks
were first run on its layout, where the target check needed the tree
stage's insertion targets in the settings file. Release 1.0's slow-corner
means, which the tree stage took by default, are now stated there.
