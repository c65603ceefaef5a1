==================================================
Runs T1 to T3: Release 3.0 in the Column Slot
==================================================

1 Plan
======

Release 3.0 lays release 1.2's function out at 900 MHz in the upright
outline of the column slot (Jonesboro-PSU Specification, section 12). The
floorplan of that section keeps release 1.1's macro row and channels, turned
to face a data flow that runs from north to south: the six 256x128 macros
in one row across the north under a 6.48 um strip for the sounding
register, the Gram engine under the banks, preparation's region between the
cross store's channel mouth and the own store on the east edge, select
south of it and the queue store in the south-east corner by the pair ports.
The stages are release 1.1's with the derivative's settings
(``flow/tall.tcl``). Run T1 judged the floorplan at placement and global
route before detailed routing went on.

Before placement the routing demand was estimated from the buses of the data
flow (specification, section 12.9): less horizontal wire than release 1.1
and about the same vertical, with no layer near its limit.

2 Run T1
========

Run T1 ran ``make synth-tall layout-tall`` in four threads. All stages
together took about six minutes. The table gives the flow's own worst and
total setup slack at SS and the worst hold slack at FF at each stage,
beside release 1.1's (run F9).

=====================  ================  ================
Stage                  T1                F9
=====================  ================  ================
Placement              +31.0 / 0         +24.4 / 0
Clock tree             +23.3 / 0, +0.6   n/a
Global route, before   +3.1 / 0          -8.4 / -30.7
Global route, after    +14.8 / 0, +12.0  +4.3 / 0
Final                  +18.9 / 0         n/a
ECO stage              +18.9 / 0, +12.1  +14.5 / 0, +12.0
=====================  ================  ================

The first routes were 3,181 tracks short on 1,548 gcell edges (release
1.1: 2,799 on 1,908), and global routing ended with no overflow. Its usage
by layer is given below beside release 1.1's first global route.

=======  ============  ========
Layer    Release 1.1   T1
=======  ============  ========
M2       6.07%         5.67%
M3       13.52%        13.35%
M4       14.30%        14.24%
M5       10.79%        10.25%
M6       11.90%        11.38%
M7       7.16%         6.80%
=======  ============  ========

The congestion map shows the logic in one cluster under the macro row and
west of the own store, from the channel mouths down to about y = 85 um, and
no spot in it near the limit. The southern third of the core holds only the
queue logic and the ports' registers, because the die is the block's fixed
area turned upright and the logic needs only two thirds of it. The router
finished with no rule violation, wiring fault or antenna violation.

The sign-off command then ran on run T1's build with a trial configuration
of the derivative that had no faults and no record row. Every check passed
except the record, which had no row yet, and the clock check:

.. code-block:: text

   setup/func/SS   +33.8 ps  u_search.u_select.col_phase[11] to u_search.g_lane[1].u_lane.cross_re[17]
   hold/func/FF    +10.4 ps
   slew/func/TT    65.88 ps (at most 60), u_search.u_prep.g_form[1].u_form.diagonal[3][8]/CLK; 40 of 11203 pins over
   ir drop/VDD     1.11 % (at most 3)
   figures: power_mw=60.662 placed_cells=53909 wire_length_um=405299 logic_power_mw=14.221

The project's clock report on the same build failed too: the ``clk``
registers at SS spread from 275.4 to 336.1 ps, 60.7 ps against the 60 ps
target (55.6 ps at FF).

The 40 slow pins hang on one leaf buffer, ``clkbuf_leaf_0__012395_``, a
BUFx12f at (155.52, 102.87) um that drives 45 of preparation's registers
spread from x = 114.8 to 155.5 um. It stands exactly on the east edge of
preparation's region. The tree builder's buffers join no placement group,
and a region keeps every cell that is not a member out, so legalisation
pushed the buffer out of the region to its nearest edge, 40 um from its far
loads. On the tree stage's database, 233 of the 890 ``clk`` tree buffers
drive only members of one region and were all placed outside it. The
repairs' buffers on nets inside a region are pushed out the same way.

3 Run T2
========

Run T2 adds one stage setting of the derivative, ``join_regions``: ahead of
each legalisation from placement on, every buffer, inverter or delay cell
whose loads are all members of one group joins that group, so that it stays
inside the region beside the logic it serves. The procedure
(``join_region_groups`` in the flow's setup) does nothing for releases 1.1,
1.2 and 2.0, which set nothing. Run T2 also takes the tree stage with no
insertion target, as the derivative's settings say, so the ``pclk`` root
gets no delay cell (run T1 had put a BUFx6f there).

Run T2 joined 341 buffers at the tree stage, and ``clk`` came out earlier
(287.5 ps at SS by the tree stage's estimate, against 303.7 ps), with
52.0 ps of register skew at SS and 48.5 ps at FF. The slow clock pins
stayed: 74.4 ps at SS behind the same leaf buffer. It had joined
preparation's group, but it still stood at the region's edge, at
(154.01, 102.87) um. The tree builder itself places its buffers outside a
fenced region, and all six leaf buffers of that gated branch stood in two
stacks at the region's north-east and south-east corners, up to 36 um from
the centres of their loads. Legalisation only moved them to the nearest
legal site inside.

4 Run T3
========

Run T3 also moves each tree buffer that joins a group to the centre of its
loads, and joins them right behind the tree builder as well as ahead of
each legalisation, so that the tree stage's balancing passes see the
buffers where they will stand. The table gives the flow's figures at each
stage.

=====================  ================  ================
Stage                  T3                T1
=====================  ================  ================
Placement              +31.1 / 0         +31.0 / 0
Clock tree             +22.5 / 0, +0.4   +23.3 / 0, +0.6
Global route, before   -9.3 / -14.5      +3.1 / 0
Global route, after    +15.6 / 0, +12.0  +14.8 / 0, +12.0
Final                  +26.2 / 0         +18.9 / 0
ECO stage              +26.2 / 0, +12.1  +18.9 / 0, +12.1
=====================  ================  ================

The stages joined 165 buffers at placement, 302 tree buffers behind the
tree builder and 52 more buffers in the later legalisations. The first
routes were 3,190 tracks short on 1,421 gcell edges, and global routing
ended with no overflow. Its usage was 5.93, 13.44, 14.55, 10.22, 11.65 and
6.31% on M2 to M7. The largest slew at a register clock pin fell from 75.4
to 47.3 ps, and the project's clock report passed: ``clk`` registers at SS
from 251.4 to 300.1 ps (48.7 ps), at FF 30.2 ps, the port registers within
16.1 ps of the mean. The whole run took 5.6 minutes in four threads.

The sign-off command then ran every check on run T3's build with
``signoff/psu_tall.toml``. Every check passed, the eleven planted faults
and the goals included, and only the record failed, because the
configuration had no recorded row yet (run F13 records it).

.. code-block:: text

   setup/func/SS   +37.7 ps  u_search.u_select.row_im[19] to u_search.g_lane[3].u_lane.cross_re[20]
   hold/func/FF    +7.7 ps   u_gram.row[17] to u_cross0.u_macro/wd_in[17]
   output_hold/FF  +22.6 ps  u_apb.irq to irq
   ir drop/VDD     1.11 % (at most 3), 7.75 mV at u_queue.u_macro
   figures: power_mw=60.505 placed_cells=53926 wire_length_um=408423 logic_power_mw=14.065
   SIGNOFF FAIL psu_tall (not signed off): 29 passed; failed: record

The table compares the three runs with release 1.1.

====================================  ===============  ===============  ===============
Figure                                T1               T3               F9
====================================  ===============  ===============  ===============
Setup at SS                           +33.8 ps         +37.7 ps         +22.7 ps
Hold at FF                            +10.4 ps         +7.7 ps          +9.4 ps
Largest clock slew at a register, TT  65.9 ps          33.4 ps          within 60 ps
``clk`` register skew, SS / FF        60.7 / 55.6 ps   48.7 / 30.2 ps   47.9 / 38.0 ps
Placed cells                          53,909           53,926           53,992
SLVT share                            not measured     7.6%             12.9%
Logic power on the workload, TT       14.22 mW         14.06 mW         14.39 mW
Clock tree power                      3.10 mW          2.97 mW          3.15 mW
Static IR drop                        1.11%            1.11%            1.69%
Wire length                           405 mm           408 mm           418 mm
====================================  ===============  ===============  ===============

Run T2 was not signed off, because its clock report already showed the
slow pins. The power breakdown (``scripts/power_breakdown.py`` on run T3's
power report) gives the logic power by group below.

====================  =========  ==========
Group                 Cells, T3  T3, mW
====================  =========  ==========
Clock tree            1,036      2.972
Registers             11,251     5.599
Hold buffers          1,199      0.013
Repair buffers        2,169      0.663
Other combinational   38,271     4.818
Logic                 53,926     14.065
====================  =========  ==========

5 Slack Histograms
==================

The histogram counts the endpoints of the routed blocks of runs T1 and T3
by their worst setup slack at SS on the flow's extraction
(``flow/path_classes.tcl``), in bins of 10 ps. No endpoint fails in either,
so the class tables are empty.

==============  ============  ============
Slack (ps)      T1            T3
==============  ============  ============
+10 to +20      1             0
+20 to +30      12            2
+30 to +40      22            30
+40 to +50      44            44
+50 and above   23,528        23,531
==============  ============  ============

The worst path starts at a register, as in every earlier release. Paths
launched by a memory keep at least +400.2 ps and paths from input ports
+279.4 ps on the flow's extraction.

6 Floorplans
============

One floorplan was laid out. It met every target once the added buffers
stayed in their regions (run T3), so no second floorplan was tried. Runs T1
to T3 share the floorplan, pins and grid, and differ only in the stage
settings above.

7 Not Run
=========

Run T2 was not signed off, and T1 was signed off with a trial configuration
that had no faults. The SLVT share of run T1, and run T2's usage by layer
and histogram, were not measured before the next run replaced their build.
No layout at another period or density was made.
