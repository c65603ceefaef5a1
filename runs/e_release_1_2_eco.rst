===================================================
Runs E1 to E4: Release 1.2 Metal ECO on Spare Cells
===================================================

1 Starting Point
================

Release 1.2 adds ``STATUS`` bit 2 and the ``ID`` value ``0x50535502``. The
change is the patch ``eco/rtl.patch``, and ``eco/spare_map.txt`` maps it
onto release 1.1's spare cells. Every run below starts from release 1.1's
final DEF as make rebuilds it at commit ``efae638``, whose hash equals the
one that the F9 record gives. The ECO stage (``make eco-1-2``) connects the
map's pins in the layout tool, holds every other net as special wiring,
routes the changed nets alone on M2 to M5, splices their wiring into the
connected DEF and checks the result. The layout tool's own rule, wiring and
antenna checks of the spliced layout found nothing in any run.

2 Runs
======

2.1 Run E1: the first route
---------------------------

The first map connected 48 nets. The router laid 1,020 um of wire (M4
389 um, M5 608 um) with no violation left. The flow's timing of the result
read +14.5 ps setup at SS and +12.0 ps hold at FF, as on release 1.1. The
abstract written from this layout differed from 1.1's. The new wires
added obstructed area outside 1.1's abstract (0.08 um2 on M3, 22.3 um2 on
M4, 62.5 um2 on M5), the nets taken up left some of it free, and the
supply pins came first in the pin list, since the layout read from a DEF
creates them first. The chip would have to read the abstract again, and
its router could have met the new wires where 1.1's abstract is open.

2.2 Run E2: routing inside 1.1's abstract
-----------------------------------------

The routing session now adds 7,989 blockages on M2 to M5 wherever 1.1's
abstract leaves the die open, and the splice fails when a changed net has
metal outside the abstract's obstructions on those layers. On E1's wiring
that check failed with 29 net and layer pairs outside, as it should. With the blockages
the router needed six passes (30 violations down to 0), and every new shape
lies inside 1.1's obstructions. 1.1's abstract is therefore 1.2's, and the
view stage hands it on unchanged.

A sign-off run of the logic, timing and layout groups on E2
(``--only logic,timing,layout``) passed 18 checks and failed two:

.. code-block:: text

   FAIL  equiv  fail registers: 1 of 11203 registers' next states differ from
                the synthesised netlist: u_ctrl.cfg_ack_rdata[2]
   FAIL  rtl    fail registers: 1 of 11203 registers' next states differ from
                the RTL: u_ctrl.cfg_ack_rdata[2]
   PASS  frozen 18 of 18 items passed

The new read term of ``STATUS`` bit 2 reused the product that done's bit
uses (a read of ``STATUS`` with the request seen and the held word valid),
which has no core reset in it; done's bit takes the reset in its last gate.
So a ``STATUS`` read acknowledged in the first cycle of a core reset, with
``error`` still set, returned bit 2 high where the RTL returns zero. The
same run read 48 nets rerouted, no cell added, removed, moved or resized,
logic power 14.392 mW (0.006 mW above 1.1), setup +22.7 ps, hold +9.4 ps at
FF and a static drop of 1.69%.

2.3 Run E3: the reset in the read term
--------------------------------------

The scan multiplexer moved to group 01's AOI22, and the group's OAI22 now
forms the read bit as the old bit or (read, error and core reset). The map
then connects 49 nets, the core reset's inverted net among them. The
router laid 1,098 um (M2 68 um, M3 50 um, M4 360 um, M5 618 um) in six
passes (24 violations down to 0). The sign-off's equivalence check passed
on it (``--only equiv``), pairing the spare flop with the RTL's ``error``
register. The abstract handed on equals 1.1's byte for byte, the pin list
regenerated from E3 equals ``doc/pins.rst``, and the abstract check
passed.

The spare cells used are listed below by group.

=====  ==========================================================  =======
Group  Cells                                                       Used
=====  ==========================================================  =======
01     DFFHQNx1 (the register), AOI22 (scan multiplexer), OAI22,   8 of 10
       two INV, NAND2, two NOR2
07     two NAND2, two NOR2, AOI22 and OAI22 as NAND2 gates         6 of 10
08     two NAND2, two INV, NOR2 as an inverter, AOI22 and OAI22    7 of 10
       as NAND2 gates
09     two NOR2, NAND2                                             3 of 10
=====  ==========================================================  =======

Of the 49 nets, 24 are new (``eco_*``). The other 25 are the 1.1 nets that
gain a spare pin or lose a moved pin: four register outputs and nine gate
outputs that the new logic reads, the clock leaf ``clknet_leaf_62_clk``, the
scan enable net ``net9878``, the core reset nets ``_012256_`` and
``net11337``, the chain net ``_004530_``, the three old read-data nets, and
the tie nets of the four groups.
Four pins of cells outside the spare groups moved, each onto a net that a
spare cell drives: ``D`` of ``u_ctrl.cfg_ack_rdata[2]``, ``u_apb.apb_rdata[0]``
and ``u_apb.apb_rdata[1]``, and ``SI`` of ``u_ctrl.done``.

The flow's timing of the new paths is given below in ps, from the ECO
stage's report (``build/eco/reports/psu_1_2_new_paths.rpt``).

======================================  =====  =====  =====  =====
End                                     Setup  Setup  Hold   Hold
                                        SS     FF     SS     FF
======================================  =====  =====  =====  =====
``spare_01_dff_1/D`` (the register)     478.0  814.6  89.1   39.7
``u_ctrl.cfg_ack_rdata[2]/D``           372.2  763.0  134.9  60.7
``u_apb.apb_rdata[0]/D``                578.8  857.1  222.4  53.6
``u_apb.apb_rdata[1]/D``                695.8  920.7  186.7  39.4
``u_ctrl.done/SI`` (chain)              942.4  1016   72.8   27.4
======================================  =====  =====  =====  =====

The block's worst paths are those of release 1.1: +14.4 ps setup at SS and
+12.0 ps hold at FF in the flow's timing.

2.4 Run E4: a changed flow file stops the ECO
---------------------------------------------

In a second checkout (commit ``c63cde6``), the flow rebuilt release 1.1's
final DEF with the same hash. The ECO stage's fill line in
``flow/eco.tcl`` was then changed to the narrow fillers alone, and
``make eco-start`` rebuilt the stage and stopped before the ECO:

.. code-block:: text

   ECO start: build/pnr/7_eco.def has sha256 43f2500f3444220b947bd89b31196b97cc1f602a4cadbc547eb309ee1f324505,
              not run F9's ad0dcf231a9d52105c2e5875f4019605f52f1fd3bdb3f3d23d28c88562e16d89
   make: *** [tools/pnr_eco.mk:29: build/eco/start.sha] Error 1

Two earlier edits in that checkout left the final DEF as it was, and the
check let them through: a slack guard of 30 ps in the ECO stage, under
which its repair found nothing to change, and narrow fillers in the final
stage, which the ECO stage fills again.

3 Not Checked Here
==================

The project's equivalence job ended undecided on E1's netlist (the tool
did not pair the spare flop), and was not run again; the sign-off's checks
stand for it. The whole sign-off of the change is runs F10 and F11
(``runs/f11_release_1_2.rst``).
