===================================
Jonesboro-PSU Design Review Record
===================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through it
later. The plan of release 1.1 had a review of its own, whose five cases are
the rows RR-1 to RR-5, and so did the plans of release 1.2 (rows RR-6 to
RR-10), of release 2.0, the 1 GHz grade (rows RR-11 to RR-15), of
release 3.0, the tall derivative (rows RR-16 to RR-20), of release 4.0,
the seven-SRAM derivative (rows RR-21 to RR-25), and of release 1.3, the
erratum fixed in metal (rows RR-26 to RR-29). Row RR-30 was found by a run
of release 1.3. Rows RR-31 to RR-34 are defects of releases 1.3 to 4.0 that
were found after their sign-off, each with the input that shows it, and row
RR-35 was found by a run of their metal changes. The change of the request
port's rule that RR-31 led to had no review of its own. Every finding that
held is
listed below with the fix taken into the specification and the test or run
that covers it. Each covering test or run has been run; the figures name the
run.

2 Findings
==========

The table gives each finding, its failing case in short, its severity, the
fix, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Preparation of pair k+1 loads its cross-Gram about 50 cycles before
       the engine writes it (215 when pair k was pruned short); the result
       then depends on the pruning bit.
     - High
     - Slot counter in the engine; cross load, exponent fetch and first issue
       of slot k wait until slot k is written in the current batch
       (specification, section 6.3).
     - RTL assertion on every cross load; bench run with two back-to-back
       batches of different sounding, pruning on and off.
   * - DR-2
     - A block's largest component rounds to 32768 and wraps (port 0 at
       -32768-32768j on 63 antennas, -32768-32752j on one); likewise
       ``a_i / 256 = 2047.94``.
     - High
     - Saturate after rounding, in the model and the RTL, for blocks and
       every 12-bit operand (section 4).
     - Case ``saturate`` in the test cases, stored entries and results
       against the model.
   * - DR-3
     - Control reads the queue unarbitrated; a port ahead of the internal
       requesters pushes the pair interval to 257 cycles.
     - Medium
     - One phase arbiter for every access; each requester waits at most
       three cycles (section 3.2).
     - Workload run (``pair_cycles`` at most 256); RTL assertions on the
       grant latency.
   * - DR-4
     - An APB reset alone clears the request toggle and the core performs a
       phantom access; a core reset during a read ends it OKAY with 0.
     - Medium
     - Register crossing of section 8.3: the core acknowledges every
       request, with a dropped bit held beside the acknowledge; a change
       with cleared held words is acknowledged without an access.
     - Bench crossing sweep, each reset alone over every cycle of a read
       and a write, after odd and even access counts.
   * - DR-5
     - Clock-gated registers miss the synchronous reset (pair pointer,
       sounded flags).
     - Medium
     - Every clock gate opens while its domain's reset is asserted
       (section 8.2).
     - Bench core reset in mid-batch followed by a short batch; gate-level
       runs from random starts.
   * - DR-6
     - A noise write between preparation and search breaks the bound.
     - Medium
     - Working copies of the batch settings taken at the batch start
       (section 6.2).
     - Bench run writing ``NOISE`` mid-pair, pruning on and off.
   * - DR-7
     - A beat accepted at the batch start edge collides with the engine's
       first bank read; a half-sounded user gets no error bit.
     - Medium
     - The batch waits for the ingest to drain; the sounded rule of
       section 6.1.
     - Bench batch starts at each cycle around the last beat and mid-user.
   * - DR-8
     - The bench cannot reach the lanes' best-score copies or the bound.
     - Medium
     - Concurrent assertions in the RTL.
     - Each assertion seen to fire once on a broken copy of the RTL.
   * - DR-9
     - The outline sized without scan flops starts near 48%.
     - Medium
     - Size the outline after the scan swap, from a synthesis with kept
       registers (section 9).
     - CI floorplan check on the placed database.
   * - DR-10
     - Shift-mode hold is never repaired, since the flow holds ``scan_en``.
     - Medium
     - The flow repairs with a constraint file that leaves ``scan_en`` free.
     - Sign-off slack items ``hold/shift/*`` on the routed database; met in
       run F6 (+10.3 ps at FF).
   * - DR-11
     - The western half draws near 2 W/mm2; point-source scaling gives
       about 3.6% drop against 3%.
     - Medium (estimate)
     - Strap pitch over the western half from the 3% budget; bump pads
       modelled by points across their footprint.
     - IR analysis on the floorplan's grid before placement (1.98%); sign-off
       ``ir`` in run F6 (1.75%, an estimate on typical memory views).
   * - DR-12
     - Preparation needs about 2,300 um2 but the gap under the cross store
       is about 976 um2.
     - Low
     - A placement region of about 2,300 um2 eastward from the gap.
     - Placement, reading density overflow in that region; the region grew to
       3,775 um2 with its feeding logic (run P1).
   * - SR-1
     - Staggered resets: the APB side clears its toggle after the core has
       left reset, and the core performs a write that nobody issued.
     - High
     - Only the APB side clears its toggle and held words; cleared words
       carry a valid bit of 0, and the core acknowledges such a change
       without an access (section 8.3).
     - Bench crossing sweep with ``rst_n`` rising while ``presetn`` falls
       after an odd number of transfers.
   * - SR-2
     - A write dropped in the core's last reset cycle is reported as
       successful, because the in-reset flag and the acknowledge cross
       through separate synchronisers.
     - High
     - A dropped bit written with the acknowledge toggle; ``apb_slverr``
       comes from that bit alone (section 8.3).
     - Bench crossing sweep, core reset at every ``clk`` cycle of a write.
   * - SR-3
     - A new batch overwrites results that the scheduler has not read.
     - High
     - The batch starts with the last-of-batch request, and ``req_ready``
       stays low until the batch's last result is accepted (section 6.2).
     - Bench random run with ``res_ready`` back-pressure over two batches.
   * - SR-4
     - Asynchronous reset assertion reaches clock-gate enables and
       synchronous logic untimed, and can corrupt the held words.
     - Medium
     - Both reset edges pass through two flip-flops; only their output
       reaches logic and enables (section 8.2).
     - Sign-off crossings and timing of the reset paths; bench reset runs
       at minimum length.
   * - SR-5
     - Counting 64 rows accepts a user whose sounding mixes an abandoned
       estimate and old data.
     - Medium
     - Rows in ascending antenna order from antenna 0; any other row makes
       the user unsounded until antenna 0 (section 6.1).
     - Case ``order`` in the test cases, error bits against the model.
   * - RR-1
     - A checkout of release 1.0 fails the lock of release 1.1, which holds
       the testbench as it stands after 1.0.
     - Medium
     - The README names release 1.0 by its commit ``cab836a`` and names
       ``f54619e``, whose RTL, constraints, flow and cases equal those of
       ``cab836a``, as the commit from which 1.0 builds and signs off
       against the lock.
     - ``signoff lock`` in a checkout of ``cab836a`` fails on
       ``tb/psu_tb.sv`` alone, and passes at ``f54619e`` (run L1).
   * - RR-2
     - The locked open list of the bench holds the row ``*``, which would
       let any failing bench, gate-level, coverage or mutant item stand.
     - High
     - The project keeps no ``tb/pending``. A function check that fails is
       taken back, and the own check ``check-pending`` fails on any row of
       that list whose reason does not start with ``tool:``.
     - ``check-pending`` in CI and among the own checks; it fails on the
       locked row, and the fault ``open_bench_row`` plants that row in
       every whole run (runs F8 and F9).
   * - RR-3
     - A recovery target that three attempts miss would make the release
       run fail, since it allows nothing open.
     - Medium
     - The target goes into ``signoff/pending`` with its best figure and
       what limits it. Release 1.1 may go out only if it keeps every bar of
       1.0 and improves both figures; the release run is recorded as failing
       on that item and the README says so.
     - The pending row, judged OPEN in run F9, whose release run on the
       same build ended SIGNOFF FAIL on ``logic_power_mw`` alone; release
       1.1 keeps every bar of 1.0 and improves both figures, and the README
       says that it is not signed off at that target (run F9).
   * - RR-4
     - A layout that moves the clock insertion or the scan chains is no
       drop-in: the chip's tree and test patterns were made for 1.0.
     - High
     - The target check compares the mean insertion of ``clk`` and ``pclk``
       at SS and FF with release 1.0's, within 10 ps. The integration notes
       give the chain table of 1.1 and say that patterns come from the 1.1
       netlist and chain file.
     - ``check-targets`` insertion rows and the scan shift check of all 16
       chains (runs F8 and F9). The chain table of the integration notes
       is that of run F9.
   * - RR-5
     - A hold margin cut to the extraction difference alone leaves no room
       for the 4 to 6 ps by which the chip's flat timing reads hold worse.
     - High
     - The routed stages aim for 12 ps: the 6 ps allowance and the measured
       extraction difference of up to 4.9 ps at registers and 6.3 ps at
       output ports (specification, section 9.7).
       The sign-off judges ``hold_slack_ns`` against a goal of +6 ps.
     - The goals check (run F9: +9.4 ps at FF) and ``make hold-models`` on
       the released layout (run F9: the sign-off reads hold at most 8.1 ps
       and at 1% of the ends 4.2 ps below the flow's extraction).
   * - RR-6
     - The own scan shift, spare and four-state checks were written for 1.1
       and fail on any 1.2 layout: a spare flop is no scan flop, the used
       spares leave their tie nets, and the ID differs.
     - High
     - Each check takes its 1.2 input from ``eco/``: the spare map gives
       the connected spare pins and the chain link of the spare flop and its
       multiplexer, and the four-state check reads the ID from the patched
       RTL. Their 1.1 behaviour is unchanged.
     - ``make own-checks-1-2`` on the ECO (run F11); run as 1.1's, the same
       checks fail on it (chain 7, 48 spare faults, no ID read). The faults
       ``spare_pin_left_tied``, ``spare_chain_link_cut`` and
       ``id_of_release_1_1`` of ``psu_eco`` fail them in every whole run.
   * - RR-7
     - An incremental route moves neighbouring wires and clock trunks on
       masks that must stay, and a lower top layer stops at old guides.
     - High
     - The changed nets are routed in a session of their own from the DEF,
       with every other net held as special wiring and M2 to M5 as the only
       signal layers, and their wiring is spliced into 1.1's DEF. The splice
       fails on wiring outside M1 to M5 and V1 to V4, on any other net that
       differs from 1.1's, and on metal outside 1.1's abstract.
     - The ``frozen`` check of ``psu_eco`` (V5 and above, placement, base
       layers, pins, outline, clock tree) and its count of 49 rerouted nets,
       equal to the map's; the mask list of the GDS (runs E3 and F11).
   * - RR-8
     - The ECO's configuration cannot include 1.1's, and without its tables
       the sign-off would judge a different design.
     - High
     - The shared tables (modes, macros with the memory model, inserted
       scan, crossings, allowed structures, power sources, coverage
       exclusions, scan budgets, 1.1's goals) live in
       ``signoff/psu_common.toml``, which both configurations include.
     - 1.1's sign-off before and after the split gave the same items and
       figures on short runs, its record check passed against run F9's
       record, and the record that the whole run F11 wrote for it equals
       F9's line for line; both configurations pass ``signoff validate``. The modes and release 1.1's goals later moved into each
       configuration for release 2.0 (RR-11).
   * - RR-9
     - The bench cannot tell a clear in the cycle of an error result from
       one a cycle earlier, and the sign-off allows no thirteenth run.
     - Medium
     - The new cases go into existing runs. The patched RTL asserts that a
       set in the cycle of a clear leaves the bit set (``error_kept``), and
       the ``crossing`` run sweeps the clear around error results.
     - The sweep meets an error result at 10 offsets; on a copy where the
       clear wins, the assertion fails the run at offset 16, which the
       fault ``clear_wins`` repeats in every whole run (run F11).
   * - RR-10
     - The pending row of the power goal covers every item of its name, so
       it would also hide a rise of the ECO's own power.
     - Medium
     - The rise is a goal of its own, ``logic_power_rise_mw`` (at most
       0.05 mW over 1.1's 14.386 mW), with no pending row.
     - The goals check of ``psu_eco`` (run F11).
   * - RR-11
     - Modes and goals shared through ``signoff/psu_common.toml`` would
       time the grade against the 1,111 ps constraints, keep the 13.6 mW
       bound and drop the grade's hold goal.
     - High
     - The modes and release 1.1's goals moved into ``psu.toml`` and
       ``psu_eco.toml``. ``psu_1g.toml`` has its own modes on
       ``constraints/psu_1g_*.sdc`` and its own hold goal of +6 ps, and the
       common file keeps only what all three share.
     - The early sign-off of the grade timed ``clk`` at 1.0 ns from the
       grade's files (run E5), and its goals list the 17.0 mW and hold
       bounds and no 13.6 mW bound. The resolved settings of ``psu`` and
       ``psu_eco`` are unchanged by the move, and both signed off against
       their records (run F12).
   * - RR-12
     - Scheduled clock skew would meet a balance check that counts every
       register, and an own check could take a limit of release 1.1 by
       default.
     - Medium
     - Each own check of the grade gets its limits from the grade's section
       of the Makefile (skew 60 ps, port share 5% of the grade's 1.0 ns
       period, SLVT 35%, the grade's limits file). No register was
       scheduled off the balanced tree (run G1 met the period without), so
       the balance figure counts every register and lists none apart.
     - The grade's clock report read its period from the grade's arrivals
       (port window 50.0 ps) and passed at 42.5 ps of skew, and the fault
       ``late_register`` of ``psu_1g`` fails it at its 60 ps limit (run
       F12).
   * - RR-13
     - The releases' guard ran only at the end of a whole build, and a
       record run would rewrite the figures that it should judge.
     - High
     - CI compares release 1.1's placed DEF with the hash of the F9 record,
       make checks release 1.2's final DEF against the hash of the F11
       record, and ``make signoff`` records the grade alone, judging
       ``psu`` and ``psu_eco`` against their rows.
     - Run C1: a raised placement density in ``flow/place.tcl`` failed the
       CI hash check. Run F12: both hashes held, both releases passed
       their record checks, and only ``psu_1g`` rows were added to
       ``runs/signoff.csv``.
   * - RR-14
     - The grade's power bound rests on release 1.1's measured figure,
       which missed its own target.
     - Medium
     - The bound is release 1.1's energy per cycle plus about 6% (17.0 mW
       at 1 GHz), since three attempts found 1.1's figure to be this RTL's
       floor, and the README shows the grade's energy per cycle beside
       1.1's.
     - The goals check of ``psu_1g`` (run F12): 16.31 pJ per cycle
       against 15.98 pJ for release 1.1, 2.0% more.
   * - RR-15
     - A release run that allows nothing open could not pass with a miss
       that the plan allows to stand open.
     - Medium
     - A miss of 1.0 ns or of the power bound after three attempts stands
       in ``signoff/pending`` with its best figure, and the grade is then
       handed off as not signed off at that target.
     - Not needed: the grade met every bound, no ``psu_1g`` row stands in
       ``signoff/pending``, and its release run passed (run F12).
   * - RR-16
     - Release 2.0 had no hash guard, and its records gave only the first
       digits of its DEF hashes, so a change of a shared stage could move
       its layout unseen. The tree stage also held every layout to release
       1.0's insertion delays, and a grade had no way to drop them.
     - High
     - The F12 record gives the grade's placed and final DEF hashes in full.
       CI checks the placed DEF (``make check-place-2-0``), and
       ``make signoff`` checks the final DEF before the grade's sign-off
       (``make check-final-2-0``). The insertion targets are a stage setting
       (``insertion_targets``) with release 1.0's figures as default, and an
       empty list leaves only a report of each clock's mean.
     - Run C2: a shorter clock buffer list in ``flow/cts.tcl`` failed
       ``make check-final-2-0``. A clean rebuild with the setting in kept
       the hashes of runs F9, F11 and F12 (release 1.1's placed and final
       DEFs, release 1.2's final DEF, release 2.0's placed and final DEFs),
       and an empty list left both releases' roots without a delay cell.
   * - RR-17
     - The port budgets assume neighbours that abut, which a column of four
       stacked instances would not give: the farthest instance would see
       three block heights of chip wire on its sounding ports, some 360 ps
       with repeaters against 500 ps.
     - High
     - The slot is one column per carrier, with the channel estimator
       abutting the north edge and the scheduler's port logic south of it
       at the first SoC's distance, and the specification (section 12.1)
       and the integration notes (section 12.1) state that placement as the
       condition under which the budgets hold.
     - Run F13: the derivative signed off on the locked 900 MHz
       constraints unchanged, with its port registers within 16.1 ps of
       the mean clock arrival against 55.6 ps.
   * - RR-18
     - The IR analysis would take release 1.x's bump points, a third of
       which lie past the upright die's east edge, from a common table that
       an including configuration cannot override.
     - High
     - The bump table moved from the common settings into each of
       ``psu``, ``psu_eco`` and ``psu_1g`` unchanged. ``psu_tall`` has the
       upright die's map (specification, section 12.7), written by
       ``scripts/bump_sources.py`` from the grid stage's reports, which
       checks that every point lies on an M9 strap of its net inside the
       die and gives release 1.1's table exactly from 1.1's reports.
     - The three earlier configurations resolved to byte-identical
       settings before and after the move, and passed their record checks
       in run F13. The IR check of ``psu_tall`` in run F13 used the 96
       points of each rail: 1.11% on VDD.
   * - RR-19
     - Macros of the S family put every pin 0.024 um off the M4 tracks.
     - Medium
     - Macros are placed N or FN only. The derivative's floorplan script
       refuses any other orientation, and its floorplan check tests every
       macro's orientation and table position and that every macro pin
       centre lies on an M4 track.
     - The check passed on run F13's build (2,198 pin centres on tracks).
       With ``u_bank1`` turned to FS in a copy of run T3's placed DEF it
       failed three tests: the table position and orientation, the N or FN
       orientations, and the pin centres on tracks (``u_bank1`` in FS).
   * - RR-20
     - A short README would drop what was run and what was not.
     - Medium
     - The README keeps a paragraph for each current release on what was
       run and what was not, and ``scripts/check_readme.py``
       (``make check-readme``, in CI) checks that each current release has
       one naming the seven items that were not run.
     - The check passes on the README of release 3.0. On the README
       before this change it failed for release 3.0 (a placeholder
       paragraph) and for release 1.2 (no paragraph of its own).
   * - RR-21
     - Preparation falls behind the Gram engine after runs of error slots,
       and its cross load can then meet the engine's write of a later slot
       in the same macro. No bench case reached it, and release 1.2 has the
       same hole.
     - High
     - The many-error case (16 users, one valid pair and three error pairs
       repeated 30 times) is a bench run. The derivative's load reads its
       two words in the first free steps of its unchanged four-step load,
       so a meeting moves no port cycle (specification, section 13.3), and
       release 1.2's failure is recorded as an erratum of releases 1.0 to
       3.0 (specification, section 10.4).
     - Runs B1 to B4: release 1.2 fails the case on the engine's assertion
       in cycle 10,544 after the last request and returns a wrong result for
       slot 92, a listed miss; the derivative passes it with the model's
       results and offer cycles.
   * - RR-22
     - The engine completes a block's rows four cycles apart, so a row held
       for one cycle would be written into a word with a row of another
       block or a stale one.
     - High
     - The engine holds rows 0 and 2 in a 128-bit register from their own
       cycle and writes each word in the cycle of its odd row
       (specification, section 13.2).
     - Runs B1 to B4: release 1.2's twelve runs pass on the derivative with
       results and offer cycles, and its port traces equal release 1.2's in
       every cycle of 16 runs (740,958 cycles).
   * - RR-23
     - The logic power and cell goals were release 3.0's, which allow for a
       new outline that this release does not have.
     - Medium
     - The goals are release 1.2's logic power of 14.39 mW and 0.2 mW for
       the store's held rows and port control (14.6 mW), release 1.x's
       54,500 placed cells, and memory power at most 44.4 mW, release 1.2's
       46.43 mW less most of one macro's clock power and leakage. Release
       1.1's recovery target of 13.6 mW stays missed, as for 1.1 and 1.2.
     - Run F14: 14.51 mW of logic power, 43.89 mW of memory power and
       53,375 placed cells, each within its goal, and the derivative's
       release run ended SIGNOFF PASS.
   * - RR-24
     - CI was allowed more than the 20 minutes it aims at.
     - Medium
     - CI leaves release 1.2's mutants to the whole sign-off and runs the
       four early sign-offs side by side.
     - With the derivative added, CI took 21.8 minutes on a fresh clone at
       ``29a8452`` and 20.2 at ``d422c3d``, each beside a whole sign-off
       run, and 15.2 minutes at ``4cc8ef9``.
   * - RR-25
     - The locked constraints derate the memories by a list of library
       cells that lacks ``fakeram7_256x256``, so the new macro's delays
       would carry no OCV beyond a standard cell's 5%.
     - High
     - The derivative has constraints of its own, the block's with every
       memory it uses in the derate list, and ``make check-derate-7sram``
       derives the derate in effect on each memory instance from its
       arrival and arc delay in a timing session.
     - The check passes on the derivative's netlist with its constraints
       (seven of seven instances at 0.90 and 1.10) and fails with the
       block's (``u_cross.u_macro`` at 0.950 and 1.050).
   * - RR-26
     - Release 1.2's bench expects ``ID`` ``0x50535502`` in three runs, and
       the port trace carries ``apb_rdata``, so the bench and the comparison
       with release 1.2 would fail on the new ``ID`` alone.
     - Medium
     - The bench patch of release 1.3 expects ``0x50535503`` in
       ``apb_reset``, ``min_reset`` and ``scan_reset``, the only runs that
       read it. The comparison's reference is release 1.2 with 1.3's ``ID``
       alone (``eco/id_1_3.patch``), run on the same bench.
     - ``make trace-compare-1-3``: 16 runs equal at every port, 740,958
       cycles. The planted fault ``bench_reads_id`` (release 1.2's ``ID``)
       fails ``apb_reset`` with ``expected 50535503`` (runs E8 and F15).
   * - RR-27
     - The engine writes a block's rows into one macro four cycles apart,
       so a load can wait twice, and the many-error case reaches one
       alignment only.
     - High
     - The read waits in every cycle of an engine write of its macro, and
       the count and tag follow the reads made. Specification section 14.2
       gives the reads, tags and end for a first meeting in each step, and
       the meetings case from the model's generator holds each of them.
     - The meetings run passes on release 1.3 (520 results and offer
       cycles) and fails on release 1.2 on ``a_cross_single``. Its loads
       meet the engine in steps 1 (twice, against row 0), 1 (row 3), 2, 3
       and 4; a probe of the RTL matched the model's waits on all 34 loads.
       ``a_cross_rows`` holds in every run.
   * - RR-28
     - The release run allows nothing open, so it cannot end SIGNOFF OPEN.
     - Medium
     - The release run's outcome is read from the sign-off's report items,
       not from its verdict line.
     - Run F15's release run ended SIGNOFF FAIL with ``goals`` failing on
       ``logic_power_mw`` alone (7 of 8 items), every other item passing,
       the 12 faults and the record's 19 items among them; its ``make
       signoff`` ended SIGNOFF OPEN on that pending row alone.
   * - RR-29
     - Neither comparison was shown catching a port difference: the fix
       left out stops the run on the engine's assertion before any port
       differs, and without the fix release 1.3 equals release 1.2.
     - High
     - The comparison with release 1.2 is run on a copy whose cross load
       starts a cycle late, and the comparison with release 4.0 on the fix
       left out with the simulator's stop on assertions off, both traces
       required to reach their end.
     - ``make trace-compare-1-3-fault``: ``res_valid`` differs in cycle
       7344. ``make trace-compare-1-3-4-0-fault``: ``res_data`` differs in
       cycle 12,000 (``2783df13`` against ``2786af78``).
   * - RR-30
     - The write enables at the cross macros' pins and the buffered slot
       bit are wired on M6 and M7, so a spare cell reading them would
       reroute those nets and change masks that a metal change keeps.
     - High
     - The map reads the inverted enables ahead of their buffers and the
       slot register's output, wired on M5 and below; the ECO's hold step
       refuses a changed net with wiring above M5.
     - Run E5 stopped on ``_013099_`` (M6, M7, V5, V6). Run E7's masks
       differ from release 1.2's on M1 to M5 and V1 to V4 alone, and the
       sign-off's frozen comparison passed (17 of 17).
   * - RR-31
     - After a batch that ends in a run of error slots the Gram engine still
       writes their error words, eight cycles each, when the last result is
       accepted and the request port opens. 80 error slots, then users 4
       and 5 sounded and the pair (4, 5) after a gap: at about half of the
       gaps its result is wrong or offered some 220 cycles early. Two
       batches of 120 error slots: result 81 of the second is the first
       batch's request 81.
     - High
     - The request port opens only once the engine is off (specification,
       section 6.2), with the assertion ``request_after_engine``.
       Preparation and select hold nothing past the last result.
     - Runs ``tail_sounding`` (gaps 0 to 200) and ``tail_batch`` pass on
       releases 1.4 and 4.1 and fail on release 1.3's RTL
       (``make bench-1-4-reference``).
   * - RR-32
     - ``done`` is set from ``results_done`` a cycle after the last result's
       write sets ``error``, so a clear in that cycle clears ``error`` and
       leaves ``done`` set: ``STATUS`` reads ``0x00000001`` after a batch
       with an error.
     - Medium
     - No clear of ``error`` takes effect in the cycle in which
       ``results_done`` sets ``done``, with the assertion
       ``error_with_done``.
     - Run ``clear_at_done``: the clear swept from G - 4 to G + 5 reads
       ``0x5`` up to G + 1 and ``0x0`` after it on releases 1.4 and 4.1,
       and ``0x1`` at G + 1 on release 1.3's RTL.
   * - RR-33
     - ``snd_ready`` is registered with a synchronous reset and no gate, so
       it is still high at the edge at which the core logic takes reset,
       and the beat taken there is lost.
     - Medium
     - ``snd_ready`` is gated by the synchronised core reset, as
       ``req_ready`` and ``res_valid`` are (specification, section 8.2).
     - Runs ``reset_edge`` and ``reset_edge_scan`` check ``snd_ready`` at
       every edge of six resets in each mode; both fail on release 1.3's
       RTL.
   * - RR-34
     - Releases 2.0 and 3.0 carry release 1.2's RTL and its cross-store
       erratum, and a rule on the scheduler is no repair.
     - High
     - Releases 2.1 and 3.1 take release 1.3's wait of the cross load in
       metal with the other mends.
     - The many-error and meetings runs of release 1.3's bench pass on the
       RTL of releases 2.1 and 3.1, and their sign-offs run it on the
       layout netlists.
   * - RR-35
     - Gating ``snd_ready`` by the reset puts the reset tree on a path to an
       output port with a 500 ps external delay. At 1 GHz the first map of
       release 2.1 read a late branch of the tree and missed setup by
       107 ps at SS.
     - Medium
     - Each change's gate reads the reset within two cells of the
       synchroniser.
     - Release 2.1's second routing met setup with release 2.0's own worst
       path (+3.4 ps in the stage's timing, run E11), and release 3.1's
       path into ``snd_ready`` has +13.9 ps (run E14).

