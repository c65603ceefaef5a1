======================================
Run G0: Release 1.1 Timed at 1.0 ns
======================================

1 Run
=====

Release 1.1's routed block was timed against the functional constraints of
the 1 GHz grade before any setting of the grade is chosen. The database is
``build/pnr/7_eco.odb`` at commit ``bc3c5f2``, whose DEF carries the hash of
run F9. The parasitics are ``build/pnr/7_eco.spef``, the flow's own
extraction for the slow corner, not the sign-off's. The constraints are
``constraints/psu_1g_func.sdc`` with the budgets and common files that it
sources, as committed at ``2b4a4b0`` and identified by the hashes below. Only the slow corner (SS, 0.63 V, 100 C) was loaded, and the
constraints were read behind the tree with propagated clocks, so that the
port budgets count from the mean register arrival. Nothing was repaired.

.. code-block:: text

   sha256 psu_1g_func.sdc     a9c16c7a0ec51e54...
   sha256 psu_1g_budgets.sdc  897eba1725649020...
   sha256 psu_1g_common.sdc   d7c272a944cf38aa...

``flow/path_classes.tcl`` ran in the layout tool at four threads with
``PNR_DIR=build/pnr`` and ``PATHS_OUT=build/measure_1g``, once with the
1.0 ns constraints and once with the 1111 ps ones (``constraints/psu_func.sdc``)
on the same database and extraction. ``scripts/path_classes.py`` then read the
two tables that each session wrote. The outputs of run G0 are listed below,
each also present for the 1111 ps constraints as ``7_eco_psu_func_*``.

=========================================================  ==================================================
File in ``build/measure_1g``                               Contents
=========================================================  ==================================================
``7_eco_psu_1g_func_failing.rpt``                          Worst path of each failing endpoint, full report
``7_eco_psu_1g_func_failing.tsv``                          One line per failing endpoint, with its classes
``7_eco_psu_1g_func_endpoints.tsv``                        Worst slack of each of the 23,605 endpoints
``7_eco_psu_1g_func_classes.txt``                          Histogram, class tables and the 20 worst paths
=========================================================  ==================================================

2 Figures
=========

The table compares the two constraint sets on the same block in run G0.

======================================  ==============  ==============
Figure                                  1111 ps         1000 ps
======================================  ==============  ==============
Worst setup slack                       +14.2 ps        -96.8 ps
Total negative slack                    0               -13,761 ps
Failing endpoints                       0               300
Endpoints below +50 ps                  108             828
Worst path launched by a memory         +264.8 ps       +153.8 ps
Worst path launched by an input port    +286.6 ps       +175.6 ps
======================================  ==============  ==============

Every ``clk`` path moved by exactly the 111 ps of the period, because the
setup uncertainty (30 ps), the derates and the absolute port budgets are the
same in both sets. The 300 endpoints that fail at 1.0 ns are exactly those
that had less than +111 ps at 1111 ps. All of them are in the ``clk`` group,
and no ``pclk``, crossing or reset bound fails. For comparison, the flow's
own report of this stage read +14.5 ps with the flow constraints and both
corners loaded, and the sign-off of run F9 read +22.7 ps on its own
extraction.

3 Slack Histogram
=================

The histogram counts every endpoint of run G0 at 1.0 ns by its worst setup
slack, in bins of 10 ps.

==============  =========
Slack (ps)      Endpoints
==============  =========
-100 to -90     14
-90 to -80      27
-80 to -70      41
-70 to -60      30
-60 to -50      26
-50 to -40      37
-40 to -30      19
-30 to -20      27
-20 to -10      33
-10 to 0        46
0 to +10        47
+10 to +20      65
+20 to +30      112
+30 to +40      115
+40 to +50      189
+50 and above   22,777
==============  =========

The misses spread evenly from 0 to -100 ps, so no small group of outliers
carries the total. Another 528 endpoints lie within 50 ps above zero, and a
repair that closes the misses must not push them over.

4 Failing Classes
=================

4.1 Units
---------

The table gives the failing endpoints of run G0 by start unit and end unit,
with the median logic depth, the largest fan-out on any path, the mean clock
skew (capture minus launch) and the wires' share of the path delay.

============================================  ====  ======  ========  =====  =======  ======  ======
Start unit to end unit                        Ends  Worst   TNS       Depth  Fan-out  Skew    Wire
============================================  ====  ======  ========  =====  =======  ======  ======
``u_gram`` to ``u_gram``                      108   -94.2   -5,331    22     42       -47.4   0.8%
``u_prep`` to ``u_select``                    58    -92.0   -2,955    31     44       -56.8   1.3%
``u_prep`` to ``u_prep``                      36    -71.3   -1,287    25.5   35       -47.0   1.0%
``u_select`` to lane 1                        22    -96.8   -1,142    28     19       -57.8   0.7%
``u_select`` to lane 0                        18    -89.8   -836      30     23       -50.7   0.7%
``u_select`` to lane 2                        17    -90.8   -832      29     37       -55.6   1.0%
``u_select`` to lane 3                        16    -92.4   -825      31     8        -52.6   0.5%
Lane 3 to lane 3                              18    -78.0   -228      27     19       -49.1   1.0%
Lane 0 to lane 0                              4     -75.4   -146      21     20       -56.2   0.7%
Lane 1 to lane 1                              3     -76.0   -179      33     4        -42.7   0.4%
============================================  ====  ======  ========  =====  =======  ======  ======

Slacks and skews are in ps. ``u_prep`` and ``u_select`` stand for
``u_search.u_prep`` and ``u_search.u_select``, and lane n for
``u_search.g_lane[n].u_lane``.

4.2 Start Kind, Depth and Fan-out
---------------------------------

Every failing path of run G0 starts at a register. The next table gives the
start kinds with the worst slack over all endpoints of each kind, passing
ones included.

==============  ====  ========  ===============
Start kind      Ends  TNS       Worst, all ends
==============  ====  ========  ===============
Memory          0     0         +153.8 ps
Register        300   -13,761   -96.8 ps
Input port      0     0         +175.6 ps
Clock gate      0     0         no path starts
==============  ====  ========  ===============

The logic depth counts the combinational cells between the launching and
capturing pins. It is given below with the largest fan-out of a net on the
same path.

===========  ====  ======  ======  ===========  ====  ======  ======
Depth        Ends  Worst   TNS     Fan-out      Ends  Worst   TNS
===========  ====  ======  ======  ===========  ====  ======  ======
16 to 20     43    -85.0   -1,597  up to 4      38    -96.8   -1,876
21 to 25     102   -94.2   -4,980  5 to 8       34    -92.4   -1,671
26 to 30     93    -89.8   -3,207  9 to 16      73    -93.2   -3,691
31 to 35     57    -93.2   -3,523  17 to 32     118   -94.2   -5,171
36 and 37    5     -96.8   -456    over 32      37    -91.8   -1,353
===========  ====  ======  ======  ===========  ====  ======  ======

Net delays make up 0.9% of the failing paths' delay (2,528 ps against
282,113 ps in cells), and no failing path has more than 2%. The worst paths
read as follows in the class report.

.. code-block:: text

   endpoint                                            slack  startpoint                               depth  fanout  wire   cell   skew
   u_search.g_lane[1].u_lane.cross_im[20]$_DFF_P_/D    -96.8  u_search.u_select.col_phase[9]$_DFF_P_      37       4   5.3  978.4  -59.6
   u_gram.g_multiplier[0].u_cmul.out_im[24]$_DFF_P_/D  -94.2  u_gram.operand_v_re[11]$_DFF_P_             22      23  13.0  985.2  -51.8
   u_search.g_lane[1].u_lane.cross_re[20]$_DFF_P_/D    -93.2  u_search.u_select.col_phase[11]$_DFF_P_     32      16   8.8  975.7  -55.8
   u_gram.g_multiplier[3].u_cmul.out_re[18]$_DFF_P_/D  -93.0  u_gram.operand_v_re[37]$_DFF_P_             23      25   5.0  989.5  -53.0
   u_search.g_lane[3].u_lane.cross_re[20]$_DFF_P_/D    -92.4  u_search.u_select.col_used[12]$_DFF_P_      33       8   5.7  979.7  -52.5
   u_search.u_select.row_im[74]$_DFF_P_/D              -92.0  u_search.u_prep.row_phase[1]$_DFF_P_        36      21  11.2  978.5  -55.2

5 What the Classes Point To
===========================

The misses are deep logic from registers, not memory reads, ports or long
wires. Memory reads keep +153.8 ps at 1.0 ns. The failing paths hold 16 to
37 cells (median 26), and their wires' own delay is under 2% on the flow's
extraction. The load of the wide nets appears as cell delay, which this
split does not separate. Every failing path also launches late and captures
early, by 36 to 65 ps (mean 51 ps). The launching clocks arrive at 258 to
292 ps and the capturing ones at 220 to 238 ps. These latencies are derated
late at launch and early at capture, so about 25 ps of the skew is the 5%
derate on some 250 ps of tree, and reconvergence gives back only the shared
trunk (8.6 ps on the worst path). Balancing the tree alone can therefore
recover part of a miss, but not the 97 ps of the worst.

The Gram class (108 endpoints, TNS -5.33 ns) is the complex multiply of each
bank in one cycle. 84 of its endpoints are the product registers of the four
multipliers, 19 to 22 in each bank, launched by that bank's operand registers
(``operand_u_*`` and ``operand_v_*``, fan-out 12 to 25) through 16 to 26
cells. The even spread over the four banks shows the multiplier's depth, not
the placement of one bank. The other 24 end in the normaliser's width mask
(16, from the step counter, worst -33.7 ps), the adder tree (7) and one row
register.

The search classes start at phase and selection registers that fan out.
``row_phase`` of preparation reaches select's row words on 47 endpoints
(fan-out up to 44, median depth 32), and ``col_phase``, ``col_used`` and
``candidate_b`` of select reach the cross term of each lane on 73 (TNS
-3.64 ns). These 73 are the fan-out from selection to the four lanes, and
they fail nearly equally in each lane (16 to 22 endpoints). Preparation's own
36 start mostly at ``code_phase`` and end in the quadratic forms' pair sums,
and the 25 inside lanes end in the determinant, its exponent, the squares and
the cross power.

In the floorplan (Jonesboro-PSU Specification, section 9.2) the four
sounding banks line the north edge of the western half, which carries the
Gram engine. Preparation has a region between ``u_own`` and the cross store,
select one of 1,200 um2 east of it, and the lanes are placed freely between
select and the result port. The Gram class sits in the Gram tree's four
banks, and the selection-to-lane class is the lane fan-out, which leaves
select's region for the unfenced lanes. Run P1 found that a lane fence beside
select cost -254 ps on this broadcast. Preparation to select crosses from one
region into the next, and the preparation and lane classes fail inside their
own logic.

6 Not Measured
==============

Run G0 timed setup alone. Hold was not checked at either corner, the fast
corner was not loaded, and the shift mode's constraints were not read. The
parasitics are the flow's extraction, and the sign-off's was not run. At
1111 ps the flow's extraction gave +14.2 ps in run G0 against the sign-off's
+22.7 ps in run F9, so the sign-off may read these figures some picoseconds
better. The block is release 1.1's as routed at 1111 ps, with
no repair for the new period.
