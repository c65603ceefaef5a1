=====================================================
Jonesboro-PSU Precoder Selection Unit: Specification
=====================================================

1 Design
========

The precoder selection unit (PSU) chooses, for each user pair that the
scheduler proposes, the two single-layer precoders of the 28-entry four-port
NR uplink codebook that give the pair the highest sum rate under a
zero-forcing receiver. One unit serves one 100 MHz carrier. It holds sounding
for up to 16 four-port users on a 64-antenna array and processes batches of up
to 120 pairs.

The unit is one flat hard macro in ASAP7 with top module ``psu``. The core
clock ``clk`` runs at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C. Control and
status registers sit on the APB clock ``pclk`` (200 MHz), which is
asynchronous to ``clk``. Release 2.0 is a grade of the same design at
1 GHz (1.0 ns, section 11.5).

A batch runs in two phases. The Gram engine first forms the 4x4 Gram matrix of
every sounded user (the own phase). It then forms the 4x4 cross-Gram of each
requested pair (the cross phase), while pair preparation and the search lanes
work on the previous pair. The search scores the 784 precoder pairs of a user
pair, skips those that cannot win, and writes the best one to the result
queue.

The reference model (``model/psu_model.py``) is part of this specification.
Every format and table below is defined by it, and the RTL is bit-exact
against it.

2 Units
=======

The units are listed below in data-flow order.

============================  ==============  ======================================================
Unit                          Module          Function
============================  ==============  ======================================================
Sounding ingest               ``psu_ingest``  Port registers, bank writes, sounded-user tracking
Gram engine                   ``psu_gram``    Four complex multipliers, adder tree, 16 accumulators,
                                              block normalisation, bank and store arbitration
Pair preparation              ``psu_prep``    Quadratic forms, operands, logs, bound terms, sort
Search lane                   ``psu_lane``    Cross term, determinant, SINRs and score of one
                                              candidate per cycle
Prune and select              ``psu_select``  Issue order, lane-winner reduction, pair result
Search group                  ``psu_search``  Preparation, ``LANES`` lanes and select
Control                       ``psu_ctrl``    Batch sequencing, core registers, core side of the
                                              register crossing
Queue                         ``psu_queue``   Queue arbiter, request and result ports
APB registers                 ``psu_apb``     APB slave, local registers, APB side of the crossing
============================  ==============  ======================================================

Wrappers hold every kit cell that the RTL names: ``psu_sram_256x128``,
``psu_sram_64x256``, ``psu_sram_256x32``, ``psu_clock_gate`` and ``psu_sync``.
``psu_reset_sync`` releases and asserts each reset through ``psu_sync``. The
score tables are ``psu_log_table`` and ``psu_rate_table``.

The number of search lanes is the parameter ``LANES``. Four lanes meet the
batch bound of section 5 and were chosen at the first synthesis (section 11).

3 Memories
==========

The eight SRAMs are the kit's single-port macros with a one-cycle registered
read. A read output is used only in the cycle after an enabled read, because
the macro output is undefined after a cycle with ``ce`` low.

=================  ===================  ==================  ============================================
Instance           Macro                Size (um)           Contents
=================  ===================  ==================  ============================================
``u_bank0..3``     ``fakeram_256x128``  16.72 x 84.00       Sounding, antennas with ``antenna mod 4 = b``
``u_own``          ``fakeram7_64x256``  33.25 x 46.80       Own Gram of each user and its exponent
``u_cross0..1``    ``fakeram_256x128``  16.72 x 84.00       Cross-Gram of slot s in macro ``s mod 2``
``u_queue``        ``fakeram7_256x32``  8.36 x 42.00        Pair list (words 0 to 127), results (128 to 255)
=================  ===================  ==================  ============================================

3.1 Word formats
----------------

A complex value is stored as 16-bit I in the low half and 16-bit Q in the
high half of a 32-bit field, both two's complement. Field n of a word
occupies bits ``[32n+31:32n]``.

The words of each memory are laid out as follows.

=============  ========================  ===================================================
Memory         Address                   Word
=============  ========================  ===================================================
Bank b         ``{user, antenna[5:2]}``  Field p: sample of port p, as received
``u_own``      ``{user, row[1:0]}``      Fields 0 to 3: Gram entries ``G[row][q]``;
                                         bits 132:128: block exponent; other bits zero
Cross s mod 2  ``{s[6:1], row[1:0]}``    Fields 0 to 3: cross-Gram entries ``C[row][q]``
Queue          ``k`` (0 to 119)          Bits 8:0: request as received; bits 13:9: cross-Gram
                                         exponent; bit 14: error; other bits zero
Queue          ``128 + k``               Result of slot k, in the format of ``res_data``
=============  ========================  ===================================================

3.2 Queue arbitration
---------------------

Every access to the queue passes through one arbiter in ``psu_queue``. A
free-running two-bit phase gives each internal requester one cycle in four:
phase 0 to the Gram engine, phase 1 to pair preparation and phase 2 to select.
Phase 3, and any phase whose owner does not request, goes to the ports, with
the result port ahead of the request port. A request is held until its grant,
and read data is on the queue's output in the cycle after the grant.

The longest wait from request to grant is therefore three cycles for every
requester, internal or port, so the 256-cycle pair interval cannot slip.

4 Arithmetic
============

All arithmetic is fixed point. ``rhe(x, k)`` is ``x / 2^k`` rounded half to
even, for an integer x. ``clamp(x, lo, hi)`` saturates.

4.1 Sounding operands
---------------------

Each 16-bit I or Q sample is reduced to a 12-bit operand
``clamp(rhe(x, 4), -2048, 2047)``. Only the positive end can saturate
(32767 rounds to 2048).

4.2 Gram and cross-Gram blocks
------------------------------

For users u and v and 64 antennas a, the block entry is

``B[p][q] = sum_a conj(h_u[a][p]) * h_v[a][q]``

with ``v = u`` for an own block. Products of 12-bit operands are accumulated
exactly in 32 bits. An entry is at most 2^29 in magnitude, so no accumulator
overflows.

A finished block is normalised with one exponent. The width ``w(x)`` of a
component is the smallest n with ``-2^(n-1) <= x < 2^(n-1)``, W is the largest
width over the 32 components, and the exponent is ``e = max(0, W - 16)``. Each
component is stored as ``clamp(rhe(x, e), -32768, 32767)``. The clamp is
needed because rounding can carry the largest component to 32768, as in the
case of port 0 at -32768-32768j on 63 antennas and -32768-32752j on one
(``G[0][0] = 2^29 - 4095``, e = 14).

Saturation at 32767 is not symmetric, so a stored own block can be slightly
off Hermitian (``G[0][1] = 32767j`` beside ``G[1][0] = -32768j``). The
quadratic forms therefore take the real part of the full 16-term sum.

4.3 Codebook and quadratic forms
--------------------------------

The precoders are TPMI 0 to 27 of the four-port single-layer uplink codebook
with transform precoding disabled (3GPP TS 38.211, Table 6.3.1.5-3), taken
without the factor 1/2. Every entry is 0, +1, -1, +j or -j, so products with
them are rotations.

For user u with stored own block G and exponent ``e_u``, preparation forms the
integer quadratic form ``a_i = Re(w_i^H G w_i)`` for every precoder i, and for
the second user v likewise ``b_j``. The lane operands are
``a'_i = clamp(rhe(a_i, 8), 0, 2047)`` and ``b'_j`` alike.

4.4 Logarithm
-------------

For an integer ``x >= 1`` with leading one at bit L, the mantissa m is the
eight bits below the leading one (shifted up with zeros when ``L < 8``) and

``LOG(x) = 256 L + LT[m]``,   ``LT[m] = floor(256 log2(1 + m/256) + 1/2)``.

``LOG`` is in units of 1/256 of a doubling, never decreases, and
``LOG(2x) = LOG(x) + 256``.

4.5 Score of a candidate
------------------------

For a candidate (i, j) of the pair (u, v), with cross block C and exponent
``e_c``, a lane computes:

1. the cross term ``c = w_i^H C w_j`` (integer, complex), and
   ``c'_r = clamp(rhe(Re c, 8), -2048, 2047)``, ``c'_i`` alike;
2. ``P = a'_i b'_j`` and ``Q = c'_r^2 + c'_i^2``, with exponents
   ``EP = e_u + e_v`` and ``EQ = 2 e_c``;
3. the determinant ``D = (P >> (EQ - EP)) - Q`` at exponent ``ED = EQ`` when
   ``EQ >= EP``, else ``D = P - (Q >> (EP - EQ))`` at ``ED = EP`` (shifts
   round down). A determinant at or below zero becomes ``D = 1`` at
   ``ED = EP``;
4. ``LD = LOG(D) + 256 ED``, ``LA_i = LOG(max(a'_i, 1)) + 256 e_u`` and
   ``LB_j = LOG(max(b'_j, 1)) + 256 e_v``;
5. the log SINRs ``s1 = LD - LB_j - N`` (user u) and ``s2 = LD - LA_i - N``
   (user v), where N is the noise level of the batch;
6. the score ``RT[idx(s1)] + RT[idx(s2)]``, with
   ``idx(s) = clamp((s >> 5) + 64, 0, 255)`` and
   ``RT[k] = floor(64 log2(1 + 2^((k - 64)/8)) + 1/2)``.

The score is 12 bits (at most 3056), in units of 1/64 bit per second per
hertz. N is the register ``NOISE``, a signed 16-bit value in units of 1/256 of
a doubling, which also absorbs the codebook's factor 1/2 and the operand
scaling.

4.6 Bound
---------

The bound terms are ``TA_i = RT[idx(LA_i + GUARD - N)]`` and
``TB_j = RT[idx(LB_j + GUARD - N)]`` with ``GUARD = 4``. The bound of (i, j)
is ``TA_i + TB_j`` and is never below its score: step 3 gives
``D 2^(ED-EP) <= max(P, 1)``, and ``LOG(xy) <= LOG(x) + LOG(y) + 3`` for all x
and y from 1 to 2047, which the model checks exhaustively. ``idx`` and ``RT``
never decrease, so each rate term is at most its bound term. An assertion in
``psu_lane`` checks the inequality for every scored candidate.

5 Search, Pruning and Selection
===============================

5.1 Order and result
--------------------

The candidate of highest score wins. Ties go to the lowest pair index
``28 i + j``, where i is the TPMI of the first user (``u``) and j that of the
second. The result carries i, j, the score and both users.

Rows are issued in decreasing order of ``a'_i``, with equal values in
increasing i. Within a row the columns j are issued in index order, ``LANES``
per cycle, lane l taking columns ``j = LANES t + l``. A row takes
``ceil(28 / LANES)`` cycles, seven with four lanes, and a pair without
pruning 196 cycles.

5.2 Pruning
-----------

Each lane holds its own copy of the best score and index, updated every cycle
from the same registered lane winner. A lane skips its candidate when pruning
is enabled and ``TA_i + TB_j`` is strictly below its best score. Before a row
other than the first is issued, the pair ends when pruning is enabled and
``TA_i + max_j TB_j`` is strictly below the best score, because rows come in
non-increasing order of ``TA_i``. The best score starts each pair at 0 with
an index above every real one.

A skipped candidate scores strictly below a score that was reached, so it can
neither win nor tie, and pruning never changes a result. A best score that
lags the pipeline only skips less. An assertion checks that the copies of the
best score are equal in every cycle, and synthesis keeps the copies apart.

The best score lags the issue by the lanes' depth. With issue cycles of a pair
counted from 0, a lane decides the skip of a candidate issued in cycle n
against the best of the candidates issued up to cycle n - 12. The decision to
end the pair, taken in the cycle that issues a row's last columns, uses the
best of those issued up to 14 cycles before it. The lags decide which rows are
issued and which candidates are scored, and so the result timing of section
6.5, but never the result.

5.3 Errors
----------

A pair whose users are equal, or which names a user that is not sounded, gets
the error bit, with TPMIs and score zero. The engine and preparation each
decide this from the request and the sounded users. The engine writes no
cross block for an error slot, and preparation runs no search. Its result is
handed to select once no candidate or result of the previous slot is pending,
so an error slot adds one queue round of four cycles to the search's time.

6 Batch Sequence
================

6.1 Sounding
------------

A sounding beat carries one antenna row of one user. Rows of a user must come
in ascending antenna order. Antenna 0 restarts that user's count, and a row
advances it only if its antenna is the next one expected. Any other row makes
the user unsounded until its next antenna 0. A user is sounded when its count
has reached 64. Every beat is written to its bank whatever its order.

``snd_ready`` is low during reset, and from the batch start until the engine
has made the batch's last bank read and read the request of its last slot. It
is high again from cycle ``B + 258``, where B starts the engine's last block
(section 6.5), or later by up to eight cycles for each error slot that follows
the last valid slot. Sounding accepted after that belongs to the next batch.

6.2 Batch start
---------------

Requests are written to queue words 0, 1, 2 and so on. The batch starts when a
request with the last-of-batch bit, or the 120th request, has been written.
``req_ready`` then stays low until the batch's last result has been accepted
on the result port and the engine has made its last queue access of the
batch, so that results that the scheduler has not read are never overwritten
and nothing of one batch acts on the next. The engine spends eight cycles on
each error slot and preparation four (section 6.5), so after a batch that
ends in a run of error slots the engine's last access comes about four
cycles for each slot of the run after the last result has been accepted
(474 cycles after a batch of 120 error slots). ``req_ready`` rises two
cycles after the later of the two.

At the batch start the control waits until no accepted sounding beat is still
to be written, then takes in one cycle: the sounded users, a working copy of
``CONFIG`` and ``NOISE``, and the pair count. It clears every user's sounding
count. Preparation and the lanes read only the working copies, so a register
write during a batch takes effect at the next batch.

6.3 Phases
----------

The engine forms the own blocks of the sounded users in increasing user order,
then the cross blocks of the slots in order, skipping error slots. A block
takes exactly 256 cycles, and normalisation and the four store writes of one
block overlap the next. After a cross block the engine writes the slot's
queue word with its exponent and error bit, then counts the slot as written.

Preparation of slot k starts after the own phase has ended and the last
candidate of slot k-1 has been issued. It reads the slot's queue word, both
own blocks, and forms the operands, logs, bound terms and order. The load of
the cross register, the exponent fetch and the first issue of slot k wait
until the engine has written slot k in the current batch, and until no lane
holds a candidate of slot k-1. An assertion checks that a loaded slot was
written in the current batch.

Select writes the result of slot k to queue word ``128 + k`` once the lanes
hold no candidate of it. The result port presents results in slot order as
soon as each is written.

6.4 Cycle budget
----------------

The pair interval is set by the engine's 256 cycles. The table below gives
the steps of one pair with four lanes and no pruning. A range covers the wait
for a queue phase (section 3.2).

===================================================  ==========  ================================
Step                                                 Cycles      Overlaps with
===================================================  ==========  ================================
Cross block of slot k+1                              256         Everything below for slot k
Queue word and both own blocks                       10 to 13    Lanes draining slot k-1
Quadratic forms, logs, bounds and sort               34          Cross block of slot k
Cross register load and exponent fetch               7
Issue                                                196
Lane latency                                         15          Preparation of slot k+1
Result write and offer                               4 to 7
===================================================  ==========  ================================

A batch of 16 users and 120 pairs takes ``16 x 256 + 120 x 256`` cycles of
engine work plus the last pair's search and result. By section 6.5 that is
35,088 to 35,103 cycles, depending on the slot step at the last request, under
the 36,000 of the requirement. ``batch_cycles`` is measured from the
acceptance of the last request to the acceptance of the last result. With
pruning on, no result comes later than without it, but neighbouring results
can be more than 256 cycles apart.

6.5 Result timing
-----------------

With ``res_ready`` held high, the cycle in which each result is offered
(``res_valid`` rises for it) follows from the rules below. Cycles are counted
from the one in which the batch's last request is accepted (cycle 0). The rules
hold for a batch with at least one sounded user that starts with no sounding
beat still to be written (section 6.2).

The engine's slot step s counts 0 to 15 freely from the core reset. It is 0 in
the cycle that ends with the edge at which the core logic leaves reset
(section 8.2), and the queue phase is s mod 4. Blocks are numbered in the
engine's order, the U own blocks of the sounded users first and then the cross
blocks of the valid slots. N_k is the number of rows that slot k issues and
n_k the issue cycle, counted from 0, of its last candidate that is not
skipped, both under the pruning rule and lags of section 5.2. Without pruning
N_k is 28 and n_k is 195.

The events of slot k are listed below in order.

=================================  ================================================================
Event                              Cycle
=================================  ================================================================
Start of block b                   ``B_b = B_0 + 256 b``, where ``B_0`` is the first cycle at or
                                   after cycle 7 with s = 0
Slot k written (valid slot)        ``W_k = B + 298``, where B starts the slot's cross block
Preparation requests the slot      ``R_0 = B_(U-1) + 295``. ``R_k`` is the cycle after the last
                                   issue cycle of a valid slot k-1, or after the hand-over of
                                   an error slot k-1
Queue word read                    ``Q_k``, the first cycle at or after ``R_k`` in phase 1
Cross load starts (valid slot)     ``L_k = max(Q_k + 2, W_k, D_(k-1) + 1)``, the last term only
                                   after a valid slot k-1
Issue starts (valid slot)          ``P_k = max(L_k + 7, Q_k + 44)``. Issue cycle n is
                                   ``P_k + 1 + n``, with row ``n div 7`` and columns
                                   ``4 (n mod 7)`` to ``4 (n mod 7) + 3``
Hand-over to select                Valid slot: ``D_k = max(P_k + 7 N_k + 3, P_k + n_k + 16)``.
                                   Error slot: ``D_k = max(Q_k + 2, G_(k-1) + 1)``
Result written                     ``G_k``, the first cycle at or after ``D_k + 1`` in phase 2
Result offered                     ``G_k + 3``
=================================  ================================================================

Under back-pressure, a result written while an earlier one is still waiting
is offered three to six cycles after that one is accepted.

Each error slot costs the engine eight cycles of queue access, so the blocks
stay back to back, as the first row assumes, while no more than 24 error
slots follow one another. The reference model computes these cycles, and the
generated cases give them for every slot step at cycle 0.

7 Registers
===========

The register map, the request and result formats and the port timing are
given in the interface description (Jonesboro-PSU Interface, sections 2 to
4). Registers marked core-side live in the ``clk`` domain and are reached
over the register crossing of section 8.

8 Clocks, Resets and Crossings
==============================

8.1 Clocks
----------

The two clocks are asynchronous.

==========  ======  ==========  ========================
Port        Domain  Period      Uncertainty (hold/setup)
==========  ======  ==========  ========================
``clk``     Core    1.111 ns    8 ps / 30 ps
``pclk``    APB     5.0 ns      100 ps / 100 ps
==========  ======  ==========  ========================

8.2 Resets
----------

``rst_n`` and ``presetn`` are active low. Each passes through two flip-flops
of its own domain, for both edges, and only their output reaches logic and
clock-gate enables, so assertion is synchronous too. ``scan_mode`` bypasses
the two flip-flops so that the pin drives the logic in test. All other
registers use synchronous reset, because the kit's scan flip-flops have none.
Every clock gate opens while its domain's reset is asserted, so that gated
registers take the reset.

The ports follow a reset as listed below. Edges are those of the reset's own
clock that sample the pin at its new level. With ``scan_mode`` at 1 and
``scan_en`` at 0 the pin reaches the logic through the bypass alone, so every
step comes two edges earlier than with ``scan_mode`` at 0, and the gated
outputs close as soon as the pin falls.

======================================================  =================  =================
Event                                                   ``scan_mode`` 0    ``scan_mode`` 1
======================================================  =================  =================
``snd_ready``, ``req_ready`` and ``res_valid`` low      After edge 2       When ``rst_n``
                                                                           falls
``res_data`` zero                                       After edge 3       After edge 1
``snd_ready`` and ``req_ready`` high again              After edge 3       After edge 1
``apb_ready`` low                                       After edge 2       When ``presetn``
                                                                           falls
``irq``, ``apb_rdata`` and ``apb_slverr`` zero          After edge 3       After edge 1
Logic of either domain leaves reset                     At edge 3          At edge 1
======================================================  =================  =================

With ``scan_mode`` at 1 an access to an APB-side register whose setup phase
follows the first edge that samples ``presetn`` high therefore takes its
usual three cycles.

The minimum lengths are listed below.

=====================================  ====================================
Case                                   Minimum low time
=====================================  ====================================
``rst_n`` alone                        4 ``clk`` cycles
``presetn`` alone                      4 ``pclk`` cycles
Both, at power-up                      6 ``pclk`` cycles, both together
=====================================  ====================================

8.3 Register crossing
---------------------

An APB access to a core-side register travels over a toggle handshake. The APB
side holds the words (a valid bit, direction, address and write data) and
flips its request toggle. The core synchronises the toggle, and on a change
samples the held words, performs the access, and writes its response words (a
dropped bit and the read data) in the same cycle as it flips its acknowledge
toggle. The APB side synchronises the acknowledge, samples the response words
and ends the access, with ``apb_slverr`` taken from the dropped bit alone.
Held words never change while their toggle is in flight, and the core samples
them at most three ``clk`` cycles after the flip, well within one ``pclk``
cycle.

A reset of one domain alone behaves as follows.

===========================  =======================================================
Event                        Outcome
===========================  =======================================================
``rst_n`` alone              Core registers, batch state and sounding counts are
                             cleared. Results not yet read are lost. The core
                             acknowledges every request that arrives in reset
                             with the dropped bit, so the access ends with
                             ``apb_slverr``. The acknowledge toggle and response
                             words are never cleared, only copied.
``presetn`` alone            APB-side registers are cleared. The request toggle
                             and held words are cleared, with the valid bit at 0.
                             The core sees the toggle change and acknowledges it
                             without an access, so no transfer is created. A write
                             flipped before the reset was sampled by the core and
                             completes.
``rst_n`` low at an access   The access in flight ends with ``apb_slverr`` if the
                             core was in reset when it saw the request, and
                             normally otherwise.
Both                         Every register is cleared.
===========================  =======================================================

Neither reset alone can create or lose a transfer in the other domain, and no
outcome depends on which of two synchronisers resolves first.

The core's ``done`` status and its in-reset flag cross to ``pclk`` as levels
through ``psu_sync``. Reset clears ``done``, since a core reset loses the
results.

8.4 Modes
---------

=========  ===============================  ===========================
Mode       Clocks                           ``scan_en``, ``scan_mode``
=========  ===============================  ===========================
``func``   ``clk`` 1.111 ns, ``pclk`` 5 ns  0, 0
``shift``  both 10 ns                       1, 1
=========  ===============================  ===========================

Both resets are held inactive while the chains shift.

Scan has 16 chains. Chains 0 to 14 are on ``clk``, balanced and stitched by
placement, and chain 15 is on ``pclk``. The kit's scan flip-flop has an
inverting output, so the chains invert. Only the reset synchroniser flip-flops
are left out of scan.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle 1.5 times as wide as it is tall, sized so that
standard cells and the 10,334 um2 of macros fill 46% of the core. The cell
area is taken after the scan swap, from a synthesis with registers kept:
7,451 um2 of cells and 818 um2 for swapping 11,201 flops to scan flops. The
sizes are listed below.

=============================  ==========================
Item                           Value
=============================  ==========================
Core                           246.24 x 164.16 um
Core area                      40,423 um2
Die                            250.56 x 168.48 um
Margin, core to die            2.16 um on every side
Starting utilization           46.02%
Height step                    2.16 um (8 rows, 45 M4 tracks)
=============================  ==========================

The margin keeps the supply rails and pin shapes inside the die. The height
steps by 2.16 um so that the north macros' pins sit on M4 tracks.

9.2 Macros
----------

The 256x128 macros are 84 um tall, so the macros line the north and south
edges, flush with the core, in data-flow order. Their pins lie on one edge,
so neighbouring macros are mirrored in pairs and face a shared channel of
16.2 um (14.04 um of rows and a 1.08 um keep-out on each side), sized for
about 400 wires and the hold buffers of the memory inputs. Positions are from
the core's lower left corner.

==============  ======  ===========  ======================================
Instance        Side    x (um)       Orientation
==============  ======  ===========  ======================================
``u_bank0``     North   0.00         FN
``u_bank1``     North   32.92        N
``u_bank2``     North   49.64        FN
``u_bank3``     North   82.56        N
``u_cross0``    North   99.28        FN
``u_cross1``    North   132.20       N
``u_own``       South   107.46       FN, pins east toward preparation
``u_queue``     South   237.88       N, pins west
==============  ======  ===========  ======================================

Preparation takes a region of 3,775 um2 from the gap between ``u_own`` and
the cross store eastward, with an arm north past ``u_cross1``, and select one
of 1,200 um2 east of it. Each region holds its unit's registers and the logic
that feeds only them. The lanes are placed freely between select and the
result port.

9.3 Pins
--------

The sounding ports are on the west edge, the request and result ports on the
east, and APB, clocks, resets and scan on the south, on M4 and M5.

9.4 Routing layers
------------------

Signals route on M2 to M7. One third of the M7 tracks is reserved across the
outline for the chip's buses, as 41 vertical bands of 32 tracks (2.048 um)
every 96 tracks (6.144 um) from the die's west edge, 1,312 of 3,915 tracks
(33.5%). Band k spans x from 6.144k - 0.016 um to 6.144k + 2.032 um, and
band 0 starts at x = 0. No block metal lies in the bands, supply straps and
vias included.

9.5 Power grid
--------------

The grid is listed below by layer. M8 and M9 carry power only, and the
supply pins are on M9.

=======  ===========  ===========  ====================================
Layer    Width (um)   Pitch (um)   Use
=======  ===========  ===========  ====================================
M1, M2   0.018        row          Rails
M5       0.120        5.40         Straps
M6       0.288        5.40         Straps
M7       0.544        6.144        One pair in each gap between bands
M8       1.600        8.00         Straps
M9       1.600        8.00         Straps, supply pins
=======  ===========  ===========  ====================================

The chip's bumps sit on a 40 um grid centred on the die, VDD where the sum
of column and row numbers is even and VSS elsewhere, 12 of each. The first
VDD bump is at (25.28, 24.24) um from the die's lower left corner. Each is a
16 um pad, modelled for IR analysis by four points on every M9 strap of its
net under it.

The western half carries seven 3.5 mW macros and the Gram engine, about
2 W/mm2 at 0.63 V, so each bump feeds about 10.2 mA over 3,200 um2. Giving
half of the 3% budget (18.9 mV) to M8 and M9 allows a strap pitch up to about
26 um; the binding rule is two straps of each net under every pad, which sets
8 um. The grid's drop on the floorplan, with the macro powers above and the
logic spread at the same density, is 1.98% on VDD and 1.93% on VSS.

9.6 Clock trees
---------------

The memories' clock pins are taken off the net before the tree is built and
hang on the register tree afterwards, each through two buffers of its own
from the level nearest 80 ps ahead of the registers' mean arrival at SS
(about 47 ps at FF). A memory holds its inputs 50 ps after its clock, and
the flops that drive them give some 25 ps of clock-to-output and wire at
FF, so the lead covers that hold with the uncertainty and the routed
stages' margin. Every memory input had over 170 ps of setup slack at SS to
pay for it, and the read paths gain the same. No memory hangs on a twin of
the root or of the level below it, whose input would load the clock pin's
net or the root's and delay every register. With that bound the memories
came 15 to 62 ps ahead at SS in run F9, and hold repair pads the rest.

The chip balances its tree to the block's mean insertion, so the tree stage
keeps each clock's mean at SS within 5 ps of release 1.0's as it estimates
them (256.7 ps for ``clk``, 114.4 ps for ``pclk``). An early clock gets a
buffer in front of its root, which gave ``clk`` a BUFx6f and ``pclk`` a
BUFx4 in run F9. The targets are a setting of the stage
(``insertion_targets``). A grade whose settings file gives an empty list
gets no delay cell in front of a root, and the stage only reports each
clock's mean. Releases 1.1 and 2.0 keep 1.0's targets, and both of release
2.0's clocks come later than them (274.1 ps and 140.8 ps, run F12), so its
roots get no delay cell.
A late clock is reported, since the stage cannot take delay out. The tree uses LVT
buffers from BUFx4 to BUFx12f with a BUFx16f root, clock wires on M5, and a
skew bound of 30 ps. ``pclk`` has a tree of its own.

The tree builder leaves the branches behind the 200-odd clock gates some
50 ps apart, so the tree stage balances them at the slow corner, in four
passes. A late gate moves its clock pin one or two levels up the tree,
provided that no other branch of the new net becomes more than 5 ps later by
it. An early gate moves to a nearby later leaf or gets a buffer of its own in
front of its clock pin. A late gate that no net brings near the mean is
sized up from ICGx1 to ICGx2 or ICGx3, since an ICGx1 drives the large
buffer at the head of its branch slowly. A move can leave a leaf buffer without a load, and
after each pass such a buffer is removed, as is any buffer above it that
empties in turn. The stage stops with an error if any cell of either tree
drives no load.
Plain leaves more than 15 ps from the registers' mean are treated the same
way. A register on a port path whose clock arrives more than 25 ps from the
mean is moved to the nearby leaf net, or to a net above its own leaf, that
brings it nearest the mean within the same loading bound, so that every port register stays well inside
the port window of 5% of the period. The register skew of each clock is held
to 60 ps at every corner, a little over 5% of the period.

After the tree the port budgets follow the built tree, and setup and hold are
repaired at SS and FF. Scan chains are reordered by clock leaf after the tree,
keeping each chain's members and ends. The leaves go latest first by their
mean arrival at FF, and so do the flops of each leaf, so that the capture
clock of a hop comes no later than its launch clock.

9.7 Hold margins
----------------

Hold is repaired at FF with the delay cells HB1xp67 to HB4xp67, and each
repair pads only the ends that miss its margin. The margin is the slack
aimed for above the 8 ps uncertainty, and it is derived from what the chip
needs and from how far each stage's parasitics lie from the sign-off's
extraction. Hold inside the block reads 4 to 6 ps worse in the chip's flat
timing, so the sign-off must leave 6 ps. On the routed block of release 1.0
the sign-off's extraction read hold below the flow's own by up to 4.9 ps at
registers and 6.3 ps at output ports (``make hold-models``). The routed
stages therefore aim for 12 ps, which covers the registers with 1.1 ps to
spare and leaves the output ports 0.3 ps short of the allowance in the worst
case. The tree stage repairs only ends that miss
hold, because its placement estimates were up to 28.5 ps optimistic at 1%
of the ends, and the global-route stage pads the rest on better wires. The
sign-off judges hold at FF against a goal of +6 ps.

=====================  ======  ====================================
Stage                  Margin  Parasitics
=====================  ======  ====================================
Tree                   0 ps    Placement estimate
Global route           12 ps   Global-route estimate
ECO                    12 ps   Extraction of the routed design
=====================  ======  ====================================

9.8 Spare cells
---------------

48 groups of spare cells lie over the standard-cell area, shared out over a
grid of 8 by 6 bins in proportion to the cells placed in each, so that a
small functional change can be made in metal only. Each group holds one
DFFHQNx1, one AOI22x1, one OAI22x1, two INVx2, two NAND2x1, two NOR2x1 and
one BUFx4 of the RVT flavour. Every input of a group, the flop's clock
included, is tied to a TIELOx1 of its own, which makes 11 cells a group and
528 in all, about 1% of the cells. The outputs are open, and the cells and
tie nets are kept by every later stage. A group that falls inside a
placement region joins it. The integration notes list their places.

10 Verification
===============

10.1 Testbench
--------------

The top-level testbench checks every result against the model's generated
cases at the ports, and in every run checks the valid/ready rules, that no
control output is unknown after reset, that ports stay closed in reset and
during a batch as section 6 states, the edges at which each reset closes and
opens the ports (section 8.2), one ``apb_ready`` pulse per access, and
``irq``. Where a run holds ``res_ready`` high through a batch of a case, as
in ``workload``, ``prune``, ``corners`` and ``scan_reset``, it also checks the
offer cycle of every result against the model (section 6.5). Its runs are
listed below.

================  ==============================================================
Run               Purpose
================  ==============================================================
``workload``      16 users, 120 pairs, pruning off, ``res_ready`` high; prints
                  ``FIGURE batch_cycles`` and ``FIGURE pair_cycles``; gives the
                  activity for power
``prune``         The same data with pruning on; identical results
``random`` (x2)   Two back-to-back batches with different sounding, random gaps
                  and back-pressure on every port, seeds 1 and 2
``corners``       Saturation, sounding order, ties, a case where every bound
                  term saturates so that a low bound ends a pair early,
                  co-located users whose winners take small operands near a
                  rounding point, and a pair won by the first user's weakest
                  precoder, TPMI 16, after a pair with a larger top operand
``noise``         ``NOISE`` and ``CONFIG`` written mid-batch and mid-pair
``start``         Batch start at each cycle around the last beat, and in the
                  middle of a user's rows
``core_reset``    Core reset in mid-traffic and while results wait, then an
                  access in the first cycle on every port and a clean batch
``apb_reset``     APB reset during writes and reads while a batch runs
``min_reset``     Resets at their minimum lengths, alone and together, from an
                  unknown start
``crossing``      Each reset alone at every cycle of a read and a write after
                  odd and even access counts, and staggered resets
``scan_reset``    With ``scan_mode`` at 1, core resets with the ports idle and
                  with a result waiting, each followed by a beat and a request
                  in its first cycle, an APB reset with ``irq`` high followed
                  by an APB-side read in its first cycle, both together, and
                  batches in between
================  ==============================================================

The workload run measures 35,100 cycles a batch and 256 cycles between
results (run F1).

Release 1.2 is verified with the same twelve runs, patched as the RTL is
(section 11.4). The patched bench keeps a model of ``STATUS`` bit 2: low,
high, or unknown while an error result or a clear may be on its way. Every
``STATUS`` read whose access falls wholly in a known state compares the bit
with it, and every run checks that ``irq`` stays low during a batch without
back-pressure. The cases of the bit are placed in the runs below.

======================================  ==============================================
Case of ``STATUS`` bit 2                Runs
======================================  ==============================================
Set by an error result                  ``corners``, ``start``, ``random`` (x2),
                                        ``core_reset``, ``apb_reset``, ``crossing``
Kept over reads, writes of 0 to bit 0   ``corners``, ``apb_reset``
and an APB reset
Cleared by a write of 1 to bit 0        ``corners``, ``apb_reset``, ``random`` (x2)
Cleared by the next batch start         ``corners``, ``start``
Cleared by a core reset                 ``core_reset``
A clear and an error result in one      ``crossing``: the clear swept from 8 cycles
cycle                                   before to 48 after the last request, one
                                        cycle apart; 10 offsets meet a result
Reads 0 after a batch with no error     ``workload``, ``prune``, ``corners``,
                                        ``min_reset``, ``scan_reset``, ``noise``
Read during a batch                     ``corners``
``ID`` reads ``0x50535502``,            ``min_reset``, ``apb_reset``, ``scan_reset``
``0x50535503`` in release 1.3, or
``0x50535504`` in 1.4 to 4.1
``irq`` not driven by the bit           ``corners``, ``start``, ``core_reset``,
                                        ``apb_reset``, ``crossing``
======================================  ==============================================

The ports cannot tell a clear in the cycle of an error result from one a
cycle earlier, so the RTL holds the order with the assertion ``error_kept``.
On a copy where the clear wins, it fails the ``crossing`` run at offset 16,
where the clear meets the batch's first error result. A batch start never
falls in the cycle of an error result, since every result of a batch is
written before the next start, so that half of the assertion is not
exercised.

Releases 1.4, 2.1, 3.1 and 4.1 are verified with release 1.3's runs and
the meetings case, the bench expecting the new ``ID``, ``snd_ready`` low
from edge 2 of a core reset and the request port closed while the engine
ends a batch (section 6.2), and with the runs of the mends below. Each of
the five fails on release 1.3's RTL (``make bench-1-4-reference``).

===================  ===========================================================
Run                  Purpose
===================  ===========================================================
``tail_sounding``    80 error slots at the port's full rate, users 4 and 5
                     sounded from the cycle after the last result, then the
                     pairs (4, 5) and (5, 4) after gaps of 0 to 200 cycles in
                     steps of 10, each from power-up, with every result and
                     offer cycle of the second batch checked
``tail_batch``       A batch of 120 error slots, then a second of 120 from the
                     cycle after its last result is accepted
``clear_at_done``    A batch of one error slot, with the clear of ``done``
                     taking effect in each cycle from G - 4 to G + 5 around
                     the result's write G at four ``pclk`` phases. ``STATUS``
                     must never show ``done`` without ``error``
``reset_edge``       Core resets of 4 to 12 edges while beats press in, with
                     ``snd_ready`` checked at every edge, then a clean batch
``reset_edge_scan``  The same with ``scan_mode`` at 1, ``snd_ready`` checked
                     as ``rst_n`` falls
===================  ===========================================================

10.2 Mutants that survive
-------------------------

The mutant bars are met. In release 1.1 (runs F8 and F9) the benches catch 29 of
the 30 mutants drawn over all modules and 19 of the 20 drawn in control
logic. The two survivors are listed below with the reason each is still
alive. Release 1.0 caught all 20 in control logic because the sign-off
command set the ``engine_on`` mutant aside, because its proof of
equivalence finished inside the command's time limit. In the runs of
release 1.1 that proof ran out of time, before the RTL changes of section
11.3 (run F7) as after them, so the mutant counts as a survivor.

=========================================  =====================================
Mutant                                     Reason
=========================================  =====================================
Select candidate clock-gate enable held    Every reader of the gated registers
(survivor over all modules)                checks the valid bit loaded with
                                           them, so extra loads are never read
Gram engine's ``engine_on`` without its    After a core reset it stays set for
reset (survivor in control logic)          one cycle, because every term of its
                                           clear condition is reset, and in
                                           that cycle it sets ``own_done``.
                                           Preparation reads ``own_done`` only
                                           while a batch is active, and the
                                           batch start that sets that state
                                           clears ``own_done`` on the same
                                           edge, so no reader sees it
=========================================  =====================================

The two lane 0 winner comparison mutants change no result word. A lower copy
of the best score in lane 0 skips less, so a pair can drain later, and the
offer-cycle check of the ``prune``, ``corners`` and ``scan_reset`` runs
reports the delayed result (four cycles late where they fail). The mutant
that holds the core reset bypass inverter's input at 0 asserts the reset two
edges late with ``scan_mode`` at 1, which the reset edge checks of the
``scan_reset`` run report.

The former survivors at the normalisation's imaginary bit 0 and at the sort
compare of position 16 are caught by the ``colocated`` and ``nulling`` cases
of the ``corners`` run.

10.3 Other checks
-----------------

The project's own checks cover what the sign-off command does not measure.
Each is entered as a fault of the sign-off configuration, so that every whole
run shows it failing once on a damaged copy of the build. The checks and
their faults are listed below.

===================  ========================================  ==================================
Check                Contents                                  Fault
===================  ========================================  ==================================
Scan shift           Loads every chain of the routed netlist   Scan input of one flop of chain 12
                     and checks each output after the chain's  cut in the routed DEF
                     length with its inversion
Four-state reset     From unknown state, no control output is  APB access state without its reset
                     unknown after both resets of minimum      in the RTL
                     length, on the RTL and the netlist
Targets              Starting utilization, SLVT share, M7      A clk leaf buffer's loads moved to
                     reservation, clock report, cell counts,   its input net; 40% of the cells
                     clock-tree buffers without a load (none)  swapped to SLVT
Floorplan            Outline and utilization, macro edges,     ``u_queue`` moved off the east edge
                     halos and orientation, pin sides, M7
                     bands, routing layers, chains
Clock report         Register skew of each clock within 60 ps  One clk register 100 ps late at SS
                     at every corner, port registers within
                     the port window
Abstract             No M7, V6 or V7 obstruction or pin shape  An M7 obstruction in the third band
                     in a reserved band, SIZE equal to the     of the hand-off LEF
                     die, supply pins on M9 only
===================  ========================================  ==================================

The tall derivative runs the same checks with the outline, pin edges, band
positions, keep-outs, utilization, aspect, macro table, chain count and
limits of its own settings file. Its floorplan check adds each macro at its
table position, the N or FN orientations, every macro pin centre on an M4
track and every signal pin on its edge, and its faults add a sounding pin
moved to the east edge and an M7 obstruction in its tenth band.

The seven-SRAM derivative runs them with its own settings file as well, and
adds three: the memory derate in effect on each memory instance under its
constraints (fault: the 256x256 left out of the derate list), its pin list
against release 1.2's (fault: a pin moved), and the port-trace comparison
with release 1.2 (fault: the cross load started one cycle late).

10.4 Erratum of Releases 1.0 to 1.2, 2.0 and 3.0
------------------------------------------------

In releases 1.0 to 3.0 the cross store is two macros, and preparation's
cross load of slot k can fall in a cycle in which the Gram engine writes a
row of a later slot of the same parity. The engine's address and write
enable then take the macro, so the load reads the old contents of the word
being written in place of its row, and the engine's assertion
(``a_cross_single``) names the cycle. The meeting needs preparation to run
more than one block behind the engine. Without error slots each load starts
in the cycle in which its slot is written (section 6.5), 238 cycles before
the engine's next row write, but after a run of error slots the engine can
be well ahead. No bench run of release 1.2 reached it.

The many-error case of the derivative's bench (16 users sounded, one valid
pair and three error pairs repeated 30 times, 120 slots) reaches it on
release 1.2's RTL: in cycle 10,544 after the last request, with the slot
step at 12, slot 92's first read meets slot 96's second write, and slot 92
is reported as ``0x2786af78`` (TPMIs 24 and 27) against the model's
``0x2783df13`` (19 and 24). ``make bench-1-2-many-errors`` runs the case on
release 1.2 and fails, and it stays in the project as a listed miss of
releases 1.0 to 3.0, whose sign-off records stand as they were run. A
scheduler that sends no error pair, that is no pair naming a user twice or
a user that was not sounded, never meets it. Release 4.0 removes the
erratum (section 13.3), release 1.3 removes it from release 1.2 in metal
(section 14), and releases 2.1 and 3.1 remove it from releases 2.0 and 3.0
in the same way (section 15), so a scheduler may send error pairs to any of
them.

11 Implementation Record
========================

11.1 Lane count
---------------

The first synthesis (run S1) gave 50,512 cells with four lanes and 54,999
with five. Four lanes lie nearest 50,000 and meet the batch bound, so
``LANES`` is 4.

11.2 RTL freeze
---------------

The RTL is frozen at the state of the commit that turned the score tables
into constant arrays. The first whole sign-off run (F1) called for no RTL
change: its failures were mended in the constraints, the synthesis settings,
the flow and the sign-off configuration. The outline that 46% starting
utilization gives is fixed with the freeze: a core of 246.24 x 164.16 um
(40,423 um2) in a die of 250.56 x 168.48 um (42,214 um2). A later RTL change
needs a reason from a report, a review or a failing test.

11.3 Changes after the freeze
-----------------------------

The second whole sign-off run (F2) failed the crossing check with
``presetn reaches u_apb.u_held_gate.u_cell.ENA, which is no flip-flop``:
synthesis had built the reset bypass as one AO222 gate with a consensus term,
so case analysis on ``scan_mode`` could not cut the raw reset pin from the
logic. The bypass in ``psu_reset_sync`` is now an inverter and an AO22 of the
kit, instantiated in the wrapper.

For release 1.1 the power breakdown of the release 1.0 workload run
(``scripts/power_breakdown.py``, logic at 14.84 mW at TT) found register
banks that are clocked in cycles where their value cannot change. The three
changes below remove those loads. No result moves by a cycle, and no
register changes its value in a cycle in which it is read.

The row vector (``row_re``, ``row_im``) and the row candidate
(``candidate_row``, ``candidate_a``, ``candidate_log_a``) in ``psu_select``
were loaded for every group of a row, although their sources change only at
the row's first group. They are now clocked by a gate of their own
(``u_row_gate``), enabled by the flag ``pipe_first``, which is registered
beside ``pipe_valid`` and marks the row's first group. ``row_limit`` stays on
the candidate gate, because the next row's bound arrives in the second group.
The report estimated the saving at 0.13 mW.

The u operands of the Gram engine (``operand_u_re``, ``operand_u_im``) were
loaded in every compute step, although the u port moves only every fourth
step. They are now clocked by ``u_operand_u_gate``, which opens in steps 0,
4, 8 and 12 of a compute slot. The low half of the next u row reaches the
hold register in step 15, while port 3 is selected, so it is first taken in
step 0 as before. The v operands stay on ``u_operand_gate``. The report
estimated the saving at 0.09 mW.

The bound offsets of pair preparation (``bound_offset``) were on the
free-running clock and are now on the term pipeline clock. Only the rate
index of stage 6 reads them, and the pipeline gate is always open in the
cycle before that load, so the value read is the one that the free-running
clock gave. Between slots the offsets can hold an older value, which no
stage reads. The report estimated the saving at 0.04 mW.

A fourth change was tried and not taken: a gate for each copy of the row's
log along the lane pipeline (``log_a`` of stages 1 to 7 in ``psu_lane``).
For an estimated 0.2 mW it added 28 clock gates, 28 12-bit compares and
about 630 cells, and three more control mutants on the new gates survived.

11.4 Release 1.2
----------------

Release 1.2 adds ``STATUS`` bit 2, ``error``, and the ``ID`` value
``0x50535502`` (Jonesboro-PSU Interface, section 4), and changes nothing
else. ``psu_queue`` flags a result with its error bit in the cycle that
select's write is granted, and ``psu_ctrl`` holds ``error`` beside ``done``,
with the set ahead of the clears so that an error result in the cycle of a
clear is kept. The change is kept as patches of the RTL and the testbench
apart from the sources of release 1.1, which stay as released. It is built
in metal only on the spare cells of section 9.8, from the routed layout of
release 1.1: 24 spare cells in groups 01, 07, 08 and 09, the spare flop of
group 01 as the register, and 49 nets changed on M1 to M5 and V1 to V4.


11.5 Release 2.0, the 1 GHz grade
---------------------------------

Release 2.0 is a speed grade of release 1.2: the same RTL, function, ports,
registers and ``ID``, laid out anew with ``clk`` at 1.0 ns. Every other
target of the block holds as for 900 MHz, and the port delays keep their
absolute values (500 ps on sounding, 555 ps on pair requests and results,
2.5 ns on APB), because the neighbours' wires and launching flops do not
get faster with the clock. Logic power on the workload at TT may reach
17.0 mW at 1 GHz, release 1.1's energy per cycle plus about 6%.

The bounds that the constraints take from the ``clk`` period are derived
again at 1.0 ns, as listed below.

===============================  ============  ============  =====================================
Bound                            900 MHz       1 GHz         Derivation
===============================  ============  ============  =====================================
Held words and toggles, both     1,111 ps      1,000 ps      One ``clk`` period. A word is launched
directions                                                   no earlier than its toggle and sampled
                                                             at least two receiving edges after the
                                                             first stage can take the toggle
                                                             (section 8.3), so a word that settles
                                                             within one period of its launch is
                                                             stable when sampled
``rst_n`` to its synchroniser    1,111 ps      1,000 ps      One ``clk`` period
Scan ports, ``scan_en``          10 ns, 7 ns   10 ns, 7 ns   The 100 MHz shift clock, unchanged
===============================  ============  ============  =====================================

No multicycle path is constrained in either grade. At exactly 1.0 ns the
two clocks lock at 5:1 and their phases never move, so the ``crossing`` and
``random`` runs of the testbench take a ``clk`` period of 0.993 ns. The
``clk`` phase at each ``pclk`` edge then moves by 35 ps and passes every
1 ps step of the period once in 993 ``pclk`` cycles (4.965 us). The
``workload`` run, which gives power, takes 1.0 ns.

The grade keeps release 1.1's core (246.24 x 164.16 um) whatever its cell
area, and its pins, M7 bands and M8 and M9 supply. Timing is closed by the
flow of release 1.1 with its own repair at the new period: release 1.1's
routed block timed at 1.0 ns failed 300 register-to-register endpoints by
up to 96.8 ps in the Gram multipliers, preparation to selection and
selection to the lanes (run G0), and the grade's layout met the period with
1,521 more cells and 1.7 points more SLVT (run G1).

11.6 Release 3.0, the tall derivative
-------------------------------------

Release 3.0 is release 1.2's function at 900 MHz, on the block's own
constraints, in the upright outline of section 12. Its stages are release
1.1's with two settings of its own: the tree stage holds no insertion
target, and the buffers that the tree and the repairs add join the
placement region of their loads ahead of each legalisation, with tree
buffers starting from their loads' centre. Without the second setting the
tree builder and legalisation put 233 of the 890 ``clk`` tree buffers that
serve only a region's registers outside it, and one leaf net of
preparation reached 65.9 ps of clock slew at TT against 60 ps (run T1).
With it the largest clock slew at a register was 33.4 ps (run T3).

11.7 Release 4.0, seven SRAMs
-----------------------------

Release 4.0 is release 1.2's function with the store of section 13, laid
out in release 1.1's footprint on constraints of its own. Its first layout
missed the hold goal at the banks' write data by 1 ps, because the
sign-off's extraction put the memories' clock pins later than the flow's
own, so its repairs aim 8 ps higher at the memories' inputs (run M1). Hold
was then +9.9 ps at FF and setup +33.0 ps at SS, with 43.89 mW of memory
power and 14.51 mW of logic power (run M2).

11.8 Release 1.3
----------------

Release 1.3 is release 1.2 with the change of section 14, made in metal
only on release 1.2's free spare cells: an OAI22, two inverters and a NOR2
of groups 06 and 07, with 13 nets changed on M1 to M5 and V1 to V4. The
write enables at the cross macros' pins are wired on M6 and M7, so the
change reads their inverted forms ahead of the pins' buffers (run E5).
``ID`` bit 0 takes its release 1.1 net again, which frees two cells of
group 08. Setup, hold and logic power are release 1.2's (run F15).

11.9 Releases 1.4, 2.1, 3.1 and 4.1
-----------------------------------

Releases 1.4, 2.1, 3.1 and 4.1 are releases 1.3, 2.0, 3.0 and 4.0 with the
change of section 15, each made in metal only on the free spare cells of
the release that it mends: 8, 13, 13 and 9 cells, with 24 to 30 nets
changed on M1 to M5 and V1 to V4. A first form of the request-port mend
read a new output of the engine and restructured the resynthesised
multipliers, so the mend reads ``banks_done`` (run E12). The sounding
gate reads the reset within two cells of the synchroniser, because the
path into ``snd_ready`` has a 500 ps output budget (run E10).

12 Tall Derivative
==================

12.1 Slot
---------

Release 3.0 is release 1.2's function, cycle for cycle, in the slot of a
second SoC. That SoC has four instances, one per carrier, in four columns
side by side. Each column holds the carrier's channel estimator abutting
the block's north edge and the scheduler's port logic south of the block at
the distance of the first SoC, and the fronthaul buses run north to south
over the columns. Every neighbour therefore sits where it sat for release
1.x, and the port budgets of section 8 and the constraints of the block hold
unchanged at 900 MHz. They hold only under this placement of the
neighbours. Four instances stacked in one column would give the farthest
one three block heights of chip wire on its sounding ports, some 360 ps
with repeaters against the 500 ps that the estimator side keeps.

12.2 Outline
------------

The outline is the block's core turned upright, so the area, the starting
utilization and the die-area bound stay those of release 1.1.

=============================  ==========================
Item                           Value
=============================  ==========================
Core                           164.16 x 246.24 um
Die                            168.48 x 250.56 um
Margin, core to die            2.16 um on every side
Starting utilization           46.02%
Aspect, width to height        1 to 1.5
=============================  ==========================

12.3 Data Flow and Macros
-------------------------

Sounding enters on the north edge and results leave on the south edge, so
the data flow runs down the long side, along M3, M5 and M7. A 256x128 macro
is 84 um tall and 16.72 um wide. Two rows of them would leave 78 um of the
height for all logic, but one row of six with three shared channels is
148.92 um wide and fits the 164.16 um core. The six therefore stand in one
row across the north, in the order of release 1.1: the four banks, which
the sounding register writes and the Gram engine reads, then the cross
store, which the Gram engine writes and preparation reads. The Gram engine
is placed under the banks, preparation under the cross store, and select,
the lanes and the queue logic further south toward the scheduler pins.

A 256x128 macro has its read data on the lowest 37 um of its pin edge, its
write data from 39 to 76 um and its address and controls at the top. The
row is held 6.48 um (24 rows) below the north edge, so that the sounding
register, about 150 flops behind 140 pins, sits between the pins and the
write-data pins, while the read data leave the channels at their south
mouths toward the Gram engine. The own store is written by the Gram engine
and read by preparation, so it stands at the east edge with its pins west,
its top 6.48 um below the row so that the mouth of the cross channel stays
open. The queue store is in the south-east corner by the pair ports.

Every macro is placed N or FN. The pins lie on M4 along one edge, at
0.060 um plus a multiple of 0.288 um from the macro's origin, and the M4
tracks lie at 0.012 um plus a multiple of 0.048 um, so a macro whose origin
is a multiple of 0.048 um puts every pin centre on a track. S or FS would
put every pin 0.024 um off. Positions are from the core's lower left
corner.

==============  ==========  ===========  ===========  ===============
Instance        Side        x (um)       y (um)       Orientation
==============  ==========  ===========  ===========  ===============
``u_bank0``     North row   0.00         155.76       FN, pins east
``u_bank1``     North row   32.92        155.76       N, pins west
``u_bank2``     North row   49.64        155.76       FN
``u_bank3``     North row   82.56        155.76       N
``u_cross0``    North row   99.28        155.76       FN
``u_cross1``    North row   132.20       155.76       N
``u_own``       East        130.91       102.48       N, pins west
``u_queue``     South-east  155.80       0.00         N, pins west
==============  ==========  ===========  ===========  ===============

Each channel is 16.2 um wide, 14.04 um of rows and a 1.08 um keep-out on
either side, as in release 1.1. Its two macros bring 2 x 269 pins, and
about 400 wires leave it vertically: 256 read-data bits from the south
mouth, the 128 write-data bits that both macros share from the north mouth
and some 20 address and control bits. M3, M5 and the open M7 give 59 tracks
per um, 828 across the channel, so half of them carry these wires and the
rest are left for the hold buffers of the memory inputs and their wiring.

12.4 Regions
------------

Preparation takes a region between the cross store's channel mouth and the
own store, from the keep-out of ``u_bank3``'s west edge to that of ``u_own``
and from the keep-out of the row down to that of ``u_own``, and turns east
under ``u_own`` for the rest of its logic, 55% full. Select takes a band of
the same width south of it, at the same density. The regions hold each
unit's registers and the logic that feeds only them. In run T1 they came to
2,053 um2 of cells in 3,733 um2 and 657 um2 in 1,194 um2. The Gram engine
and the lanes are placed freely, and a strip of 10.8 um along the east edge
is left outside the regions for the port registers.

12.5 Pins
---------

Pins lie on M5 on the north and south edges and on M4 on the east edge, on
tracks and at least two tracks apart, in the order listed below from the
start given.

=============  ======================================================  ============  ==========
Edge           Pins in order                                           Start (um)    Pitch (um)
=============  ======================================================  ============  ==========
North          ``snd_data[0]`` to ``[127]``, ``snd_user``,             x 20.0        0.48
               ``snd_antenna``, ``snd_valid``, ``snd_ready``
South          ``req_valid``, ``req_ready``, ``req_data``,             x 128.0       0.48
               ``res_valid``, ``res_ready``, ``res_data``
East           ``apb_addr``, ``apb_sel``, ``apb_enable``,              y 50.0        0.192
               ``apb_write``, ``apb_wdata``, ``apb_rdata``,
               ``apb_ready``, ``apb_slverr``, ``irq``, ``pclk``,
               ``presetn``
East           ``clk``, ``rst_n``                                      y 98.0        0.192
East           ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and     y 170.0       0.192
               ``scan_out[k]`` for k from 0 to 15
=============  ======================================================  ============  ==========

The sounding pins spread over both bank channels, because every bank takes
every write-data bit. ``clk`` enters the east edge level with the middle of
the register area, between the own store and the queue store, and its tree
starts there. The scan chains run in horizontal stripes, west and back east,
so that both ends of each chain lie near the east edge.

12.6 Routing Layers
-------------------

One third of the M7 tracks is reserved for the chip's fronthaul buses, as
28 vertical bands of 32 tracks (2.048 um) every 96 tracks (6.144 um) from
the die's west edge, 896 of 2,633 tracks (34.0%). Band k spans x from
6.144k - 0.016 um to 6.144k + 2.032 um. The bands run along the block's
long side, as the buses run along the column, and no block metal lies in
them.

12.7 Power Grid
---------------

The chip's bumps sit on a 40 um grid centred on each instance, so the
column pitch of the chip must be a whole number of bump pitches (200 um at
least), and every instance then sees the same bump map. On the upright die
the map has four columns at x = 24.24, 64.24, 104.24 and 144.24 um and six
rows at y = 25.28 um and every 40 um up to 225.28 um. VDD is where the sum
of column and row numbers is even and VSS elsewhere, 12 of each, and the
first VDD bump is at (24.24, 25.28) um. Each 16 um pad is modelled by four
points on every M9 strap of its net under it, and every such point lies
inside the die.

The northern half now carries the seven 3.5 mW macros and the Gram engine
at about 2 W/mm2, and each bump still feeds some 10.2 mA over 3,200 um2.
The derivation of section 9.5 holds as it stands: half of the 3% budget on
M8 and M9 allows a strap pitch of about 26 um, and two straps of each net
under every pad set 8 um. The grid keeps release 1.1's layers, widths and
pitches, with M9 along the long side. The drop on the floorplan's grid was
1.71% on VDD and 1.56% on VSS (run T1).

12.8 Clock Trees
----------------

The trees are built as in section 9.6, with the memories on the register
tree and the gated branches balanced. The second SoC balances its trees to
this block, so the tree stage holds no insertion target and the insertion
delays are only reported (Jonesboro-PSU Integration Notes, section 12.6).

12.9 Routing Demand
-------------------

Before placement, the demand of the floorplan was estimated from its buses
(``scripts/route_estimate.py``): each bus of the data flow as its bit count
times the horizontal and vertical distance between the pins or regions it
joins, the rest of the wiring as release 1.1's, and the change in bus wire
added to release 1.1's first global route in each direction. The buses come
to 145 mm horizontal and 129 mm vertical in release 1.1's floorplan and 88
mm and 115 mm in this one. The table compares the estimate with the first
global route of run T1.

=======  ==============  ==========  ============
Layer    Release 1.1 %   Estimate %  Run T1 %
=======  ==============  ==========  ============
M2       6.07            4.67        5.67
M3       13.52           12.83       13.35
M4       14.30           10.99       14.24
M5       10.79           10.23       10.25
M6       11.90           9.14        11.38
M7       7.16            6.79        6.80
=======  ==============  ==========  ============

The vertical layers came out as estimated. The horizontal ones kept release
1.1's usage, 3 to 4 points over the estimate. The estimate takes the
logic's own wiring as release 1.1's, so that difference lies in the logic's
wiring in the narrower and taller cluster, which gained about what the
buses lost. No layer overflowed.

13 Seven-SRAM Derivative
========================

13.1 Memories
-------------

Release 4.0 is release 1.2's function, cycle for cycle at every port, with
the cross-Gram store in one ``fakeram7_256x256`` macro in place of the two
256x128 macros of section 3. Every SRAM instance costs the chip a test
collar and a repair fuse set, and every macro's clock pin draws its clock
energy in every cycle, so one macro fewer saves both. The new macro is a
single-port 256-word, 256-bit memory with the same one-cycle registered
read and no write mask. The sounding banks stay four 256x128 macros,
because pairing two antennas in one word without a write mask would need a
held row for each of the 16 users (2,048 flops).

=================  ====================  ==================  ============================================
Instance           Macro                 Size (um)           Contents
=================  ====================  ==================  ============================================
``u_cross``        ``fakeram7_256x256``  33.25 x 84.00       Cross-Gram of every slot, two rows a word
=================  ====================  ==================  ============================================

A word holds two rows of one slot's cross-Gram block, in the field layout
of section 3.1.

===========================  ========================================================
Address                      Word
===========================  ========================================================
``{k[6:0], h}``              Fields 0 to 3: ``C[2h][q]``; fields 4 to 7: ``C[2h+1][q]``
===========================  ========================================================

Slots 0 to 119 use words 0 to 239, and words 240 to 255 are never
accessed.

13.2 Access Cycles
------------------

The engine completes the rows of a cross block four cycles apart, row r in
cycle ``B + 280 + 4r`` of the block that starts in cycle B (section 6.5).
Rows 0 and 2 wait in a 128-bit register, and the engine writes word 0 in
the cycle of row 1 and word 1 in the cycle of row 3. The slot is still
counted as written six cycles after row 3, so ``W_k`` keeps its value.
Preparation's load of slot k keeps the four steps of release 1.2, cycles
``L_k + 1`` to ``L_k + 4``, and reads its two words in the first two of
them in which the engine does not write. The table lists every access of
one slot.

====================  ===========================  ==========================================
Access                Cycle                        Port use
====================  ===========================  ==========================================
Hold row 0            ``B + 280``                  None
Write word 0          ``B + 284``                  Write ``{k, 0}``, rows 0 and 1
Hold row 2            ``B + 288``                  None
Write word 1          ``B + 292``                  Write ``{k, 1}``, rows 2 and 3
Slot written          ``W_k = B + 298``            None
Read word 0           ``L_k + 1``, or one later    Read ``{k, 0}``, rows 0 and 1 loaded next
Read word 1           Next free step               Read ``{k, 1}``, rows 2 and 3 loaded next
Load ends             ``L_k + 7``                  None, issue may start (section 6.5)
====================  ===========================  ==========================================

13.3 Load and Write in One Cycle
--------------------------------

Preparation loads slot k when the engine has written it and no lane holds a
candidate of slot k-1. The engine never waits for preparation, so after a
run of error slots preparation falls behind, and the load of slot k can
fall in a cycle in which the engine writes a word of a later slot. The
engine then takes the port and the load's read waits one cycle.

The wait moves no port cycle. The engine writes at most once in eight
cycles, because its two writes of a block are eight cycles apart and
blocks are 256 cycles apart, so at most one of the load's four steps meets
a write. The two words are then read by ``L_k + 3`` and loaded by
``L_k + 4``. The load's end, ``L_k + 7``, the exponent fetch and every later
event of section 6.5 stay where they were, and no other access of the
block changes its cycle. An assertion in preparation checks that both
words are read within the four steps, and the engine's assertion checks
that the macro never sees a read and a write in one cycle.

In release 1.2 the same meeting falls on the two-macro store whenever the
later slot has the parity of slot k. The write then takes the macro, the
engine's assertion names the cycle, and preparation loads the old contents
of the written word in place of its row (section 10.4).

13.4 Floorplan
--------------

The derivative keeps release 1.1's outline, pins, M7 bands, grid, M9 supply
pins and bump map (sections 9.1, 9.3 to 9.5), so the chip takes it into the
same footprint. The banks, the own store and the queue keep their places.
The new macro is 33.25 um wide, against the 49.64 um from the west edge of
``u_cross0`` to the east edge of ``u_cross1``, and stands at the west end of
that span.

==============  ======  ===========  ======================================
Instance        Side    x (um)       Orientation
==============  ======  ===========  ======================================
``u_cross``     North   99.28        FN, pins east toward preparation
==============  ======  ===========  ======================================

Its 523 signal pins (256 read data, 256 write data, 8 address, enable,
write enable and clock) lie on M4 along its east edge, and their wires turn
onto the vertical layers in the rows in front of it. M3, M5 and the two
thirds of M7 outside the bands give 27.8, 20.8 and 10.4 tracks per um, 59.0
in all. At half of them, as in the channels of section 9.2, the 523 wires
need 17.7 um of rows, so the channel is 329 sites (17.766 um) wide beside
the macro's 1.08 um keep-out and ends 150.30 um from the core's west edge,
1.38 um east of where ``u_cross1`` ended.

Preparation's region keeps release 1.1's rule: 2,300 um2 between the own
store and the cross store from the own store's west edge, and an arm north
for the rest of its logic, which now starts east of the channel. The
floorplan gives it 3,734 um2 (release 1.1: 3,748 um2), from 109.62 to 183.33
um between 50.04 and 81.24 um and, for the arm, from 153.54 to 183.33 um up
to 129.37 um (die coordinates). The grid's drop on the floorplan, with the
new macro at 7.0 mW, is 2.13% on VDD and 1.97% on VSS against 2.04% and
1.89% for release 1.1.

13.5 Routing Demand
-------------------

The floorplan was judged at placement and at the first global route against
release 1.1's build of run F13 (section 9), layer by layer. The table gives
the usage of each layer in percent.

=======  ==============  ==============  ==============  ============
Layer    1.1 placement   4.0 placement   1.1 global      4.0 global
=======  ==============  ==============  ==============  ============
M2       5.55            5.52            6.07            6.30
M3       11.14           11.61           13.52           14.71
M4       12.66           13.10           14.30           14.65
M5       7.83            8.15            10.79           11.38
M6       10.68           10.17           11.90           11.15
M7       6.21            6.12            7.16            7.43
=======  ==============  ==============  ==============  ============

The vertical layers M3 and M5 carry about one point more, from the 256 read
and 256 write wires that now leave one pin edge and turn south in the
channel, and M6 about half a point less, since the two stores' buses no
longer cross between two macros. No layer overflowed, and the tightest
global-route cell (113% of what detailed routing can fill, at the mouth of
preparation's region by select) lies where release 1.1 has its own (107%).
Total wire at global route is 540 mm against 527 mm.

14 Release 1.3, the Erratum Fixed in Metal
==========================================

14.1 Change
-----------

Release 1.3 removes the erratum of section 10.4 from release 1.2, the block
that the chip carries, in metal only on release 1.2's spare cells. In every
cycle in which the Gram engine writes the cross macro that preparation's
load reads, the engine keeps the port and the load's read waits. The row
count and the row tag follow the reads that were made, so every row is
loaded from a read of its own word. The macro's enable, write enable and
address logic stay as they are: the engine's write already takes the port,
and the read term that reaches them is unchanged wherever the engine
writes. The ``ID`` register reads ``0x50535503``. Nothing else changes.

The change is the patch ``eco/rtl_1_3.patch`` on release 1.2's copy:
preparation reads the engine's two write enables (``cross_we``), holds its
read term (``cross_rd_en``) low in a cycle in which the enable of its slot's
macro is high, and the assertion ``a_cross_rows`` checks each row loaded
against the read that loaded it and the window of section 14.2. The
engine's assertion ``a_cross_single`` then holds in every run.

14.2 Load and Write in One Cycle
--------------------------------

Preparation starts the load of slot k in cycle ``L = L_k`` (section 6.5).
Without a meeting it reads rows 0 to 3 in cycles ``L + 1`` to ``L + 4``
(steps 1 to 4), each row is loaded in the cycle after its read, in which
its tag is valid, and the load ends in ``L + 7``: the count reaches four in
``L + 5``, the last tag clears in ``L + 6``, and preparation's cross state
is done from ``L + 7``.

The engine writes the four rows of a cross block into the macro of the
block's slot parity four cycles apart, row r in cycle ``B + 280 + 4r``. A
meeting is an engine write of a later slot of the load's parity in one of
the load's read cycles. The table gives the load's reads, the cycles in
which each row is loaded (its tag valid) and the load's end for a first
meeting in each of the four read cycles; in step 1 the engine's row
decides whether a second meeting follows.

=====================  =====  ==============================  ==============================  ==========
First meeting          Waits  Reads of rows 0, 1, 2, 3        Rows 0 to 3 loaded (tag valid)  Load ends
=====================  =====  ==============================  ==============================  ==========
None                   0      L+1, L+2, L+3, L+4              L+2, L+3, L+4, L+5              L+7
Step 1, rows 0 to 2    2      L+2, L+3, L+4, L+6              L+3, L+4, L+5, L+7              L+9
Step 1, row 3          1      L+2, L+3, L+4, L+5              L+3, L+4, L+5, L+6              L+8
Step 2                 1      L+1, L+3, L+4, L+5              L+2, L+4, L+5, L+6              L+8
Step 3                 1      L+1, L+2, L+4, L+5              L+2, L+3, L+5, L+6              L+8
Step 4                 1      L+1, L+2, L+3, L+5              L+2, L+3, L+4, L+6              L+8
=====================  =====  ==============================  ==============================  ==========

A first meeting in step 1 with the engine's row 0, 1 or 2 meets its next
row four cycles later, in ``L + 5``, where the fourth read now falls, so
that load waits twice and its fourth read falls two cycles after step 4.
A first meeting in a later step leaves the remaining reads within four
cycles of it, so the next engine write, four cycles on, meets no read. The
engine's last row of a block is followed by no write of the same macro for
at least 256 cycles. A load therefore waits at most twice, its fourth read
falls in ``L + 4`` to ``L + 6`` and it ends in ``L + 7 + w`` for w waits.
The assertion ``a_cross_rows`` checks this window: when row 3 is loaded,
the load started five to seven cycles earlier.

14.3 The Waits Move No Port Cycle
---------------------------------

By section 6.5 the load of a valid slot k starts in
``L = max(Q_k + 2, W_k, D_(k-1) + 1)``, the last term only after a valid
slot k-1, and issue starts in ``P_k = max(L + 7, Q_k + 44)``: preparation
issues when both its load and its tables are done. A load that ends in
``L + 7 + w`` moves no cycle of section 6.5 as long as
``L + 7 + w <= Q_k + 44``, since the load's end then stays at or before the
issue cycle that the tables already set. The proof below shows that a
meeting is possible only when ``L <= Q_k + 15``, so with at most two waits
the load ends by ``Q_k + 24``, twenty cycles before the issue.

*No meeting at* ``L = W_k``. Slot k is written in ``W_k = B + 298``, six
cycles after the engine's last row of its block. The engine's next block
starts 256 cycles after B, so its first write, of a later slot, falls in
``B + 256 + 280 = W_k + 238``, and no write of a later slot falls before.
A meeting needs a write in ``L + 1`` to ``L + 6``, so ``L >= W_k + 232``:
a load that meets a write did not start at ``W_k``, and its start is set
by one of the two other terms.

*Load after an error slot, or set by the grant.* Then ``L = Q_k + 2`` and
the load ends by ``Q_k + 11``.

*Load set by the drain,* ``L = D_(k-1) + 1``. Slot k-1 is valid, and its
last issue cycle is ``P_(k-1) + 7 N_(k-1)``. Preparation requests slot k in
the cycle after it, ``R_k = P_(k-1) + 7 N_(k-1) + 1``, and ``Q_k >= R_k``.
The hand-over is ``D_(k-1) = max(P_(k-1) + 7 N_(k-1) + 3, P_(k-1) + n_(k-1) + 16)``,
and the last candidate that is not skipped issues no later than the last
issue cycle, ``n_(k-1) <= 7 N_(k-1) - 1``. So
``D_(k-1) <= P_(k-1) + 7 N_(k-1) + 15 = R_k + 14 <= Q_k + 14``, the load
starts by ``Q_k + 15`` and, with two waits, ends by ``Q_k + 24``.

In either case the issue cycle ``P_k = Q_k + 44`` stays as it was, and the
hand-over, the result write and the offer follow from it (section 6.5).
The rows are read from the macro before issue starts and hold until the
next load, so the lanes see the same rows in the same cycles. No other
access of the block changes its cycle: the engine's writes keep their
cycles, and the exponent fetch of the load keeps its queue grant. The rule
of section 6.5, the interface and the reference model therefore stand
unchanged for release 1.3.

14.4 Which Meetings a Batch Can Reach
-------------------------------------

The engine's blocks start at slot step 0 and its row writes fall every
four cycles from ``B + 280``, so every engine write falls in queue phase 0.
The grant ``Q_k`` falls in phase 1, so a load set by the grant starts in
phase 3 and its step 1 falls in phase 0: such a load can meet a write in
step 1 only, and waits twice unless the write is of the engine's row 3. A
load set by the drain starts one cycle after the hand-over of slot k-1,
and the step that falls in phase 0 is set by the phase of
``D_(k-1)``: phase 2 gives step 1, phase 1 step 2, phase 0 step 3 and
phase 3 step 4. Without pruning ``n`` is 195 and ``N`` 28, so
``D_(k-1) = P_(k-1) + 211`` with ``P_(k-1) = Q_(k-1) + 44`` in phase 1: phase 0,
step 3. The other steps need a pruned slot k-1, whose row count and last
candidate that is not skipped set the phase of its hand-over, and a
hand-over late enough that the drain, not the grant, sets the load's
start. Every meeting also needs the engine more than a
block ahead of preparation, which only a run of error slots gives
(section 10.4).

15 Releases 1.4, 2.1, 3.1 and 4.1, the Mends in Metal
======================================================

15.1 Change
-----------

Releases 1.4, 2.1, 3.1 and 4.1 mend three defects of releases 1.3, 2.0,
3.0 and 4.0, each in metal only on the spare cells of the release that it
mends. Releases 2.1 and 3.1 also take release 1.3's wait of the cross load
(section 14), so all four carry the same function. The ``ID`` register
reads ``0x50535504``. Nothing else changes.

=====================================  ==============================================
Defect in releases 1.0 to 4.0          Mend
=====================================  ==============================================
After a batch that ends in a run of    The queue opens the request port only once
error slots the engine still writes    the engine has ended the batch (section
their error words when the last        6.2); the assertion ``request_after_engine``
result is accepted. A request of the   checks that no request is written while
next batch can be overwritten, and an  the engine has a queue access
access in flight at the next batch
start loads a stale block or request
A clear of ``done`` in the cycle       No clear of ``error``, by a write or by a
after the last result's write clears   batch start, takes effect in the cycle in
``error`` while ``done`` is set        which ``results_done`` sets ``done``; the
                                       assertion ``error_with_done`` checks it
``snd_ready`` stays high until the     ``snd_ready`` is gated by the synchronised
edge at which the core logic takes     core reset, as ``req_ready`` and
reset, and the beat taken at that      ``res_valid`` are (section 8.2)
edge is lost
=====================================  ==============================================

The change is the patch ``eco/rtl_1_4.patch`` on release 1.3's copy and on
release 4.0's, with ``eco/id_1_4.patch`` and ``sram7/id_4_1.patch`` for the
``ID``. The queue takes the engine's ``banks_done``, which rises once the
engine has read the request of every slot of the batch and written the error
word of each error slot, and falls at the next batch start. No access of the
batch follows it: a valid slot's commit comes before its result, and so
before the last result. Preparation and select hold no state or access past
the batch's last result: preparation ends its last slot before select writes
its result, and select writes the last result before ``batch_end``. A batch
start and
``results_done`` never meet, because every result of a batch is written
before the next start, so holding off the batch start's clear in that cycle
changes nothing that can be reached.

15.2 Cells
----------

Each mend takes two cells: a NAND2 and an inverter in front of the
request port's ready register, a NOR2 or NAND2 with an inverter on the
clear term of the error register, and a NOR2 or NAND2 with an inverter
ahead of the first buffer after the sounding port's ready register. The
``ID`` takes two more, and in releases 2.1 to 4.1 a spare buffer whose
input is on its group's tie net holds bit 1's ID term low. Releases 2.1
and 3.1 also take release 1.3's four cells of the cross load. Where the register of ``results_done`` is routed
on M6 (releases 2.0 and 4.0), the gate of the error register reads the
complement of ``done``'s next state, which is low exactly when
``results_done`` sets ``done`` and high whenever the clear term is high
otherwise. Every net that a change touches is routed on M5 and below in the
release that it mends, so every mask from V5 up is kept.

