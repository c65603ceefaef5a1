====================================
Run F1: First Whole Sign-off Run
====================================

1 Run
=====

The whole sign-off command ran on the routed database of run R2 (setup
+45.1 ps in the flow) in 33 minutes at ten cores. It ended SIGNOFF FAIL with
21 checks passed and eight failed. Bench, coverage, mutants, gate-level runs,
equivalence with the synthesized netlist and with the RTL, placement, grid,
routing, DRC, LVS, power, IR drop and the throughput goals passed.

2 Failing Lines
===============

The report's failing lines are quoted below, shortened.

.. code-block:: text

   FAIL  structure    unread_input: 23 unread inputs not listed: apb_wdata[16] ... and 18 more
   FAIL  crossings    unlisted/func: 1661 crossings with no [[crossing]] entry: presetn to
                      u_apb_reset.u_sync.stage[0], rst_n to u_search.u_select.winner_valid, ...
   FAIL  slack        hold/shift/SS: -0.14312 ns, presetn to u_apb_reset.u_sync.stage[0]/D
                      hold/shift/FF: -0.12328 ns, 17 of 23509 endpoints miss
   FAIL  clocks       slew/func/TT: 60.975 ps (at most 60), 20 of 11201 pins over
   FAIL  electrical   port_buffers: 5 ports meet logic with no buffer or pad between:
                      apb_ready, presetn, req_valid, res_ready, snd_valid
   FAIL  sdc          input_delay/shift: no [[timing.port]] gives input_ns
   FAIL  exceptions   reasons: set_max_delay at constraints/psu_shift.sdc:84 has no reason
   ERROR record       runs/signoff.csv has no row for psu

3 Diagnosis and Fixes
=====================

- The upper 16 bits of the APB write data and request bits 15:9 have no
  register behind them. They are listed as unread inputs with that reason.
- The crossings had no entries yet. The toggles and status levels are listed
  as synchronisers, the held request and response words as qualified data,
  and the reset pins as resets. ``rst_n`` reached logic in the functional mode
  because synthesis merged the ``scan_mode`` bypass into a downstream gate, so
  case analysis could not cut it; the reset synchroniser module now keeps its
  boundary in synthesis.
- Every shift-mode hold miss starts at a reset pin, which ``scan_mode`` routes
  past its synchroniser. The tester holds both resets inactive while the
  chains shift, so the shift constraints now say so by case analysis.
- The clock-pin slew reached 61 ps at TT on 20 leaves in preparation. The tree
  builder's slew bound goes from 60 to 45 ps.
- Five ports met logic directly. Placement now buffers every switching port.
- The shift-mode scan budget of 3 ns is stated as a port budget of the
  configuration.
- Each exception between the clocks now has its own comment.
- The record is written by the next whole run.

4 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +55.5 ps
Hold slack, func FF             +2.4 ps
Setup slack, shift SS           +466 ps
Hold slack, shift SS            -143 ps
Clock skew, clk                 64.9 ps
Port register skew              33.4 ps
Power (workload, TT)            61.0 mW
Static IR drop                  1.72% (12.05 mV)
Placed cells                    58,150
Utilization after routing       48.1%
Router and DRC violations       0
==============================  ==================
