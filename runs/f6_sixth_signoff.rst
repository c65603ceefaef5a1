==================================
Run F6: Sixth Whole Sign-off Run
==================================

1 Run
=====

The block was built from a clean checkout of commit ``38e2a85`` into an
empty build folder (``make eco views``, 13 minutes at four threads). The
checkout was then brought to commit ``869f65b``, whose changes reach only
the bench, the model and the documents, and ``make eco views`` left every
stage as it was. The whole sign-off ran on that build with ``--record``. It ended SIGNOFF PASS with 28
checks passed and none failed. The faults check judged its six faults for
the first time, and all six turned a passing own check into a failing one.
The lock check had nothing to compare in that checkout, so it was run again
on its own in the project, where it passed. The project's own checks passed
on the same build.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 504 s
           note: survivor 0 (all): rtl/psu_select.sv:216: u_search.u_select.u_candidate_gate.enable stuck at 1
   PASS  slack        36 of 36 items passed, 779 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 98 s
   SIGNOFF PASS psu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS  lock         2 of 2 items passed, 0 s

2 Cause and Fix
===============

The layout of run F5 had seven ``clk`` tree buffers that drove nothing. The
tree stage's gate moves had taken a clock gate off a leaf net on which it was
the only sink. A first mend kept such a gate where it was. At the tree stage
that left late gates late (skew 63.1 ps at SS), and the routed block read
61.4 ps, over the 60 ps target. The moves are now allowed, and after each
pass, and after the port-register moves, the stage removes every tree buffer
left without a load, with any buffer above it that empties in turn. Removing
them lightens the nets above, which left some gates about 20 ps early, and
the third pass still moved 19 gates, so a fourth pass follows (10 moves). The
stage stops with an error if a tree cell of either clock drives no load, and
the target check counts such buffers with a bound of zero.

The constraints were also split so that the clocks, derates, port budgets
and crossings stand once, in files that both modes and the flow read. The
constraints that the timer holds after reading each mode file are the same
as before, and synthesis and placement gave the same netlist and placed DEF
as run F5. The sign-off's exception count fell from 20 to 16 because shared
lines are now counted once.

The clock report of ``clk`` before and after is compared below.

======================================  ==========  ==========
Figure                                  Run F5      Run F6
======================================  ==========  ==========
Tree buffers without a load             7           0
Register skew, SS (clock report)        53.5 ps     54.7 ps
Register skew, FF (clock report)        42.1 ps     43.5 ps
Sign-off clock skew figure              54.3 ps     53.1 ps
Port registers from the mean, SS        15.6 ps     16.0 ps
Setup slack, func SS                    +34.1 ps    +29.7 ps
Hold slack, func FF                     +5.2 ps     +10.3 ps
Hold buffers                            3,939       4,545
Placed cells                            57,445      57,958
======================================  ==========  ==========

3 Worst Paths
=============

The five worst setup paths of mode ``func`` at SS, from the sign-off's
report, are listed below. All lie in the ``clk`` domain.

=======  =====================================  ===================================================  ==========================
Slack    Start                                  End                                                  Unit
=======  =====================================  ===================================================  ==========================
+29.7    ``u_search.u_select.col_phase[25]``    ``u_search.g_lane[3].u_lane.cross_im[20]``           Select into lane 3
+34.2    ``u_gram.operand_u_im[2]``             ``u_gram.g_multiplier[0].u_cmul.out_im[21]``         Gram engine, multiplier 0
+34.7    ``u_gram.operand_u_im[2]``             ``u_gram.g_multiplier[0].u_cmul.out_im[20]``         Gram engine, multiplier 0
+35.0    ``u_search.u_select.col_phase[25]``    ``u_search.g_lane[3].u_lane.cross_im[19]``           Select into lane 3
+35.4    ``u_search.u_select.col_phase[25]``    ``u_search.g_lane[3].u_lane.cross_im[18]``           Select into lane 3
=======  =====================================  ===================================================  ==========================

The three worst hold paths of mode ``func`` at FF are listed below. Each ends
on the scan input of the next flop of a chain.

=====  ==============================================  ====================================================  ===========
Slack  Start                                           End                                                   Unit
=====  ==============================================  ====================================================  ===========
+10.3  ``u_gram.operand_v_im[12]``                     ``u_gram.operand_v_im[23]`` (SI)                      Gram engine
+10.5  ``u_search.g_lane[1].u_lane.aligned_power[0]``  ``u_search.g_lane[1].u_lane.aligned_power[23]`` (SI)  Lane 1
+10.5  ``u_search.u_select.col_used[8]``               ``u_search.u_select.candidate_col[10]`` (SI)          Select
=====  ==============================================  ====================================================  ===========

The best-score loop is not among them. Its closing path, from the registered
lane winner ``u_search.u_select.winner_score`` into a lane's copy of the
best score, has +187 ps at SS, and the pair-end decision into
``u_search.u_select.issue_row`` has +217 ps. The clock is set by two
arithmetic stages of about 1.0 ns each at SS. The worst starts at select's
column phase, which fans out to every lane (a gate two stages on drives 19
loads), and runs through a full-adder chain into lane 3's cross term. The
next is the complex multiplier of the Gram engine, from its operand register
to its product.

4 Cells
=======

The placed cells that the sign-off counts are broken down below, by their
origin in the final DEF. The flow removes 575 of synthesis's buffers and
inverters during repair, and splits synthesis's two tie cells by load.

==============================  ==========
Origin                          Cells
==============================  ==========
Synthesized cells               48,224
Tie cells                       176
Port buffers                    253
Clock-tree buffers              894
Hold buffers                    4,545
Repair buffers                  3,866
Total (memories not counted)    57,958
==============================  ==========

5 Figures
=========

The main figures of the run are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +29.7 ps
Setup slack, func FF            +341.8 ps
Hold slack, func FF             +10.3 ps
Hold slack, func SS             +26.9 ps
Setup slack, shift SS           +526.4 ps
Port register skew, func        14.0 ps at SS (limit 55.6)
Clock-pin slew                  42.2 ps (limit 60)
Power (workload, TT)            61.27 mW, estimate
Static IR drop                  1.75% (12.27 mV), estimate
Cells, synthesis                48,799
Placed cells                    57,958
SLVT share of placed cells      12.6%
Utilization after routing       48.0%
Router and DRC violations       0
Wire length                     403,123 um
Line and branch coverage        99.6%, 99.0%
Mutants caught                  96.7% (all), 100% (control)
==============================  ==================

6 Own Checks
============

On the same build, the scan shift simulation passed through all 16 chains,
the four-state reset check passed on the RTL and on the synthesized netlist,
the clock report passed, and the target check passed all 11 of its items,
with no clock-tree buffer without a load on either clock. Each of these
checks, and the floorplan check, was seen to fail on its planted fault in
the faults check of this run.

7 Mutants
=========

The one survivor of this draw is the select candidate clock-gate enable held
at 1 (mutant 0), whose reason stands in the specification, section 10.2. The
command set aside mutant 91 (``engine_on`` without its reset) by its rule.
The former survivors are now caught in the ``scan_reset`` run: the two lane 0
winner comparisons (99 and 105) by the check of each result's offer cycle, and
the reset bypass (17) by the reset edges at the ports with ``scan_mode`` at 1.
