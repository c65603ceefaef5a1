====================================
Run L1: Lock Check of Release 1.0
====================================

The lock of release 1.1 holds the testbench and the cases as they stand at
commit ``f54619e``. The lock check was run in a clean checkout of release
1.0 (commit ``cab836a``) and of ``f54619e``, each beside the locked files.

.. code-block:: text

   $ git log --oneline -1
   cab836a Specification: the abstract check and its fault among the own checks
   $ signoff lock
   fail files: 1 of 68 locked files are missing or changed: tb/psu_tb.sv
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL

   $ git log --oneline -1
   f54619e README: later commits include two behaviour-preserving merges of repeated code
   $ signoff lock
   pass files: 0 of 68 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Between the two commits the RTL, the constraints, the flow and the cases are
equal (``git diff --stat cab836a f54619e -- rtl constraints flow tests``
lists nothing). The bench differs by one task that two runs share, and the
documents and the abstract check's reading of the band width changed too.
Release 1.0 therefore builds and signs off against the lock from
``f54619e``. That build was not run again here: it equals the layout of run
V1 stage for stage, since no input of a stage differs.

The locked bench list ``tb/pending`` holds the single row ``*``, which the
lock check would accept as a list of any item. The project keeps no such
list, and ``make check-pending`` fails on a copy of that row at
``tb/pending``, as the fault ``open_bench_row`` of every whole run shows:

.. code-block:: text

   FAIL  tb/pending:1: '*' is not a 'tool:' row
   FAIL  tb/pending: 1 of 1 rows are not 'tool:' rows
