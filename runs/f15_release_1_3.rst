====================================================
Run F15: Release 1.3, Clean Checkout and Release Run
====================================================

1 Run
=====

Commit ``605e4f4`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(137 minutes at four threads, beside one CI run). The target rebuilt and
signed off release 1.1 with ``signoff/psu.toml``, release 1.2's metal
change with ``signoff/psu_eco.toml`` after checking its final DEF against
the F11 record, the 1 GHz grade, the tall derivative and the seven-SRAM
derivative with their configurations after checking their final DEFs
against the F12, F13 and F14 records, and last release 1.3 with
``signoff/psu_eco2.toml``, each followed by the project's own checks. Only
release 1.3 ran with ``--record``. Its release run ``signoff run
signoff/psu_eco2.toml --release`` then ran on the same build (18
minutes).

An earlier attempt on a clean checkout of ``243fd9d`` is not part of this
record: it signed off releases 1.1 to 3.0 and passed the hash checks of
release 4.0's final DEF, and then the disk filled, so the seven-SRAM
derivative's faults could not copy the project and release 1.3's sign-off
stopped on the write error. A second attempt on that build was cut short
when the machine restarted, which also emptied the build folders. Commit
``605e4f4`` changes only documents and the Makefile's list of release
1.3's added cases (the meetings case is added unconditionally, as it is
committed).

.. code-block:: text

   OPEN  goals        6 of 7 items passed
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN psu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
   pass  build/pnr/7_eco.def equals the final DEF of runs/f9_release_1_1.rst
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   OPEN  goals        7 of 8 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN psu_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
   pass  build/pnr_1g/7_eco.def equals the final DEF of runs/f12_release_2_0.rst
   SIGNOFF PASS psu_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   pass  build/pnr_tall/7_eco.def equals the final DEF of runs/f13_release_3_0.rst
   SIGNOFF PASS psu_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   pass  build/pnr_7sram/7_eco.def equals the final DEF of runs/f14_release_4_0.rst
   SIGNOFF PASS psu_7sram: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  goals        7 of 8 items passed
           fail logic_power_mw: 14.392 (at most 13.6) [open: 14.39 mW of release 1.2 (run F11) ...]
   PASS  faults       12 of 12 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN psu_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
   clock report: pass
   PASS scan shift
   PASS four-state check of RTL
   PASS four-state check of build/eco13/psu_1_3.v
   16 passed, 0 failed                       (target check)
   build/eco13/views/psu.lef: pass           (abstract check)
   69 passed, 0 failed                       (floorplan check)
   PASS pins of build/eco13/psu_1_3.def: 312 signal pins (140 west, 120 south, 52 east) ...
   make-signoff rc=0

Each earlier release was judged against its recorded figures, and every
record check passed against the rows of runs F9 and F11 to F14, which this
run left as they were. The diff of ``runs/signoff.csv`` adds the 17 rows of
``psu_eco2`` alone. The final DEFs of releases 1.1, 1.2, 2.0, 3.0 and 4.0
kept the hashes of their records.

The release run allows nothing open. Its report items give the outcome
that release 1.3 is released on: every check passed but ``goals``, which
failed on ``logic_power_mw`` alone (7 of 8 items), the record passed 19 of
19 items against the rows that the first invocation wrote, and the twelve
planted faults were all caught.

.. code-block:: text

   release run (18 minutes):
   FAIL  goals        7 of 8 items passed
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  faults       12 of 12 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL psu_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

The goals' items in the release run were: cycles per batch 35,100 (at
most 36,000), cycles per pair 256 (at most 256), die area 42,214 um2 (42,214
to 42,215), placed cells 53,992 (at most 54,500), hold +9.439 ps (at least
+6), logic power rise 0.00016 mW (at most 0.05), all passing, and logic
power 14.392 mW (at most 13.6), failing. The planted faults were the open
bench row, a late register, a blocked M7 band, an APB register without
reset, a moved pin, release 1.2's ``ID`` in the four-state check, the SLVT
share, a spare pin left tied, a macro off its position, a cut link of the
spare flop's chain, the bench's ``ID`` reads and the fix left out, each
failing its check with the message that the configuration expects.

Release 1.3's final DEF has the hash below. It begins as the hash of
run E7's final DEF (``76184d6358f5b1c2c05a``), so the layout and the
figures of runs E7 and V3 are those of release 1.3, and the picture of its
changed nets stands.

.. code-block:: text

   final DEF sha256: 76184d6358f5b1c2c05aa79f7da532da64a211e86b665c3542c9957c52a744d1

2 Figures
=========

The table gives release 1.3's figures from this run's sign-off of
``psu_eco2`` and the project's clock and target checks, beside release
1.2's from run F11.

====================================  ================  ================
Figure                                1.3 (F15)         1.2 (F11)
====================================  ================  ================
Setup at SS                           +22.6 ps          +22.6 ps
Hold at FF                            +9.4 ps           +9.4 ps
Logic power on the workload, TT       14.392 mW         14.392 mW
Power on the workload, TT             60.82 mW          60.82 mW
Placed cells                          53,992            53,992
Static IR drop, VDD                   1.69%             1.69%
Register skew of ``clk`` at SS        47.9 ps           47.9 ps
Mean insertion ``clk``, SS / FF       253.6 / 149.6 ps  253.6 / 149.6 ps
DRC markers in stock rules            105,506           105,498
====================================  ================  ================

Release 1.3's other figures in this run were: macro power 46.43 mW, VSS
drop 0.96%, SLVT share 12.9% (6,952 of 53,992 cells), wire length 418.8
mm, register skew of ``clk`` 38.0 ps at FF, port registers within 17.2 ps
of the mean at SS, 26 of 528 spare cells used, and the RTL check resting
700 of 34,821 compare points on random cycles. The eight new stock markers
are all of rule M4.S.5, zero-area points where new M4 wires end near old
ones, at x = 149.99 to 150.11 um, 153.17 um and 163.18 um, y = 47.7 to
48.2 um. No marker of release 1.2 went away, and, like the others of that
rule, they are left unjudged and stand for the chip's DRC.

The logic power rise over release 1.2 is 0.00016 mW, and the setup slack
moved by 0.002 ps (22.569 against 22.567 ps).

3 Checks Beside the Sign-Off
============================

On the same build, make ran the checks below, which ``make signoff``
does not run.

- ``make compare-views-1-3`` compared release 1.3's models with the block
  on this run's sign-off extraction: the needs lie within 3.5 ps of the
  sign-off's extraction, the late arcs within 7.7 ps at SS and 3.0 ps at
  FF, and the early arcs up to 8.1 ps optimistic at SS and 2.9 ps at FF,
  the figures of run V3.
- ``make bench-1-3`` passed its 20 runs, the meetings run among them, and
  ``make bench-1-3-many-errors`` passed. ``make bench-1-2-many-errors``
  still fails, on ``a_cross_single`` in the many-error case, as release
  1.2's listed miss.
- ``make trace-compare-1-3`` found every output port equal in every cycle
  of the 16 runs (740,958 cycles), and ``make trace-compare-1-3-4-0`` on
  the many-error case and its two gap runs (43,698 cycles). Their planted
  faults failed as they must: ``res_valid`` differs in cycle 7344 of
  ``gaps_1`` with the load started a cycle late, and ``res_data`` in cycle
  12,000 of the many-error case with the fix left out.
- ``make equivalence-1-2`` and ``make equivalence-1-3`` (commit
  ``4768e77``, whose targets call the project's equivalence job without
  synthesis hints) proved the layout netlists of releases 1.2 and 1.3
  equal to their patched RTL, in under a minute each.
  ``make equivalence-1-3-reference``, release 1.3's netlist against
  release 1.2's RTL with 1.3's ``ID``, ended undecided after 10 minutes
  and make failed it; it gave no counterexample. With release 1.3's
  synthesis stages as hints, the job on release 1.3's netlist against its
  own RTL ended undecided after 13 minutes (Jonesboro-PSU Tools, section
  6).

4 Continuous Integration
========================

Run C4 ran ``.ci/run`` on a fresh clone of ``605e4f4`` with an empty home
folder beside this run. It passed in 17.8 minutes. At ``983ee90``, which
adds this record and its documents, it passed in 13.2 minutes beside the
equivalence jobs alone.

5 Not Run
=========

The flow's own LVS target (it fails as installed), device-level LVS,
antenna rules (the kit has none), crosstalk, electromigration, dynamic IR
drop and the chip's flat timing were not run.
