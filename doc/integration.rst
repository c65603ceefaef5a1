=====================================
Jonesboro-PSU Integration Notes
=====================================

1 Block
=======

``psu`` is one flat hard macro, and the chip holds four instances of it, one
per carrier. Each instance is closed at 900 MHz on ``clk`` and 200 MHz on
``pclk`` at the SS and FF corners with 5% OCV. The figures below come from
the routed block of release 1.1 (run F9, commit ``bba42fa``) and from the
hand-off views built from it, unless a section names another run. Release
1.1 is not signed off at its logic power target (14.39 mW against 13.6 mW),
which stays open; it keeps every other bar of release 1.0. Section 9 lists
what changes from release 1.0. Release 1.2 changes release 1.1 in metal
only, and section 10 gives what the chip must take again for it. Release
2.0 is a 1 GHz grade of release 1.2 laid out anew, and section 11 gives
what the chip takes anew for it. Release 3.0 is release 1.2's function in
an upright outline for a column slot, and section 12 describes it. Release
4.0 is release 1.2's function with seven SRAMs in the same footprint
(section 13). Section 14 gives an erratum of releases 1.0 to 3.0 with what
the scheduler can do to avoid it. The ports
and registers are described in the Jonesboro-PSU Interface.

1.1 Outline
-----------

The block's origin is the lower left corner of its die. The outline is listed
below.

===================  ==================================================
Item                 Value
===================  ==================================================
Die                  250.56 x 168.48 um (42,214.3 um2), origin (0, 0)
Core                 246.24 x 164.16 um, from (2.16, 2.16) to (248.40, 166.32)
Rows                 ``asap7sc7p5t`` sites of 0.054 x 0.27 um, 608 rows
Memories             8 macros inside the core
Routing              Signals on M2 to M7, supply on M8 and M9
===================  ==================================================

1.2 Placement grid
------------------

The block's track grids count from its origin exactly as a chip's do when
the chip uses the platform's track definitions (M5 from 0.012 um at a pitch
of 0.048 um, M7 from 0.016 um at 0.064 um, M4 from 0.012 um at 0.048 um,
M9 and M8 from 0.116 um at 0.08 um, rows of 0.27 um). An instance must be
placed with its origin on the grid below and in orientation R0, so that its
pins and M7 bands fall on the chip's tracks. A mirrored instance moves the
bands off the chip's band grid, because the bands are counted from the west
edge and the last band ends 2.768 um short of the east edge.

==========================================  ============  ============
Tracks that must line up                    x grid        y grid
==========================================  ============  ============
M7 bands, M5 pins, sites                    1.728 um      n/a
M4 pins, rows                               n/a           2.16 um
Every layer, M6, M8 and M9 included         8.64 um       8.64 um
==========================================  ============  ============

The 8.64 um grid is preferred. The coarser grid is enough for the bands and
the signal pins alone.

2 Pins
======

2.1 Pin sides
-------------

Every signal pin lies on the die edge, 0.084 um deep, and its interface sits
on the edge that faces its neighbour. The north edge has no pins. The pin
groups are summarized below. Pin order within a group is that of the pin
placer, not bit order, and section 2.3 lists every pin.

=======  =====  =====  ==============================================================
Edge     Layer  Pins   Contents, in order along the edge
=======  =====  =====  ==============================================================
West     M4     140    ``snd_user``, ``snd_ready``, ``snd_valid``, ``snd_antenna`` and
                       ``snd_data`` from y = 43.164 to 80.124 um
South    M5     120    ``scan_in`` (x = 4.2 to 5.6 um), ``scan_en`` (69.756),
                       ``scan_out``, ``scan_mode`` and ``rst_n`` (104.9 to 106.5), ``clk``
                       (151.932), then the APB group with ``pclk`` (164.700) and
                       ``presetn`` from x = 152.0 to 168.3 um, and the remaining
                       ``apb_wdata`` bits from 168.3 to 237.852 um
East     M4     52     ``req_*`` and ``res_*`` from y = 46.332 to 50.556 um, and the
                       reserved ``req_data[15:9]`` at y = 163.3 to 164.3 um
=======  =====  =====  ==============================================================

2.2 Supply
----------

``VDD`` and ``VSS`` are pins on M9 only, as straps 1.6 um wide over the
height of the core (y = 2.15 to 166.33 um). Each net has a strap every 8 um,
``VDD`` at x = 3.16 + 8 k um and ``VSS`` 4 um east of it. The IR-drop analysis
assumed the chip's bumps on a 40 um grid, ``VDD`` and ``VSS`` alternating,
each a 16 um pad over two straps of its net. The chip must feed each
instance at least at the bump centres listed below (block coordinates). The
static drop with them was 1.75% (12.27 mV) on the workload of the testbench,
an estimate because the memories' power comes from their typical views.

======  ==========================================================================
Net     Bump centres (um)
======  ==========================================================================
VDD     x = 23.16, 103.16, 183.16 at y = 24.24 and 104.24; x = 63.16, 143.16,
        223.16 at y = 64.24 and 144.24
VSS     x = 27.16, 107.16, 187.16 at y = 64.24 and 144.24; x = 67.16, 147.16,
        227.16 at y = 24.24 and 104.24
======  ==========================================================================

2.3 Pin list
------------

.. include:: pins.rst

3 Reserved M7 Bands
===================

One third of the M7 tracks over the block belongs to the chip's buses. The
chip may route M7 in the bands over every instance, and the block has no
metal and no via to M7 inside them. The abstract leaves them open. The bands
are listed below.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Bands                           41, each of 32 M7 tracks
Pitch                           96 tracks (6.144 um)
Band k                          x = 6.144 k - 0.016 to 6.144 k + 2.032 um,
                                band 0 from x = 0
Width                           2.048 um (2.032 um for band 0)
Last band                       x = 245.744 to 247.792 um
Tracks reserved                 1,312 of 3,915 (33.5%)
Height                          the whole die, y = 0 to 168.48 um
==============================  ===========================================

4 Clocks
========

The chip's tree must drive each clock port so that its edge arrives at the
pin in step with the chip's own registers of that domain, less the insertion
delay below. The figures are the register clock pins' arrivals from the
block's pin, midway between early and late, from the clock report of run F9.
Release 1.1 keeps each mean within 10 ps of release 1.0's, which the target
check compares.

========  ======  ==============  =================  =======  =========
Clock     Corner  Mean insertion  Range              Skew     Registers
========  ======  ==============  =================  =======  =========
``clk``   SS      253.5 ps        235.5 to 283.4 ps  47.9 ps  11,093
``clk``   FF      149.5 ps        135.3 to 173.3 ps  38.0 ps  11,093
``pclk``  SS      107.6 ps        106.5 to 108.3 ps  1.8 ps   109
``pclk``  FF      62.6 ps         61.1 to 63.5 ps    2.4 ps   109
========  ======  ==============  =================  =======  =========

The memories hang on the ``clk`` tree 15 to 62 ps ahead of the registers'
mean arrival at SS and 9 to 40 ps ahead at FF (the flow's extraction of
run F9). The two clocks are asynchronous, and every crossing
between them is inside the block.

5 Port Budgets
==============

The block was closed to the budgets below at each pin, counted from the clock
edge as it reaches the block's registers (the mean insertion of section 4).
An input delay is the latest and earliest time after that edge at which an
input may change, and an output delay is the time that the chip needs after
the output pin and before its own capture edge. The chip must meet them at
the pins. Every input was driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 10 fF.

=========================================  ========  ========  =======
Ports                                      Clock     Max       Min
=========================================  ========  ========  =======
``snd_*`` inputs, ``snd_ready``            ``clk``   500 ps    0 ps
``req_*``, ``res_*``                       ``clk``   555 ps    0 ps
``apb_*``, ``irq``                         ``pclk``  2,500 ps  0 ps
``scan_in``, ``scan_out``, chains 0 to 14  ``clk``   3,000 ps  0 ps
``scan_in``, ``scan_out``, chain 15        ``pclk``  3,000 ps  0 ps
``rst_n``                                  none      1,111 ps  no hold
``presetn``                                none      5,000 ps  no hold
=========================================  ========  ========  =======

``rst_n`` and ``presetn`` enter two-flop synchronisers, so they are bounded
by a maximum delay of one period of their domain and have no hold check.
The chip should time an instance from the timing models of section 7, which
carry these needs exactly (section 7.2).

6 Resets and Scan
=================

6.1 Resets
----------

Both resets are active low and asynchronous at the pins. The minimum lengths
and the power-up order are listed below (Jonesboro-PSU Specification,
section 8.2).

=====================================  ====================================
Case                                   Minimum low time
=====================================  ====================================
``rst_n`` alone                        4 ``clk`` cycles
``presetn`` alone                      4 ``pclk`` cycles
Both, at power-up                      6 ``pclk`` cycles, both together,
                                       with both clocks running
=====================================  ====================================

With ``scan_mode`` at 1 the synchronisers are bypassed and each reset pin
drives the logic directly. ``snd_ready``, ``req_ready``, ``res_valid`` and
``apb_ready`` then fall as soon as their reset pin falls, and the other
ports take their reset values after the first clock edge instead of the
third. The edges of both modes are tabulated in the specification, section
8.2. In releases 1.0 to 1.3, 2.0, 3.0 and 4.0 ``snd_ready`` falls one edge
later than ``req_ready``, at the edge at which the logic takes reset, and a
beat taken at that edge is lost. ``scan_mode`` must be 0 in functional use.

6.2 Scan
--------

The block has 16 chains, and the tester shifts them at 10 ns on both clocks
with ``scan_en`` at 1 and ``scan_mode`` at 1. The tester drives and samples
every pin within 3 ns of the shift cycle, and ``scan_en`` must settle within
7 ns. The chains are listed below. An inverting chain gives each bit back
inverted at ``scan_out``.

=======  ========  ==============  =========
Chains   Clock     Length (flops)  Inverting
=======  ========  ==============  =========
0 to 5   ``clk``   740 each        no
6 to 14  ``clk``   739 each        yes
15       ``pclk``  107             yes
=======  ========  ==============  =========

The chain order is written by the layout flow after the clock tree and is
part of the hand-off (``chains.txt``). Release 1.1 keeps the 16 chains,
their ports and their clocks, but the chains are stitched by the 1.1
placement: every ``clk`` chain holds other flops than in release 1.0,
chain 5 is one flop longer (740 against 739) and no longer inverting, and
only ``pclk``'s chain 15 keeps its members. After the clock tree each chain
keeps its flops, its first and its last flop, and takes the others in
order of clock arrival. Test patterns must therefore be generated from the
1.1 netlist (``psu.v``) and its ``chains.txt``. The 48 spare flops are in
no chain.

7 Hand-off
==========

7.1 Files
---------

The hand-off files are built by the layout flow (``make views``, and the GDS
by ``make eco``) and are listed below. Every view is written from the routed
database of the ECO stage. Each timing view is written in a session with one
corner loaded, and the constraints and models leave out the block's input
driver, since the chip's cells drive the pins.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``7_eco.gds``          Layout, merged with the kit's cell layouts. The memories
                       are empty cells, because the kit gives them no layout
``psu.lef``            Abstract: outline, pins, supply straps on M9, and
                       obstructions of the layers in use, with the M7 bands open
``psu.v``              Netlist of the routed block, without fillers and taps
``psu.spef``           Parasitics of the routed block, one extraction for both
                       corners
``psu_func.sdc``       Constraints of the functional mode
``psu_shift.sdc``      Constraints of the scan shift mode
``psu_slow.lib``       Timing model at SS
``psu_fast.lib``       Timing model at FF
``chains.txt``         Scan chain order
=====================  ========================================================

The abstract is checked against the routed DEF by the project's own check:
no M7, V6 or V7 obstruction or pin shape lies inside a band, its SIZE equals
the die, and the supply pins are on M9 only.

7.2 Timing models
-----------------

Setup and hold needs and clock-to-output delays of ten ports were compared
between the timing models and the routed block of run F9
(``make compare-views``). Both sides are timed with propagated clocks, ideal
sources at the block's pins and zero external delay. The block side reads
the flow's SPEF, from which the models were written, and the sign-off
command's own extraction of run F9. The model side is timed as is and with
the 5% OCV of the sign-off on the model cell. The table below gives the SS
corner, in ps.

================  ======  =====  ===========  =====  =========
Port              Figure  Block  Sign-off RC  Model  Model+OCV
================  ======  =====  ===========  =====  =========
``snd_data[0]``   setup   -25.1  -24.3        -25.1  -25.1
``snd_data[0]``   hold    150.4  150.3        150.4  150.4
``req_valid``     setup   -21.6  -21.4        -21.6  -21.6
``req_valid``     hold    159.1  158.6        159.1  159.1
``res_ready``     setup   -22.5  -21.3        -22.5  -22.5
``res_ready``     hold    177.0  177.9        177.0  177.0
``apb_addr[0]``   setup   383.5  380.9        383.5  383.5
``apb_addr[0]``   hold    -52.3  -48.9        -52.3  -52.3
``apb_wdata[0]``  setup   374.0  372.7        374.0  374.0
``apb_wdata[0]``  hold    -42.1  -40.1        -42.1  -42.1
``res_valid``     late    534.3  529.1        509.3  534.8
``res_valid``     early   416.7  410.9        438.5  416.6
``req_ready``     late    534.3  527.6        509.3  534.7
``req_ready``     early   430.4  422.0        452.8  430.2
``res_data[0]``   late    446.1  443.1        425.1  446.3
``res_data[0]``   early   372.1  369.2        391.4  371.9
``apb_rdata[0]``  late    432.4  428.2        411.8  432.4
``apb_rdata[0]``  early   368.8  365.3        388.0  368.6
``apb_ready``     late    612.5  606.2        583.4  612.5
``apb_ready``     early   371.9  369.4        391.3  371.7
================  ======  =====  ===========  =====  =========

The setup and hold needs of the models equal the block's on its own
extraction and lie within 3.4 ps of it on the sign-off's. The
clock-to-output arcs carry no OCV, so the chip must apply its 5% derate to
the model cell. With it, they lie within 0.5 ps of the block on its own
extraction. Against the sign-off's extraction they are up to 7.1 ps late at
SS and 2.9 ps at FF in the late arc, which is pessimistic for setup, and up
to 8.2 ps late at SS and 3.0 ps at FF in the early arc, which is optimistic
for hold. The chip should keep at least 9 ps of hold margin on paths from
the block's outputs. Read with ideal clocks, the models drop the block's
clock insertion from the clock-to-output arcs and count it against the
setup needs, so they must be read with propagated clocks.

7.3 Estimates
-------------

The figures below rest on the kit's memory views, which are typical-only
timing views and layouts without content, and are therefore estimates.

- Every path into or out of a memory (the memory cells carry twice the
  library derate).
- Power (60.81 mW on the workload at TT, 46.43 mW of it in the memories) and
  the static IR drop.
- DRC and LVS around the memories, which are read as their LEF pins.

8 Spare Cells
=============

The block holds 48 groups of spare cells for metal-only changes, spread over
the standard-cell area in proportion to the logic placed there. Each group
holds the cells below, of the RVT flavour. Every input of a group, the
flop's clock and data included, is tied to the group's own tie-low net
(``spare_NN_tie_lo``), and every output is open, so a change connects the
outputs it needs and moves the inputs it uses off the tie net. The cells
and their tie nets are kept by every stage of the flow.

================  =====  ==============================================
Cell              Count  Use
================  =====  ==============================================
DFFHQNx1          1      Flop, no scan
AOI22x1           1      And-or-invert
OAI22x1           1      Or-and-invert
NAND2x1           2      Two-input gates
NOR2x1            2
INVx2             2      Inverters
BUFx4             1      Buffer, also a driver for a long new wire
TIELOx1           1      Ties the group's inputs
================  =====  ==============================================

The 528 cells lie in the groups listed below by place, generated from the
routed DEF of run F9 (``make spare-list``).

.. include:: spares.rst

9 Changes from Release 1.0
==========================

Release 1.1 is a drop-in for release 1.0. The outline, every pin's layer,
shape and place (``doc/pins.rst`` is unchanged), the 41 M7 bands and the M9
supply straps are those of release 1.0, and the mean clock insertions of
section 4 lie within 10 ps of release 1.0's. The function is the same cycle
for cycle. The chip must take the items below again and need not redo the
others.

==================================  =========================================
Item                                Release 1.1
==================================  =========================================
Abstract ``psu.lef``                Read again: the outline, pins and bands
                                    are unchanged, the obstructions follow
                                    the new routing
Netlist, SPEF, timing models        Read again, new layout
Constraints of both modes           Unchanged in content
Test patterns, ``chains.txt``       Generated again from the 1.1 netlist
Chip floorplan, pin map, bands,     Need not change
power grid, bumps
Chip clock tree                     Need not be rebalanced; insertion within
                                    10 ps of release 1.0's (section 4)
Flat timing and hold margins        Run again on the new views; keep 9 ps
                                    of hold margin on paths from the
                                    block's outputs (7 ps for 1.0),
                                    section 7.2
==================================  =========================================

10 Release 1.2
==============

Release 1.2 adds ``STATUS`` bit 2 (``error``) and the ``ID`` value
``0x50535502`` (Jonesboro-PSU Interface, section 4). Everything else is
release 1.1's cycle for cycle. The change is made in metal only on the
spare cells of section 8, from release 1.1's routed layout: no cell is
added, removed, moved or resized, and only M1 to M5 and V1 to V4 change.
V5 and every layer above it, the M7 bands and the M8 and M9 supply are
release 1.1's. The figures of this section come from run F11.

10.1 Spare cells used
---------------------

The change uses 24 spare cells in four groups, listed below. The other
cells of those groups, and every cell of the other 44 groups, stay tied
to their group's tie net.

=====  ==================================================  ===================
Group  Cells used                                          Function
=====  ==================================================  ===================
01     DFFHQNx1, AOI22, OAI22, two INVx2, NAND2, two NOR2  ``error`` register,
                                                           its scan
                                                           multiplexer, bit 2
                                                           of the response
07     two NAND2, two NOR2, AOI22, OAI22                   Clears and next
                                                           state of ``error``
08     two NAND2, two INVx2, NOR2, AOI22, OAI22            ``ID`` bits 0 and 1
09     two NOR2, NAND2                                     Error result written
                                                           to the queue
=====  ==================================================  ===================

The spare flop takes its clock from the leaf of ``u_ctrl.done``'s flop.

10.2 Scan
---------

The spare flop has no scan pins, so its AOI22 serves as its scan
multiplexer, on ``scan_en``. It joins chain 7 just before ``u_ctrl.done``,
and the link does not invert (the AOI22 inverts the scan bit and the flop's
QN inverts it back). The chains of release 1.2 are listed below.

=======  ========  ==============  =========
Chains   Clock     Length (flops)  Inverting
=======  ========  ==============  =========
0 to 5   ``clk``   740 each        no
6        ``clk``   739             yes
7        ``clk``   740             yes
8 to 14  ``clk``   739 each        yes
15       ``pclk``  107             yes
=======  ========  ==============  =========

Test patterns must be generated from the 1.2 netlist (``psu.v`` of the 1.2
views), in which the spare flop ``spare_01_dff_1`` stands between
``u_gram.own_left[13]`` and ``u_ctrl.done`` in chain 7.

10.3 What the chip must take again
----------------------------------

The 1.2 hand-off is built by ``make eco-1-2 views-1-2`` into
``build/eco``. The table lists each item.

==================================  =========================================
Item                                Release 1.2
==================================  =========================================
Netlist ``psu.v``, SPEF             Read again: 24 spare cells connected,
                                    49 nets changed
Timing models ``psu_slow.lib``,     Read again, written from the 1.2
``psu_fast.lib``                    layout, and compared with the block as
                                    1.1's were (section 7.2, run V2): needs
                                    within 3.5 ps of the sign-off's
                                    extraction, early arcs up to 8.2 ps
                                    optimistic at SS, within the 9 ps of
                                    hold margin kept for 1.1
GDS ``psu_1_2.gds``                 Merged again: M1 to M5 and V1 to V4
                                    differ, every other mask is release 1.1's
Chain table, test patterns          Generated again from the 1.2 netlist
                                    (section 10.2)
Software                            Reads ``ID`` ``0x50535502`` and
                                    ``STATUS`` bit 2
Abstract ``psu.lef``                Need not change: it is release 1.1's,
                                    byte for byte, because the changed nets
                                    were routed inside its obstructions
Pins, outline, bands, supply        Need not change (``doc/pins.rst`` is
                                    unchanged)
Constraints of both modes           Need not change: the same sources and
                                    delays. The written files name other
                                    reference registers for the port
                                    budgets, picked near the mean arrival,
                                    which moved by under 0.1 ps
Chip floorplan, power grid, clock   Need not change; the mean insertions are
tree                                those of section 4 within 0.1 ps
==================================  =========================================

11 Release 2.0, the 1 GHz Grade
===============================

Release 2.0 is release 1.2's function, cycle for cycle, laid out anew and
closed with ``clk`` at 1.0 ns (Jonesboro-PSU Specification, section 11.5).
It drops into the place of releases 1.1 and 1.2: the outline, pins, M7
bands and M8 and M9 supply are theirs, and ``doc/pins.rst`` regenerated
from its layout is unchanged. Everything inside the block is new. The
figures of this section come from run F12.

11.1 Clocks
-----------

The register clock pins' arrivals of the grade are given below beside
release 1.1's (section 4), from the clock report of each run.

========  ======  ===============  =================  =======  ===============
Clock     Corner  Mean, 2.0        Range, 2.0         Skew     Mean, 1.1 (F9)
========  ======  ===============  =================  =======  ===============
``clk``   SS      265.2 ps         246.0 to 288.5 ps  42.5 ps  253.5 ps
``clk``   FF      155.8 ps         143.5 to 174.5 ps  31.0 ps  149.5 ps
``pclk``  SS      138.9 ps         137.8 to 140.0 ps  2.2 ps   107.6 ps
``pclk``  FF      81.1 ps          80.3 to 82.1 ps    1.7 ps   62.6 ps
========  ======  ===============  =================  =======  ===============

The ``clk`` tree is 12 ps later at SS than release 1.1's, and the ``pclk``
tree 31 ps later. A chip that balanced its trees to release 1.1's
insertions must balance them again for release 2.0. No register is
scheduled off the balanced tree, so the skew counts every one of the 11,094
``clk`` registers.

11.2 Port budgets
-----------------

The port budgets of section 5 hold unchanged in picoseconds, counted from
the mean insertion of section 11.1. Only the bound of ``rst_n``, one
``clk`` period, falls to 1,000 ps. The hand-off constraints of both modes
carry ``clk`` at 1.0 ns in the functional mode and the 10 ns shift period
in the shift mode.

11.3 Scan
---------

The grade's chains are stitched by its own placement. The error register is
a scan flop of its own here, so the ``clk`` chains hold one flop more than
release 1.1's. The chains are listed below.

=======  ========  ==============  =========
Chains   Clock     Length (flops)  Inverting
=======  ========  ==============  =========
0 to 6   ``clk``   740 each        no
7 to 14  ``clk``   739 each        yes
15       ``pclk``  107             yes
=======  ========  ==============  =========

Test patterns must be generated from the grade's netlist and its
``chains.txt``.

11.4 Timing models
------------------

The grade's timing models were written from its own constraints and
extraction, one corner a session, and compared with its routed block at
1.0 ns on the ten ports of section 7.2 (``make compare-views-1g``, on the
views and sign-off extraction of run G1, and again on run F12's build with
the same figures). The
setup and hold needs of the models equal the block's on its own extraction
and lie within 6.2 ps of it on the sign-off's. With the 5% OCV on the model
cell, the clock-to-output arcs lie within 0.9 ps of the block on its own
extraction. Against the sign-off's extraction the late arcs are up to
7.7 ps late at SS and 3.0 ps at FF, pessimistic for setup, and the early
arcs up to 5.0 ps late at SS and 1.4 ps at FF, optimistic for hold. The
chip should keep at least 6 ps of hold margin on paths from the grade's
outputs.

11.5 What the chip takes anew
-----------------------------

The 2.0 hand-off is built by ``make layout-1g views-1g`` into
``build/pnr_1g``. The table lists each item.

==================================  =========================================
Item                                Release 2.0
==================================  =========================================
Netlist ``psu.v``, SPEF             New: the grade's own synthesis and layout
Timing models ``psu_slow.lib``,     New, at 1.0 ns, compared with the block
``psu_fast.lib``                    (section 11.4)
Constraints of both modes           New: ``clk`` at 1.0 ns and the
                                    ``rst_n`` bound at 1,000 ps
GDS ``7_eco.gds``                   New, every layer
Chain table, test patterns          New (section 11.3)
Insertion delays                    New (section 11.1): the chip's trees
                                    must be balanced again
Abstract ``psu.lef``                Outline, pins, supply pins, M8 and M9
                                    obstructions and the free M7 bands are
                                    release 1.1's. The obstructions of M1
                                    to M7 outside the bands follow the new
                                    routing, so the file is taken again
                                    with no change to the chip's floorplan
Pins, outline, bands, supply        Kept (``doc/pins.rst`` is unchanged)
Software                            Kept: ``ID`` reads ``0x50535502`` and
                                    the registers are release 1.2's
==================================  =========================================

12 Release 3.0, the Tall Derivative
===================================

Release 3.0 is release 1.2's function, cycle for cycle, for the column slot
of a second SoC (Jonesboro-PSU Specification, section 12). It keeps release
1.2's ports, registers, ``ID`` and constraints, at 900 MHz, and is laid out
anew in an upright outline. The figures of this section come from run T3.

12.1 Slot and outline
---------------------

Each of the four instances has a column of its own, side by side with the
others. The carrier's channel estimator abuts the instance's north edge,
the scheduler's port logic lies south of it at the distance of the first
SoC, and the fronthaul buses run north to south over the columns in the M7
bands. The port budgets of section 5 hold only with every neighbour placed
so. Four instances stacked in one column would not meet them.

=================  ==========================================================
Item               Value
=================  ==========================================================
Die                168.48 um wide and 250.56 um tall (42,214.3 um2), origin
                   (0, 0)
Core               164.16 x 246.24 um, from (2.16, 2.16) to (166.32, 248.40)
Rows               ``asap7sc7p5t`` sites of 0.054 x 0.27 um, 912 rows
Memories           8 macros inside the core, the six 256x128 in one row
                   across the north
Routing            Signals on M2 to M7, supply on M8 and M9
=================  ==========================================================

The track grids of section 1.2 hold as they stand. The chip's 40 um bump
grid must be centred on each instance as it is on the block (section
12.4), so the column pitch must be a whole number of bump pitches. With
the 1.728 um grid of section 1.2 as well, the pitch must be a multiple of
1,080 um for every instance to see both the same bump map and the same
tracks. A chip with a narrower pitch must give each instance its own bump
map and repeat the IR analysis.

12.2 Pins
---------

Sounding enters on the north edge, pair requests and results leave on the
south edge, and APB, clocks, resets and scan are on the east edge. The
west edge has no pins. Every pin is placed by the derivative's own pin
script, in bit order within each group, and section 12.3 lists each one.

=======  =====  =====  ==============================================================
Edge     Layer  Pins   Contents, in order along the edge
=======  =====  =====  ==============================================================
North    M5     140    ``snd_data[0]`` to ``[127]``, ``snd_user``, ``snd_antenna``,
                       ``snd_valid`` and ``snd_ready`` every 0.48 um from x = 19.980
                       to 86.700 um
South    M5     52     ``req_valid``, ``req_ready``, ``req_data``, ``res_valid``,
                       ``res_ready`` and ``res_data`` every 0.48 um from x = 127.980
                       to 152.460 um
East     M4     120    The APB group with ``irq``, ``pclk`` and ``presetn`` every
                       0.192 um from y = 49.980 to 65.916 um, ``clk`` (97.980) and
                       ``rst_n`` (98.172), then ``scan_en``, ``scan_mode`` and each
                       ``scan_in[k]`` with its ``scan_out[k]`` from y = 169.980 to
                       176.316 um
=======  =====  =====  ==============================================================

12.3 Pin list
-------------

.. include:: pins_tall.rst

12.4 Supply and bumps
---------------------

``VDD`` and ``VSS`` are pins on M9 only, as straps 1.6 um wide over the
height of the core. Each net has a strap every 8 um, ``VDD`` at
x = 3.16 + 8 k um and ``VSS`` 4 um east of it, as in release 1.1. The IR
analysis assumed the chip's bumps on a 40 um grid centred on the die,
``VDD`` where the sum of column and row numbers is even, each a 16 um pad
over two straps of its net. The bump centres are listed below in block
coordinates. The static drop with them was 1.11% on the workload of the
testbench (run T1), an estimate because the memories' power comes from
their typical views.

======  ==========================================================================
Net     Bump centres (um)
======  ==========================================================================
VDD     x = 24.24 and 104.24 at y = 25.28, 105.28 and 185.28; x = 64.24 and
        144.24 at y = 65.28, 145.28 and 225.28
VSS     x = 24.24 and 104.24 at y = 65.28, 145.28 and 225.28; x = 64.24 and
        144.24 at y = 25.28, 105.28 and 185.28
======  ==========================================================================

12.5 Reserved M7 bands
----------------------

The bands run along the block's long side, as the buses run along the
column. They are listed below.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Bands                           28, each of 32 M7 tracks
Pitch                           96 tracks (6.144 um), from the die's west edge
Band k                          x = 6.144 k - 0.016 to 6.144 k + 2.032 um,
                                band 0 from x = 0
Last band                       x = 165.872 to 167.920 um
Tracks reserved                 896 of 2,633 (34.0%)
Height                          the whole die, y = 0 to 250.56 um
==============================  ===========================================

12.6 Clocks
-----------

The derivative's tree holds no insertion target, because the second SoC
balances its trees to this block. The register clock pins' arrivals are
given below from the project's clock report.

========  ======  ==========  =================  =======
Clock     Corner  Mean        Range              Skew
========  ======  ==========  =================  =======
``clk``   SS      266.6 ps    251.4 to 300.1 ps  48.7 ps
``clk``   FF      153.9 ps    143.2 to 173.4 ps  30.2 ps
``pclk``  SS      97.1 ps     91.2 to 101.0 ps   9.8 ps
``pclk``  FF      56.7 ps     52.9 to 59.2 ps    6.3 ps
========  ======  ==========  =================  =======

``clk`` enters on the east edge at y = 98 um, level with the middle of the
register area. The port registers lie within 16.1 ps of the mean (55.6 ps
allowed). The port budgets of section 5 count from the means above.

12.7 Scan
---------

The chains are stitched by the derivative's placement in horizontal
stripes, each running west and back east, so that both ends lie near the
scan pins on the east edge. They are listed below.

=======  ========  ==============
Chains   Clock     Length (flops)
=======  ========  ==============
0 to 6   ``clk``   740 each
7 to 14  ``clk``   739 each
15       ``pclk``  107
=======  ========  ==============

Test patterns must be generated from the derivative's netlist and its
``chains.txt``.

12.8 Timing models
------------------

The derivative's timing models were written from the block's own
constraints and its extraction, one corner a session, and compared with its
routed block on the ten ports of section 7.2 (``make compare-views-tall``,
on the views and the sign-off extraction of run T3). The setup and hold
needs of the models equal the block's on its own extraction and lie within
4.4 ps of it on the sign-off's. With the 5% OCV on the model cell, the
clock-to-output arcs lie within 0.6 ps of the block on its own extraction.
Against the sign-off's extraction the late arcs are up to 8.2 ps late at SS
and 4.0 ps at FF, pessimistic for setup, and the early arcs up to 3.5 ps
late at SS and 1.2 ps at FF, optimistic for hold. The chip should keep at
least 4 ps of hold margin on paths from the derivative's outputs.

12.9 What the chip takes anew
-----------------------------

The hand-off is built by ``make layout-tall views-tall`` into
``build/pnr_tall``. The table lists each item.

==================================  =========================================
Item                                Release 3.0
==================================  =========================================
Outline, pins, bands, supply pins   New (sections 12.1 to 12.5)
Abstract ``psu.lef``                New, with the M7 bands open
Netlist ``psu.v``, SPEF             New: the derivative's own layout of
                                    release 1.2's synthesis
Constraints of both modes           The block's, unchanged; the written
                                    files name the derivative's reference
                                    registers
Timing models ``psu_slow.lib``,     New, compared with the block (section
``psu_fast.lib``                    12.8)
GDS ``7_eco.gds``                   New, every layer
Insertion delays                    New (section 12.6)
Chain table, test patterns          New (section 12.7)
Chip floorplan, bump map, power     New for the column slot (sections 12.1
grid, clock tree                    and 12.4)
Software                            Kept: ``ID`` reads ``0x50535502`` and
                                    the registers are release 1.2's
==================================  =========================================

13 Release 4.0, the Seven-SRAM Derivative
=========================================

Release 4.0 is release 1.2's function, cycle for cycle at every port, with
the cross-Gram store in one ``fakeram7_256x256`` macro in place of the two
256x128 macros (Jonesboro-PSU Specification, section 13). It keeps release
1.2's ports, registers and ``ID``, and release 1.1's outline, pins, M7
bands, M9 supply pins and bump map, so it fits the same footprint. It is
laid out anew on constraints of its own, which are the block's with the new
macro in the memory derate. The figures of this section come from run M2,
whose final DEF run F14 rebuilt.

13.1 Footprint
--------------

Sections 1 to 3 hold as they stand: the die of 250.56 x 168.48 um, the
placement grid, every pin at release 1.2's position and order
(``make check-pins-7sram`` compares them with section 2.3), the supply
straps and the 34% of M7 tracks in the bands. The static drop on the bump
map of section 2.2 was 1.71% (release 1.1: 1.69%).

13.2 Memories and test
----------------------

The derivative holds seven SRAM instances. The chip's memory test and
repair plan must take the new macro with a collar of its own and drop the
two 256x128 cross macros, as listed below.

============  ====================  ======  ========================================
Instance      Macro                 Words   Test collar
============  ====================  ======  ========================================
``u_bank0``   ``fakeram_256x128``   256     As for release 1.x
to ``3``
``u_cross``   ``fakeram7_256x256``  256     New: 256-bit data, 8-bit address, in
                                            place of ``u_cross0`` and ``u_cross1``
``u_own``     ``fakeram7_64x256``   64      As for release 1.x
``u_queue``   ``fakeram7_256x32``   256     As for release 1.x
============  ====================  ======  ========================================

Each macro's clock pin draws its clock power in every cycle, because the
macro clocks are not gated. The memories' power on the workload was 43.89 mW
against release 1.2's 46.43 mW, and the logic's 14.51 mW against 14.39 mW.

13.3 Clocks
-----------

The tree stage holds release 1.0's mean insertion at the slow corner, as
for release 1.1, so the chip's tree needs no change. The register clock
pins' arrivals are given below from the project's clock report.

========  ======  ==========  =================  =======
Clock     Corner  Mean        Range              Skew
========  ======  ==========  =================  =======
``clk``   SS      258.1 ps    231.3 to 283.6 ps  52.3 ps
``clk``   FF      151.3 ps    134.7 to 170.8 ps  36.1 ps
``pclk``  SS      115.4 ps    108.0 to 120.9 ps  12.8 ps
``pclk``  FF      66.5 ps     62.2 to 70.1 ps    7.9 ps
========  ======  ==========  =================  =======

The port registers lie within 23.0 ps of the mean at SS (55.6 ps allowed).

13.4 Scan
---------

The chains keep release 1.1's stitching by stripes and are listed below.
The store's held rows add 128 flops.

=======  ========  ==============
Chains   Clock     Length (flops)
=======  ========  ==============
0, 1     ``clk``   749 each
2 to 14  ``clk``   748 each
15       ``pclk``  107
=======  ========  ==============

Test patterns must be generated from the derivative's netlist and its
``chains.txt``.

13.5 Timing models
------------------

The derivative's timing models were written from its own constraints and
extraction, one corner a session, and compared with its routed block on
the ten ports of section 7.2 (``make compare-views-7sram``, on the views
and the sign-off extraction of run M2). The models' setup and hold needs
equal the block's on its own extraction. Against the sign-off's extraction
they lie within 7.2 ps at SS and 3.9 ps at FF, the hold needs of the
sounding inputs up to 5.7 ps low at SS. With the 5% OCV on the model cell,
the clock-to-output arcs lie within 0.5 ps of the block on its own
extraction, and against the sign-off's the early arcs are up to 6.0 ps late
at SS and 4.0 ps at FF, optimistic for hold. The chip should keep at least
6 ps of hold margin on paths to and from the derivative's pins.

13.6 What the chip takes anew
-----------------------------

The hand-off is built by ``make layout-7sram views-7sram`` into
``build/pnr_7sram``. The table lists each item.

==================================  =========================================
Item                                Release 4.0
==================================  =========================================
Outline, pins, bands, supply pins,  Kept: release 1.2's (section 13.1)
bump map
Abstract ``psu.lef``                New, the same outline and pins with
                                    other obstructions
Netlist ``psu.v``, SPEF             New: the derivative's own synthesis and
                                    layout
Constraints of both modes           New files, the block's with
                                    ``fakeram7_256x256`` in the memory
                                    derate
Timing models ``psu_slow.lib``,     New, compared with the block (section
``psu_fast.lib``                    13.5)
GDS ``7_eco.gds``                   New, every layer
Memory test and repair              New: seven instances and the 256x256's
                                    collar (section 13.2)
Chain table, test patterns          New (section 13.4)
Chip floorplan, power grid, clock   Kept: the same footprint, bump map and
tree                                insertion (section 13.3)
Software                            Kept: ``ID`` reads ``0x50535502`` and
                                    the registers are release 1.2's
==================================  =========================================

14 Erratum of Releases 1.0 to 1.2, 2.0 and 3.0
==============================================

In releases 1.0 to 1.2, 2.0 and 3.0, a pair preparation that runs more than one block
behind the Gram engine can load a slot's cross-Gram rows in the cycle in
which the engine writes a later slot into the same memory. The load then
reads the old contents of the word being written, and that slot's result
can name other TPMIs than the model's. Preparation falls that far behind
only after a run of error slots, that is pairs that name a user twice or a
user that was not sounded. With 16 users sounded and the requests
repeating one valid pair and three error pairs 30 times, release 1.2 gave
slot 92 the TPMIs 24 and 27 where the model gives 19 and 24 (Jonesboro-PSU
Specification, section 10.4). With those releases the scheduler avoids it
by sending no error pair. Releases 1.3, 1.4, 2.1, 3.1, 4.0 and 4.1 do not
have it.

15 Release 1.3
==============

Release 1.3 is release 1.2 with the erratum of section 14 removed: a
cross load waits in a cycle in which the engine writes its macro. No port
moves by a cycle, the registers are release 1.2's, and ``ID`` reads
``0x50535503`` (Jonesboro-PSU Precoder Selection Unit: Specification,
section 14). The scheduler may send error pairs again. The change is made
in metal only on release 1.2's spare cells, from release 1.2's routed
layout: no cell is added, removed, moved or resized, and only M1 to M5
and V1 to V4 differ from release 1.2's GDS. The footprint, pins, bump
map, base layers, V5 and every layer above it, the M7 bands, the supply
and the clock tree are release 1.2's. The figures of this section come
from run F15.

15.1 Spare cells used
---------------------

The change uses four spare cells that release 1.2 left free and returns
two of release 1.2's to their tie net, so 26 of the 528 are in use.

=====  ====================================  ==========================================
Group  Cells                                 Function
=====  ====================================  ==========================================
06     OAI22, INVx2, NOR2 (new)              Engine write of the load's macro, and the
                                             read made when the engine leaves it free
07     INVx2 (new)                           Preparation's slot bit
08     OAI22 and one INVx2 returned to       Release 1.2's mask of ``ID`` bit 0, which
       their tie net                         release 1.3 no longer needs
=====  ====================================  ==========================================

The chains, their lengths and the spare flop in chain 7 are release 1.2's
(section 10.2).

15.2 What the chip must take again
----------------------------------

The 1.3 hand-off is built by ``make eco-1-3 views-1-3`` into
``build/eco13``. The table lists each item.

==================================  =========================================
Item                                Release 1.3
==================================  =========================================
Netlist ``psu.v``, SPEF             Read again: 13 nets changed, 2 removed
Timing models ``psu_slow.lib``,     Read again, written from the 1.3 layout
``psu_fast.lib``                    and compared with the block (run V3):
                                    needs within 3.5 ps of the sign-off's
                                    extraction, early arcs up to 8.1 ps
                                    optimistic at SS, within the 9 ps of
                                    hold margin kept for release 1.x
GDS ``psu_1_3.gds``                 Merged again: M1 to M5 and V1 to V4
                                    differ from release 1.2's, every other
                                    mask is release 1.2's
Test patterns                       Generated again from the 1.3 netlist;
                                    the chain table is release 1.2's
Software                            Reads ``ID`` ``0x50535503``; may send
                                    error pairs
Abstract ``psu.lef``                Need not change: it is release 1.1's,
                                    byte for byte
Pins, outline, bands, supply,       Need not change
bump map
Constraints of both modes           Need not change
Chip floorplan, power grid, clock   Need not change; the mean insertions
tree                                equal release 1.2's to 0.1 ps
==================================  =========================================

16 Releases 1.4, 2.1, 3.1 and 4.1
=================================

Releases 1.4, 2.1, 3.1 and 4.1 are releases 1.3, 2.0, 3.0 and 4.0 with
three defects mended, and 2.1 and 3.1 also with the erratum of section 14
removed, so all four carry one function and read ``ID`` ``0x50535504``
(Jonesboro-PSU Precoder Selection Unit: Specification, section 15). Each
change is made in metal only on the spare cells of the release that it
mends, from that release's routed layout: no cell is added, removed, moved
or resized, and every layer from V5 up, the footprint, pins, bump map, M7
bands, supply and clock tree are the mended release's. The chip sees the
changes below.

- The request port stays closed after a batch's last result until the
  Gram engine has ended the batch. After a batch that ends in a run of
  error slots that is about four cycles for each slot of the run (474
  cycles after 120 error slots). A scheduler must wait for ``req_ready``
  and must not count on the port opening with the last result.
- A clear of ``done`` in the cycle in which ``done`` is set leaves
  ``error`` set.
- ``snd_ready`` falls with ``req_ready`` in a core reset (section 6.1).

16.1 Spare cells used
---------------------

The spare cells used and the pins of other cells that each change moves
are listed below.

=======  ===================  ===========================================  ==========
Release  Groups               Cells                                        Other pins
=======  ===================  ===========================================  ==========
1.4      06, 07, 08, 09       NAND2, NOR2, OAI22 and five inverters; the   5
                              NOR2 and AOI22 of release 1.2's ``ID`` bit
                              1 move to bit 2, 34 of 528 in use
2.1      01, 06, 07, 08       Two NAND2, three NOR2, an OAI22, six         8
                              inverters and a buffer, 13 of 528 in use
3.1      23, 24, 32           Three NAND2, two NOR2, an OAI22, six         6
                              inverters and a buffer, 13 of 528 in use
4.1      01, 07, 08           A NAND2, three NOR2, four inverters and a    5
                              buffer, 9 of 528 in use
=======  ===================  ===========================================  ==========

No change uses a spare flop, so the chains and their lengths are those of
the mended release.

16.2 What the chip must take again
----------------------------------

Each change's hand-off is built into ``build/eco14``, ``build/eco21``,
``build/eco31`` and ``build/eco41`` (``make eco-1-4 views-1-4``,
``eco-2-1 views-2-1``, ``eco-3-1 views-3-1``, ``eco-4-1 views-4-1``). The
table lists each item.

==================================  =========================================
Item                                Releases 1.4, 2.1, 3.1 and 4.1
==================================  =========================================
Netlist ``psu.v``, SPEF             Read again
Timing models ``psu_slow.lib``,     Read again, written from the change's
``psu_fast.lib``                    layout
GDS                                 Merged again: only M1 to M5 and V1 to
                                    V4 differ from the mended release's
Test patterns                       Generated again from the new netlist;
                                    the chain table is the mended release's
Software and scheduler              Read ``ID`` ``0x50535504``; wait for
                                    ``req_ready`` after a batch of error
                                    slots; may send error pairs
Abstract ``psu.lef``                Need not change: it is the mended
                                    release's, byte for byte
Pins, outline, bands, supply,       Need not change
bump map, constraints
Chip floorplan, power grid, clock   Need not change
tree
==================================  =========================================

17 Not Checked
==============

The items below were not run on the block, and the chip must cover them.

- Device-level LVS. The kit has no LVS deck, so the sign-off traced the
  GDS's metal and vias to the cells' pins, and the flow's own LVS target
  fails as installed.
- DRC over the whole die. The sign-off's deck ran on 89 of the die's 442
  windows, and it left 105,494 markers in 15 rules unjudged as rules that
  the kit's stock blocks break too (run F9): via enclosure rules V2 to V7 of
  the AUX kind, 91,906 of them, spacing rules of LIG, LISD, M1, M4, M5, V0
  and V1, and GATE.S.1 with 11 markers where a scan flop (SDFHx1) abuts a
  buffer (BUFx3) at x = 108.6 um, y = 50.2 to 50.5 um. The chip's DRC must
  cover them.
- Antenna rules, which the kit does not have.
- Crosstalk, electromigration and dynamic IR drop.
- Flat timing of the chip with four instances, and the chip's clock tree
  against the insertion delays of section 4.
- The scan chains at the tester, beyond the block's own scan shift
  simulation at 10 ns.
