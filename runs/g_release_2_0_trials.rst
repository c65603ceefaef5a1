=================================================
Runs G1, C1, C2 and E5: Release 2.0 at 1.0 ns
=================================================

1 Plan From Run G0
==================

Run G0 timed release 1.1's routed block at 1.0 ns and found 300 failing
endpoints, worst -96.8 ps, all launched by registers: the Gram engine's four
complex multipliers (108 endpoints, the same in each bank), preparation to
selection (58), selection to the four lanes (73) and the lanes' and
preparation's own logic. The failing paths hold 16 to 37 cells, their wires
carry under 2% of the delay, and no memory read, port or crossing path
fails. The misses are deep logic on a block that was sized and given its
thresholds for 1111 ps, so the first lever is the flow's own setup repair
(sizing and threshold changes, buffering last) at the new period. At 1111 ps
the block used 12.9% SLVT against the 35% bar, which leaves room for it.

Run G1 therefore lays out release 1.2's function with release 1.1's flow and
settings unchanged, except that the core keeps 1.1's size whatever the cell
area (``flow/grade_1g.tcl``). It is judged at placement and global route.
Placement regions, register cloning for the lane fan-out, synthesis mapped
for delay and scheduled clock skew were held back for whatever classes the
repair leaves.

The synthesis was also tried at the higher effort. Its build rated 3.1%
worse by the synthesis estimate, so the default build stood and the netlist
was byte for byte the same (``tools/README.rst``). The 1.0 ns netlist
has 49,648 cells (48,883 at 1111 ps), with an estimate of -139.7 ps.

2 Run G1
========

Run G1 ran ``make layout-1g`` in four threads on the files that were then
committed as ``8443598``, and was rebuilt at that commit with the same
placed and final DEFs byte for byte. All stages together took about eight
minutes. The
table gives the flow's own worst and total setup slack at SS and the worst
hold slack at FF at each stage, with release 1.1's (run F9) at 1111 ps.

=====================  ================  ================
Stage                  G1, 1.0 ns        F9, 1111 ps
=====================  ================  ================
Placement              +23.2 / 0         +24.4 / 0
Clock tree             +9.9 / 0          n/a
Global route, before   -15.8 / -149.8    -8.4 / -30.7
Global route, after    -13.6 / -101.2    +4.3 / 0
Final                  +3.4 / 0          n/a
ECO stage              +3.4 / 0, +12.1   +14.5 / 0, +12.0
=====================  ================  ================

Global routing ended with no overflow (the first routes were 2,987 tracks
short on 2,109 gcell edges, release 1.1's 2,799 on 1,908). Its tightest
spot lies at (180.1, 58.1) um at the west edge of select's region, at 112%
of what detailed routing can fill, and 0.2% of the die is above 100%
(``runs/psu_1g_congestion.png``; ``runs/psu_1g_layout.png`` is the routed
layout). The global-route stage left 13.6 ps on the selection-to-lane class, which the
detailed route's better wires have always given back (20 to 45 ps in the
earlier releases), so detailed routing went on. The router finished with no
rule violation, wiring fault or antenna violation.

The sign-off command then ran every layout and timing check and the goals on
run G1's build (``signoff run signoff/psu_1g.toml --only
placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,structure``).
Every check passed. The goals check failed only because the run left out the
bench, so the bench's cycle figures were missing. The whole sign-off of
run F12 judged them.

.. code-block:: text

   setup/func/SS   +11.6 ps  u_search.u_select.col_phase[27] to u_search.g_lane[3].u_lane.cross_im[20]
   hold/func/FF    +9.4 ps   scan_in[7] to u_ctrl.core_in_reset/SI
   output_hold/FF  +17.1 ps  u_apb.ready to apb_ready
   figures: power_mw=64.906 setup_slack_ns=0.011633 hold_slack_ns=0.009394 logic_power_mw=16.306

The table compares run G1 with release 1.1.

====================================  ==============  ==============
Figure                                G1              F9
====================================  ==============  ==============
Clock                                 1.0 ns          1.111 ns
Setup at SS                           +11.6 ps        +22.7 ps
Hold at FF                            +9.4 ps         +9.4 ps
Placed cells                          55,513          53,992
SLVT share                            14.6%           12.9%
Logic power on the workload, TT       16.31 mW        14.39 mW
Logic energy per cycle                16.31 pJ        15.98 pJ
Clock tree power                      3.64 mW         3.15 mW
Total power, TT (estimate)            64.91 mW        60.81 mW
Static IR drop                        1.82%           1.69%
Wire length                           422 mm          418 mm
Register skew of ``clk``, SS / FF     42.5 / 31.0 ps  47.9 / 38.0 ps
Mean insertion ``clk``, SS / FF       265.2 / 155.8   253.5 / 149.5
Mean insertion ``pclk``, SS / FF      138.9 / 81.1    107.6 / 62.6
====================================  ==============  ==============

Insertions are in ps, from the project's clock report. The repair closed the
period with 1,521 more cells and 1.7 points more SLVT. The energy per cycle
rose by 2.0%, within the 6% that the grade may spend on speed.

The power breakdown (``scripts/power_breakdown.py`` on run G1's power
report) gives the logic's energy per cycle by group below, against release
1.1's at 900 MHz.

====================  =========  ==========  =========
Group                 Cells, G1  G1, pJ      F9, pJ
====================  =========  ==========  =========
Clock tree            1,117      3.65        3.50
Registers             11,251     6.39        6.32
Hold buffers          1,084      0.02        0.02
Repair buffers        3,255      0.60        0.57
Other combinational   38,806     5.65        5.58
Logic                 55,513     16.31       15.98
====================  =========  ==========  =========

Most of the rise is in the clock tree (1,117 cells against release 1.1's
1,042) and in the cells that the repair sized up for the shorter period. The memories take 48.60 mW of
the total at 1 GHz.

The classes of run G0 all closed in place. The worst path is still the
selection's column phase into a lane's cross product, at +11.6 ps, and the
slack histogram of run G1's routed block (``flow/path_classes.tcl`` at SS on
the flow's extraction, 1.0 ns constraints) is in section 3. Since no class
was left, none of the held-back levers was taken: each would have cost area,
power or hold for no miss.

3 Slack Histogram of Run G1
===========================

The histogram counts the endpoints of run G1's routed block by their worst
setup slack at SS on the flow's extraction, in bins of 10 ps.

==============  =========
Slack (ps)      Endpoints
==============  =========
0 to +10        17
+10 to +20      50
+20 to +30      41
+30 to +40      73
+40 to +50      83
+50 and above   23,343
==============  =========

The worst endpoint reads +1.1 ps here, with the slow corner loaded alone,
against +3.4 ps in the flow's report with both corners and +11.6 ps on the
sign-off's extraction. Run G0 had 300 endpoints below zero and 828 below
+50 ps on release 1.1's block at the same period. The worst paths launched
by a memory and by an input port keep +275.2 ps and +126.2 ps.

4 Run C1: An Edited Shared Flow File
====================================

Continuous integration builds release 1.1 through placement and compares
the placed DEF with the hash in the F9 record (``make check-place-1-1``).
Run C1 showed that check failing once. A checkout of ``8443598`` had the
1.1 placement density in ``flow/place.tcl`` raised from 0.60 to 0.62, as a
grade's setting written into the shared stage instead of the grade's
settings file would do, and ran ``make place check-place-1-1``:

.. code-block:: text

   FAIL  build/pnr/4_place.def has sha256 c78aa14b60908c84..., not 84e1cddb45653711... (runs/f9_release_1_1.rst)
   make: *** [Makefile:249: check-place-1-1] Error 1

The same commit without the edit rebuilt release 1.1 to the placed DEF of
that hash and the final DEF of run F9's hash (``make eco-start`` in a
separate build folder), which shows that the grade's changes to
``flow/setup.tcl`` and ``flow/floorplan.tcl`` leave release 1.1 byte for
byte.

5 Run C2: An Edited Tree Stage
==============================

Release 2.0 shares the tree stage (``flow/cts.tcl``) with release 1.1, so a
grade's setting written into that stage moves release 2.0's layout after
placement, where the placed DEF check of CI cannot see it. The grade's final
DEF is therefore checked against the hash of the F12 record
(``make check-final-2-0``, run by ``make signoff`` ahead of the grade's
sign-off). Run C2 showed that check failing. A second checkout of
``ef4282b``, whose build folder held the grade's netlist, the patched copy
and the stage databases through placement from a build of the same commit,
had the smallest buffer taken out of the tree's clock buffer list, as a
faster grade's choice of stronger tree buffers written into the shared stage
would do:

.. code-block:: text

   set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

``make layout-1g`` rebuilt the grade from the tree stage on (387 s at four
threads, beside another layout run), and ``make check-final-2-0`` then
failed. The placed DEF, built before the edited stage, still passed
``make check-place-2-0``:

.. code-block:: text

   FAIL  build/pnr_1g/7_eco.def has sha256 c57b5cd3e88ddfdaf6af0a64b8ec6779fb1d3e773ed1b298cdaa478ac8fd8928, not 57adadddc758d478aafeb1d25ee1c2146ffcdc622533ba1feeefec34eef12499 (runs/f12_release_2_0.rst)
   make: *** [Makefile:264: check-final-2-0] Error 1
   pass  build/pnr_1g/4_place.def equals the placed DEF of runs/f12_release_2_0.rst

The table compares the edited layout with the clean rebuild below, whose
figures are run F12's. Insertion and skew are from the project's clock
report of the final stage, and slack is from the flow's own report of the
ECO stage.

==============================  ==============  ==============
Figure                          C2              Clean rebuild
==============================  ==============  ==============
Mean insertion ``clk``, SS      281.6 ps        265.2 ps
Mean insertion ``pclk``, SS     148.4 ps        138.9 ps
Register skew of ``clk``, SS    50.0 ps         42.5 ps
Setup at SS, worst / total      -3.7 / -3.7 ps  +3.4 / 0 ps
Hold at FF                      +12.0 ps        +12.1 ps
==============================  ==============  ==============

The same commit without the edit, in a build folder emptied first, rebuilt
release 1.1 (``make eco views``, 446 s with synthesis and views), release
1.2's metal change (``make eco-1-2``, 103 s) and release 2.0
(``make layout-1g``, 368 s with synthesis). The flows of releases 1.1 and
2.0 ran side by side at four threads each. The ECO's start check passed on
release 1.1's final DEF, and every hash check passed:

.. code-block:: text

   pass  build/pnr/4_place.def equals the placed DEF of runs/f9_release_1_1.rst
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   pass  build/pnr_1g/4_place.def equals the placed DEF of runs/f12_release_2_0.rst
   pass  build/pnr_1g/7_eco.def equals the final DEF of runs/f12_release_2_0.rst

Release 1.1's final DEF kept run F9's hash, and the grade's clock report is
run F12's to the digit. The tree stage of both releases printed the
insertion lines of run F12:

.. code-block:: text

   release 1.1:
   Insertion of clk: 248.3 ps, now 261.8 behind a BUFx6f_ASAP7_75t_L in front of the root
   Insertion of pclk: 84.3 ps, now 108.1 behind a BUFx4_ASAP7_75t_L in front of the root
   release 2.0:
   Insertion of clk: 274.1 ps, 17.4 ps over release 1.0, left
   Insertion of pclk: 140.8 ps, 26.4 ps over release 1.0, left

The tree stage was also run alone on both releases' placements from this
build, with a settings file that sets ``insertion_targets`` to an empty
list. Neither tree got a delay cell in front of its root, and the stage
printed only each clock's mean:

.. code-block:: text

   release 1.1:
   Insertion of clk: 248.3 ps at the slow corner, no target
   Insertion of pclk: 84.3 ps at the slow corner, no target
   release 2.0:
   Insertion of clk: 274.1 ps at the slow corner, no target
   Insertion of pclk: 140.8 ps at the slow corner, no target

Release 1.1's tree thus lost its two root delay cells. Release 2.0's tree
stage DEF was the same byte for byte as with the default targets, because
both of the grade's clocks arrive later than release 1.0's figures and the
default targets leave a late clock as it is. The edited layout was not
signed off, and the empty list was run through the tree stage alone, since
no release sets it.

6 Run E5: Early Sign-off of the Grade
=====================================

``signoff run signoff/psu_1g.toml --early build/pnr_1g/4_place.def`` on run
G1's placement read both modes from the grade's own files
(``constraints/psu_1g_func.sdc`` and ``constraints/psu_1g_shift.sdc``) and
timed ``clk`` at 1.0 ns in the functional mode, with the shift mode at its
10 ns scan period as before:

.. code-block:: text

   target/clk   1 ns (at most 1), the shortest period of any mode, against the design's target_ns
   target/pclk  5 ns (at most 5), the shortest period of any mode, against the design's target_ns
   SIGNOFF PARTIAL psu_1g (not signed off): 5 passed

The goals of ``psu_1g`` resolve to the bench's cycle bounds, the die area,
logic power at most 17.0 mW and hold slack at least +6 ps. No 13.6 mW bound
and no placed-cell bound is among them.

7 Not Run
=========

Run G1's block was not timed against the sign-off's extraction before the
whole run, the held-back levers were not tried, and no layout at a shorter
period than 1.0 ns was made to find the grade's own limit.
