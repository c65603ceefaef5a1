====================================
Run F3: Third Whole Sign-off Run
====================================

1 Run
=====

The whole sign-off ran on a fresh synthesis and layout with the kit-cell
reset bypass and the ECO guard of run F2. The ECO stage found -12.2 ps of
hold at FF in the flow's analysis, padded it to +8.3 ps and routed
incrementally with no router violation. The run ended SIGNOFF FAIL with 27
checks passed and one failed, and wrote ``runs/signoff.csv`` with
``--record``.

2 Failing Line
==============

The one failing item is quoted below.

.. code-block:: text

   FAIL  clocks       port_skew/func/SS/clk: 0.057027 ns (at most 0.05555),
                      u_ingest.snd_ready/CLK at 0.2997, mean 0.2427; 2 of 186 port registers over

3 Diagnosis
===========

This synthesis of the design gave a tree whose registers spread from 214.7
to 311.5 ps at SS (96.7 ps), against 63.4 ps on the previous netlist with the
same flow. The mean fell to 243.8 ps, because most registers of the Gram
engine sit on early branches, while ``u_ingest.snd_ready`` and the core
reset synchroniser stayed on a late branch near the south-west corner. They
lie 57.0 and 55.7 ps from the mean, 1.5 ps outside the port window. The tree
builder's 30 ps bound is not met because the flow moves clock gates, not
plain registers, toward the mean.

The fix that follows is a clock-pin move of the late port registers to an
earlier leaf of the tree, as a scripted ECO on the routed database, and a
balance of plain registers in the clock-tree stage. Neither has run yet; the
item stands in the pending list.

4 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +26.4 ps
Setup slack, func FF            +311.3 ps
Hold slack, func FF             +2.0 ps
Hold slack, func SS             +27.2 ps
Setup slack, shift SS           +523.5 ps
Hold slack, shift FF            +2.0 ps
Clock skew, clk                 96.0 ps
Port register skew, clk         57.0 ps (limit 55.6)
Clock-pin slew                  41.1 ps
Power (workload, TT)            60.9 mW
Static IR drop                  1.75% (12.24 mV)
Cells, synthesis                48,799
Placed cells                    58,348
Utilization after routing       48.1%
Router and DRC violations       0
Wire length                     404,966 um
==============================  ==================

5 Repeat
========

A rebuild of synthesis and the whole layout flow from the committed sources,
at the same thread count, gave a final DEF identical byte for byte to the one
that run F3 judged.
