==================================================
Runs B1 to B4: Release 4.0 Bench and Port Traces
==================================================

1 Starting Point
================

Release 4.0 keeps release 1.2's function at every port and puts the
cross-Gram store in one 256x256 macro. In release 1.2 the Gram engine never
waits for preparation. After a run of error slots preparation falls behind
the engine, and its load of slot k can meet the engine's write of slot
k + 4, which lies in the same macro of the two-macro store.

The case ``many_errors`` makes this happen. It sounds all 16 users and
repeats one valid pair and three pairs of a user with itself 30 times, so
120 requests with pruning off (seed 909). A valid slot and its three error
slots keep preparation busy for 268 cycles against the engine's 256, so each
valid slot is loaded 12 cycles later after its write than the one before.
The valid pair (14, 9) is co-located, with own parts 20 dB below a shared
direction. With independent users a cross row read as zero changed no
result, and the first draw of the case was replaced for that reason.

Every run used the derivative's bench, release 1.2's bench with
``sram7/tb.patch``, on two copies. ``build/r12_tb7`` holds release 1.2's RTL
and ``build/r40`` the derivative's, with ``sram7/rtl.patch``. The runs were
made on commit ``f3d1057`` with the two-state simulator, built in four
threads. The table lists them.

=====  ==================================  ======================================
Run    Target                              Result
=====  ==================================  ======================================
B1     ``make bench-1-2-many-errors``      FAIL on release 1.2, a listed miss
B2     ``make bench-7sram``                19 of 19 runs pass
B3     ``make trace-compare-7sram``        16 of 16 runs equal, 740,958 cycles
B4     ``make trace-compare-7sram-fault``  Pass, the comparison fails on the fault
=====  ==================================  ======================================

2 Added Runs and Trace
======================

The bench adds the runs below. Release 1.2's twelve runs are unchanged, and
on release 1.2's RTL they print the same log lines as release 1.2's bench
(``make bench-1-2``), apart from the simulator's own lines.

=================  ===========================================  ===============================================
Run                Plusargs                                     Checks
=================  ===========================================  ===============================================
``many_errors``    ``+test=many_errors``                        Results and offer cycles, as ``workload``
``gaps_1`` to 4    ``+test=gaps +seed=1`` to 4                  Results of nine cases back to back
``errors_gaps_1``  ``+test=gaps +seed=5 +cases=many_errors``    Results of ``many_errors``
``errors_gaps_2``  ``+test=gaps +seed=6 +cases=many_errors``    Results of ``many_errors``
=================  ===========================================  ===============================================

A gap run takes ``workload``, ``saturate``, ``order``, ``short``, ``ties``,
``ceiling``, ``colocated``, ``nulling`` and ``random`` in turn and draws for
each batch from its seed the sounding and request gaps (0 to 59%), the share
of cycles with ``res_ready`` high (10 to 90%) and pruning. Pruning never
changes a result, so each case keeps its results, and offer cycles are not
checked under back-pressure.

With ``+trace`` the bench writes one line for each clk cycle, with the
cycle and ``snd_ready``, ``req_ready``, ``res_valid``, ``res_data``,
``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``irq`` and ``scan_out`` in
hex, sampled at the falling clk edge with the bench's own checks, and an end
line when the run finishes. ``scripts/port_trace.py`` compares two traces
and fails at the first cycle and port that differ, and on a missing or
unreadable line, a missing cycle or a missing end line. It was seen failing
on each of these, on an unknown value and on a missing file.

In runs B1 to B4 the trace went to a file of its own (``+trace=<file>``).
The sign-off command's design check then failed, because it refuses a
testbench that writes files, so the trace lines now go into the run's log,
each starting with ``TRACE``, and the comparison reads the two logs. On the
derivative's second layout the comparison of ``gaps_1`` again passed on
105,348 cycles, and the planted fault again failed it in cycle 7344 on
``res_valid``.

3 Run B1: Release 1.2 on the Many-Error Case
=============================================

The target failed and printed the run's first failing line.

.. code-block:: text

   many_errors: 0.42 s
   FAIL  many_errors
   [13059000] %Error: psu_gram.sv:834: Assertion failed in psu_tb.dut.u_gram.a_cross_single: cross store written and read in one cycle

The bench's last request is accepted in cycle 1,199 of the run with slot
step 12, so the assertion names cycle 10,544 after the last request. By the
rules of the specification (section 6.5) slot 92's load reads rows 0 to 3 in
cycles 10,544 to 10,547, and the engine writes row 1 of slot 96 in cycle
10,544. Slot 92's first read therefore meets slot 96's second write. No
other load meets a write in this run, because slot 96's reads start in
cycle 10,812, four cycles after slot 100's last write.

The simulator stops at the assertion. With the stop turned off by the
simulator's error limit, the run goes on and fails on one result.

.. code-block:: text

   BENCH FAIL at 13344.000 ns: result 92 of batch 0: got 2786af78 (tpmi 24/27 score 427 users 14/9 error 0 last 0), expected 2783df13 (tpmi 19/24 score 247 users 14/9 error 0 last 0)
   BENCH FAIL 1 failures in run many_errors

The read took the old contents of word ``{48, 1}``, which the run had never
written and which this simulator holds at zero. Result 92 is exactly the
model's winner with row 0 of the cross block read as zero, as the case's
``about.txt`` lists. The four-state simulator names the same clk edge
(13,058.772 ns) and returns ``2782d76a`` (TPMI 10/27, score 181) from its own
initial contents. In both simulators the other 119 results and all 120
offer cycles equal the model's. The two gap runs of the case fail on
release 1.2 in the same way at slot 92, the first of them with pruning on.
The run stays in as a listed miss of releases 1.0 to 3.0, which all have
the two-macro store.

4 Run B2: the Derivative's Bench
================================

Every run passed on the derivative. With the bench built, the 19 runs took
28 s in all. The table gives each run's time.

=================  ======  =================  ======
Run                Time    Run                Time
=================  ======  =================  ======
``workload``       1.11 s  ``scan_reset``     0.92 s
``prune``          1.45 s  ``many_errors``    0.57 s
``random``         0.68 s  ``gaps_1``         3.19 s
``corners``        1.80 s  ``gaps_2``         3.33 s
``noise``          0.30 s  ``gaps_3``         3.20 s
``start``          0.89 s  ``gaps_4``         2.99 s
``core_reset``     0.84 s  ``errors_gaps_1``  0.51 s
``apb_reset``      0.32 s  ``errors_gaps_2``  0.70 s
``min_reset``      0.54 s
``crossing``       2.45 s
``random_2``       1.12 s
=================  ======  =================  ======

``many_errors`` checked 120 results and 120 offer cycles, and the batch took
12,420 cycles. By the specification (section 13.2) the derivative writes
word 0 of slot 96 in cycle 10,544, the first step of slot 92's load, so
the load's read waits one cycle there. No assertion fired. The four-state
simulator passed the same run on the derivative with the same figures. Each
gap run checked 314 results of 5,673 beats and 314 requests.

The table compares the case on both releases.

=================================  ===============================  ===============================
Figure                             Release 1.2                      Release 4.0
=================================  ===============================  ===============================
Assertion ``a_cross_single``       Fails in cycle 10,544            Holds
Result 92                          ``2786af78`` (24/27, 427)        ``2783df13`` (19/24, 247)
Other results, offer cycles        119 and 120 equal the model      120 and 120 equal the model
``errors_gaps_1`` and ``_2``       FAIL at slot 92                  pass
=================================  ===============================  ===============================

5 Run B3: Port Traces
=====================

The comparison traced each of release 1.2's twelve runs and the four gap
runs on both copies and compared every port in every cycle. All 16 were
equal, and the table gives the cycles compared. The target took 84 s with
both benches built. ``make trace-compare-7sram-short`` (``gaps_1``) took
68 s from an empty build folder, both copies and builds included.

===============  ========  ===============  ========
Run              Cycles    Run              Cycles
===============  ========  ===============  ========
``workload``     36,536    ``min_reset``    13,596
``prune``        36,356    ``crossing``     53,190
``random``       23,015    ``random_2``     23,002
``corners``      50,780    ``scan_reset``   14,209
``noise``        6,236     ``gaps_1``       105,348
``start``        32,183    ``gaps_2``       105,397
``core_reset``   20,780    ``gaps_3``       107,610
``apb_reset``    6,522     ``gaps_4``       106,198
===============  ========  ===============  ========

``many_errors`` is not in the target, since release 1.2 fails it. Compared
by hand with release 1.2's run whose stop was turned off, its traces are
equal up to cycle 12,000 of the run, the offer of result 92.

.. code-block:: text

   FAIL  cycle 12000: res_data differs, 2786af78 in r12.trace, 2783df13 in r40.trace

6 Run B4: Planted Fault
=======================

``sram7/faults/cross_load_delay.patch`` registers the condition that starts
preparation's cross load, so the load starts one cycle late. The target
makes the derivative's copy with it, traces ``gaps_1`` and passed on the
comparison's failure.

.. code-block:: text

   pass  gaps_1
   pass  gaps_1
   FAIL  cycle 7344: res_valid differs, 1 in build/trace_7sram/r12/gaps_1.trace, 0 in build/trace_7sram/r40_fault/gaps_1.trace
   pass  trace comparison fails on sram7/faults/cross_load_delay.patch

The faulted copy passed the bench's own checks in ``gaps_1``, ``workload``
and ``many_errors``, offer cycles included, because the queue phases absorb
the late start in those runs. Only the trace comparison found it. The
target was also run with a patch that adds a comment line in place of the
fault, and failed as it must.

.. code-block:: text

   pass  105348 cycles of 9 ports equal in build/trace_7sram/r12/gaps_1.trace and build/trace_7sram/r40_fault/gaps_1.trace
   FAIL  trace comparison finds no port difference on /tmp/h1_noeffect.patch

7 Not Checked
=============

The load's one-cycle wait in the derivative was derived from the timing
rules and not seen on an internal signal. The bench's ``many_errors`` run
holds one slot step (12), and the two gap runs of the case each draw
another. Other slot steps move the meeting to other cycles and rows, and
were not swept. The four-state simulator ran ``many_errors`` alone, and no
run was made on a netlist. Offer cycles under back-pressure stay unchecked,
as in release 1.2's bench. CI does not yet call the short comparison.
