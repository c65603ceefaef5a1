==================================================================
Run F16: Releases 1.4, 2.1, 3.1 and 4.1, Clean Checkout Sign-offs
==================================================================

1 Run
=====

Run F16 signed off releases 1.4, 2.1, 3.1 and 4.1 on a clean checkout of
``975ce55`` with an empty build folder. The layouts of the mended releases
and the four changes were built side by side at four threads each, in 21
minutes, and every start passed its hash check::

   pass  build/pnr/7_eco.def equals the final DEF of runs/f9_release_1_1.rst
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   pass  build/eco13/psu_1_3.def equals the final DEF of runs/f15_release_1_3.rst
   pass  build/pnr_1g/7_eco.def equals the final DEF of runs/f12_release_2_0.rst
   pass  build/pnr_tall/7_eco.def equals the final DEF of runs/f13_release_3_0.rst
   pass  build/pnr_7sram/7_eco.def equals the final DEF of runs/f14_release_4_0.rst

Then ``make signoff-2-1``, ``signoff-3-1``, ``signoff-4-1`` and
``signoff-1-4`` ran with ``SIGNOFF_ARGS=--record``, the targets that
``make signoff`` runs in turn. The first two started side by side, and the
kernel ended release 2.1's sign-off for want of memory during its mutant
runs (``Killed`` after 950 s). It was run again alone, and releases 4.1 and
1.4 followed one at a time, 36 to 39 minutes each with their own checks.
Each run wrote its 17 figures to ``runs/signoff.csv``::

   SIGNOFF OPEN psu_tall_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN psu_1g_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN psu_7sram_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL psu_eco3 (not signed off): 28 passed; failed: equiv; open: goals; not applicable: antenna, rebuilt, levels, record

The open items are the pending rows: the derivatives' equivalence with the
resynthesised RTL, undecided on multiplier registers (Runs E9 to E14 and
B5, section 5), and release 1.4's logic power against 13.6 mW. Release
1.4's equivalence failed the same way, on 192 multiplier registers,
although run E12 had compared an earlier form of the change with the same
resynthesis and decided every one of them. Run alone afterwards on the
same build (``signoff run --only equiv``), the check left the same 192
registers undecided, so the outcome does not depend on the machine's load.
It had no pending row in this run, and has one since. Every other check
passed, the frozen comparison (17 of 17), the rtl comparison, the bench on
RTL and netlists and the fourteen planted faults of each release among
them, and every own check passed. No release run was made, because each
release has an item open and a release run allows none.

At ``7a55a9f``, with no change to RTL, layouts or configurations, the
equivalence check alone (``signoff run --only equiv``, sign-off version
1.6d as in F16) was run again on F16's build for all four releases, side
by side: it left the same 192, 120, 141 and 120 registers undecided, all
of them multiplier registers.

The final DEFs equal those that runs E13 and E14 built, byte for byte, so
the stage timing and the pictures of the changed nets in the Runs E9 to E14
record are those of the releases:

.. code-block:: text

   build/eco14/psu_1_4.def final DEF sha256: 1b238ed43626bac96958039040c4ccbdf35c91b37748b7e4499b8b309692f0cc
   build/eco21/psu_2_1.def final DEF sha256: f42bc2ad4988953681189e10f3f98f5e96d493d089b382c8c491d29f07b712b8
   build/eco31/psu_3_1.def final DEF sha256: 139cff7709389caf63f3a1bc78ed7287c2c6b8289b9a05fbb4e342990c1c7a52
   build/eco41/psu_4_1.def final DEF sha256: 120cb093ce9ba2507dc993f45814e3e959909b9610fe8e4501eb6674a1a5fd94

2 Figures
=========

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

Each change keeps the mended release's setup slack in the sign-off's
timing, and hold moves by at most 0.9 ps (4.1). Logic power rises by at
most 0.0011 mW against the goal's 0.05 mW, and the stock DRC markers by at
most eight (2.1).

3 Not Run
=========

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run, nor a release run of any of
the four. The timing models of the changes were written but not compared
with their blocks. The project's equivalence job proved the final layout
netlists of releases 1.4, 2.1 and 3.1, whose DEFs have the hashes above,
equal to the patched RTL (133 s for 1.4; 2.1 and 3.1 run again after the
spare buffer of run E14), and ended undecided on release 4.1 after 40
minutes (exit 2).

4 Continuous Integration
========================

Run C5 ran CI (``.ci/run``, ``make ci``) on fresh clones with an empty home
folder while run F16's sign-offs ran on the same machine. At ``af67ec1``
it failed in the grade's early sign-off, which reads release 2.0's design
description that the removed release 2.0 bench target had made::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: design: there is no file build/r12/design_1g.json

CI makes it since ``c17d473``, where it passed in 34 minutes beside the
sign-offs. At ``1a6d18b`` it passed alone in 31.5 minutes, over the 20
minutes that it aims at, and ``9a2f0fb`` left out two syntheses that its
checks do not read; CI was not timed again after that.
