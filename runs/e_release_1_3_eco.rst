============================================================
Runs E5 to E8: Release 1.3 Metal ECO on Release 1.2's Spares
============================================================

1 Starting Point
================

Release 1.3 lets preparation's cross read wait in a cycle in which the
Gram engine writes the macro of its slot (Jonesboro-PSU Precoder Selection
Unit: Specification, section 14), and reads ``ID`` ``0x50535503``. The
change is the patch ``eco/rtl_1_3.patch``, and ``eco/spare_map_1_3.txt``
maps it onto the spare cells that release 1.2 left free (504 of 528). Every
run below starts from release 1.2's final DEF as make rebuilds it, whose
hash equals the one that the F11 record gives. The stages are release
1.2's (``make eco-1-3``): the map is connected in the layout tool, every
other net is held as special wiring with blockages wherever release 1.1's
abstract is open, the changed nets alone are routed on M2 to M5, and their
wiring is spliced into the connected DEF and checked.

2 The New Paths in the Layout
=============================

The read that waits needs three signals of release 1.2's layout: the
engine's write enables of the two cross macros, preparation's slot bit,
which selects the macro, and preparation's read term, which drives the
row count and the tag valid. The table gives where they stand in release
1.2's layout and the spare groups nearest each, with the free cells of each
group.

==================================  ================  ===========================
Object                              Place (um)        Nearest groups (free cells)
==================================  ================  ===========================
``u_cross0`` write enable,          132.5, 109.9      35 at 31 um (10),
``_054003_``                                          45 at 32 um (10)
``u_cross1`` write enable,          132.0, 109.6      35 at 32 um (10),
``load_slew10355``                                    45 at 33 um (10)
Inverted enable 0,                  131.9, 81.5       22 at 13 um (10),
``load_slew10354``                                    23 at 15 um (10)
Inverted enable 1, ``_054016_``     153.7, 48.6       06 at 6 um (10), 07 at 10 (4)
Slot bit 0, ``slot[0]``             165.9, 50.2       07 at 3 um (4), 08 at 16 (3)
Read term, ``_054004_``             156.4, 48.9       07 at 7 um (4), 06 at 8 (10)
``cross_count[0]`` to ``[2]``       152.0 to 154.3,   06 at 5 to 7 um (10)
                                    50.2 to 51.0
``cross_tag_valid``                 156.4, 51.8       07 at 8 um (4), 06 at 9 (10)
``cross_tag_row[0]``, ``[1]``       155.2, 51.6       06 at 8 um (10)
==================================  ================  ===========================

The write enables at the macro pins, and the buffered slot bit that the
macros' enables take, are routed on M6 and M7. A new pin on such a net
would reroute it whole and change masks above V4, so the change reads the
enables' inverted forms ahead of their buffers and the slot register's own
output, all wired on M5 and below. Three of the four sources lie beside
preparation's count, so the OAI22 that forms the engine's write of the
slot's macro sits in group 06 with the read term's cells, and the inverted
enable 0 (``net10354``) is carried 53 um further from the macros' side.
The slot bit's inverter sits in group 07 beside the slot register.

The table lists each net that the change touched, with the cell that
drives it, its wire after the change and the worst setup and hold slack
through it in the flow's timing (``build/eco13/reports/psu_1_3_new_nets.rpt``,
extraction of the routed layout, ps).

=======================  ==============================  =====  ======  ======  =====  =====
Net                      Driver                          Wire   Setup   Setup   Hold   Hold
                                                         (um)   SS      FF      SS     FF
=======================  ==============================  =====  ======  ======  =====  =====
``eco_slot_odd``         ``spare_07_inv_1``              15.0   593.5   845.0   225.6  91.6
``eco_cross_held``       ``spare_06_oai22_1``            0.8    422.0   750.8   188.6  78.9
``eco_cross_step_n``     ``spare_06_inv_1``              2.1    606.0   851.4   185.8  84.6
``eco_cross_read``       ``spare_06_nor2_1``             10.7   422.0   750.8   185.8  78.9
``_000047_``             ``slot[0]`` (QN)                22.7   138.7   636.1   119.5  52.1
``net10354``             ``load_slew10354``              90.1   353.6   708.1   326.3  118.4
``_013112_``             ``_054016_``                    6.0    314.1   684.6   207.6  86.1
``_013100_``             ``_054004_``                    10.5   552.7   801.3   185.8  83.9
``net12020``             ``hold12020``                   0.2    822.5   976.1   174.1  27.7
``eco_id_read_n``        ``spare_08_nand2_2``            1.1    4024.8  4496.3  162.5  30.2
=======================  ==============================  =====  ======  ======  =====  =====

The new read reaches the count's and the tag valid's input gates
(``_077069_`` and ``_079037_``) with 422 ps of setup to spare at SS and 79
ps of hold at FF. The ID's bit 0 register takes its release 1.1 net again
(``net12020``, 57.4 um before, 0.2 um now), and the two cells of group 08
that masked the bit return to their tie net, which takes out the nets
``eco_rdata0`` and ``eco_rdata0_n`` (56.5 um). The tie nets of groups 06,
07 and 08 lose or gain inputs and have no timing.

3 Runs
======

3.1 Run E5: the enables at the macro pins
-----------------------------------------

The first map read the write enables at the macro pins with an AOI22 in
group 35, next to their drivers. The hold step refused it before routing:

.. code-block:: text

   FAIL def_eco: changed net _013099_ has wiring on M6, M7, V5, V6 in the start

The map then took the inverted enables and the slot register's output, as
section 2 gives.

3.2 Run E6: the region groups
-----------------------------

The connect step of a second change reads release 1.2's database, which
the finish step of release 1.2 wrote from its DEF, and the layout tool
lists a region's members in an order of its own there. The splice then
refused the layout as different from its start outside its nets, though
only the order of ``prep_region``'s 13,136 and ``select_region``'s 5,308
members differed. The splice now compares the groups as member sets and
keeps the start's text, so the result's groups are release 1.2's byte for
byte; a group with one member taken out still fails it.

3.3 Run E7: the first route
---------------------------

The connect step changed 13 nets and took out 2, using four spare cells
in groups 06 and 07 and returning two of group 08. The router laid 171 um
(M2 3 um, M3 5 um, M4 80 um, M5 80 um) with no violation left, and the
layout tool's rule, wiring and antenna checks found nothing. The flow's
timing read +14.4 ps setup at SS and +12.2 ps hold at FF, as for release
1.2. Release 1.2's final DEF, rebuilt through the same stages, kept the
hash of run F11.

A whole sign-off run on E7 (with the bench's ``ID`` expectation alone as
its bench patch) passed 28 checks, the frozen base among them (17 of 17:
ports, placement, base layers, pins, outline and the clock tree are
release 1.2's, and every mask from V5 up), the equivalence with the
synthesized netlist of the patched RTL and the RTL check. It failed the
logic power goal on release 1.1's recovery target (14.392 mW against 13.6
mW), two planted faults whose lines the configuration named wrongly, and
the record, which had no row yet:

.. code-block:: text

   FAIL  goals        7 of 8 items passed
         fail logic_power_mw: 14.392 (at most 13.6)
   FAIL  faults       9 of 11 items passed

Setup was +22.6 ps at SS and hold +9.4 ps at FF, as in run F11; logic
power rose by 0.0002 mW over release 1.2's 14.392 mW.

3.4 Run E8: the bench and the faults
------------------------------------

Run E8 ran the function groups and the planted faults again with the
release's bench patch (the meetings run and the new ``ID`` expectation)
and the two faults' lines mended (``--only
lock,design,bench,coverage,mutants,faults``). All six passed, the twelve
faults among them: each of the eight own checks, the bench's ``ID`` reads
and the fix left out, which the engine's assertion names in the many-error
run. ``make bench-1-3`` passed its 20 runs, and both port-trace comparisons
found every port equal in every cycle (16 runs against the reference copy,
740,958 cycles; many_errors and its two gap runs against release 4.0,
43,698 cycles). Their planted faults were caught in cycle 7344
(``res_valid``) and cycle 12,000 (``res_data``).

3.5 Masks and models
--------------------

``make eco-masks-1-3`` compared E7's GDS with release 1.2's layer by
layer. M1 to M5 and V1 to V4 changed, and V5, every layer above it, the
cells and the pins are release 1.2's.

=======  ===========  =============
Layer    Added um2    Removed um2
=======  ===========  =============
M1       0.152        0.139
M2       0.631        3.922
M3       1.574        4.365
M4       30.659       17.703
M5       30.962       37.405
V1       0.124        0.114
V2       0.207        0.171
V3       0.359        0.124
V4       0.627        0.276
=======  ===========  =============

Run V3 wrote release 1.3's views from E7 and compared them with the block
on E7's sign-off extraction (``make compare-views-1-3``): the needs lie
within 3.5 ps of the sign-off's extraction, the late arcs within 7.7 ps at
SS and 3.0 ps at FF, and the early arcs up to 8.1 ps optimistic at SS and
2.9 ps at FF, as release 1.2's (run V2). The chip's 9 ps of hold margin on
the block's outputs holds for release 1.3. The abstract handed on is
release 1.1's byte for byte.

4 Not Checked Here
==================

The project's own equivalence job was not run on E7's layout (run F15
later ran it on the same layout); the sign-off's equivalence check (the
layout's netlist against the patched RTL synthesized by release 1.1's
script) and its RTL check, which rests 700 of 34,821 compare points on
random cycles, were run. The whole sign-off of
release 1.3 is run F15 (Run F15: Release 1.3, Clean Checkout and Release
Run).
