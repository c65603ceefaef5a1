==================================
Run F5: Fifth Whole Sign-off Run
==================================

1 Run
=====

The whole sign-off ran with ``--record`` on a layout rebuilt from the tree
stage with the balance of gated branches and plain leaves. It ended SIGNOFF
PASS with 28 checks passed and none failed; frozen, antenna, rebuilt, levels
and faults had nothing to judge. The project's own checks passed as well,
the clock report's skew target included, so nothing is left open.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Cause and Fix
===============

After run F4 the register skew of ``clk`` was 97.4 ps at SS in the clock
report, against the project's 60 ps target. The latest 234 plain registers,
all in pair preparation, sat 53 to 68 ps behind the mean under one level-2
buffer of the tree. The tree stage had hung some 20 late clock gates on
that buffer's net, one or two levels up from their own, and their load
delayed every other branch below it.

The tree stage now keeps, for each net that a gate may move to, a witness
register under each of its other buffers, and refuses a move that makes the
latest witness more than 5 ps later than before the first move onto that
net. An early gate that no nearby net brings nearer gets a buffer of its own
in front of its clock pin, and plain leaves more than 15 ps off the mean get
the same balance. Three passes over the gates run in place of two.

======================================  ==========  ==========
Clock report, ``clk``                   Run F4      Run F5
======================================  ==========  ==========
Register skew, SS                       97.4 ps     53.5 ps
Register skew, FF                       73.7 ps     42.1 ps
Insertion delay at SS, mean             242.6 ps    249.3 ps
Insertion delay at SS, largest          312.2 ps    282.0 ps
Port registers from the mean, SS        23.7 ps     15.6 ps
Sign-off clock skew figure              99.4 ps     54.3 ps
Setup slack, func SS                    +31.6 ps    +34.1 ps
Hold slack, func FF                     +9.7 ps     +5.2 ps
Placed cells                            58,805      57,445
======================================  ==========  ==========

Trials at the tree stage decided the settings, each judged by the register
skew at SS after the stage: a loading budget of 3 ps with two passes gave
67 ps, and with three passes 104 ps, since a large group then moved early.
A budget of 5 ps with three passes gave 63 ps, the delay buffers for early
gates 54 ps (62 ps once routed), and the balance of plain leaves 51 ps
(53.5 ps once routed). The ECO stage found the routed design within its
guard and wrote it unchanged.

3 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +34.1 ps
Setup slack, func FF            +346.1 ps
Hold slack, func FF             +5.2 ps
Hold slack, func SS             +27.3 ps
Setup slack, shift SS           +528.9 ps
Hold slack, shift FF            +5.2 ps
Port register skew, func        14.1 ps at SS (limit 55.6)
Clock-pin slew                  42.9 ps at TT (limit 60)
Power (workload, TT)            61.22 mW
Static IR drop                  1.75% (12.26 mV)
Cells, synthesis                48,799
Placed cells                    57,445
Utilization after routing       47.9%
Router and DRC violations       0
Wire length                     402,224 um
Line and branch coverage        99.6%, 99.0%
Mutants caught                  93.3% (all), 85.0% (control)
==============================  ==================

4 Own Checks
============

On the same build, the scan shift simulation passed through all 16 chains,
the four-state reset check passed on the RTL and on the synthesized netlist,
and the target check passed all nine of its items. The hand-off views were
written from the routed database, one corner a session. Their step refuses
constraints without exactly one input driver to strip, and was seen to stop
on a copy of the constraints without one.

5 Mutants
=========

The survivors of this draw are 0, 17, 91, 99 and 105, whose reasons stand in
the specification, section 10.2. Mutant 91 survived here and was set aside
by the command's rule in run F4.

6 Repeat
========

The final DEF of this run is identical byte for byte to that of the trial
layout built with the same tree stage before the run.
