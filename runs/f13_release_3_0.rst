====================================================
Run F13: Release 3.0, Clean Checkout and Release Run
====================================================

1 Run
=====

Commit ``20e00e6`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(78 minutes at four threads, beside a CI run). The target rebuilt and
signed off release 1.1 with ``signoff/psu.toml``, release 1.2's metal
change with ``signoff/psu_eco.toml`` after checking its final DEF against
the F11 record, the 1 GHz grade with ``signoff/psu_1g.toml`` after checking
its final DEF against the F12 record, and last the tall derivative with
``signoff/psu_tall.toml``, each followed by the project's own checks. Only
the derivative ran with ``--record``. Its release run
``signoff run signoff/psu_tall.toml --release`` then ran on the same build.

.. code-block:: text

   SIGNOFF OPEN psu (not signed off): 29 passed; open: goals
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  record       18 of 18 items passed
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   SIGNOFF OPEN psu_eco (not signed off): 30 passed; open: goals
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  record       19 of 19 items passed
   pass  build/pnr_1g/7_eco.def equals the final DEF of runs/f12_release_2_0.rst
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psu_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock report: pass
   PASS scan shift
   PASS four-state check of RTL
   PASS four-state check of build/pnr_tall/views/psu.v
   12 passed, 0 failed                       (target check)
   build/pnr_tall/views/psu.lef: pass        (abstract check)
   67 passed, 0 failed                       (floorplan check)
   make-signoff rc=0

.. code-block:: text

   release run (12 minutes):
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Releases 1.1 and 1.2 signed off as in runs F9 and F11, open on logic power
alone, and the grade as in run F12 with SIGNOFF PASS. All three record
checks passed against the rows of those runs, which this run left as they
were, and the diff of ``runs/signoff.csv`` adds the 16 rows of
``psu_tall`` alone. Release 1.1's final DEF kept run F9's hash, release
1.2's run F11's and release 2.0's run F12's, so the flow files shared with
the derivative leave the earlier releases byte for byte. The derivative's
final DEF is run T3's byte for byte, so the figures of run T3 are those of
release 3.0. Its hashes are given below for a later guard.

.. code-block:: text

   placed DEF sha256: 9b58212804aeb3f2a6846e6d12ec9a3a8a1aa77793f254fc3bd46d2ba4c37baf
   final DEF sha256: 49891458a2a5ee104b080b2b420e43f21597d3366e0ee0dbd10793b637f5cca0

2 Figures
=========

The table gives release 3.0's figures from this run's sign-off of
``psu_tall`` and the project's clock and target checks.

====================================  ====================
Figure                                Release 3.0 (F13)
====================================  ====================
Setup at SS                           +37.7 ps
Hold at FF                            +7.7 ps
Logic power on the workload, TT       14.06 mW
Total power, TT (estimate)            60.51 mW
Placed cells                          53,926
SLVT share                            7.6%
Static IR drop, VDD / VSS             1.11% / 0.87%
Wire length                           408 mm
Register skew of ``clk``, SS / FF     48.7 / 30.2 ps
Port registers from the mean, SS      14.9 ps
Mean insertion ``clk``, SS / FF       266.6 / 153.9 ps
Mean insertion ``pclk``, SS / FF      97.1 / 56.7 ps
Mutants, all / control                29 of 30, 20 of 20
Coverage, lines / branches            99.6% / 99.0%
RTL check on random cycles            699 of 34,821 points
DRC markers of stock rules            107,206 in 15 rules
====================================  ====================

3 Timing Models
===============

``make compare-views-tall`` compared the models with the block on run T3's
views and sign-off extraction, whose layout this run rebuilt byte for byte
(Jonesboro-PSU Integration Notes, section 12.8).

4 Not Run
=========

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run.
