=====================================
Run F2: Second Whole Sign-off Run
=====================================

1 Run
=====

The whole sign-off ran on a fresh build with the fixes of run F1: port
buffers at placement, the reset synchroniser kept whole in synthesis, a 45 ps
tree slew bound, and the configuration's crossings, unread inputs and shift
budgets. It ended SIGNOFF FAIL with 26 checks passed and two failed. Clocks,
electrical, constraints, exceptions, structure, IR drop, DRC and LVS now
pass. The run wrote ``runs/signoff.csv`` with ``--record``.

2 Failing Lines
===============

The report's failing lines are quoted below, shortened.

.. code-block:: text

   FAIL  crossings    reset/rst_n: presetn reaches u_apb.u_held_gate.u_cell.ENA, which is
                      no flip-flop ... and 818 more
   FAIL  slack        hold/func/FF: -0.000659 ns, scan_in[15] to u_apb.addr_in[7]/SI;
                      1 of 23507 endpoints miss

3 Diagnosis and Fixes
=====================

- Keeping the reset synchroniser whole was not enough: synthesis built the
  ``scan_mode`` bypass as an AO222 whose third term ANDs the raw pin with the
  synchronised reset, so the raw pin stays on the output whatever
  ``scan_mode`` holds. The bypass is now an inverter and an AO22 of the kit,
  instantiated in the wrapper (an RTL change after the freeze, with this
  line as its reason).
- The flow read +0.9 ps of hold on the first flop of chain 15 and left the
  ECO stage idle; sign-off's extraction read -0.66 ps. The ECO stage now
  repairs any design with less than 5 ps of slack, with an 8 ps hold margin.

4 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +28.3 ps
Hold slack, func FF             -0.66 ps
Power (workload, TT)            61.4 mW
Cells, synthesis                50,261
Cell area                       9,052 um2
Router and DRC violations       0
==============================  ==================
