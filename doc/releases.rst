======================
Jonesboro-PSU Releases
======================

1 Releases
==========

Jonesboro-PSU is released as one flat ASAP7 hard macro. A release is named
by its commit, because the repository carries no tag, and its figures come
from a whole sign-off run on a clean checkout of that commit with an empty
build folder. Every run is listed in the Run Table, and its record gives the
reports behind the figures below. The releases are listed below, newest
first.

=========================  ===========  ===========  ==================================
Release                    Commit       Run          Status
=========================  ===========  ===========  ==================================
4.1, mends of 4.0          ``975ce55``  F16          Open on the sign-off's equivalence
                                                     with the resynthesis, a fault of
                                                     the check; every other check
                                                     passed
3.1, mends of 3.0          ``975ce55``  F16          As 4.1
2.1, mends of 2.0          ``975ce55``  F16          As 4.1
1.4, mends of 1.3          ``975ce55``  F16          Failed on the same equivalence,
                                                     open on logic power; every other
                                                     check passed
4.0, seven SRAMs           ``29a8452``  F14          Signed off (SIGNOFF PASS)
3.0, the tall derivative   ``20e00e6``  F13          Signed off (SIGNOFF PASS)
2.0, the 1 GHz grade       ``0141264``  F12          Signed off (SIGNOFF PASS)
1.3, the erratum fixed     ``605e4f4``  F15          Not signed off at the logic power
                                                     target, every other check passed
1.2                        ``4859f81``  F11          Not signed off at the logic power
                                                     target, every other check passed
1.1                        ``bba42fa``  F9           Not signed off at the logic power
                                                     target, every other check passed
1.0                        ``cab836a``  V1           Signed off (SIGNOFF PASS)
=========================  ===========  ===========  ==================================

2 Releases 1.4, 2.1, 3.1 and 4.1, the Mends in Metal
====================================================

2.1 Change
----------

Releases 1.4, 2.1, 3.1 and 4.1 are releases 1.3, 2.0, 3.0 and 4.0 with
three defects mended, each in metal only on the spare cells of the release
that it mends (Jonesboro-PSU Precoder Selection Unit: Specification,
section 15). The request port stays closed until the Gram engine has ended
the batch, so that no error-word write or queue access of one batch
reaches the next. A clear of ``done`` in the cycle in which ``done`` is
set leaves ``error`` set. ``snd_ready`` is gated by the synchronised core
reset, as ``req_ready`` and ``res_valid`` are. Releases 2.1 and 3.1 also
take release 1.3's wait of the cross load, which removes their cross-store
erratum, so all four carry one function. ``ID`` reads ``0x50535504``.

The RTL change is ``eco/rtl_1_4.patch`` on release 1.3's copy and on
release 4.0's, and its bench patch (``eco/tb_1_4.patch``) adds the five
runs of the mends, each of which fails on release 1.3's RTL. One map for
each release (``eco/spare_map_1_4.txt`` to ``eco/spare_map_4_1.txt``)
lays the change on the mended release's free spares, on nets wired on M5
and below, so every mask from V5 up, the cells, the clock tree, the pins
and the abstract are the mended release's. The hand-off is given in the
Jonesboro-PSU Integration Notes, section 16.

2.2 Runs
--------

Run E9 routed release 1.4's first map, whose sign-off run showed the
bench's idle check expecting the request port back nine cycles after a
batch, and its equivalence with the resynthesised RTL undecided on the
multipliers while the mend used a new output of the engine. Run E10 missed
setup on release 2.1's path from the reset into ``snd_ready`` by 107 ps,
which run E11 mended. Runs E12 to E14 moved the request-port mend onto the
engine's ``banks_done``, routed all four changes and ran their sign-offs,
whose own spare check refused a non-spare pin on a tie net and whose
equivalence of the derivatives stayed undecided. Run B5 ran the benches
(Runs E9 to E14 and B5).

Run F16 ran ``make signoff-2-1``, ``signoff-3-1``, ``signoff-4-1`` and
``signoff-1-4`` with ``SIGNOFF_ARGS=--record``, which ``make signoff`` runs
in turn, on a clean checkout of ``975ce55`` with an empty build folder
(Run F16). Release 2.1's first attempt, beside 3.1's, was ended for want
of memory and run again alone, and 4.1 and 1.4 followed one at a time.
Releases 2.1, 3.1 and 4.1 ended SIGNOFF OPEN with 29 checks passed, open
on the equivalence alone (the pending rows), and release 1.4 SIGNOFF FAIL
with 28 passed, its equivalence undecided on 192 multiplier registers and
its logic power open. The faults of each release were caught and every
own check passed. No release run was made, because each release has an
item open.

2.3 Figures
-----------

The table gives each release's figures from run F16 and, after a slash,
those of the release that it mends from its own run (F15, F12, F13, F14).

====================================  ==================  ==================  ==================  ==================
Figure                                1.4 / 1.3           2.1 / 2.0           3.1 / 3.0           4.1 / 4.0
====================================  ==================  ==================  ==================  ==================
Setup at SS (ps)                      +22.6 / +22.6       +11.6 / +11.6       +37.7 / +37.7       +33.0 / +33.0
Hold at FF (ps)                       +9.4 / +9.4         +9.3 / +9.4         +7.7 / +7.7         +9.0 / +9.9
Logic power, TT (mW)                  14.393 / 14.392     16.307 / 16.306     14.065 / 14.065     14.506 / 14.505
Macro power, TT (mW)                  46.43 / 46.43       48.60 / 48.60       46.44 / 46.44       43.89 / 43.89
Placed cells                          53,992 / 53,992     55,513 / 55,513     53,926 / 53,926     53,375 / 53,375
SLVT share (%)                        12.9 / 12.9         14.6 / 14.6         7.6 / 7.6           8.3 / 8.3
DRC markers of stock rules            105,510 / 105,506   103,473 / 103,465   107,208 / 107,206   105,177 / 105,175
Nets rerouted (sign-off)              26                  30                  28                  20
====================================  ==================  ==================  ==================  ==================

2.4 What is left
----------------

The items below are left open for releases 1.4, 2.1, 3.1 and 4.1, each
with its reason.

- The sign-off's comparison of the layout netlist with a resynthesis of
  the mended RTL leaves multiplier registers undecided in releases 2.1,
  3.1 and 4.1, because the resynthesis restructures the multipliers that a
  metal change keeps. It is open in ``signoff/pending`` as a fault of the
  check. Release 1.4's comparison failed the same way in run F16, and
  it is listed since. The check alone, run again on F16's build with the
  same sign-off version, left the same registers undecided in all four
  (Run F16 record, section 1). The sign-off's comparison with the RTL
  passes on all four, and the project's equivalence job proves the layout
  netlists of 1.4, 2.1 and 3.1 equal to the patched RTL; on 4.1 it ends
  undecided.
- Logic power of release 1.4 stays at release 1.3's figure, open in
  ``signoff/pending``.
- Pins of cells outside the spare groups moved: 5 in 1.4, 8 in 2.1, 6 in
  3.1 and 5 in 4.1 (Jonesboro-PSU Integration Notes, section 16.1).
- The request port's rule changed: after a batch that ends in a run of
  error slots, ``req_ready`` rises about four cycles for each slot of the
  run after the last result. This change had no review of its own.
- The runs of the mends check the port's rise only against a bound, see
  one core reset alignment for each length, and never exercise
  ``presetn`` in ``reset_edge``. The clear in ``clear_at_done`` is planned
  from the crossing's nominal latency.
- Timing models were written from each change's layout but not compared
  with the block.
- Everything open for the mended releases holds, but for the mends and,
  in 2.1 and 3.1, the erratum.

3 Release 1.3, the Erratum Fixed in Metal
=========================================

3.1 Change
----------

Release 1.3 is release 1.2, the block that the chip carries, with the
cross-store erratum of releases 1.0 to 1.2, 2.0 and 3.0 removed in metal
only. In every cycle in which the Gram engine writes the cross macro of
preparation's slot, the load's read waits, and the row count and row tag
follow the reads made. A load waits at most twice and ends by 24 cycles
after its queue grant, twenty before issue, so no port moves by a cycle
(Jonesboro-PSU Precoder Selection Unit: Specification, section 14). The
``ID`` reads ``0x50535503``.

The change is the patch ``eco/rtl_1_3.patch`` on release 1.2's copy, with
the assertion ``a_cross_rows`` on each row loaded. Its bench patch
(``eco/tb_1_3.patch``) expects the new ``ID`` and adds the meetings run: a
case of five batches from the model's generator (``eco/cases/meetings``)
whose loads meet an engine write in each of the four read steps, one of
them twice. The map ``eco/spare_map_1_3.txt`` lays the change on spare
cells that release 1.2 left free: an OAI22, two inverters and a NOR2 of
groups 06 and 07, on 13 changed nets wired on M1 to M5 and V1 to V4. The
``ID``'s bit 0 register takes its release 1.1 net again, and the two cells
of group 08 that masked it return to their tie net. No cell, position,
size, pin or clock branch changes, and every mask from V5 up is release
1.2's. The hand-off is given in the Jonesboro-PSU Integration Notes,
section 15, and the picture ``runs/psu_1_3_changed.png`` draws the changed
nets.

The metal-change stages serve both changes from one template, the
connect step takes ``open`` rows and takes out nets left without a pin,
and the splice compares region groups as member sets. Release 1.2's final
DEF rebuilt through them keeps run F11's hash, and make checks release
4.0's final DEF against run F14's before its sign-off, and CI its placed
DEF. Release 4.0's design description now names its own functional
constraints as the flow's.

3.2 Runs
--------

Runs E5 and E6 stopped at the ECO's own checks: the write enables at the
macro pins are wired on M6 and M7, and the database read from release
1.2's DEF lists region members in another order. Run E7 routed the change
and ran the sign-off, and run E8 the function groups and the twelve
planted faults with the release's bench. Run V3 compared the models with
the block (Runs E5 to E8: Release 1.3 Metal ECO on Release 1.2's Spares,
and Run V3 in the same record).

Run F15 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``605e4f4`` with an empty build folder (137 minutes). It signed off
releases 1.1 to 4.0 against their recorded figures, after make had
checked the final DEFs of releases 1.2 to 4.0 against their records, and
then release 1.3 with ``--record``: SIGNOFF OPEN with 29 checks passed and
``goals`` open on ``logic_power_mw`` alone, the pending row, and every own
check passed. The release run on the same build ended SIGNOFF FAIL, its
items giving ``goals`` failing on ``logic_power_mw`` alone (7 of 8), the
twelve faults caught and the record passing 19 of 19. Release 1.3's final
DEF is run E7's, and the models' comparison, the bench, both port-trace
comparisons with their faults and the project's equivalence job were run
on the same build (Run F15: Release 1.3, Clean Checkout and Release Run).

3.3 Figures
-----------

The table compares release 1.3 (run F15) with release 1.2 (run F11).

====================================  ================  ================
Figure                                1.3 (F15)         1.2 (F11)
====================================  ================  ================
Setup at SS                           +22.6 ps          +22.6 ps
Hold at FF                            +9.4 ps           +9.4 ps
Placed cells                          53,992            53,992
SLVT share                            12.9%             12.9%
Logic power on the workload, TT       14.392 mW         14.392 mW
Macro power on the workload, TT       46.43 mW          46.43 mW
Static IR drop                        1.69%             1.69%
Register skew of ``clk``, SS / FF     47.9 / 38.0 ps    47.9 / 38.0 ps
Spare cells used                      26 of 528         24 of 528
Changed wire, M1 to M5                171 um            1,098 um
====================================  ================  ================

The change adds 0.0002 mW of logic power. Its new paths have 422 ps of
setup to spare at SS and 79 ps of hold at FF at the count and tag inputs,
and the block's worst paths are release 1.2's.

3.4 What is left
----------------

The items below are left open for release 1.3, each with its reason.

- Logic power stays at release 1.2's figure, open in ``signoff/pending``;
  a metal change can recover nothing.
- Three pins of cells outside the spare groups moved: ``B`` of the count's
  and the tag valid's input gates onto the new read, and ``D`` of the
  ``ID``'s bit 0 register back onto its release 1.1 net.
- Outside the RTL's assertion, no port shows when a load set by the drain
  starts, because its issue is held to the tables' cycle; the directed
  case's meetings were confirmed against the model with a probe of the
  RTL that is not part of the project.
- Step 1 with two waits is reached against the engine's row 0 in the
  meetings case and row 1 in the many-error case, not against row 2.
- The sign-off's RTL check rests 700 of 34,821 compare points on random
  cycles. The project's own equivalence job, without synthesis hints,
  proves the layout netlist against the patched RTL, but on the RTL
  without the fix it ends undecided rather than with a counterexample.
- The sign-off's DRC deck left 105,506 markers in stock rules unjudged,
  eight more than release 1.2, all M4.S.5 points where new M4 wires end
  near old ones (run F15).
- Everything open for release 1.2 (section 7.4) holds for release 1.3,
  but for the erratum.

4 Release 4.0, the Seven-SRAM Derivative
========================================

4.1 Change
----------

Release 4.0 is release 1.2's function, cycle for cycle at every port, with
the cross-Gram store in one ``fakeram7_256x256`` macro in place of two
256x128 macros, so the block holds seven SRAMs. The copy of release 1.2's
RTL takes one further patch (``sram7/rtl.patch``): the store's wrapper, the
Gram engine's writes of two-row words, with rows 0 and 2 held in a 128-bit
register, and preparation's load of two words in the first free steps of
its unchanged four-step load. The word layout and the cycle of every access
are given in the Jonesboro-PSU Precoder Selection Unit: Specification,
sections 13.1 to 13.3, and the hand-off in the Jonesboro-PSU Integration
Notes, section 13. The new macro has a four-state model of its own
(``sram7/fakeram7_256x256.sv``).

The derivative keeps release 1.1's outline, pins, bands, grid and bump map,
with the new macro at the west end of the two cross macros' span and a
channel sized from its 523 pins (specification, section 13.4). It has its
own constraints (``constraints/psu_7sram_*.sdc``, the block's with the new
macro in the memory derate), settings (``flow/sram7.tcl``), sign-off
configuration (``signoff/psu_7sram.toml``, with release 1.x's bump map and
fourteen planted faults) and build folders. Its bench adds the many-error
case, runs with random gaps and back-pressure, and a port trace that is
compared with release 1.2's every cycle (runs B1 to B4).

The many-error case fails on release 1.2, so the store of releases 1.0 to
3.0 has an erratum (specification, section 10.4). It stays in the project
as a listed miss of those releases (``make bench-1-2-many-errors``), and
their sign-off records stand as they were run.

Shared flow files changed only behind settings whose defaults keep the
earlier releases' DEFs: the memory list and memory powers, a floorplan
table of macros with a channel in front of a one-sided pin edge, and a hold
margin of its own at the memories' inputs. The own checks read every limit
and tolerance from the settings file, with release 1.1's constants as
defaults. The DEF hash comparison is one script for the Makefile and the
ECO start check, and release 3.0 has the hash guard of release 2.0.

4.2 Runs
--------

Run M1 judged the floorplan at placement and global route against release
1.1's usage and ran the sign-off command, which failed on hold at FF (+5.0
ps at ``u_bank0``'s write data): the sign-off's extraction put the memory
clock 4.5 ps later than the flow's own. Run M2 aimed the repairs at 20 ps
at the memories' inputs and passed every check but the record, which had
no row yet. Runs B1 to B4 ran the bench and the port-trace comparison, and
run V2 compared release 1.2's timing models with its block for the first
time (Jonesboro-PSU Integration Notes, section 7.2).

Run F14 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``29a8452`` with an empty build folder. It signed off releases 1.1 to 3.0
against their recorded figures, after make had checked the final DEFs of
releases 1.2, 2.0 and 3.0 against their records, and the derivative with
``--record``, which ended SIGNOFF PASS with its fourteen planted faults.
The derivative's release run on the same build passed too, so release 4.0
is signed off. Its final DEF equals run M2's byte for byte, and the diff of
``runs/signoff.csv`` adds the derivative's rows alone.

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run, as for the earlier releases.

4.3 Figures
-----------

The table compares release 4.0 (run F14) with release 1.2 (run F11), whose
function and targets it takes.

====================================  ================  ================
Figure                                4.0 (F14)         1.2 (F11)
====================================  ================  ================
SRAM instances                        7                 8
Setup at SS                           +33.0 ps          +22.6 ps
Hold at FF                            +9.9 ps           +9.4 ps
Placed cells                          53,375            53,992
SLVT share                            8.3%              12.9%
Macro power on the workload, TT       43.89 mW          46.43 mW
Logic power on the workload, TT       14.51 mW          14.39 mW
Logic energy per cycle                16.12 pJ          15.99 pJ
Clock tree power                      3.34 mW           3.15 mW
Total power, TT (estimate)            58.39 mW          60.82 mW
Static IR drop                        1.71%             1.69%
Wire length                           432 mm            418 mm
Register skew of ``clk``, SS / FF     52.3 / 36.1 ps    47.9 / 38.0 ps
Mean insertion ``clk``, SS / FF       258.1 / 151.3 ps  253.5 / 149.5 ps
Mean insertion ``pclk``, SS / FF      115.4 / 66.5 ps   107.6 / 62.6 ps
Mutants, all / control                29 of 30, 20/20   29 of 30, 20/20
====================================  ================  ================

One macro fewer saves 2.54 mW of memory power, most of one macro's clock
power and leakage, and the held rows and port control cost 0.12 mW of
logic power. The worst setup path runs from the Gram engine's operands
into a multiplier, and the worst hold end is a sounding register.

4.4 What is left
----------------

The items below are left open for release 4.0, each with its reason.

- The logic power of 14.51 mW meets the derivative's goal of 14.6 mW but
  not release 1.1's recovery target of 13.6 mW, which stays missed for the
  same logic as in releases 1.1 and 1.2.
- Releases 1.0 to 3.0 keep the erratum of the cross store; the scheduler
  avoids it by sending no error pair.
- The sign-off's RTL check rests compare points in registers fed by
  products on random cycles, as for the earlier releases.
- The DRC deck ran on 89 of the die's 442 windows and left about 105,000
  markers in stock rules unjudged.
- The memories have typical-only timing views and no layout, so paths
  through them, power and IR drop are estimates.
- The port-trace comparison runs the bench's stimulus, so it covers only
  the cases and random runs of the bench; the planted one-cycle delay of
  the cross load passes the bench's own checks and is caught only by it.
- The bench weaknesses of releases 1.1 and 1.2 stand (sections 7.4 and
  8.3), since the derivative's bench is release 1.2's with additions.

5 Release 3.0, the Tall Derivative
==================================

5.1 Change
----------

Release 3.0 is release 1.2's function cycle for cycle (the same RTL, ports,
registers, testbench, model and ``ID`` ``0x50535502``) for the column slot
of a second SoC, laid out anew at 900 MHz on the block's own constraints
(``constraints/psu_func.sdc`` and ``constraints/psu_shift.sdc``) in an
upright outline: a die 168.48 um wide and 250.56 um tall, sounding pins on
the north edge, pair requests and results on the south edge, and APB,
clocks, resets and scan on the east edge. The floorplan, derived from the
north-to-south data flow, is given in the Jonesboro-PSU Precoder Selection
Unit: Specification, section 12, and the hand-off in the Jonesboro-PSU
Integration Notes, section 12. The derivative has its own settings
(``flow/tall.tcl``), floorplan, pin and grid scripts, sign-off
configuration (``signoff/psu_tall.toml``, with the bump map of the upright
die and eleven planted faults) and build folders, and its own checks read
its outline, pins, bands, chain count and limits from its settings file.

Two stage settings were added for it, and both leave the earlier releases
byte for byte. The tree stage's insertion targets are a setting whose
default is release 1.0's figures, and the derivative sets none. Buffers
that the tree and the repairs add join the placement region of their loads
ahead of each legalisation, and tree buffers start from their loads' centre
(runs T1 to T3). The bump sources of release 1.x's die moved from the
common sign-off settings into each configuration, with the settings that
``psu``, ``psu_eco`` and ``psu_1g`` resolve to unchanged.

5.2 Runs
--------

Run T1 judged the floorplan and failed only on the clock slew of one leaf
net, whose buffer legalisation had pushed to the edge of preparation's
region. Run T2 joined the added buffers to their regions, and run T3 also
moved the tree buffers to their loads, which closed every target. Run F13
ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``20e00e6`` with an empty build folder. It signed off releases 1.1, 1.2 and
2.0 against their recorded figures, after make had checked release 1.2's
and release 2.0's final DEFs against their records, and the derivative with
``--record``, which ended SIGNOFF PASS. The derivative's release run on the
same build passed too, so release 3.0 is signed off. Its final DEF equals
run T3's byte for byte.

The sign-off command's checks passed in both modes at every corner, as for
release 2.0, with the IR analysis on the 96 points a rail of the upright
die's bump map and the eleven planted faults of the derivative (a pin on
the wrong edge and a blocked M7 band among them). The project's own checks
passed with the derivative's settings. Its timing models were compared with
the block (Jonesboro-PSU Integration Notes, section 12.8). Continuous
integration builds its placement through the floorplan check and the early
sign-off.

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run, as for the earlier releases.

5.3 Figures
-----------

The table compares release 3.0 (run F13) with release 1.1 (run F9), whose
targets it takes at the same clock.

====================================  ================  ================
Figure                                3.0 (F13)         1.1 (F9)
====================================  ================  ================
Die, width x height                   168.48 x 250.56   250.56 x 168.48
Setup at SS                           +37.7 ps          +22.7 ps
Hold at FF                            +7.7 ps           +9.4 ps
Placed cells                          53,926            53,992
SLVT share                            7.6%              12.9%
Logic power on the workload, TT       14.06 mW          14.39 mW
Logic energy per cycle                15.63 pJ          15.98 pJ
Clock tree power                      2.97 mW           3.15 mW
Total power, TT (estimate)            60.51 mW          60.81 mW
Static IR drop                        1.11%             1.69%
Wire length                           408 mm            418 mm
Register skew of ``clk``, SS / FF     48.7 / 30.2 ps    47.9 / 38.0 ps
Mean insertion ``clk``, SS / FF       266.6 / 153.9 ps  253.5 / 149.5 ps
Mean insertion ``pclk``, SS / FF      97.1 / 56.7 ps    107.6 / 62.6 ps
Mutants, all / control                29 of 30, 20/20   29 of 30, 19/20
====================================  ================  ================

The worst setup path runs from select's row term into a lane's cross
product, the class that binds every release, and the worst hold end is the
Gram engine's write data into the cross store. The logic power is below
release 1.1's, mostly in the clock tree (2.97 against 3.15 mW), with 2%
less wire and fewer SLVT cells.

5.4 What is left
----------------

The items below are left open for release 3.0, each with its reason.

- The hold margin is +7.7 ps against the +6 ps goal, at the write data of
  ``u_cross0``. The memories' inputs are padded by the routed stages to
  12 ps on the flow's parasitics, and the sign-off's extraction reads a few
  picoseconds less there.
- The logic fills about two thirds of the core. The southern third holds
  the queue store, its logic and the pair ports' registers, because the die
  is the block's fixed area turned upright.
- A chip column pitch that gives every instance the same bump map and the
  same tracks must be a multiple of both 40 um and the 1.728 um track grid,
  that is of 1,080 um. With a narrower pitch each instance needs its own
  bump map and IR analysis (Jonesboro-PSU Integration Notes, section 12.1).
- The sign-off's RTL check rests 699 of 34,821 compare points on random
  cycles, in registers fed by products, as for the earlier releases.
- The DRC deck ran on 89 of the die's 442 windows and left 107,206 markers
  in 15 stock rules unjudged.
- The own checks' tolerances are still written in the checks: one point of
  starting utilization, 0.02 of aspect, the clock report's 30 ps floor of
  the port window (55.6 ps binds), 11 cells a spare group, and signal
  layers M2 to M7.
- The memories have typical-only timing views and no layout, so paths
  through them, power and IR drop are estimates.
- The bench weaknesses of releases 1.1 and 1.2 stand (sections 7.4 and
  8.3), since the derivative's bench is release 1.2's.

6 Release 2.0, the 1 GHz Grade
==============================

6.1 Change
----------

Release 2.0 is release 1.2's function cycle for cycle (the same RTL, ports,
registers and ``ID`` ``0x50535502``), laid out anew from the patched copy
and closed with ``clk`` at 1.0 ns. The outline, pins, M7 bands and M8 and
M9 supply are those of releases 1.1 and 1.2. The grade has constraints
(``constraints/psu_1g_*.sdc``), stage settings (``flow/grade_1g.tcl``), a
design description and a sign-off configuration (``signoff/psu_1g.toml``)
of its own, and builds in ``build/synth_1g`` and ``build/pnr_1g`` beside
releases 1.1 and 1.2.

The layout is release 1.1's flow at the new period. Release 1.1's routed
block missed 300 endpoints at 1.0 ns (run G0), and the flow's own repair
closed them (run G1), so no further lever was needed. The picture
``runs/psu_1g_layout.png`` shows the routed layout of run G1, whose final
DEF run F12 rebuilt byte for byte, and ``runs/psu_1g_congestion.png`` its
global-route congestion estimate.

The commits between ``4859f81`` and release 2.0 change documents and run
records, merge copies in the ECO's splice script and make recipes, and add
the grade. Rebuilt with them, release 1.1's and release 1.2's final DEFs
keep the hashes of runs F9 and F11, which make checks (run F12).

6.2 Runs
--------

Run F12 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``0141264`` with an empty build folder. It signed off releases 1.1 and 1.2
against their recorded figures, as runs F9 and F11 did, and the grade with
``signoff/psu_1g.toml`` and ``--record``, which ended SIGNOFF PASS. The
grade's release run on the same build passed too, so release 2.0 is signed
off. Its logic energy per cycle is 16.31 pJ, against 15.98 pJ for release
1.1 at 900 MHz (2.0% more).

Every check of the sign-off command passed in both modes at every corner:
lock, the design description at 1.0 ns, the patched bench (12 runs, with the
``crossing`` and ``random`` runs at 0.993 ns so that the clocks' phases
sweep), coverage (99.6% of lines, 99.0% of branches), mutants (29 of 30 over
all modules, 20 of 20 in control logic), gate-level simulation, size,
equivalence with the grade's synthesis and with the RTL, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical, constraints, unconstrained
paths and exceptions, the nine planted faults of the grade
(``late_register`` among them) and the goals on throughput, outline, hold at
FF and logic power.

The project's own checks passed on the grade's build with the grade's
limits. These are the clock report (skew 60 ps, port window 5% of 1.0 ns),
the scan shift simulation through all 16 chains, the four-state reset check
on the patched RTL and on the grade's netlist reading ``0x50535502``, the
target check (SLVT at most 35%, cells, spares, clock buffers, floorplan),
the abstract check and the floorplan check. The grade's views were compared
with its block at 1.0 ns (Jonesboro-PSU Integration Notes, section 11.4).

The measurement, the layout and the checks of the CI guard are recorded in
runs G0, G1 and F12. CI passed on fresh clones with an empty home folder at
``8443598`` and at ``704d4cf`` (the documents of release 2.0) in 12 and 13
minutes, with the grade's bench and placement.

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run, as for releases 1.1 and 1.2.

6.3 Figures
-----------

The table compares each target of the 1 GHz grade with the measured result
of release 2.0 and, where they share it, of releases 1.2 and 1.1. Release
2.0's figures come from run F12 on commit ``0141264``, release 1.2's from
run F11 on commit ``4859f81`` and release 1.1's from run F9 on commit
``bba42fa``. Energy per cycle is the logic power divided by the clock
frequency. The "Met" column judges release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 16 16 8

   * - Target
     - Limit
     - Release 2.0 (F12)
     - Release 1.2 (F11)
     - Release 1.1 (F9)
     - Met
   * - Core clock, setup at SS with 5% OCV
     - 1.0 ns, 30 ps uncertainty (1.111 ns for 1.x)
     - +11.6 ps
     - +22.6 ps
     - +22.7 ps
     - yes
   * - Hold at FF after the sign-off's extraction
     - at least +6 ps above the 8 ps uncertainty
     - +9.4 ps
     - +9.4 ps
     - +9.4 ps
     - yes
   * - APB clock
     - 5.0 ns, 100 ps uncertainty
     - met
     - met
     - met
     - yes
   * - Logic power on the workload at TT
     - at most 17.0 mW at 1 GHz (13.6 mW for 1.x)
     - 16.31 mW
     - 14.39 mW
     - 14.39 mW
     - yes
   * - Logic energy per cycle
     - none
     - 16.31 pJ
     - 15.99 pJ
     - 15.98 pJ
     - n/a
   * - Register skew of ``clk`` (own target)
     - 60 ps at every corner
     - 42.5 ps (SS), 31.0 ps (FF)
     - 47.9 ps (SS), 38.0 ps (FF)
     - 47.9 ps (SS), 38.0 ps (FF)
     - yes
   * - Port registers around the mean clock arrival (own target)
     - 5% of the period (50.0 ps; 55.6 ps for 1.x)
     - 18.3 ps at SS
     - 17.2 ps at SS
     - 17.1 ps at SS
     - yes
   * - Clock-tree buffers without a load (own target)
     - none
     - none
     - none
     - none
     - yes
   * - Mean clock insertion, ``clk`` and ``pclk`` at SS and FF
     - reported (1.x: within 10 ps of 1.0)
     - 265.2, 155.8, 138.9, 81.1 ps
     - 253.6, 149.6, 107.6, 62.6 ps
     - 253.5, 149.5, 107.6, 62.6 ps
     - n/a
   * - Pins, outline, bands, supply straps
     - those of release 1.1
     - equal (pin list unchanged, abstract check passed)
     - equal
     - equal to 1.0's
     - yes
   * - Spare cells (own target)
     - about 1%, inputs tied, kept
     - 528 in 48 groups, all tied
     - 24 used in 4 groups, the rest tied
     - 528 in 48 groups, all tied
     - yes
   * - Batch of 16 users and 120 pairs, pruning off
     - 36,000 cycles
     - 35,100 cycles
     - 35,100 cycles
     - 35,100 cycles
     - yes
   * - Longest interval between results, same batch (pruning off)
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - yes
   * - SLVT share (own target)
     - at most 35% of cells
     - 14.6%
     - 12.9%
     - 12.9%
     - yes
   * - Static IR drop
     - 3% per rail
     - 1.82%, estimate
     - 1.69%, estimate
     - 1.69%, estimate
     - yes
   * - Placed cells, spare cells included
     - none (at most 54,500 for 1.x)
     - 55,513
     - 53,992
     - 53,992
     - n/a
   * - Total power on the workload at TT (estimate)
     - none
     - 64.91 mW
     - 60.82 mW
     - 60.81 mW
     - n/a
   * - Full scan
     - 16 chains, 100 MHz shift
     - 16 chains, shifted
     - 16 chains, shifted
     - 16 chains, shifted
     - yes

The pin list is the one of the Jonesboro-PSU Integration Notes, section 2.3,
regenerated from each layout.

6.4 What is left
----------------

The items below are left open for release 2.0, each with its reason.

- The held-back levers (placement regions from the data flow, register
  cloning for the lane fan-out, synthesis mapped for delay, scheduled clock
  skew) were not tried, because release 1.1's flow met the period without
  them. The grade's setup margin is 11.6 ps, and the worst path is still
  the selection's column phase into a lane's cross product.
- The sign-off's RTL check rests 756 of 34,821 compare points on random
  cycles (698 in release 1.2), all in registers fed by products, as for
  release 1.1. The equivalence with the grade's own synthesis is proved
  in full.
- The DRC deck ran on 89 of the die's 442 windows and left 103,465 markers
  in 14 stock rules unjudged. GATE.S.1 of release 1.1 is not among them.
- The flow's own LVS target, device-level LVS, antenna rules (the kit has
  none), crosstalk, electromigration, dynamic IR drop and the chip's flat
  timing were not run, as for releases 1.1 and 1.2.
- The memories have typical-only timing views and no layout, so paths
  through them, power and IR drop are estimates.
- Some limits of the own checks are still constants shared with release
  1.1. These are the clock report's 30 ps floor of the port window (the
  grade's 50 ps binds), the floorplan check's 46% utilization and 1.5
  aspect ratio (the grade keeps 1.1's core), and the 48 spare groups of 11.
  The floorplan and abstract checks read the halo and band sizes from
  ``flow/floorplan.tcl`` alone, so a grade setting of them would not be
  seen.
- The bench weaknesses of releases 1.1 and 1.2 stand (sections 7.4 and
  8.3), since the grade's bench is release 1.2's.

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 adds ``STATUS`` bit 2 (``error``) and the ``ID`` value
``0x50535502`` (Jonesboro-PSU Interface, section 4). The change is made in
metal only on release 1.1's spare cells. It uses 24 spare cells in four
groups and changes 49 nets, on M1 to M5 and V1 to V4 alone, and no cell is
added, removed, moved or resized. The spare cells used, the scan chains and
what the chip must take again are given in the Jonesboro-PSU Integration
Notes, section 10.

The change is kept in ``eco/`` as patches of the RTL and the bench and a
map onto named spare cells, which make applies to a copy under ``build/``,
so ``rtl/``, ``tb/`` and ``tests/cases/`` stay release 1.1's. The picture
``runs/psu_1_2_changed.png`` draws the changed region (run F11).

7.2 Runs
--------

Run F11 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``4859f81`` with an empty build folder. It rebuilt and signed off release
1.1 as run F9 did, then built the ECO from release 1.1's final DEF, whose
hash make checks against the F9 record, and signed it off with
``signoff/psu_eco.toml``. Its shared tables come from
``signoff/psu_common.toml``, as release 1.1's do. The ECO ended SIGNOFF
OPEN, with the goals open on ``logic_power_mw`` alone, which stands at
release 1.1's 14.39 mW in ``signoff/pending``. The change adds 0.006 mW,
against the 0.05 mW of the goal ``logic_power_rise_mw``.

Every other check passed in both modes at every corner: the patched bench
(12 runs), coverage and mutants on the patched RTL, gate-level simulation,
the equivalence of the ECO's netlist with the patched RTL synthesized by
1.1's script and with the patched RTL, structure, crossings, the frozen
comparison with release 1.1's final DEF (ports, placement, base layers,
pins, pin order, outline and clock tree, with the new flop as the one
allowed change, and no wire or via on V5 and above), placement, macros,
grid, routing, power, IR drop, DRC, LVS, timing, the four planted faults of
the ECO and the goals on placed cells, hold at FF and the power rise. The
frozen comparison counted 49 nets rerouted, the nets of the map.

The project's own checks passed on both builds. On the ECO these are the
clock report, the scan shift simulation through all 16 chains with the
spare flop in chain 7, the four-state reset check on the patched RTL and on
the ECO's netlist reading ``0x50535502``, the target check with the mapped
spares connected and the rest tied, and the abstract check. The hand-off
abstract is release 1.1's byte for byte, and the pin list regenerated from
the ECO is unchanged.

The release run on the same build, which allows nothing open, ended SIGNOFF
FAIL on ``logic_power_mw`` alone, with 30 checks passed, the record among
them (19 of 19 figures). The run before it, F10 at ``183e3fb``, failed the
fault ``clear_wins`` only because the fault's command did not print the
assertion's line, and the command was mended for F11. The runs, the masks,
the new paths and the picture are recorded in runs F10 and F11, and the
trials before them in runs E1 to E4. CI passed on fresh clones with an
empty home folder at ``96cd4f1``, ``6df09f1`` and ``b5e66c6`` in 9 minutes
each, with the patched bench and release 1.2's function checks.

7.3 Figures
-----------

The table compares each target of the 900 MHz block with the measured
result of releases 1.2, 1.1 and 1.0. Release 1.2's figures come from run
F11 on commit ``4859f81``, release 1.1's from run F9 on commit ``bba42fa``
and release 1.0's from run V1 on commit ``cab836a``. The "Met" column
judges release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 16 10

   * - Target
     - Limit
     - Release 1.2 (F11)
     - Release 1.1 (F9)
     - Release 1.0 (V1)
     - Met
   * - Placed cells, spare cells included
     - at most 54,500
     - 53,992
     - 53,992
     - 57,958
     - yes
   * - Logic power on the workload at TT
     - at most 13.6 mW
     - 14.39 mW
     - 14.39 mW
     - 14.84 mW
     - no, listed open
   * - Core clock, setup at SS with 5% OCV
     - 1.111 ns, 30 ps uncertainty
     - +22.6 ps
     - +22.7 ps
     - +29.7 ps
     - yes
   * - Hold at FF after the sign-off's extraction
     - at least +6 ps above the 8 ps uncertainty
     - +9.4 ps
     - +9.4 ps
     - +10.3 ps
     - yes
   * - APB clock
     - 5.0 ns, 100 ps uncertainty
     - met
     - met (every ``slack`` item passed)
     - met
     - yes
   * - Register skew of ``clk`` (own target)
     - 60 ps at every corner
     - 47.9 ps (SS), 38.0 ps (FF)
     - 47.9 ps (SS), 38.0 ps (FF)
     - 54.7 ps (SS), 43.5 ps (FF)
     - yes
   * - Mean clock insertion against release 1.0 (own target)
     - within 10 ps, ``clk`` and ``pclk`` at SS and FF
     - 253.6, 149.6, 107.6, 62.6 ps
     - 253.5, 149.5, 107.6, 62.6 ps
     - 250.0, 146.6, 115.0, 67.5 ps
     - yes
   * - Port registers around the mean clock arrival
     - 5% of the period (55.6 ps)
     - 17.2 ps at SS
     - 17.1 ps at SS
     - 14.0 ps at SS
     - yes
   * - Clock-tree buffers without a load (own target)
     - none
     - none
     - none
     - none
     - yes
   * - Pins, outline, bands, supply straps
     - those of release 1.0
     - equal (abstract is 1.1's)
     - equal (pin list unchanged, abstract check passed)
     - n/a
     - yes
   * - Spare cells (own target)
     - about 1%, inputs tied, kept
     - 24 used in 4 groups, the rest tied
     - 528 in 48 groups, all tied
     - none
     - yes
   * - Batch of 16 users and 120 pairs, pruning off
     - 36,000 cycles
     - 35,100 cycles
     - 35,100 cycles
     - 35,100 cycles
     - yes
   * - Longest interval between results, same batch (pruning off)
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - yes
   * - Outline fixed at RTL freeze
     - die of 42,214 to 42,215 um2
     - the same
     - 250.56 x 168.48 um
     - the same
     - yes
   * - SLVT share (own target)
     - at most 35% of cells
     - 12.9%
     - 12.9% of the placed cells
     - 12.6%
     - yes
   * - Static IR drop
     - 3% per rail
     - 1.69%, estimate
     - 1.69%, estimate
     - 1.75%
     - yes
   * - Total power on the workload at TT (estimate)
     - none
     - 60.82 mW
     - 60.81 mW
     - 61.27 mW
     - n/a
   * - Logic power rise of the change
     - at most 0.05 mW
     - 0.006 mW
     - n/a
     - n/a
     - yes
   * - Masks of the change
     - M1 to M5 and V1 to V4 only
     - those alone, cells the same
     - n/a
     - n/a
     - yes
   * - Nets rerouted by the change
     - the nets of the map
     - 49 of 49
     - n/a
     - n/a
     - yes

7.4 What is left
----------------

The items below are left open for release 1.2, each with its reason.

- Logic power stays at release 1.1's figure, open in ``signoff/pending``. A
  metal change keeps the cells, tree and placement, so it can recover
  nothing.
- Four pins of cells outside the spare groups moved onto nets that spare
  cells drive (``D`` of three read-data flops, ``SI`` of ``u_ctrl.done``),
  since a function can only change where an existing input is moved.
- The bench cannot see a clear in the cycle of an error result. The
  assertion ``error_kept`` holds it, and a batch start in that cycle cannot
  occur, so that half of the assertion is never exercised. The bit is left
  unchecked during batches with back-pressure.
- The project's own equivalence job was undecided on the ECO's netlist
  with the synthesis hints (Jonesboro-PSU Tools, section 6); without them
  it proved the netlist equal to the patched RTL on run F15's build
  (``make equivalence-1-2``).
  The sign-off's RTL check rests 698 of 34,821 compare points on random
  cycles, as for release 1.1.
- The sign-off's DRC deck left 105,498 markers in stock rules unjudged,
  four more than release 1.1. These are zero-area M4.S.5 points where new
  M4 wires end near old ones (run F11).
- The 1.2 timing models were not compared with the block as release 1.1's
  were (``make compare-views``).
- Everything open for release 1.1 (section 8.3) holds for release 1.2 too.

8 Release 1.1
=============

8.1 Change
----------

Release 1.1 is a drop-in for release 1.0, with the same function cycle for
cycle, the same outline, pins, M7 bands and supply straps, fewer cells, less
power and 48 spare-cell groups. It changes release 1.0 as listed below, and
the causes and the trials are recorded in runs A1 to A15, F8 and F9.

- Hold repair pads only the ends that miss its margin, uses the kit's delay
  cells, and aims for 12 ps on the routed stages (6 ps for the chip's flat
  timing and up to 6.3 ps of extraction difference). The memories are
  clocked ahead of their flops. Hold buffers fell from 4,545 to 1,210.
- Placement keeps none of the placer's own repair and repairs setup on the
  legal placement. Setup repair behind the tree and on global routes changes
  a few cells at a time first, then sizes and changes thresholds alone, and
  buffers only where both leave a miss. Repair buffers fell from 3,835 to
  2,316.
- Three RTL changes clock-gate register banks that were loaded while they
  held their value (Jonesboro-PSU Precoder Selection Unit: Specification,
  section 11.3), chosen from the power breakdown
  (``scripts/power_breakdown.py``).
- 48 spare-cell groups (528 cells) lie over the logic, listed in the
  Jonesboro-PSU Integration Notes, section 8.
- Pins are placed from a file generated from release 1.0's layout, and the
  tree stage holds each clock's mean insertion to release 1.0's. Late clock
  gates that no move brings near the mean are sized up to ICGx2 or ICGx3,
  which brought the register skew of ``clk`` from 65.8 ps (run F8, the
  candidate that was not released) to 47.9 ps at SS.

Release 1.1 still builds and signs off from this tree with the same layout
and figures, because the flow gives its final DEF byte for byte (runs A15,
E1 and F11). The pictures ``runs/psu_layout.png`` and
``runs/psu_congestion.png`` show its routed layout and congestion estimate
(run F9). Its figures stand beside release 1.2's and 1.0's in section 7.3.

8.2 Runs
--------

The whole sign-off command ran on a clean checkout of commit ``bba42fa``
with ``--record`` (run F9). It ended SIGNOFF OPEN with 28 checks passed and
the goals open on ``logic_power_mw`` alone (14.39 mW against 13.6 mW).
These passed: lock, design, bench (12 runs), coverage (99.6% of lines, 99.0%
of branches), mutants (29 of 30 over all modules, 19 of 20 in control
logic), gate-level simulation (the netlist's ICGx2 and ICGx3 clock gates
among the cells), size, equivalence with the synthesized netlist and with
the RTL, structure, crossings, placement, macros, grid, routing, power, IR
drop, DRC, LVS, corners, parasitics, slack in both modes at SS, TT and FF,
clocks, electrical, constraints, unconstrained paths and exceptions, the
faults (each of the nine planted faults failed its check, ``late_register``
among them) and the goals on placed cells, hold at FF, outline and
throughput. Antenna, frozen, rebuilt, levels and the record (written by this
run) had nothing to judge.

The project's own checks passed on the same build: the bench's open list,
the clock report, the scan shift simulation through all 16 chains, the
four-state reset check on the RTL and the synthesized netlist, the target
check (16 of 16 items) and the abstract check. The release run on the same
build then ended SIGNOFF FAIL on ``logic_power_mw`` alone, with 29 checks
passed, the record check among them (all 16 figures within its bounds of
those written by run F9), so release 1.1 is not signed off at that target.
``make compare-views`` ran on the same views (Jonesboro-PSU Integration
Notes, section 7.2). CI (``make ci``) passed on fresh clones with an empty
home folder at ``bba42fa`` in 9 minutes, at ``17016e2`` in 8 minutes and at
``37c6f6a`` in 8 minutes.

8.3 What is left
----------------

The items below are left open for release 1.1, each with its reason.

- Logic power is 14.39 mW against the 13.6 mW target, after three attempts.
  These were fewer hold and repair buffers (14.69 mW in run A4), power
  recovery by sizing and threshold (the repair recovered nothing), and
  clock gates on register banks that hold (14.50 mW in run A9). Run F9's
  fewer repair cells brought it to 14.39 mW. In run F9 the registers take
  5.69 mW and the clock tree 3.15 mW for the 11,202 flops that the function
  needs, and the hold buffers 0.02 mW. A fourth RTL change (gating the
  lanes' log copies) was estimated at 0.2 mW for 630 more cells and was not
  taken. The target stands open in ``signoff/pending``, and release 1.1 is
  not signed off at it.
- The sign-off's RTL equivalence proves every output, clock, reset and
  memory input, but 703 of its 34,818 compare points rest on 20,000 random
  cycles and are not proved, among them the outputs of Gram multiplier 0.
  Synthesis builds the complex multipliers with radix-4 digits, which the
  check's reference does not share, and no setting of the synthesis script
  changed that form (keeping ``psu_cmul`` whole was tried and left 585
  points). The project's own equivalence run (``make equivalence``) proves
  the synthesized netlist equal to the RTL, and the sign-off proves the
  layout's netlist equal to the synthesized one in full.
- DRC ran on 89 of the die's 442 windows, and 105,494 markers in 15 rules
  were left unjudged as rules that the kit's stock blocks break too (99,590
  in 13 rules in release 1.0). The rule new since run F8 is GATE.S.1, with
  11 markers where a scan flop (SDFHx1) abuts a buffer (BUFx3) at
  x = 108.6 um, y = 50.2 to 50.5 um. The chip's DRC has to cover them
  (Jonesboro-PSU Integration Notes, section 16).
- The mutant bars are met. The survivors and their reasons are given in the
  Jonesboro-PSU Precoder Selection Unit: Specification, section 10.2.
- The bench checks the offer cycle of every result in the ``workload``,
  ``prune``, ``corners`` and ``scan_reset`` runs, not in the runs with
  back-pressure or with a batch start while sounding is pending. The ports
  cannot tell a best-score lag of 13, 14 or 15 cycles apart in the cases,
  and the limit of 24 error slots in a row is derived, not simulated.
- Setup repair's ``-skip_buffering`` did not stop its buffering step (run
  A13, Jonesboro-PSU Tools, section 6), so the flow names its sizing moves
  instead.
- The flow's own LVS target, which fails as installed, device-level LVS,
  antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
  drop and the chip's flat timing were not run (Jonesboro-PSU Integration
  Notes, section 12).
- The timing models' clock-to-output arcs carry no OCV. The chip applies its
  derate and keeps 9 ps of hold margin on the block's outputs
  (Jonesboro-PSU Integration Notes, section 7.2).
- The memories have typical-only timing views and no layout, so paths
  through them, power and IR drop are estimates.

9 Release 1.0
=============

Release 1.0 is commit ``cab836a``, signed off in run V1 (SIGNOFF PASS in
the whole run and in its release run). Its figures stand beside those of
releases 1.2 and 1.1 in section 7.3. The testbench and cases are locked as
they stand at commit ``f54619e``, so a checkout of ``cab836a`` fails the
lock check on ``tb/psu_tb.sv`` alone (run L1). Commit ``f54619e`` has the
RTL, constraints, flow and cases of ``cab836a`` and builds and signs off
release 1.0 against the lock.

10 Build Targets
================

10.1 Continuous integration
---------------------------

``make ci`` runs the sign-off command on the lock, the design description,
the bench, coverage and the mutants, then synthesis and the layout flow
through placement with the floorplan check, the equivalence of the placed
netlist with the RTL, and the early sign-off of the placed design. Release
1.1's placed DEF must equal the hash of the F9 record, so that an edit of a
shared flow file fails CI (run C1). It then runs release 1.4's bench with
the runs of the mends and the sign-off's lock, design, bench and coverage
checks on release 1.4, the mends' runs on release 1.3's RTL, which must
fail, release 4.1's bench, two port-trace comparisons of releases 1.4 and
4.1, and the sign-off's lock, design and bench checks on release 2.1 at
1.0 ns. The placements of releases 2.0, 3.0 and 4.0 follow, each with its
floorplan check, and their DEFs must equal the hashes of the F12, F13 and
F14 records. The four early sign-offs end it. Before ``7488a37`` CI ran
release 1.2's bench and function checks and release 1.3's runs and
comparisons in place of those of the current releases. On a fresh clone
with an empty home folder it
took 12 minutes at commit ``8443598`` and 13 at ``704d4cf`` (9 minutes at
``bba42fa``, before the grade). With both derivatives it took 15 minutes at
``4cc8ef9`` beside a whole sign-off run, after release 1.2's mutants were
left to the whole sign-off and the four early sign-offs were run side by
side (21.8 minutes before), and in 11.5 minutes at ``5ac0bb5`` alone.

10.2 Sign-off
-------------

``make signoff`` rebuilds every layout to GDS, the metal changes included,
and signs off releases 1.4, 2.1, 3.1 and 4.1 in turn (``make signoff-1-4``
to ``signoff-4-1``), each with the whole sign-off and then the project's
own checks (clock report, scan shift simulation, four-state reset check,
targets that the command does not measure, the abstract check).
``SIGNOFF_ARGS`` reaches every release. Each change's start stage checks
the final DEF of the release that it mends against its record (F15, F12,
F13, F14), and those starts check theirs in turn (F9, F11).
``scripts/check_hash.py`` makes each comparison. Before ``7cd8e77`` make
signoff signed off releases 1.1 to 4.0 and 1.3 instead. Their own checks,
port-trace comparisons and equivalence targets stay in the tree, outside
make signoff and CI, and ran last at release 1.3's commit ``605e4f4`` (run
F15). Their sign-off configurations run there too, and CI still takes them
for the function checks of release 1.1 and the early sign-offs of the
placements that the changes keep. ``make`` alone does all
of that and draws the layout pictures, and ``make run-pictures`` copies
them, reduced, to ``runs/``.

10.3 Release 1.1
----------------

The targets of release 1.1, the default build, are listed below.

================================  ==========================================
Target                            Result
================================  ==========================================
``make views``                    Hand-off views of the routed block in
                                  ``build/pnr/views/``: the abstract
                                  ``psu.lef`` with the M7 bands open, the
                                  netlist ``psu.v``, the parasitics
                                  ``psu.spef``, the constraints
                                  ``psu_func.sdc`` and ``psu_shift.sdc`` of
                                  both modes, and the timing models
                                  ``psu_slow.lib`` and ``psu_fast.lib``. The
                                  models and constraints leave out the
                                  block's own input driver, which the top's
                                  cells replace
``make eco``                      The GDS ``build/pnr/7_eco.gds``
``make check-lef``                Checks the abstract against the bands, the
                                  die and the supply layer
``make compare-views``            Times the models against the routed block
                                  at ten ports
``make pin-table``,               Regenerate the pin and spare lists of the
``make spare-list``               integration notes from the routed DEF
``make hold-breakdown``,          Break the hold buffers down by class and
``make hold-models``              cause, and compare each stage's parasitics
                                  with the sign-off's extraction
``scripts/power_breakdown.py``    Breaks the sign-off's logic power down by
                                  group and unit
================================  ==========================================

10.4 Release 1.2
----------------

Release 1.2 is built beside release 1.1, with the targets below.

===========================  ===============================================
Target                       Result
===========================  ===============================================
``make eco-copy``            Patched copy of ``rtl/``, ``tb/``,
                             ``tests/cases/`` and the design description in
                             ``build/r12``
``make bench-1-2``           Patched bench on that copy
``make synth-1-2``           Synthesis of the copy with release 1.1's script
``make eco-1-2``             Checks release 1.1's final DEF against the hash
                             of the F9 record, makes the connections of
                             ``eco/spare_map.txt``, routes the changed nets
                             alone and splices them into
                             ``build/eco/psu_1_2.def``, with its GDS
``make views-1-2``           The 1.2 hand-off views in ``build/eco/views/``
``make own-checks-1-2``      The own checks on the ECO
``make eco-masks``           Lists the masks that differ from release 1.1's
``make eco-image``           Draws the changed region
===========================  ===============================================

10.5 Release 2.0
----------------

The 1 GHz grade is built beside them from the same patched copy, with
``constraints/psu_1g_*.sdc`` and ``flow/grade_1g.tcl``.

===========================  ===============================================
Target                       Result
===========================  ===============================================
``make design-1g``           Design description in
                             ``build/r12/design_1g.json``
``make bench-1g``            Patched bench at 1.0 ns, with the ``crossing``
                             and ``random`` runs at 0.993 ns
``make synth-1g``            Synthesis into ``build/synth_1g``
``make layout-1g``           Layout into ``build/pnr_1g``
``make views-1g``            The grade's hand-off views
``make compare-views-1g``    Compares the views with the block at 1.0 ns
``make own-checks-1g``       The own checks with the grade's limits
===========================  ===============================================

10.6 Release 3.0
----------------

The tall derivative is built beside them from the same patched copy, on
the block's own constraints and with ``flow/tall.tcl``.

===========================  ===============================================
Target                       Result
===========================  ===============================================
``make synth-tall``          Synthesis into ``build/synth_tall``
``make layout-tall``         Layout into ``build/pnr_tall``
``make views-tall``          The derivative's hand-off views
``make compare-views-tall``  Compares the views with the block
``make own-checks-tall``     The own checks with the derivative's settings
``make pin-table-tall``      Its pin list in ``doc/pins_tall.rst``
``make run-pictures-tall``   Its pictures in ``runs/``
===========================  ===============================================

10.7 Release 4.0
----------------

The seven-SRAM derivative is built beside them from its own copy, with
``constraints/psu_7sram_*.sdc`` and ``flow/sram7.tcl``.

==================================  ===============================================
Target                              Result
==================================  ===============================================
``make copy-7sram``                 Copy of release 1.2's copy with
                                    ``sram7/rtl.patch``, ``sram7/tb.patch``, the
                                    256x256 model and the many-error case in
                                    ``build/r40``
``make bench-7sram``                The derivative's bench: release 1.2's twelve
                                    runs, the many-error case and gap runs
``make bench-1-2-many-errors``      The many-error case on release 1.2, which
                                    fails (the erratum)
``make trace-compare-7sram``        Port traces of release 1.2 and the
                                    derivative, compared every cycle
``make trace-compare-7sram-fault``  The comparison on the planted cross-load
                                    delay, which must fail
``make synth-7sram``                Synthesis into ``build/synth_7sram``
``make layout-7sram``               Layout into ``build/pnr_7sram``
``make views-7sram``                The derivative's hand-off views
``make compare-views-7sram``        Compares the views with the block
``make own-checks-7sram``           The own checks with the derivative's
                                    settings, its pins against release 1.2's,
                                    the memory derate and one trace comparison
``make run-pictures-7sram``         Its pictures in ``runs/``
==================================  ===============================================

10.8 Release 1.3
----------------

Release 1.3 is built from release 1.2's final layout, with the targets
below.

==================================  ===============================================
Target                              Result
==================================  ===============================================
``make copy-1-3``                   Release 1.2's copy with release 4.0's bench
                                    patch, ``eco/rtl_1_3.patch``,
                                    ``eco/tb_1_3.patch`` and both cases in
                                    ``build/r13``
``make bench-1-3``                  Release 4.0's bench runs and the meetings run
``make trace-compare-1-3``          Port traces of release 1.3 and of release
                                    1.2 with 1.3's ``ID``, every cycle of 16 runs
``make trace-compare-1-3-4-0``      Port traces of releases 1.3 and 4.0 on the
                                    many-error case and its gap runs
``make trace-compare-1-3-fault``,   Each comparison on its planted fault, which
``trace-compare-1-3-4-0-fault``     must fail
``make synth-1-3``                  Synthesis of the copy for the equivalence
``make equivalence-1-2``,           The project's equivalence job on the layout
``equivalence-1-3``                 netlists of releases 1.2 and 1.3 against
                                    their patched RTL
``make equivalence-1-3-reference``  Release 1.3's netlist against the reference
                                    copy without the fix, which must not pass
``make eco-1-3``                    Checks release 1.2's final DEF against the
                                    F11 record, makes the connections of
                                    ``eco/spare_map_1_3.txt``, routes the
                                    changed nets and splices them into
                                    ``build/eco13/psu_1_3.def``, with its GDS
``make views-1-3``                  The 1.3 hand-off views
``make compare-views-1-3``          Compares the views with the block
``make own-checks-1-3``             Release 1.2's own checks on release 1.3,
                                    with its floorplan and pins
``make eco-masks-1-3``              Lists the masks that differ from release 1.2's
``make run-pictures-1-3``           The changed nets in ``runs/``
==================================  ===============================================

10.9 Releases 1.4, 2.1, 3.1 and 4.1
-----------------------------------

The current releases are built from the final layouts of releases 1.3,
2.0, 3.0 and 4.0, with the targets below.

==================================  ===============================================
Target                              Result
==================================  ===============================================
``make copy-1-4``, ``copy-4-1``     The copies of releases 1.4 (also 2.1 and 3.1)
                                    and 4.1 in ``build/r14`` and ``build/r41``
``make bench-1-4``, ``bench-4-1``   Release 1.3's runs and the five runs of the
                                    mends
``make bench-1-4-reference``        The runs of the mends on release 1.3's RTL
                                    with the new ``ID``, each of which must fail
``make trace-compare-1-4-4-1``      Port traces of releases 1.4 and 4.1, every
                                    cycle of every run
``make eco-1-4`` to ``eco-4-1``     Each change on its start's final layout,
                                    with its GDS
``make views-1-4`` to               The hand-off views of each change
``views-4-1``
``make synth-1-4``, ``synth-2-1``,  Synthesis of the mended RTL for the
``synth-4-1``                       sign-off's equivalence (3.1 takes 1.4's)
``make equivalence-1-4`` to         The project's equivalence job on each
``equivalence-4-1``                 change's layout netlist
``make own-checks-1-4`` to          The mended release's own checks on each
``own-checks-4-1``                  change, with its map
``make signoff-1-4`` to             Build, sign-off and own checks of one
``signoff-4-1``                     release
``make eco-masks-all``              The masks that differ from each start's
``make run-pictures-changes``       The changed nets in ``runs/``
==================================  ===============================================

