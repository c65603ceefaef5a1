==========================
Release 1.0: Release Run
==========================

1 Run
=====

Release 1.0 is commit ``cab836a``. A clean checkout of that
commit, with an empty build folder, was built and signed off by
``make signoff``, and the sign-off command then ran with ``--release`` on the
same build. The final DEF is identical byte for byte to that of run F6, and
so are the timing models and the abstract that the view stage wrote.

=====================================  ==========================================
Step                                   Outcome
=====================================  ==========================================
``make eco views``                     Layout and hand-off views, 19 minutes at
                                       four threads
``make signoff``, sign-off command     SIGNOFF PASS, 30 checks passed
``make signoff``, own checks           Clock report, scan shift, four-state
                                       check, target check (11 of 11) and
                                       abstract check passed
``signoff run --release``              SIGNOFF PASS, 30 checks passed, with the
                                       release bars
=====================================  ==========================================

The lines of the ``make signoff`` run come first, then those of the release
run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 105 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  mutants      2 of 2 items passed, 414 s
           note: survivor 0 (all): rtl/psu_select.sv:216: u_search.u_select.u_candidate_gate.enable stuck at 1
   PASS  faults       7 of 7 items passed, 80 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 Release Bars
==============

The release run applies the release bars, under which nothing may be open.
Every check that had something to judge passed, and the project has no
pending list. The lock was compared with the locked limits in both runs. The
mutant draw caught 29 of 30 mutants over all modules and 20 of 20 in control
logic, with mutant 91 set aside by the command's rule. The faults check saw
each of its seven faults fail its own check, the abstract check included.
Frozen, antenna, rebuilt and levels had nothing to judge: the block has no
ECO, the kit has no antenna rules, no committed view is compared with a
built one, and the block has no hardened sub-block.

3 Figures
=========

The figures are those of run F6, whose record gives the worst paths and the
cell breakdown. The main ones are repeated below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func SS            +29.7 ps
Hold slack, func FF             +10.3 ps
Register skew of clk, SS, FF    54.7 ps, 43.5 ps
Port register skew, func        14.0 ps at SS
Power (workload, TT)            61.27 mW, estimate
Static IR drop                  1.75%, estimate
Placed cells                    57,958
Router and DRC violations       0
Line and branch coverage        99.6%, 99.0%
==============================  ==================

4 Not Run
=========

The flow's own LVS target was not run, since it fails as installed. The kit
has no LVS deck and no antenna rules, so the sign-off traced metal to the
cells' pins and judged no antenna. DRC ran on a sample of the die's windows.

5 Lock of Release 1.1
=====================

The lock of release 1.1 holds the bench as it stands at commit ``f54619e``,
so a checkout of ``cab836a`` now fails the lock check on ``tb/psu_tb.sv``
alone, and ``f54619e``, whose RTL, constraints, flow and cases equal
``cab836a``'s, builds and signs off release 1.0 against it (run L1).
