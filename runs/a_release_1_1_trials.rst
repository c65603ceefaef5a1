==========================================
Runs A1 to A15: Release 1.1 Layout Trials
==========================================

1 Starting Point
================

Release 1.0 (run V1, the same layout as run F6) placed 57,958 cells against
48,224 from synthesis. Of the rest, 4,545 were hold buffers and 3,866 repair
buffers. Its logic took 14.84 mW of the 61.27 mW on the workload at TT. Every
trial below started from the same synthesized netlist and floorplan and ran
the layout flow to the ECO stage at four threads. The breakdowns come from
``make hold-breakdown`` (hold buffers by the pin they pad and the cause,
at FF on the flow's extraction), ``tools/repair_log.py`` (the repairs'
counts in the stage logs) and ``scripts/power_breakdown.py`` (logic power by
group and unit from a sign-off power run).

2 Hold Buffers of Release 1.0
=============================

The hold buffers of release 1.0 end on 2,590 pins. A pin's cause is read
from its worst hold path with the hold buffers' own delay taken out. It is
the margin if the path then still meets hold with the 8 ps uncertainty, the
skew if it would meet with its capture clock no later than its launch clock,
and a short path otherwise. A chain that forks counts its buffers once for
each pin. The table gives pins and buffers of each class.

==========================  =====  =======  ===========  ===========  ===========
Class                       Pins   Buffers  Margin       Skew         Short path
==========================  =====  =======  ===========  ===========  ===========
Functional D, from ports    180    662      4 / 8        123 / 350    53 / 304
Functional D, APB           28     132      0            0            28 / 132
Functional D, Gram engine   90     90       90 / 90      0            0
Functional D, lanes         536    641      536 / 641    0            0
Functional D, preparation   138    189      136 / 187    2 / 2        0
Functional D, selection     23     23       23 / 23      0            0
Logic inputs                171    508      95 / 170     31 / 97      45 / 241
Memory inputs               588    992      60 / 65      506 / 897    22 / 30
Output ports                33     170      0            1 / 2        32 / 168
Scan inputs                 803    1,634    559 / 650    133 / 314    111 / 670
==========================  =====  =======  ===========  ===========  ===========

Four causes stand out.

- The memories were clocked about 30 ps after the flops that drive their
  write data and address, and they hold their inputs 50 ps after the clock.
  That skew padded 506 memory pins with 897 buffers.
- The repair pads more than the ends that miss its margin. In the ECO stage
  of release 1.0 it found 3 ends below its 8 ps margin (worst +1.8 ps) and
  inserted 671 buffers. The stage logs show the same at every stage: 893
  ends and 2,284 buffers in the tree stage, 271 ends and 1,589 buffers on
  global routes.
- Only BUFx2 and BUFx4 were allowed, since the flow's cell list barred every
  ``*xp*`` cell and with them the kit's delay cells HB1xp67 to HB4xp67. A
  path short by 100 ps (the APB paths under ``pclk``'s 100 ps uncertainty,
  the APB read data ports) took a chain of five to eight buffers.
- The margin of 10 ps above the uncertainty in the tree and global-route
  stages padded 1,400 ends that met hold without it.

Run F6 had 606 more hold buffers than run F5. Run F5 was built again from
its commit (``13f5edf``) to find the cause. Its routed design met the ECO
stage's 5 ps guard at FF (+7.1 ps), so that stage wrote it unchanged. In
run F6 the routed design read +1.8 ps, and the ECO stage's repair, asked to
mend three ends, inserted 671 buffers.

======================  ==========  ==========
Stage                   F5 rebuilt  F6
======================  ==========  ==========
Tree stage, hold        2,297       2,284
Global routes, hold     1,641       1,589
ECO stage, hold         0           671
Hold before the ECO     +7.1 ps     +1.8 ps
======================  ==========  ==========

3 Repair Buffers of Release 1.0
===============================

Of the 3,866 repair buffers, timing-driven global placement kept about
3,700 from its own repair, which it sizes on rough placements at 30% and
18% density overflow and does not report by kind. Repair on the final
placement reports its work (run A2, whose placer kept none): 456 nets over
their slew limit and 23 over their capacitance limit took 1,000 buffers, and
setup repair added 1,107 and removed 206. No net broke a fanout limit,
since the kit sets none. In release 1.0 the later stages' setup repair
inserted 1,047 and removed 1,580, and 174 buffers stood behind tie cells.

4 Trials
========

The table gives each trial, what it changed against the one before, and
what it reached. Setup is at SS and hold at FF, from the flow's own
extraction after the ECO stage. Logic power comes from the sign-off
command's power check alone (``--only power``) on the trial's layout.

=====  ==========================================  ======  =====  ======  =====  =====  ======
Run    Change                                      Cells   Hold   Repair  Setup  Hold   Logic
                                                           bufs   bufs    ps     ps     mW
=====  ==========================================  ======  =====  ======  =====  =====  ======
V1     Release 1.0                                 57,958  4,545  3,835   +22.3  +10.6  14.84
A1     Delay cells allowed, memories 80 ps early,  57,812  4,285  3,814   +20.2  +13.1  14.74
       hold margins 0, 12, 12, power recovery
A2     A1, placer keeps none of its repair         56,332  3,625  1,955   +22.8  +12.8  n/a
A3     A1, hold repair pads missed ends only       55,273  1,545  3,947   +29.3  +12.0  n/a
A4     A2 and A3 together                          54,160  1,453  2,659   +19.9  +12.1  14.69
A5     A4, setup repair after the wire-length      54,173  1,307  2,226   +23.2  +12.2  14.84
       pass, scan order by arrival, 48 spare
       groups, smaller gate delay buffers first
A6     A5, registers priced by their clock pins    n/a     n/a    n/a     n/a    n/a    n/a
       in placement (stopped in the tree stage)
A7     A5, RTL power changes, gate moves up to     55,081  1,468  2,947   +20.9  +12.0  14.52
       three levels
A8     A7 with release 1.0's scan order            55,189  1,892  n/a     +22.6  +12.1  n/a
A9     A7 with moves up to two levels, no memory   55,064  1,503  2,888   +15.7  +12.1  14.50
       on the top two levels, root trim
A10    A9, setup repair behind the tree a few      54,283  1,507  2,009   +28.8  +12.0  n/a
       cells at a time
A11    A10 with release 1.0's pins, from a clean   n/a     n/a    n/a     -47.8  n/a    n/a
       checkout (stopped before routing)
A12    F8's flow, late clock gates sized up        54,528  1,190  2,086   +18.3  +12.1  n/a
=====  ==========================================  ======  =====  ======  =====  =====  ======

The cells of A1 to A4 do not count spare cells, which came in A5. Repair
buffers are those named by setup and design repair. A2 and A3 count the
setup repair's alone, since their layouts were not kept.

A1 moved every memory pin out of the skew class: one memory pin kept a
buffer. The delay cells cut the short-path chains to two or three cells.
The power recovery at global route was a no-op: the repair reported that
it saved no area and took itself back, and a test on the A4 database gave
the same. It was dropped from the flow.

A2 left the placer's repair out. The placement then needed 1,000 repair
buffers for slew and capacitance and 1,107 for setup, and its wire-length
pass after setup repair took 50 ps of setup back, which the tree stage's
repair then bought with 1,178 more buffers.

A3 passed ``-hold_missed_only`` to hold repair, so that it pads the ends
under the margin and no others. The global-route stage then padded 807 ends
with 788 buffers, against 2,179 for 463 ends in A1.

A5 ran the wire-length pass before setup repair (setup at placement +27.4
ps against -29.1 in A4, and 340 setup buffers in the tree stage against
1,178). The scan chains were ordered by clock arrival at FF, latest leaf
first and latest flop first within a leaf, so that each hop's capture
clock comes no later than its launch clock: scan pins in the skew class fell
from 121 to 17. Each of the 48 spare groups holds 11 cells.

A6 gave the placement a price on registers' clock pins. Its placement
repair then inserted no setup buffers, and the tree stage needed 2,443 with
-75 ps of setup at its start, so it was stopped there.

5 Hold Buffers of Run A5
========================

The table gives the hold buffers of run A5 by class, in the form of
section 2.

==========================  =====  =======  ===========  ===========  ===========
Class                       Pins   Buffers  Margin       Skew         Short path
==========================  =====  =======  ===========  ===========  ===========
Functional D, from ports    171    334      6 / 6        117 / 201    48 / 127
Functional D, APB           42     88       0            0            42 / 88
Functional D, control       2      2        2 / 2        0            0
Functional D, Gram engine   27     27       27 / 27      0            0
Functional D, lanes         197    201      192 / 194    5 / 7        0
Functional D, preparation   184    186      118 / 119    66 / 67      0
Logic inputs                65     73       21 / 22      15 / 21      29 / 30
Memory inputs               1      1        1 / 1        0            0
Output ports                35     35       0            0            35 / 35
Scan inputs                 368    534      241 / 241    17 / 17      110 / 276
==========================  =====  =======  ===========  ===========  ===========

The ports' short paths and skew come from the port budgets: an input is
given a minimum delay of 0 against the registers' mean clock arrival, and
the registers behind it arrive up to 25 ps later. The APB paths are short
against ``pclk``'s 100 ps hold uncertainty, which the limits set. The margin
class is the 12 ps that the routed stages aim for, derived in the
specification, section 9.7.

6 Whole Sign-off of Run A5 (Run F7)
===================================

The whole sign-off ran on the layout of run A5 (``make signoff``). It ended
SIGNOFF FAIL on three checks, and the clock report and the target check
failed among the own checks.

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL psu (not signed off): 27 passed; failed: goals, faults, record
   clk    slow    11092    257.5    233.7    294.3    60.7    214      17.1    55.6  FAIL

- ``logic_power_mw`` read 14.84 mW, no better than release 1.0. Against run
  A4 the registers' switching rose by 0.06 mW and the repair buffers' by
  0.06 mW: the scan order by arrival lengthened the wires from 403 to 428 mm,
  and each flop's output drives its scan hop in functional mode too.
- The register skew of ``clk`` read 60.7 ps at SS against the 60 ps target,
  so the clean copy of the ``late_register`` fault failed before the fault
  was planted. The tree stage left the gates of pair preparation 40 ps late:
  the tree builder had put their branch 40 to 64 ps after the mean, and
  moves one or two levels up recovered about 20 ps.
- The record check failed on the new figures, which are recorded with
  ``--record`` on the release build.

Setup (+29.9 ps at SS), hold (+8.9 ps at FF, above the +6 ps goal), the
placed cells (54,173) and every other check passed, equivalence with the
RTL and the synthesized netlist included with the spare cells in place.

7 Clock Insertion of Runs A7 and A8
===================================

A7 took the three RTL changes of the specification, section 11.3, and let
late gates move up to three levels. The register skew fell to 49.8 ps at
SS, but the mean insertion moved off release 1.0's: ``clk`` by +15.6 ps at
SS and +15.1 ps at FF, ``pclk`` by -13.8 ps and -8.7 ps. The chip balances
its tree to these means, so the layout was no drop-in. The setup repair
of the tree stage also inserted 1,258 buffers against 340 in A5.

A clock path of a lane register, read at SS on A8 against release 1.0,
shows where ``clk`` lost time. The clock pin's net carried a second load,
the twin of the root that feeds a memory, and the root's own net 11 loads
(46.5 fF) against 7 (37.6 fF), four of them memory twins. The memory lead
of 80 ps had hung the memories on the top two levels of the tree.

.. code-block:: text

   release 1.0   1    8.3   34.5   12.3   12.3 ^ clk (in)
                 7   37.6   41.7   38.9   51.2 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   run A8        2   10.5   42.1   14.8   14.8 ^ clk (in)
                11   46.5   48.0   39.5   54.3 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)

The tree stage now takes no twin of the root or of the level below it for
a memory, and gives a clock whose mean insertion at SS comes more than 5 ps
before release 1.0's a buffer in front of its root (``pclk`` in these
runs). A clock that comes late is reported, since the stage cannot take
delay out.

8 Runs A9 and A10
=================

A9 kept the memories off the top two levels of the tree and trimmed early
clocks at their root. The mean insertion came back to release 1.0's: 253.4
and 153.7 ps for ``clk`` at SS and FF, 114.6 and 66.6 ps for ``pclk``, with
the register skew of ``clk`` at 51.6 ps at SS. The memories then came 16 to
85 ps ahead of the registers instead of 80, and hold repair padded their
inputs where the lead fell short. A copy of A9 with three levels of gate
moves gave the same layout byte for byte, so the moves were left at two.

A9 still placed 55,064 cells. Its tree stage began setup repair at -34.8
ps and the buffering pass inserted 1,255 buffers and removed 611 to reach
-10.7 ps, after which sizing 69 cells closed the rest to +15.9 ps:

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.833 |     -897.2 |     62 | ...
       3b |     611 |       0 |     1255 |      0 |     0 |    +0.0% |  -10.747 |     -348.8 |     53 | ...
      16c |     611 |      69 |     1255 |      0 |     0 |    +0.0% |   15.946 |       -1.0 |      3 | ...

A10 has setup repair behind the tree and on global routes change a few
cells at a time. The tree stage then inserted no setup buffer and reached
+25.5 ps, and the layout placed 54,283 cells with a register skew of 56.4
ps at SS and 43.7 ps at FF, mean insertions of 250.3 and 150.7 ps for
``clk`` and 114.9 and 66.7 ps for ``pclk``, setup +28.8 ps and hold +12.0
ps on the flow's extraction.

A10's netlist, with the RTL changes, had moved 236 of the 312 pins, since
the pin placer orders pins by the logic behind them. The floorplan now
places every pin from a file generated from release 1.0's routed DEF, and a
floorplan built with it has all 312 pins equal to 1.0's. A11 built that from
a clean checkout. Its tree stage began setup repair at -75.1 ps, the
few-cell pass stopped at -55.6 ps, and the routing stage refused global
routes at -47.8 ps. Setup repair behind the tree and on global routes now
changes a few cells first and runs the buffering pass only where a miss is
left. Run F8 is that flow from a clean checkout.

9 Run A12
=========

Run F8 missed the register skew target (65.8 ps at SS, runs/f8_release_candidate.rst):
late gates of pair preparation, ICGx1 cells each driving the BUFx16f at the
head of its branch, stayed some 45 ps after the mean. A12 ran F8's flow with
one change: a late gate that no net brings within the gate tolerance tries
ICGx2 and ICGx3 and keeps the size nearest the mean. 44 gates were sized up.

====================================  ==================  ==================
Figure                                A12                 F8
====================================  ==================  ==================
Register skew of ``clk``, SS / FF     44.0 / 40.8 ps      65.8 / 54.4 ps
Mean insertion ``clk``, SS / FF       251.8 / 147.8 ps    245.2 / 144.3 ps
Mean insertion ``pclk``, SS / FF      107.3 / 62.5 ps     107.7 / 62.8 ps
Setup at SS, flow                     +18.3 ps            +11.5 ps
Hold at FF, flow                      +12.1 ps            +12.1 ps
Placed cells                          54,528              54,109
====================================  ==================  ==================

The skew is back under the target, but the tree stage's setup repair now
left a miss after its few-cell pass, and the buffering pass inserted 1,054
buffers and removed 490, so the layout placed 28 cells over the 54,500
target. A12 had no sign-off run. Its final netlist holds ICGx2 and ICGx3
cells, which the gate-level runs of the sign-off have not yet simulated.

10 Runs A13 and A14
===================

A12's tree stage left -59.5 ps after its few-cell setup pass, like F8's
(-55.6 ps), and the block-wide pass that followed could buffer. In F8 that
pass took its buffering step back and closed the miss by sizing alone; in
A12 the step gained 15 ps at first and stood, and sizing then closed the
rest anyway. Both trials ran A12's flow from its placement with a sizing
pass between the two: A13 gave it ``-skip_buffering``, A14 named its moves
(``-sequence size,vt_swap``). The tool's buffering step still ran under
``-skip_buffering`` and kept 932 buffers (``tools/README.rst``, section 6),
so A14's form is the flow's.

====================================  ==================  ==================  ==================
Figure                                A14                 A13                 A12
====================================  ==================  ==================  ==================
Setup buffers behind the tree,        0 / 0               932 / 540           1,054 / 490
inserted / removed
Second pass behind the tree, end      +16.7 ps            +16.6 ps            +16.6 ps
Register skew of ``clk``, SS / FF     47.9 / 38.0 ps      50.8 / 37.4 ps      44.0 / 40.8 ps
Mean insertion ``clk``, SS / FF       253.5 / 149.5 ps    253.9 / 149.5 ps    251.8 / 147.8 ps
Mean insertion ``pclk``, SS / FF      107.6 / 62.6 ps     107.2 / 62.4 ps     107.3 / 62.5 ps
Setup at SS, flow                     +14.5 ps            +19.1 ps            +18.3 ps
Hold at FF, flow                      +12.0 ps            +12.1 ps            +12.1 ps
Hold buffers inserted                 1,255               1,228               n/a
Placed cells                          53,992              54,391              54,528
====================================  ==================  ==================  ==================

A14's tree stage closed setup with 11,323 cells resized (1,352 up, 632
down, 9,339 to another threshold) and no buffer:

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.499 |    -1283.9 |     76 | ...
       1s |       0 |    7068 |        0 |      0 |     0 |    +0.1% |  -42.204 |     -881.9 |     78 | ...
       3f |       0 |   11257 |        0 |      0 |     0 |    +0.1% |  -18.792 |     -328.9 |     57 | ...
       5c |       0 |   11323 |        0 |      0 |     0 |    +0.1% |   16.687 |        0.0 |      0 | ...

The worst path that the few-cell pass left, in all three, runs from the
diagonal registers of the first pair-preparation form to their diagonal
sum. A14 had no sign-off
run of its own; run F9 is its flow from a clean checkout.

11 Run A15
==========

A15 rebuilt run F9's flow from its placement after the tree stage's three
loops that try each choice in turn (a delay buffer before a pin, a larger
clock gate, a delay buffer before a root) were made one procedure. Its
tree-stage, final and ECO DEFs are byte-identical to those of run F9, and
the clock report, the scan shift simulation and the target check passed on
it. A15 decided only that the change keeps the layout; it had no sign-off
run.
