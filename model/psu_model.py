#!/usr/bin/env python3
# ============================================================================
# psu_model.py    Bit-exact reference model of the selection unit
# ============================================================================

import argparse
import json
import math
import os
import random
import sys

import numpy as np

USERS = 16
ANTENNAS = 64
PORTS = 4
PRECODERS = 28
MAX_PAIRS = 120
GUARD = 4
NO_INDEX = PRECODERS * PRECODERS


# ============================================================================
# Rounding and saturation
# ============================================================================

def rhe(x, k):
    x = int(x)
    if k <= 0:
        return x
    quotient = x >> k
    remainder = x & ((1 << k) - 1)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def round_sample(x):
    return clamp(rhe(x, 4), -2048, 2047)


# ============================================================================
# Gram blocks and normalisation
# ============================================================================

def width(x):
    return (x if x >= 0 else -x - 1).bit_length() + 1


def operand_rows(rows):
    # rows: 64 antennas of 4 (I, Q) samples, 16-bit
    re = np.array([[round_sample(s[0]) for s in row] for row in rows], dtype=np.int64)
    im = np.array([[round_sample(s[1]) for s in row] for row in rows], dtype=np.int64)
    return re, im


def gram_block(rows_u, rows_v):
    """Exact 32-bit accumulations B[p][q], row-major list of 16 (re, im)."""
    ur, ui = operand_rows(rows_u)
    vr, vi = operand_rows(rows_v)
    real = ur.T @ vr + ui.T @ vi
    imag = ur.T @ vi - ui.T @ vr
    block = [(int(real[p, q]), int(imag[p, q])) for p in range(PORTS) for q in range(PORTS)]
    for re, im in block:
        assert -2**31 <= re < 2**31 and -2**31 <= im < 2**31
    return block


def normalize_detail(block):
    widest = max(max(width(re), width(im)) for re, im in block)
    exponent = max(0, widest - 16)
    entries = []
    saturated = []
    for k, (re, im) in enumerate(block):
        pair = []
        for part, x in (("re", re), ("im", im)):
            rounded = rhe(x, exponent)
            stored = clamp(rounded, -32768, 32767)
            if stored != rounded:
                saturated.append((k // PORTS, k % PORTS, part, x, rounded))
            pair.append(stored)
        entries.append(tuple(pair))
    return entries, exponent, saturated


def normalize_block(block):
    """Returns (16 stored (re, im) entries, exponent)."""
    entries, exponent, _ = normalize_detail(block)
    return entries, exponent


# ============================================================================
# Codebook, TS 38.211 Table 6.3.1.5-3 without the factor 1/2
# ============================================================================

J = 1j
CODEBOOK = [
    (1, 0, 0, 0), (0, 1, 0, 0), (0, 0, 1, 0), (0, 0, 0, 1),
    (1, 0, 1, 0), (1, 0, -1, 0), (1, 0, J, 0), (1, 0, -J, 0),
    (0, 1, 0, 1), (0, 1, 0, -1), (0, 1, 0, J), (0, 1, 0, -J),
    (1, 1, 1, 1), (1, 1, J, J), (1, 1, -1, -1), (1, 1, -J, -J),
    (1, J, 1, J), (1, J, J, -1), (1, J, -1, -J), (1, J, -J, 1),
    (1, -1, 1, -1), (1, -1, J, -J), (1, -1, -1, 1), (1, -1, -J, J),
    (1, -J, 1, -J), (1, -J, J, 1), (1, -J, -1, J), (1, -J, -J, -1),
]

CODE_RE = np.array([[int(complex(w).real) for w in vec] for vec in CODEBOOK], dtype=np.int64)
CODE_IM = np.array([[int(complex(w).imag) for w in vec] for vec in CODEBOOK], dtype=np.int64)


def _complex_matrix(entries):
    re = np.array([entries[k][0] for k in range(16)], dtype=np.int64).reshape(PORTS, PORTS)
    im = np.array([entries[k][1] for k in range(16)], dtype=np.int64).reshape(PORTS, PORTS)
    return re, im


def _forms(entries):
    # c[i][j] = w_i^H M w_j for every pair of precoders
    mr, mi = _complex_matrix(entries)
    yr = mr @ CODE_RE.T - mi @ CODE_IM.T
    yi = mr @ CODE_IM.T + mi @ CODE_RE.T
    cr = CODE_RE @ yr + CODE_IM @ yi
    ci = CODE_RE @ yi - CODE_IM @ yr
    return cr, ci


def quad_forms(entries):
    # Saturation at +32767 can leave the stored block slightly off Hermitian,
    # so only the real part of the full form is taken
    cr, ci = _forms(entries)
    return [int(cr[i, i]) for i in range(PRECODERS)]


def quad_form(entries, i):
    """a_i = Re(w_i^H G w_i) for a stored own block."""
    total = 0
    w = CODEBOOK[i]
    for p in range(PORTS):
        for q in range(PORTS):
            g = complex(*entries[PORTS * p + q])
            total += complex(w[p]).conjugate() * g * complex(w[q])
    return int(total.real)


def cross_term(entries, i, j):
    """c = w_i^H C w_j for a stored cross block, as (re, im)."""
    total = 0
    for p in range(PORTS):
        for q in range(PORTS):
            c = complex(*entries[PORTS * p + q])
            total += complex(CODEBOOK[i][p]).conjugate() * c * complex(CODEBOOK[j][q])
    return int(total.real), int(total.imag)


def cross_terms(entries):
    cr, ci = _forms(entries)
    return [[(int(cr[i, j]), int(ci[i, j])) for j in range(PRECODERS)] for i in range(PRECODERS)]


def operand(a):
    return clamp(rhe(a, 8), 0, 2047)


def cross_operand(x):
    return clamp(rhe(x, 8), -2048, 2047)


# ============================================================================
# Log and rate tables
# ============================================================================

def _table_entry(value):
    rounded = math.floor(value + 0.5)
    assert abs(value + 0.5 - rounded) > 1e-9, "table entry too close to a rounding boundary"
    return rounded


LT = [_table_entry(256 * math.log2(1 + m / 256)) for m in range(256)]
RT = [_table_entry(64 * math.log2(1 + 2 ** ((k - 64) / 8))) for k in range(256)]


def LOG(x):
    assert x >= 1
    lead = x.bit_length() - 1
    if lead >= 8:
        mantissa = (x >> (lead - 8)) & 255
    else:
        mantissa = (x << (8 - lead)) & 255
    return 256 * lead + LT[mantissa]


def idx(s):
    return clamp((s >> 5) + 64, 0, 255)


def bound_term(log_level, noise):
    return RT[idx(log_level + GUARD - noise)]


# ============================================================================
# Pair preparation and candidate score
# ============================================================================

def row_order(a_prime):
    return sorted(range(PRECODERS), key=lambda i: (-a_prime[i], i))


def prepare(own_u, own_v, noise):
    """own_u, own_v: (entries, exponent) as stored. Returns the lane operands."""
    entries_u, e_u = own_u
    entries_v, e_v = own_v
    a = quad_forms(entries_u)
    b = quad_forms(entries_v)
    a_prime = [operand(x) for x in a]
    b_prime = [operand(x) for x in b]
    la = [LOG(max(x, 1)) + 256 * e_u for x in a_prime]
    lb = [LOG(max(x, 1)) + 256 * e_v for x in b_prime]
    ta = [bound_term(x, noise) for x in la]
    tb = [bound_term(x, noise) for x in lb]
    return {
        "e_u": e_u, "e_v": e_v, "noise": noise,
        "a": a, "b": b, "a_prime": a_prime, "b_prime": b_prime,
        "LA": la, "LB": lb, "TA": ta, "TB": tb,
        "order": row_order(a_prime),
    }


def score_terms(a_prime, b_prime, c_re, c_im, e_u, e_v, e_c, noise):
    """Score of one candidate from its operands, with every intermediate value."""
    cr = cross_operand(c_re)
    ci = cross_operand(c_im)
    p = a_prime * b_prime
    q = cr * cr + ci * ci
    ep = e_u + e_v
    eq = 2 * e_c
    if eq >= ep:
        d = (p >> (eq - ep)) - q
        ed = eq
    else:
        d = p - (q >> (ep - eq))
        ed = ep
    if d <= 0:
        d = 1
        ed = ep
    ld = LOG(d) + 256 * ed
    la = LOG(max(a_prime, 1)) + 256 * e_u
    lb = LOG(max(b_prime, 1)) + 256 * e_v
    s1 = ld - lb - noise
    s2 = ld - la - noise
    return {
        "c_re": c_re, "c_im": c_im, "cr": cr, "ci": ci,
        "P": p, "Q": q, "EP": ep, "EQ": eq, "D": d, "ED": ed, "LD": ld,
        "LA": la, "LB": lb, "s1": s1, "s2": s2,
        "score": RT[idx(s1)] + RT[idx(s2)],
    }


def score(i, j, prep, cross, cross_table=None):
    """cross: (entries, exponent) of the stored cross block."""
    entries, e_c = cross
    if cross_table is None:
        c_re, c_im = cross_term(entries, i, j)
    else:
        c_re, c_im = cross_table[i][j]
    return score_terms(prep["a_prime"][i], prep["b_prime"][j], c_re, c_im,
                       prep["e_u"], prep["e_v"], e_c, prep["noise"])


# ============================================================================
# Search
# ============================================================================

def search_pair(own_u, own_v, cross, noise, prune, stats=None):
    """Best (i, j, score). Pruning uses a best score that is always up to date."""
    prep = prepare(own_u, own_v, noise)
    table = cross_terms(cross[0])
    best_score, best_index = 0, NO_INDEX
    scored = 0
    top_tb = max(prep["TB"])
    scores = {}

    for row, i in enumerate(prep["order"]):
        if prune and row > 0 and prep["TA"][i] + top_tb < best_score:
            break
        for j in range(PRECODERS):
            if prune and prep["TA"][i] + prep["TB"][j] < best_score:
                continue
            value = score(i, j, prep, cross, table)["score"]
            assert value <= prep["TA"][i] + prep["TB"][j], "bound below score"
            scores[(i, j)] = value
            scored += 1
            index = PRECODERS * i + j
            if value > best_score or (value == best_score and index < best_index):
                best_score, best_index = value, index

    if stats is not None:
        stats["scored"] = scored
        stats["ties"] = sum(1 for value in scores.values() if value == best_score)
        stats["prep"] = prep
    return best_index // PRECODERS, best_index % PRECODERS, best_score


def search_both(own_u, own_v, cross, noise, stats=None):
    """Runs the search with pruning off and on and checks that they agree."""
    full = {}
    pruned = {}
    plain = search_pair(own_u, own_v, cross, noise, False, full)
    skipped = search_pair(own_u, own_v, cross, noise, True, pruned)
    assert plain == skipped, f"pruning changed the result: {plain} {skipped}"
    if stats is not None:
        stats["scored"] = pruned["scored"]
        stats["ties"] = full["ties"]
        stats["prep"] = full["prep"]
    return plain


# ============================================================================
# Issue with the best-score lag
# ============================================================================

LANES = 4
GROUPS = -(-PRECODERS // LANES)

# A candidate's lane sees the best score of the candidates issued at least
# SKIP_LAG cycles before it. The row-end decision in a row's last issue cycle
# sees those issued at least END_LAG cycles before.
SKIP_LAG = 12
END_LAG = 14


def _better(a, b):
    return a[0] > b[0] or (a[0] == b[0] and a[1] < b[1])


def issue_trace(own_u, own_v, cross, noise, prune):
    """Rows issued, issue cycle of the last scored candidate and the winner."""
    prep = prepare(own_u, own_v, noise)
    table = cross_terms(cross[0])
    top_tb = max(prep["TB"])
    running = []
    best = (0, NO_INDEX)
    last_scored = -1

    def seen(cycle):
        return running[cycle] if cycle >= 0 else (0, NO_INDEX)

    rows = 0
    for row, i in enumerate(prep["order"]):
        rows += 1
        for group in range(GROUPS):
            cycle = GROUPS * row + group
            level = seen(cycle - SKIP_LAG)[0]
            for lane in range(LANES):
                j = LANES * group + lane
                if j >= PRECODERS:
                    continue
                if prune and prep["TA"][i] + prep["TB"][j] < level:
                    continue
                value = score(i, j, prep, cross, table)["score"]
                last_scored = cycle
                candidate = (value, PRECODERS * i + j)
                if _better(candidate, best):
                    best = candidate
            running.append(best)
        if row + 1 < PRECODERS and prune:
            following = prep["order"][row + 1]
            if prep["TA"][following] + top_tb < seen(GROUPS * row + GROUPS - 1 - END_LAG)[0]:
                break

    winner = (best[1] // PRECODERS, best[1] % PRECODERS, best[0])
    return {"rows": rows, "last_scored": last_scored, "winner": winner}


# ============================================================================
# Result timing
# ============================================================================

# Cycles are counted from the acceptance of the batch's last request (cycle
# 0), with res_ready held high. The engine's slot step runs freely from the
# core reset, and the queue phase is its two low bits.
SLOT_STEPS = 16
FIRST_BLOCK_DELAY = 7
BLOCK_CYCLES = 256
OWN_PHASE_END = 295
SLOT_WRITTEN = 298
CROSS_LOAD = 7
TABLES_DONE = 44
DRAIN_EMPTY = 3
DRAIN_LANES = 16
OFFER_DELAY = 3
ERROR_RUN_LIMIT = 24

PHASE_PREPARATION = 1
PHASE_SELECT = 2


def slot_timing(slots, sounded_users, step_at_accept):
    """Cycles of every slot of a batch under the rule of result_offers.

    slots: for each slot, None for an error slot, else its issue trace. Each
    valid slot's entry also holds the start of its cross block.
    """
    if sounded_users < 1:
        raise ValueError("the timing rule needs at least one sounded user")
    run = 0
    for trace in slots:
        run = run + 1 if trace is None else 0
        if run > ERROR_RUN_LIMIT:
            raise ValueError(f"more than {ERROR_RUN_LIMIT} error slots in a row")

    def step(cycle):
        return (step_at_accept + cycle) % SLOT_STEPS

    def first_at(cycle, phase):
        while step(cycle) % 4 != phase:
            cycle += 1
        return cycle

    block_start = FIRST_BLOCK_DELAY
    while step(block_start) != 0:
        block_start += 1

    request = block_start + BLOCK_CYCLES * (sounded_users - 1) + OWN_PHASE_END
    block = sounded_users
    drained = None
    granted = None
    timing = []
    for trace in slots:
        grant = first_at(request, PHASE_PREPARATION)
        entry = {"grant": grant}
        if trace is None:
            hand_over = grant + 2
            if granted is not None:
                hand_over = max(hand_over, granted + 1)
            request = hand_over + 1
        else:
            cross_block = block_start + BLOCK_CYCLES * block
            written = cross_block + SLOT_WRITTEN
            block += 1
            load = max(grant + 2, written)
            if drained is not None:
                load = max(load, drained + 1)
            go = max(load + CROSS_LOAD, grant + TABLES_DONE)
            last_issue = go + GROUPS * trace["rows"]
            request = last_issue + 1
            hand_over = max(last_issue + DRAIN_EMPTY, go + trace["last_scored"] + DRAIN_LANES)
            drained = hand_over
            entry.update(block=cross_block, written=written, load=load, go=go)
        granted = first_at(hand_over + 1, PHASE_SELECT)
        entry.update(hand_over=hand_over, result=granted, offer=granted + OFFER_DELAY)
        timing.append(entry)
    return timing


def result_offers(slots, sounded_users, step_at_accept):
    """Offer cycle of every result of a batch.

    slots: for each slot, None for an error slot, else its issue trace.
    """
    return [entry["offer"] for entry in slot_timing(slots, sounded_users, step_at_accept)]


# ----------------------------------------------------------------------------
# Cross load against the engine's row writes
# ----------------------------------------------------------------------------

# The engine writes row r of a cross block in cycle B + 280 + 4r into the
# macro of its slot's parity. From release 1.3 the load's read waits in a
# cycle in which the engine writes the macro of its slot, so a load reads
# its four rows in the first four cycles after its start without such a
# write. Release 1.2 reads in L + 1 to L + 4 whatever the engine does.
ROW_WRITE = 280
ROW_WRITE_STEP = 4
CROSS_ROWS = 4


def load_reads(load, writes):
    """Read cycles of a load that starts in `load`, and its waits."""
    reads = []
    waits = 0
    cycle = load + 1
    while len(reads) < CROSS_ROWS:
        if cycle in writes:
            waits += 1
        else:
            reads.append(cycle)
        cycle += 1
    return reads, waits


def cross_meetings(slots, sounded_users, step_at_accept):
    """Each valid slot's cross load and the engine's writes that it meets.

    Returns one record for each valid slot: its load start and the term
    that set it (written, grant or drain), the row writes of later slots of
    its parity in the load's cycles, the step (1 to 4) and engine row of its
    first meeting (None without one), its reads and its waits.
    """
    timing = slot_timing(slots, sounded_users, step_at_accept)
    blocks = [(k, entry["block"]) for k, entry in enumerate(timing) if "block" in entry]
    records = []
    for k, entry in enumerate(timing):
        if "block" not in entry:
            continue
        load = entry["load"]
        writes = {}
        for later, block in blocks:
            if later <= k or later % 2 != k % 2:
                continue
            for row in range(CROSS_ROWS):
                cycle = block + ROW_WRITE + ROW_WRITE_STEP * row
                if load < cycle <= load + CROSS_ROWS + 2:
                    writes[cycle] = (later, row)
        reads, waits = load_reads(load, writes)
        first = min((cycle for cycle in writes if cycle <= load + CROSS_ROWS), default=None)
        if load == entry["written"]:
            term = "written"
        elif load == entry["grant"] + 2:
            term = "grant"
        else:
            term = "drain"
        records.append({
            "slot": k, "load": load, "term": term,
            "writes": [(cycle,) + writes[cycle] for cycle in sorted(writes)],
            "step": None if first is None else first - load,
            "row": None if first is None else writes[first][1],
            "reads": reads, "waits": waits,
        })
    return records


# ============================================================================
# Word formats
# ============================================================================

def pack_complex(re, im):
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def own_words(entries, exponent):
    return [sum(pack_complex(*entries[PORTS * row + q]) << (32 * q) for q in range(PORTS))
            | (exponent << 128) for row in range(PORTS)]


def cross_words(entries):
    return [sum(pack_complex(*entries[PORTS * row + q]) << (32 * q) for q in range(PORTS))
            for row in range(PORTS)]


def queue_word(request, cross_exponent, error):
    return (request & 0x1FF) | ((cross_exponent & 31) << 9) | (int(error) << 14)


def result_word(tpmi_u, tpmi_v, value, user_u, user_v, error, last):
    return ((tpmi_u & 31) | ((tpmi_v & 31) << 5) | ((value & 0xFFF) << 10)
            | ((user_u & 15) << 22) | ((user_v & 15) << 26)
            | (int(error) << 30) | (int(last) << 31))


def pack_beat(user, antenna, samples):
    data = sum(pack_complex(*samples[p]) << (32 * p) for p in range(PORTS))
    return data | ((user & 15) << 128) | ((antenna & 63) << 132)


def unpack_beat(word):
    samples = [unpack_complex(word >> (32 * p)) for p in range(PORTS)]
    return (word >> 128) & 15, (word >> 132) & 63, samples


# ============================================================================
# Sounding and batches
# ============================================================================

class Unit:
    """Sounding banks and counts, which persist from one batch to the next."""

    def __init__(self):
        self.bank = {}
        self.count = [0] * USERS
        self.sounded_users = 0

    def sound(self, user, antenna, samples):
        self.bank[(user, antenna)] = [tuple(s) for s in samples]
        # count None: out of order until the next antenna 0
        if antenna == 0:
            self.count[user] = 1
        elif self.count[user] is not None and antenna == self.count[user]:
            self.count[user] += 1
        else:
            self.count[user] = None

    def sounded(self):
        return [count == ANTENNAS for count in self.count]

    def rows(self, user):
        return [self.bank[(user, antenna)] for antenna in range(ANTENNAS)]

    def run_batch(self, requests, noise, config, detail=None):
        noise = to_signed(noise, 16)
        prune = bool(config & 1)
        sounded = self.sounded()
        self.sounded_users = sum(sounded)
        self.count = [0] * USERS

        own = {}
        for user in range(USERS):
            if sounded[user]:
                block = gram_block(self.rows(user), self.rows(user))
                own[user] = normalize_detail(block)

        words = []
        for slot, request in enumerate(requests):
            user_u = request & 15
            user_v = (request >> 4) & 15
            last = slot == len(requests) - 1
            error = user_u == user_v or not sounded[user_u] or not sounded[user_v]
            record = {"slot": slot, "request": request, "u": user_u, "v": user_v, "error": error}
            if error:
                words.append(result_word(0, 0, 0, user_u, user_v, True, last))
            else:
                block = gram_block(self.rows(user_u), self.rows(user_v))
                cross = normalize_detail(block)
                stats = {}
                i, j, value = search_both(own[user_u][:2], own[user_v][:2], cross[:2], noise, stats)
                issue = issue_trace(own[user_u][:2], own[user_v][:2], cross[:2], noise, prune)
                assert issue["winner"] == (i, j, value), "issue trace disagrees with the search"
                words.append(result_word(i, j, value, user_u, user_v, False, last))
                record.update(stats=stats, cross=cross, own_u=own[user_u], own_v=own[user_v],
                              winner=(i, j, value), issue=issue)
            if detail is not None:
                detail.append(record)
        return words


def batch_offers(detail, sounded_users, step_at_accept):
    """Offer cycles of a batch run with detail records."""
    slots = [None if record["error"] else record["issue"] for record in detail]
    return result_offers(slots, sounded_users, step_at_accept)


def run_batch(beats, requests, noise, config, unit=None, detail=None):
    """beats: (user, antenna, 4 (I, Q)) accepted since the previous batch start."""
    unit = unit if unit is not None else Unit()
    for user, antenna, samples in beats:
        unit.sound(user, antenna, samples)
    return unit.run_batch(requests, noise, config, detail)


# ============================================================================
# Case files
# ============================================================================

def _read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def _read_offers(path):
    # One line for each result, with its offer cycle for each slot step
    with open(path) as handle:
        return [[int(word, 16) for word in line.split()] for line in handle
                if line.strip() and not line.startswith("//")]


def read_case(directory):
    counts = _read_hex(os.path.join(directory, "counts.hex"))
    beats = _read_hex(os.path.join(directory, "beats.hex"))
    requests = _read_hex(os.path.join(directory, "requests.hex"))
    results = _read_hex(os.path.join(directory, "results.hex"))
    offers_path = os.path.join(directory, "offers.hex")
    offers = _read_offers(offers_path) if os.path.exists(offers_path) else None
    batches = []
    beat_at = request_at = 0
    for b in range(counts[0]):
        beat_count, request_count, noise, config = counts[1 + 4 * b: 5 + 4 * b]
        batches.append({
            "beats": [unpack_beat(w) for w in beats[beat_at: beat_at + beat_count]],
            "requests": requests[request_at: request_at + request_count],
            "results": results[request_at: request_at + request_count],
            "offers": None if offers is None else offers[request_at: request_at + request_count],
            "noise": noise, "config": config,
        })
        beat_at += beat_count
        request_at += request_count
    return batches


def run_case(directory, detail=None):
    unit = Unit()
    mismatches = 0
    for number, batch in enumerate(read_case(directory)):
        records = []
        words = run_batch(batch["beats"], batch["requests"], batch["noise"], batch["config"],
                          unit, records)
        for slot, (got, want) in enumerate(zip(words, batch["results"])):
            if got != want:
                mismatches += 1
                print(f"batch {number} slot {slot}: model {got:08x} file {want:08x}")
        if len(words) != len(batch["results"]):
            mismatches += 1
        if batch["offers"] is not None:
            for step in range(SLOT_STEPS):
                offers = batch_offers(records, unit.sounded_users, step)
                filed = [line[step] if len(line) == SLOT_STEPS else None
                         for line in batch["offers"]]
                if offers != filed:
                    mismatches += 1
                    print(f"batch {number}: offer cycles for slot step {step} differ from offers.hex")
        if detail is not None:
            detail.append(records)
    return mismatches


def _trace_record(record, candidates):
    out = {key: record[key] for key in ("slot", "request", "u", "v", "error")}
    if record["error"]:
        return out
    prep = record["stats"]["prep"]
    for name, (entries, exponent, saturated) in (("own_u", record["own_u"]),
                                                 ("own_v", record["own_v"]),
                                                 ("cross", record["cross"])):
        out[name] = {
            "entries": [list(e) for e in entries],
            "exponent": exponent,
            "saturated": [list(s) for s in saturated],
            "words": [f"{w:x}" for w in (own_words(entries, exponent) if name != "cross"
                                         else cross_words(entries))],
        }
    for key in ("a", "b", "a_prime", "b_prime", "LA", "LB", "TA", "TB", "order"):
        out[key] = prep[key]
    out["queue_word"] = f"{queue_word(record['request'], record['cross'][1], False):04x}"
    out["winner"] = list(record["winner"])
    out["scored_pruned"] = record["stats"]["scored"]
    out["ties"] = record["stats"]["ties"]
    if candidates:
        table = cross_terms(record["cross"][0])
        cross = record["cross"][:2]
        out["candidates"] = [
            {key: value for key, value in score(i, j, prep, cross, table).items()}
            for i in range(PRECODERS) for j in range(PRECODERS)]
    return out


def write_trace(directory, path, candidates):
    detail = []
    mismatches = run_case(directory, detail)
    trace = {
        "case": os.path.basename(os.path.normpath(directory)),
        "mismatches": mismatches,
        "batches": [[_trace_record(r, candidates) for r in records] for records in detail],
    }
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(trace, handle, indent=1)
    return mismatches


# ============================================================================
# Self-check
# ============================================================================

def log_array(values):
    # vectorised LOG for the exhaustive check
    values = np.asarray(values, dtype=np.int64)
    lead = np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1
    up = np.where(lead >= 8, values >> np.maximum(lead - 8, 0), values << np.maximum(8 - lead, 0))
    return 256 * lead + np.array(LT, dtype=np.int64)[up & 255]


def _random_own(rng, scale):
    rows = [[(int(clamp(rng.gauss(0, scale), -32768, 32767)),
              int(clamp(rng.gauss(0, scale), -32768, 32767))) for _ in range(PORTS)]
            for _ in range(ANTENNAS)]
    return rows


def self_check(seed=1):
    failures = []

    def check(condition, message):
        status = "pass" if condition else "FAIL"
        print(f"  {status}  {message}")
        if not condition:
            failures.append(message)

    print(f"GUARD = {GUARD}")

    # tables
    check(all(LT[m] <= LT[m + 1] for m in range(255)), "LT never decreases")
    check(all(RT[k] <= RT[k + 1] for k in range(255)), "RT never decreases")
    check(LT[0] == 0 and LT[255] == 255, f"LT[0] = {LT[0]}, LT[255] = {LT[255]}")
    check(2 * RT[255] == 3056, f"score at most 2 x RT[255] = {2 * RT[255]}")

    # rounding
    check([rhe(x, 1) for x in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2], "rhe rounds half to even")
    check(round_sample(32767) == 2047 and round_sample(-32768) == -2048
          and round_sample(32759) == 2047 and round_sample(32760) == 2047,
          "sample operands saturate only at the positive end")

    # log
    values = np.arange(1, 1 << 16)
    check(all(int(v) == LOG(int(x)) for x, v in zip(values[::97], log_array(values)[::97])),
          "vectorised LOG matches LOG")
    table = log_array(np.arange(1, 2047 * 2047 + 1))
    check(bool(np.all(np.diff(table) >= 0)), "LOG never decreases up to 2047^2")
    check(all(LOG(2 * x) == LOG(x) + 256 for x in range(1, 1 << 16)), "LOG(2x) = LOG(x) + 256")
    x = np.arange(1, 2048)
    product = np.outer(x, x)
    excess = table[product - 1] - table[x - 1][:, None] - table[x - 1][None, :]
    worst = int(excess.max())
    where = np.unravel_index(int(excess.argmax()), excess.shape)
    check(worst <= 3, f"LOG(xy) - LOG(x) - LOG(y) at most {worst} over 1..2047 "
                      f"(first at x = {where[0] + 1}, y = {where[1] + 1})")
    check(worst <= GUARD, f"guard {GUARD} covers the log excess {worst}")

    # review case of the normalisation
    row = [[(-32768, -32768), (0, 0), (0, 0), (0, 0)] for _ in range(ANTENNAS)]
    row[5][0] = (-32768, -32752)
    block = gram_block(row, row)
    entries, exponent, saturated = normalize_detail(block)
    check(block[0][0] == 2**29 - 4095 and exponent == 14 and entries[0] == (32767, 0)
          and len(saturated) == 1, "G[0][0] = 2^29 - 4095, exponent 14, stored 32767")
    row = [[(-32768, -32768)] * PORTS for _ in range(ANTENNAS)]
    row[9] = [(-32768, -32512)] * PORTS
    entries, exponent = normalize_block(gram_block(row, row))
    a = quad_forms(entries)
    check(entries[0] == (32764, 0) and a[12] == 524224 and operand(a[12]) == 2047,
          f"a_12 = {a[12]} rounds to 2048 and saturates to {operand(a[12])}")
    row = [[(-32768, -32768)] * PORTS for _ in range(ANTENNAS)]
    block = gram_block(row, row)
    check(max(max(abs(r), abs(i)) for r, i in block) == 2**29
          and normalize_block(block)[1] == 15,
          "largest accumulation 2^29 (all operands -2048), exponent 15, fits 32 bits")

    # codebook
    check(len(CODEBOOK) == 28 and len(set(CODEBOOK)) == 28, "28 distinct precoders")
    check(all(sum(1 for w in CODEBOOK[i] if w != 0) == n
              for n, group in ((1, range(0, 4)), (2, range(4, 12)), (4, range(12, 28)))
              for i in group), "TPMI 0-3 one port, 4-11 two ports, 12-27 four ports")
    check(all(w in (0, 1, -1, J, -J) for vec in CODEBOOK for w in vec), "entries 0, +-1, +-j")
    check(all(CODEBOOK[i][0] == 1 and CODEBOOK[i][3] == CODEBOOK[i][1] * CODEBOOK[i][2]
              for i in range(12, 28)), "four-port precoders are [1, a, b, ab]")

    # bound against score, operand level
    rng = random.Random(seed)
    violations = tight = 0
    trials = 200000
    for _ in range(trials):
        a_prime = rng.choice((0, 1, rng.randrange(2048), rng.randrange(2048), 2047))
        b_prime = rng.choice((0, 1, rng.randrange(2048), rng.randrange(2048), 2047))
        e_u, e_v, e_c = rng.randrange(16), rng.randrange(16), rng.randrange(16)
        c_re = rng.randrange(-2**20, 2**20) >> rng.randrange(20)
        c_im = rng.randrange(-2**20, 2**20) >> rng.randrange(20)
        terms = score_terms(a_prime, b_prime, c_re, c_im, e_u, e_v, e_c, 0)
        low = max(terms["LA"], terms["LB"]) - 6100
        high = min(terms["LA"], terms["LB"]) + 2000
        noise = rng.randrange(low, high) if low < high else (low + high) // 2
        terms = score_terms(a_prime, b_prime, c_re, c_im, e_u, e_v, e_c, noise)
        bound = bound_term(terms["LA"], noise) + bound_term(terms["LB"], noise)
        violations += terms["score"] > bound
        tight += terms["score"] == bound
    check(violations == 0, f"bound >= score on {trials} random operand sets "
                           f"({violations} violations, {tight} tight)")

    # bound against score and pruning, whole pairs
    violations = candidates = differ = 0
    for trial in range(24):
        rows_u = _random_own(rng, rng.choice((300, 2000, 9000)))
        rows_v = _random_own(rng, rng.choice((300, 2000, 9000)))
        if trial % 4 == 0:
            rows_v = [[(r + s // 4, i - t // 4) for (r, i), (s, t) in zip(ru, rv)]
                      for ru, rv in zip(rows_u, rows_v)]
        own_u = normalize_block(gram_block(rows_u, rows_u))
        own_v = normalize_block(gram_block(rows_v, rows_v))
        cross = normalize_block(gram_block(rows_u, rows_v))
        prep = prepare(own_u, own_v, 0)
        noise = (prep["LA"][prep["order"][0]] + max(prep["LB"])) // 2 - rng.randrange(0, 3000)
        prep = prepare(own_u, own_v, noise)
        table = cross_terms(cross[0])
        for i in range(PRECODERS):
            for j in range(PRECODERS):
                terms = score(i, j, prep, cross, table)
                candidates += 1
                violations += terms["score"] > prep["TA"][i] + prep["TB"][j]
        plain = search_pair(own_u, own_v, cross, noise, False)
        pruned = search_pair(own_u, own_v, cross, noise, True)
        differ += plain != pruned
    check(violations == 0, f"bound >= score on {candidates} candidates of random pairs")
    check(differ == 0, "pruning on and off give the same result on 24 random pairs")

    # scalar and matrix forms agree
    own = normalize_block(gram_block(rows_u, rows_u))[0]
    cross_entries = cross[0]
    check(all(quad_form(own, i) == quad_forms(own)[i] for i in range(PRECODERS))
          and all(cross_term(cross_entries, i, j) == cross_terms(cross_entries)[i][j]
                  for i in range(PRECODERS) for j in range(PRECODERS)),
          "quad_form and cross_term match their matrix forms")

    # cross load reads against one block's row writes at every offset
    table = {None: ([1, 2, 3, 4], 0), (1, 0): ([2, 3, 4, 6], 2), (1, 1): ([2, 3, 4, 6], 2),
             (1, 2): ([2, 3, 4, 6], 2), (1, 3): ([2, 3, 4, 5], 1), (2, None): ([1, 3, 4, 5], 1),
             (3, None): ([1, 2, 4, 5], 1), (4, None): ([1, 2, 3, 5], 1)}
    agree = True
    for first in range(-16, 12):
        writes = {first + ROW_WRITE_STEP * row: row for row in range(CROSS_ROWS)}
        meeting = min((c for c in writes if 1 <= c <= CROSS_ROWS), default=None)
        key = None if meeting is None else (meeting, writes[meeting] if meeting == 1 else None)
        agree &= load_reads(0, writes) == table[key]
    check(agree, "cross load reads and waits follow the load table for every write offset")

    print("self-check", "FAILED" if failures else "passed")
    return not failures


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reference model of the selection unit")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    parser.add_argument("--run", metavar="CASE", help="compare a case's results.hex with the model")
    parser.add_argument("--trace", metavar="CASE", help="write a per-pair trace of a case")
    parser.add_argument("--out", help="trace file (default build/model/trace_NAME.json)")
    parser.add_argument("--candidates", action="store_true",
                        help="add the intermediate values of all 784 candidates to the trace")
    args = parser.parse_args()

    status = 0
    if args.check:
        status |= not self_check()
    if args.run:
        mismatches = run_case(args.run)
        print(f"{args.run}: {mismatches} mismatches")
        status |= mismatches != 0
    if args.trace:
        name = os.path.basename(os.path.normpath(args.trace))
        path = args.out or os.path.join("build", "model", f"trace_{name}.json")
        mismatches = write_trace(args.trace, path, args.candidates)
        print(f"trace written to {path} ({mismatches} mismatches against results.hex)")
        status |= mismatches != 0
    if not (args.check or args.run or args.trace):
        parser.print_help()
    return int(status)


if __name__ == "__main__":
    sys.exit(main())
