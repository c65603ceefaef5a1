==============================================
Run F8: Release 1.1 Candidate, Clean Checkout
==============================================

1 Run
=====

Commit ``73b7117`` was cloned into an empty folder with an empty build
folder and built and signed off by ``make signoff SIGNOFF_ARGS=--record``
(43 minutes in all at four threads). The command ended SIGNOFF FAIL, and two of the project's own
checks failed, all on the register skew of ``clk``. The record of this run
is ``runs/signoff.csv``.

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF FAIL psu (not signed off): 27 passed; failed: faults; open: goals;
                not applicable: frozen, antenna, rebuilt, levels, record
   clk    slow    11093    245.2    225.3    291.1    65.8    215      17.2    55.6  FAIL
   FAIL  clock-report
   15 passed, 1 failed: clock skew and insertion, clk slow
   FAIL  check-targets

The faults check planted eight faults. Seven failed their own checks, the
new ``open_bench_row`` and ``untied_spare`` among them. ``late_register``
could not be judged, because the clock report failed on the clean copy
before the fault was planted. The release run was not made, since a bar of
release 1.0 is missed.

2 Figures
=========

The table compares the candidate with release 1.0 (run V1).

====================================  ==================  ==================
Figure                                F8                  V1
====================================  ==================  ==================
Placed cells                          54,109              57,958
Hold buffers                          1,307               4,545
Repair buffers                        2,313               3,835
Logic power on the workload, TT       14.49 mW            14.84 mW
Clock tree                            3.23 mW             3.31 mW
Registers                             5.70 mW             5.79 mW
Combinational                         5.57 mW             5.73 mW
Total power, TT (estimate)            60.92 mW            61.27 mW
Setup at SS                           +19.4 ps            +29.7 ps
Hold at FF                            +8.2 ps             +10.3 ps
Register skew of ``clk``, SS / FF     65.8 / 54.4 ps      54.7 / 43.5 ps
Mean insertion ``clk``, SS / FF       245.2 / 144.3 ps    250.0 / 146.6 ps
Mean insertion ``pclk``, SS / FF      107.7 / 62.8 ps     115.0 / 67.5 ps
SLVT share                            13.2%               12.6%
Static IR drop                        1.69%               1.75%
Wire length                           419 mm              403 mm
Mutants caught, all / control         29/30, 19/20        29/30, 20/20
====================================  ==================  ==================

The pins equal those of release 1.0: ``doc/pins.rst`` regenerated from this
layout is identical but for the run named in its first line, and the
abstract check passed. The 528 spare cells stand in 48 groups with every
input tied (``doc/spares.rst``).

3 Hold and Power Breakdowns
===========================

The hold buffers end on 1,163 pins. Against run A5, the pair-preparation
registers now hold most of the skew class (213 pins, 233 buffers), the
registers of the late gated branches below.

==========================  =====  =======  ==========  ==========  ==========
Class                       Pins   Buffers  Margin      Skew        Short path
==========================  =====  =======  ==========  ==========  ==========
Functional D, from ports    174    273      5 / 5       138 / 156   31 / 112
Functional D, APB           42     84       0           0           42 / 84
Functional D, lanes         168    168      168 / 168   0           0
Functional D, preparation   252    272      39 / 39     213 / 233   0
Functional D, selection     4      4        4 / 4       0           0
Logic inputs                54     55       15 / 15     25 / 25     14 / 15
Memory inputs               11     11       11 / 11     0           0
Output ports                35     53       0           0           35 / 53
Scan inputs                 423    601      217 / 217   95 / 106    111 / 278
==========================  =====  =======  ==========  ==========  ==========

The sign-off's extraction read hold below the flow's own by 7.8 ps at worst
and 4.9 ps at 1% of the endpoints under 60 ps (``make hold-models``), so
the sign-off's +8.2 ps keeps the 6 ps allowance.

Logic power by unit is 4.21 mW in the Gram engine, 0.83 mW in pair
preparation, 0.63 mW in selection, 1.35 to 1.39 mW in each lane and 3.23 mW
in the clock tree (``scripts/power_breakdown.py``). Selection fell by 0.09
mW and the registers by 0.10 mW against release 1.0, from the clock gates
of the specification, section 11.3. Every memory is read and written as
often as the algorithm needs, so the 46.43 mW of the memories has no
access to give back.

4 Worst Paths
=============

The worst paths of each check, as the sign-off command reports them, are
listed below. Setup at SS is limited by a Gram multiplier, whose u operand
now comes from the new gate of section 11.3. The worst hold at FF is a
memory write-data input, where the memory lead fell short of 80 ps.

.. code-block:: text

   setup/func/SS         +19.4 ps   u_gram.operand_u_im[24] to u_gram.g_multiplier[2].u_cmul.out_im[21]
   output_setup/func/SS  +158.9 ps  u_core_reset/u_sync.stage[1] to req_ready
   hold/func/FF          +8.2 ps    u_ingest.in_data[66] to u_bank0.u_macro/wd_in[66]
   setup/shift/SS        +490.2 ps  u_apb.cfg_req_addr[11] to u_ctrl.cfg_ack_rdata[27]

5 Register Skew
===============

The latest registers are those of a few pair-preparation entries, such as
``g_entry[17]``, about 45 ps after the mean at SS. Their clock path runs
from the root through one level of the tree to the entry's clock gate and
then through two buffer levels that the tree builder put behind the gate:

.. code-block:: text

   clk (port) -> clkbuf_0_clk (BUFx16f) -> clkbuf_leaf_2_clk (BUFx12f, 31 loads)
     -> g_entry[17].u_gate.u_cell (ICGx1) -> clkbuf_0__012378_ (BUFx16f, 5 loads)
     -> clkbuf_leaf_1__012378_ (BUFx6f, 14 loads) -> row_log_q[0]/CLK

The gate already hangs one level below the root, so none of the tree
stage's moves (one or two levels up, a nearby leaf, a delay buffer) brings
its registers earlier. Run A10, whose pins the placer had chosen, had the
same flow and 56.4 ps. The gate is an ICGx1 driving the BUFx16f at the head
of its branch. A trial session on this run's tree-stage database, with
placement estimates at SS, swapped that gate for larger sizes:

======================  ==============================
Gate                    Arrival at ``row_log_q[0]``
======================  ==============================
ICGx1 (as built)        292.3 ps
ICGx2                   265.6 ps
ICGx3                   259.6 ps
ICGx4                   258.4 ps
======================  ==============================

The registers' mean at that stage was 252.6 ps, so an ICGx2 or ICGx3 on the
late gates would bring them within the gate tolerance. The flow bars every
ICG cell from repair, and the testbench's models hold ICGx1 alone, so the
move needs the gate-level runs of the final netlist to be checked with the
larger gates before it is taken. Until a clean checkout passes with it,
release 1.0 stands.

6 Not Run
=========

The release run, ``make compare-views`` on the candidate's views, and the
flow's own LVS target were not run.
