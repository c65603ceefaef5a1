=============================================================
Runs F10 and F11: Release 1.2, Clean Checkout and Release Run
=============================================================

1 Runs
======

Each run cloned the repository into an empty folder with an empty build
folder and ran ``make signoff SIGNOFF_ARGS=--record`` at four threads. The
target rebuilds release 1.1 and signs it off with ``signoff/psu.toml``,
then checks release 1.1's final DEF against the hash of the F9 record,
builds the ECO, its views and the patched synthesis, and signs the ECO off
with ``signoff/psu_eco.toml``, each followed by the project's own checks.

Run F10 (commit ``183e3fb``, 37 minutes) failed one item: the fault
``clear_wins`` planted the clear-wins copy, whose run failed on the
assertion, but the fault's command printed only the run's verdict, so the
check did not find ``error_kept`` in its output. The command now prints the
run's first failure. Every other item of F10 was as in F11.

Run F11 is commit ``4859f81``. Its release run
``signoff run signoff/psu_eco.toml --release --out build/signoff/release_1_2``
then ran on the same build, with ``make eco-masks`` and ``make eco-image``.
The record of both configurations is ``runs/signoff.csv``, and the picture
``runs/psu_1_2_changed.png`` comes from this build.

.. code-block:: text

   release 1.1:
   OPEN  goals        6 of 7 items passed
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   SIGNOFF OPEN psu (not signed off): 28 passed; open: goals;
                not applicable: frozen, antenna, rebuilt, levels, record

   release 1.2:
   PASS  frozen       18 of 18 items passed
   OPEN  goals        7 of 8 items passed
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  faults       4 of 4 items passed
   SIGNOFF OPEN psu_eco (not signed off): 29 passed; open: goals;
                not applicable: antenna, rebuilt, levels, record
   clock report: pass
   16 passed, 0 failed                      (target check)
   build/eco/views/psu.lef: pass            (abstract check)

   release run of 1.2:
   FAIL  goals        7 of 8 items passed
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL psu_eco (not signed off): 30 passed; failed: goals;
                not applicable: antenna, rebuilt, levels

Release 1.1 signed off as in run F9: the same verdict, and the record it
wrote equals F9's line for line. The RTL check of release 1.2, like 1.1's,
rests 698 of its 34,821 compare points on random cycles (the radix-4
multipliers), and proves the rest. The rebuilt final DEF had F9's hash, so
the ECO went on. Release 1.2 is open on the logic power goal alone, at
release 1.1's figure plus 0.006 mW, and its release run, which allows
nothing open, fails on it alone.

The final DEF of release 1.2 has the hash below. It was taken on the
rebuild at commit ``b5e66c6``, whose ECO DEF equals this run's byte for
byte, and make checks every later rebuild of the ECO against it.

.. code-block:: text

   final DEF sha256: 0e6078968142e32390d5afde56305eadff7c21e6e6190c53d5bc869664f9bea7

2 Figures
=========

The table compares release 1.2 with release 1.1 (run F9).

====================================  ==============  ==============
Figure                                1.2 (F11)       1.1 (F9)
====================================  ==============  ==============
Placed cells                          53,992          53,992
Cells added, removed, moved, resized  0, 0, 0, 0      n/a
Nets rerouted                         49              n/a
Setup slack at SS                     +22.6 ps        +22.7 ps
Hold slack at FF                      +9.4 ps         +9.4 ps
Register skew of ``clk`` at SS        47.9 ps         47.9 ps
Mean insertion ``clk`` SS, FF         253.6, 149.6    253.5, 149.5
Power on the workload at TT           60.82 mW        60.81 mW
Logic power                           14.392 mW       14.386 mW
Logic power rise                      0.006 mW        n/a
Static IR drop                        1.69%           1.69%
Coverage, lines and branches          99.6%, 99.0%    99.6%, 99.0%
Mutants, all and control              29/30, 20/20    29/30, 19/20
DRC markers in stock rules            105,498         105,494
====================================  ==============  ==============

The four new stock markers are of rule M4.S.5, at zero-area points where
new M4 wires end near old ones at x = 159.87 um, y = 41.40 to 41.42 um and
x = 165.27 um, y = 47.93 to 47.95 um. Like the others of that rule, they
are left unjudged and stand for the chip's DRC. Release 1.2's draw over
all modules holds one mutant of the new logic (``result_error`` inverted in
the set of ``error``), which the ``apb_reset`` run catches.

3 Masks
=======

``make eco-masks`` compares the wiring of the ECO's GDS with release 1.1's
on every layer, and the placements of its cells. The cells are the same,
and only the masks below differ.

======  ==========  ============
Mask    Added um2   Removed um2
======  ==========  ============
M1      0.678       0.551
V1      0.555       0.451
M2      19.089      12.837
V2      1.182       0.814
M3      15.024      32.899
V3      1.610       0.387
M4      133.490     18.676
V4      3.189       0.194
M5      239.978     24.711
======  ==========  ============

Every other layer of the GDS, V5 to M9 among them, is the same as release
1.1's, as the sign-off's frozen comparison also found for V5 and above.

4 Change
========

The new paths keep the slack of section 2 of the ECO trials
(``runs/e_release_1_2_eco.rst``), since F11 rebuilt the same layout. The
picture shows the 49 changed nets over the cells of the region, from group
01 at the bottom left to the select register at the right.

.. image:: psu_1_2_changed.png
   :width: 640

5 Not Checked
=============

The 1.2 timing models were not compared with the block
(``make compare-views`` was not run on them). The rest of what went
unchecked is as for release 1.1 (integration notes, section 13, Not Checked).
