===================================================
Run F9: Release 1.1, Clean Checkout and Release Run
===================================================

1 Run
=====

Commit ``bba42fa`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(35 minutes in all at four threads). The release run
``signoff run signoff/psu.toml --release --out build/signoff/release``
then ran on the same build (23 minutes), beside ``make compare-views`` and
``make pnr-images``. The record of this run is ``runs/signoff.csv``, and the
pictures ``runs/psu_layout.png`` and ``runs/psu_congestion.png`` come from
its build.

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  faults       9 of 9 items passed, 97 s
   SIGNOFF OPEN psu (not signed off): 28 passed; open: goals;
                not applicable: frozen, antenna, rebuilt, levels, record
   clock report: pass
   16 passed, 0 failed                      (target check)
   build/pnr/views/psu.lef: pass            (abstract check)

   release run:
   FAIL  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 14.386 (at most 13.6) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL psu (not signed off): 29 passed; failed: goals;
                not applicable: frozen, antenna, rebuilt, levels

The whole run is open on the logic power goal alone, which stands in
``signoff/pending`` after three attempts, and the release run, which allows
nothing open, fails on it alone. Every other check passed in both, and
every one of the project's own checks passed. The faults check planted
nine faults, and each failed its own check, ``late_register`` (the clock
report on a planted late register) among them, which run F8 could not
judge. The gate-level runs simulated the final netlist with its 43 clock
gates sized to ICGx2 or ICGx3. Release 1.1 keeps every bar of release 1.0
and improves both recovery figures, so it is released with the logic power
target open, and it is not signed off at that target.

Release 1.2's metal ECO starts from this run's final DEF
(``build/pnr/7_eco.def``). Its hash is given below, and make stops ahead of
the ECO when the rebuilt start has another. The hash was taken on the
rebuild of run E1 (commit ``efae638``), whose flow gives the layout of this
run byte for byte (run A15).

.. code-block:: text

   final DEF sha256: ad0dcf231a9d52105c2e5875f4019605f52f1fd3bdb3f3d23d28c88562e16d89

Continuous integration builds the flow through placement alone, and checks
the placed DEF (``build/pnr/4_place.def``) against the hash below, so that a
change of a flow file shared with the 1 GHz grade cannot move release 1.1
unseen. It was taken on the build whose final DEF has the hash above.

.. code-block:: text

   placed DEF sha256: 84e1cddb45653711108904e4fd9d9bfc92aab5fccf1f29b7036d5330ebaece5b

2 Figures
=========

The table compares release 1.1 with the candidate of run F8 and with
release 1.0 (run V1).

====================================  ==============  ==============  ==============
Figure                                F9              F8              V1
====================================  ==============  ==============  ==============
Placed cells                          53,992          54,109          57,958
Hold buffers                          1,210           1,307           4,545
Repair buffers                        2,316           2,313           3,835
Logic power on the workload, TT       14.39 mW        14.49 mW        14.84 mW
Clock tree                            3.15 mW         3.23 mW         3.31 mW
Registers                             5.69 mW         5.70 mW         5.79 mW
Combinational                         5.55 mW         5.57 mW         5.73 mW
Total power, TT (estimate)            60.81 mW        60.92 mW        61.27 mW
Setup at SS                           +22.7 ps        +19.4 ps        +29.7 ps
Hold at FF                            +9.4 ps         +8.2 ps         +10.3 ps
Register skew of ``clk``, SS / FF     47.9 / 38.0 ps  65.8 / 54.4 ps  54.7 / 43.5 ps
Mean insertion ``clk``, SS / FF       253.5 / 149.5   245.2 / 144.3   250.0 / 146.6
Mean insertion ``pclk``, SS / FF      107.6 / 62.6    107.7 / 62.8    115.0 / 67.5
Port registers from the mean, SS      17.1 ps         17.2 ps         14.0 ps
SLVT share                            12.9%           13.2%           12.6%
Static IR drop                        1.69%           1.69%           1.75%
Wire length                           418 mm          419 mm          403 mm
Mutants caught, all / control         29/30, 19/20    29/30, 19/20    29/30, 20/20
Coverage, lines / branches            99.6 / 99.0%    99.6 / 99.0%    n/a
DRC stock markers, rules              105,494, 15     105,636, 14     99,590, 13
====================================  ==============  ==============  ==============

Insertions are in ps. The pins equal those of release 1.0: ``doc/pins.rst``
regenerated from this layout is identical, and the abstract check passed.
The 528 spare cells stand in 48 groups with every input tied
(``doc/spares.rst``, generated from this run). The scan shift simulation
shifted all 16 chains (chains 0 to 5 of 740 flops, 6 to 14 of 739, 15 of
107). The rule new among the stock DRC markers is GATE.S.1, with 11 markers
where a scan flop (SDFHx1) abuts a buffer (BUFx3) at x = 108.6 um, y = 50.2
to 50.5 um. The RTL equivalence left 703 of 34,818 compare points on random
cycles, as in run F8.

The cells fell against run F8 because setup repair behind the tree sized
and changed thresholds alone where a miss was left (runs A13 and A14,
``a_release_1_1_trials.rst``, section 10). The skew fell from the sizing of
late clock gates (run A12).

3 Hold and Power Breakdowns
===========================

The hold buffers end on 942 pins (``make hold-breakdown``, at FF on the
flow's extraction), against 1,163 in run F8 and 2,590 in release 1.0. The
skew class of pair preparation, 213 pins and 233 buffers in run F8, is down
to 25 pins and 25 buffers with the late gates sized up.

==========================  =====  =======  ==========  ==========  ==========
Class                       Pins   Buffers  Margin      Skew        Short path
==========================  =====  =======  ==========  ==========  ==========
Functional D, from ports    177    281      8 / 8       132 / 152   37 / 121
Functional D, APB           42     84       0           0           42 / 84
Functional D, lanes         188    188      188 / 188   0           0
Functional D, preparation   59     59       34 / 34     25 / 25     0
Functional D, selection     3      3        3 / 3       0           0
Logic inputs                44     52       13 / 15     15 / 16     16 / 21
Memory inputs               11     11       11 / 11     0           0
Output ports                35     35       0           0           35 / 35
Scan inputs                 383    559      225 / 225   47 / 54     111 / 280
==========================  =====  =======  ==========  ==========  ==========

The APB row counts the APB reset synchroniser's one pin. The sign-off's
extraction read hold below the flow's own by 8.1 ps at worst and 4.2 ps at
1% of the 17,455 endpoints under 60 ps (``make hold-models``), so the
sign-off's +9.4 ps keeps the 6 ps allowance for the chip's flat timing.

Logic power (``scripts/power_breakdown.py`` on this run's power report) is
3.15 mW in the clock tree (1,042 cells), 5.69 mW in the 11,250 register
cells, 0.02 mW in the hold buffers, 0.51 mW in 2,316 repair buffers and
5.02 mW in the other combinational cells. By unit it is 4.19 mW in the Gram
engine, 0.83 mW in pair preparation, 0.63 mW in selection and 1.35 to 1.38
mW in each lane. Every memory is read and written as often as the algorithm
needs, so the 46.43 mW of the memories has no access to give back.

4 Worst Paths
=============

The worst paths of each check, as the sign-off command reports them:

.. code-block:: text

   setup/func/SS         +22.7 ps   u_search.u_select.col_phase[11] to u_search.g_lane[1].u_lane.cross_im[20]
   output_setup/func/SS  +237.8 ps  u_ingest.snd_ready to snd_ready
   hold/func/SS          +27.0 ps   u_search.u_prep.g_cross_row[1].row_q[16] to g_cross_row[0].row_q[41]/SI
   hold/func/FF          +9.4 ps    u_ingest.in_data[66] to u_bank0.u_macro/wd_in[66]
   output_hold/func/FF   +13.9 ps   u_apb.apb_rdata[17] to apb_rdata[17]
   setup/shift/SS        +492.5 ps  u_apb.cfg_req_addr[11] to u_ctrl.cfg_ack_rdata[27]

Setup at SS is limited by the selection's column phase into a lane's cross
product. The worst hold at FF is the same memory write-data input as in run
F8, where bank 0's clock comes 9.4 ps ahead of the registers' mean at FF
on the flow's extraction, the least lead of the eight memories.

5 Timing Models
===============

``make compare-views`` timed the views of this run against the routed block
at ten ports (integration notes, section 7.2). The models' setup and hold
needs equal the block's on the flow's extraction and lie within 3.4 ps on
the sign-off's. With the 5% OCV on the model cell, the early
clock-to-output arcs are up to 8.2 ps later than the block's on the
sign-off's extraction at SS (7.0 ps in release 1.0), so the chip keeps 9 ps
of hold margin on the block's outputs.

6 Not Run
=========

The flow's own LVS target (fails as installed), device-level LVS, antenna
rules (the kit has none), crosstalk, electromigration, dynamic IR drop and
the chip's flat timing were not run.
