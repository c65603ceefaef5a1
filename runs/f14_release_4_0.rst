====================================================
Run F14: Release 4.0, Clean Checkout and Release Run
====================================================

1 Run
=====

Commit ``29a8452`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(113 minutes at four threads, beside two CI runs). The target rebuilt and
signed off release 1.1 with ``signoff/psu.toml``, release 1.2's metal
change with ``signoff/psu_eco.toml`` after checking its final DEF against
the F11 record, the 1 GHz grade with ``signoff/psu_1g.toml`` and the tall
derivative with ``signoff/psu_tall.toml`` after checking their final DEFs
against the F12 and F13 records, and last the seven-SRAM derivative with
``signoff/psu_7sram.toml``, each followed by the project's own checks. Only
the seven-SRAM derivative ran with ``--record``. Its release run
``signoff run signoff/psu_7sram.toml --release`` then ran on the same build
(14 minutes).

.. code-block:: text

   SIGNOFF OPEN psu (not signed off): 29 passed; open: goals
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  record       18 of 18 items passed
   pass  build/pnr/7_eco.def equals the final DEF of runs/f9_release_1_1.rst
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   SIGNOFF OPEN psu_eco (not signed off): 30 passed; open: goals
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  record       19 of 19 items passed
   pass  build/pnr_1g/7_eco.def equals the final DEF of runs/f12_release_2_0.rst
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   pass  build/pnr_tall/7_eco.def equals the final DEF of runs/f13_release_3_0.rst
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        8 of 8 items passed
   PASS  faults       14 of 14 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psu_7sram: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock report: pass
   PASS scan shift
   PASS four-state check of RTL
   PASS four-state check of build/pnr_7sram/views/psu.v
   14 passed, 0 failed                       (target check)
   build/pnr_7sram/views/psu.lef: pass       (abstract check)
   62 passed, 0 failed                       (floorplan check)
   PASS pins of build/pnr_7sram/7_eco.def: 312 signal pins (140 west, 120 south, 52 east) ...
   derate check: pass (7 of 7 macro instances carry it, ...)
   pass  105348 cycles of 9 ports equal in ... (port-trace comparison, gaps_1)
   make-signoff rc=0

.. code-block:: text

   release run (14 minutes):
   PASS  goals        8 of 8 items passed
   PASS  faults       14 of 14 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_7sram: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Releases 1.1 and 1.2 signed off as in runs F9 and F11, open on logic power
alone, and releases 2.0 and 3.0 as in runs F12 and F13 with SIGNOFF PASS.
All four record checks passed against the rows of those runs, which this
run left as they were, and the diff of ``runs/signoff.csv`` adds the 16
rows of ``psu_7sram`` alone. The final DEFs of releases 1.1, 1.2, 2.0 and
3.0 kept the hashes of their records, so the flow files shared with the
derivative leave the earlier releases byte for byte. The derivative's final
DEF is run M2's byte for byte, so the figures of run M2 are those of
release 4.0. Its hashes are given below for a later guard.

.. code-block:: text

   placed DEF sha256: eb38c238767d3b1dea279867783c3914781fdfc5804aefdaf69cb2b882c1bffd
   final DEF sha256: 6bc5f446de6fbeaa8f3e93e55bae77f91103534345e646a995c6c9f56dac8e71

2 Figures
=========

The table gives release 4.0's figures from this run's sign-off of
``psu_7sram`` and the project's clock and target checks.

====================================  ====================
Figure                                Release 4.0 (F14)
====================================  ====================
Setup at SS                           +33.0 ps
Hold at FF                            +9.9 ps
Memory power on the workload, TT      43.89 mW
Logic power on the workload, TT       14.51 mW
Total power, TT (estimate)            58.39 mW
Placed cells                          53,375
SLVT share                            8.3%
Static IR drop, VDD / VSS             1.71% / 1.24%
Wire length                           432 mm
Register skew of ``clk``, SS / FF     52.3 / 36.1 ps
Port registers from the mean, SS      23.0 ps
Mean insertion ``clk``, SS / FF       258.1 / 151.3 ps
Mean insertion ``pclk``, SS / FF      115.4 / 66.5 ps
Mutants, all / control                29 of 30, 20 of 20
Coverage, lines / branches            99.6% / 99.0%
RTL check on random cycles            730 of 35,200 points
DRC markers of stock rules            105,175 in 14 rules
====================================  ====================

The skew and port rows come from the project's clock report
(``build/pnr_7sram/reports/clock_report.txt``), which takes each register's
arrival midway between early and late. The sign-off command's own clock
skew figure for the same layout (``clock_skew_ns``) is 47.3 ps, the value
that run M2 records.

3 Continuous Integration
========================

Run C3 ran ``.ci/run`` on fresh clones with an empty home folder beside this
run. At ``29a8452`` it passed in 21.8 minutes, over the 20 minutes it aims
at, and at ``d422c3d``, which leaves release 1.2's mutants to the whole
sign-off, in 20.2. At ``4cc8ef9``, which also runs the four early sign-offs
side by side, it passed in 15.2 minutes. Both later commits change CI alone.
At ``5ac0bb5``, which adds this record and its documents, CI passed in 11.5
minutes with the machine otherwise idle.

4 Timing Models
===============

``make compare-views-7sram`` compared the models with the block on run
M2's views and sign-off extraction, whose layout this run rebuilt byte for
byte (Jonesboro-PSU Integration Notes, section 13.5).

5 Not Run
=========

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run. The sign-off noted that the
derivative's design description names the block's functional constraints
as the flow's, which its functional mode does not list; the layout itself
read the derivative's own flow constraints.
