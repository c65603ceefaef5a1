===================================
Run F4: Fourth Whole Sign-off Run
===================================

1 Run
=====

The whole sign-off ran with ``--record`` on a layout rebuilt from the
floorplan with the tree stage's move of late port registers. The run ended
SIGNOFF PASS with 28 checks passed and none failed. Frozen, antenna, rebuilt,
levels and faults had nothing to judge. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Cause and Fix
===============

In run F3, ``u_ingest.snd_ready`` and the core reset synchroniser sat on a
late branch of the tree, 57.0 and 55.7 ps from the registers' mean at SS,
against a port window of 55.6 ps. The branch is late as a whole, so the six
nearest leaf nets were no earlier. The tree stage now moves a port register
that lies more than 25 ps from the mean onto the nearest leaf net or one of
the two nets above its own leaf, whichever brings it nearest the mean. Seven
registers of ``clk`` moved.

=========================================  ==========  ==========
Port registers of ``clk``, SS               Run F3      Run F4
=========================================  ==========  ==========
Largest distance from the mean, sign-off    57.0 ps     21.9 ps
Largest distance, shift mode                57.0 ps     23.3 ps
Setup slack, func SS                        +26.4 ps    +31.6 ps
Hold slack, func FF                         +2.0 ps     +9.7 ps
=========================================  ==========  ==========

3 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +31.6 ps
Setup slack, func FF            +341.8 ps
Hold slack, func FF             +9.7 ps
Hold slack, func SS             +28.2 ps
Setup slack, shift SS           +532.7 ps
Hold slack, shift FF            +9.7 ps
Clock skew, clk                 99.4 ps
Port register skew, func        21.9 ps at SS (limit 55.6)
Clock-pin slew                  39.4 ps
Power (workload, TT)            60.95 mW
Static IR drop                  1.75% (12.24 mV)
Cells, synthesis                48,799
Placed cells                    58,805
Utilization after routing       48.2%
Router and DRC violations       0
Wire length                     408,694 um
Line and branch coverage        99.6%, 99.0%
Mutants caught                  93.3% (all), 90.0% (control)
==============================  ==================

4 Mutants
=========

The two directed cases added to the corners run catch the former survivors
13 (normalisation, imaginary bit 0) and 111 (sort compare at position 16).
The survivors of this draw are 0, 17, 99 and 105, whose reasons stand in the
specification, section 10.2. Mutant 91 was set aside by the command's rule.

5 Repeat
========

The final DEF of this run is identical byte for byte to that of a trial
layout built from the same sources before the run. A whole sign-off of that
trial layout from a clone outside the project's folder had already ended
SIGNOFF PASS, with the lock not compared there.
