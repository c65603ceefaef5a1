====================================================
Run F12: Release 2.0, Clean Checkout and Release Run
====================================================

1 Run
=====

Commit ``0141264`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(59 minutes at four threads). The target rebuilt release 1.1 and signed it
off with ``signoff/psu.toml``, built release 1.2's metal change, checked its
final DEF against the hash of the F11 record and signed it off with
``signoff/psu_eco.toml``, then built the 1 GHz grade and signed it off with
``signoff/psu_1g.toml``, each followed by the project's own checks. Only the
grade ran with ``--record``. The grade's release run
``signoff run signoff/psu_1g.toml --release`` then ran on the same build.

.. code-block:: text

   SIGNOFF OPEN psu (not signed off): 29 passed; open: goals
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  record       18 of 18 items passed
   pass  build/eco/psu_1_2.def equals the final DEF of runs/f11_release_1_2.rst
   SIGNOFF OPEN psu_eco (not signed off): 30 passed; open: goals
           fail logic_power_mw: 14.392 (at most 13.6) [open: ...]
   PASS  record       19 of 19 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       9 of 9 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psu_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock report: pass
   12 passed, 0 failed                       (target check)
   build/pnr_1g/views/psu.lef: pass          (abstract check)
   69 passed, 0 failed                       (floorplan check)
   make signoff exit 0

   release run:
   PASS  goals        6 of 6 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS psu_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Releases 1.1 and 1.2 signed off as in runs F9 and F11: the same verdicts,
open on logic power alone, and both record checks passed against the rows
of those runs, which this run left as they were. The diff of
``runs/signoff.csv`` adds the 16 rows of ``psu_1g`` alone. Release 1.1's
final DEF kept run F9's hash, so release 1.2's change went on, and its final
DEF kept run F11's hash. The grade's final DEF has the hash of run G1's,
and its placed DEF that of the early run E5.

The hashes below are those of the grade's placed and final DEFs
(``build/pnr_1g/4_place.def`` and ``build/pnr_1g/7_eco.def``) in run F12's
rebuild of ``0141264`` from a clean checkout. Continuous integration checks
the placed DEF against the first, and ``make signoff`` checks the final DEF
against the second before the grade's sign-off.

.. code-block:: text

   placed DEF sha256: ee8d14971d40b3cd2304b55a92e79e7e505a834f86b6da63eb388fdfd5e20c42

.. code-block:: text

   final DEF sha256: 57adadddc758d478aafeb1d25ee1c2146ffcdc622533ba1feeefec34eef12499

The grade passed every check in both modes at every corner, and its
release run, which allows nothing open, passed with 30 checks, the record
among them (18 of 18 figures within 2% of the rows that the first run
wrote), in 13 minutes. Release 2.0 is therefore signed off. Its own checks
passed with the grade's limits: the clock report with a 60 ps skew limit
and a port window of 5% of 1.0 ns (50.0 ps), the scan shift simulation
through all 16 chains, the four-state reset check on the patched RTL and
the grade's netlist, the target check (SLVT at most 35%, cells, spares,
unloaded clock buffers, floorplan) with the grade's limits file, the
abstract check and the floorplan check.

2 Figures
=========

The table compares release 2.0 with releases 1.2 and 1.1.

====================================  ==============  ==============  ==============
Figure                                F12 (2.0)       F11 (1.2)       F9 (1.1)
====================================  ==============  ==============  ==============
Clock                                 1.0 ns          1.111 ns        1.111 ns
Setup at SS                           +11.6 ps        +22.6 ps        +22.7 ps
Hold at FF                            +9.4 ps         +9.4 ps         +9.4 ps
Placed cells                          55,513          53,992          53,992
Synthesized cells                     49,640          49,066          48,875
SLVT share                            14.6%           12.9%           12.9%
Logic power on the workload, TT       16.31 mW        14.39 mW        14.39 mW
Logic energy per cycle                16.31 pJ        15.99 pJ        15.98 pJ
Total power, TT (estimate)            64.91 mW        60.82 mW        60.81 mW
Static IR drop                        1.82%           1.69%           1.69%
Wire length                           422 mm          419 mm          418 mm
Register skew of ``clk``, SS / FF     42.5 / 31.0 ps  47.9 / 38.0 ps  47.9 / 38.0 ps
Port registers from the mean, SS      18.3 ps         17.2 ps         17.1 ps
Mean insertion ``clk``, SS / FF       265.2 / 155.8   253.6 / 149.6   253.5 / 149.5
Mean insertion ``pclk``, SS / FF      138.9 / 81.1    107.6 / 62.6    107.6 / 62.6
Mutants caught, all / control         29/30, 20/20    29/30, 20/20    29/30, 19/20
Coverage, lines / branches            99.6 / 99.0%    99.6 / 99.0%    99.6 / 99.0%
RTL compare points on random cycles   756 of 34,821   698 of 34,821   703 of 34,818
DRC stock markers, rules              103,465, 14     105,498, 15     105,494, 15
====================================  ==============  ==============  ==============

Insertions are in ps. ``doc/pins.rst`` regenerated from the grade's layout
is unchanged, and the abstract has release 1.1's size, pins, supply pins and
M8 and M9 obstructions with the M7 bands free. The worst paths of the grade
read as follows:

.. code-block:: text

   setup/func/SS         +11.6 ps   u_search.u_select.col_phase[27] to u_search.g_lane[3].u_lane.cross_im[20]
   output_setup/func/SS  +129.0 ps  u_core_reset/u_sync.stage[1] to req_ready
   hold/func/SS          +26.5 ps   u_search.u_select.candidate_a[2] to g_lane[2].u_lane.determinant_exponent[6]/SI
   hold/func/FF          +9.4 ps    scan_in[7] to u_ctrl.core_in_reset/SI
   output_hold/func/FF   +17.1 ps   u_apb.ready to apb_ready
   setup/shift/SS        +269.4 ps  u_apb.cfg_req_addr[10] to u_ctrl.cfg_ack_rdata[17]

The one surviving mutant of the grade is the one of releases 1.1 and 1.2
(``u_candidate_gate.enable`` stuck at 1, specification, section 10.2). The
RTL check rests 756 compare points on random cycles, against 698 in
release 1.2, all in registers fed by products: the Gram multipliers (184,
as before), the Gram adder tree, select's row words and the lanes' cross
terms, products and squares. Its 64 random runs of 20,000 cycles found no
difference. The DRC window draw found no marker outside the
stock rules, and GATE.S.1 is not among the grade's.

3 Timing Models
===============

``make compare-views-1g`` compared the grade's views with its routed block at
1.0 ns on the sign-off's extraction of run G1 (integration notes, section
11.4), and again on this run's build and extraction, with the same figures
to the digit. This run rebuilt run G1's views byte for byte, and its GDS
differs from run G1's only in the GDS date fields. The models' setup and hold
needs equal the block's on the flow's extraction and lie within 6.2 ps of
it on the sign-off's. With the 5% OCV on the model cell, the early
clock-to-output arcs are up to 5.0 ps later than the block's at SS and
1.4 ps at FF on the sign-off's extraction.

4 Not Run
=========

The flow's own LVS target (fails as installed), device-level LVS, antenna
rules (the kit has none), crosstalk, electromigration, dynamic IR drop and
the chip's flat timing were not run, as for releases 1.1 and 1.2.
