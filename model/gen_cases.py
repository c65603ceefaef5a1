#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Generates the port-level test cases from the model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psu_model as model  # noqa: E402

FULL_SCALE = 9900.0
TARGET_DB = 13.0
DB_PER_LOG = 10 * np.log10(2) / 256


# ============================================================================
# Channels
# ============================================================================

def channel(rng, gain_db, correlation=None):
    """64 x 4 complex channel with one dominant port direction."""
    rho = rng.uniform(0.3, 0.9) if correlation is None else correlation
    direction = np.exp(2j * np.pi * rng.uniform(0, 1, model.PORTS))
    common = (rng.normal(size=model.ANTENNAS) + 1j * rng.normal(size=model.ANTENNAS)) / np.sqrt(2)
    own = (rng.normal(size=(model.ANTENNAS, model.PORTS))
           + 1j * rng.normal(size=(model.ANTENNAS, model.PORTS))) / np.sqrt(2)
    h = np.sqrt(rho) * common[:, None] * direction[None, :] + np.sqrt(1 - rho) * own
    return h * FULL_SCALE * 10 ** (gain_db / 20)


def quantize(h):
    re = np.clip(np.round(h.real), -32768, 32767).astype(int)
    im = np.clip(np.round(h.imag), -32768, 32767).astype(int)
    return [[(int(re[a, p]), int(im[a, p])) for p in range(model.PORTS)]
            for a in range(model.ANTENNAS)]


def random_users(rng, users):
    return {u: quantize(channel(rng, rng.uniform(-20, 0))) for u in users}


def rows_beats(user, rows, antennas=None):
    antennas = range(model.ANTENNAS) if antennas is None else antennas
    return [(user, a, rows[a]) for a in antennas]


def interleave(rng, streams):
    """Merges per-user beat lists at random, keeping each user's own order."""
    streams = [list(s) for s in streams if s]
    merged = []
    while streams:
        k = int(rng.integers(len(streams)))
        merged.append(streams[k].pop(0))
        if not streams[k]:
            streams.pop(k)
    return merged


def request(u, v, last=False):
    return (u & 15) | ((v & 15) << 4) | (int(last) << 8)


def requests_from(pairs):
    return [request(u, v, k == len(pairs) - 1) for k, (u, v) in enumerate(pairs)]


# ============================================================================
# Noise level
# ============================================================================

def pick_noise(beats, pairs):
    """Puts the median interference-free SINR of the best precoders at TARGET_DB."""
    unit = model.Unit()
    for user, antenna, samples in beats:
        unit.sound(user, antenna, samples)
    sounded = unit.sounded()
    own = {}
    levels = []
    for u, v in pairs:
        if u == v or not (sounded[u] and sounded[v]):
            continue
        for user in (u, v):
            if user not in own:
                rows = unit.rows(user)
                own[user] = model.normalize_block(model.gram_block(rows, rows))
        prep = model.prepare(own[u], own[v], 0)
        levels += [max(prep["LA"]), max(prep["LB"])]
    if not levels:
        return 0
    return int(np.median(levels) - TARGET_DB / DB_PER_LOG)


# ============================================================================
# Case writer
# ============================================================================

class Case:

    def __init__(self, name, seed, description, timed=True):
        self.name = name
        self.seed = seed
        self.description = description
        self.timed = timed
        self.batches = []
        self.notes = []

    def batch(self, beats, pairs, prune, noise=None):
        noise = pick_noise(beats, pairs) if noise is None else noise
        self.batches.append({"beats": beats, "requests": requests_from(pairs),
                             "noise": noise & 0xFFFF, "prune": int(prune)})

    def write(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)

        unit = model.Unit()
        summary = {"pairs": 0, "errors": 0, "scored": [], "ties": 0, "sinr": [], "scores": []}
        results = []
        offers = []
        for batch in self.batches:
            detail = []
            words = model.run_batch(batch["beats"], batch["requests"], batch["noise"],
                                    batch["prune"], unit, detail)
            results += words
            steps = [model.batch_offers(detail, unit.sounded_users, step)
                     for step in range(model.SLOT_STEPS)]
            offers += [list(line) for line in zip(*steps)]
            for record in detail:
                summary["pairs"] += 1
                if record["error"]:
                    summary["errors"] += 1
                    continue
                stats = record["stats"]
                i, j, value = record["winner"]
                terms = model.score(i, j, stats["prep"], record["cross"][:2])
                summary["scored"].append(stats["scored"])
                summary["ties"] += stats["ties"] > 1
                summary["sinr"] += [terms["s1"] * DB_PER_LOG, terms["s2"] * DB_PER_LOG]
                summary["scores"].append(value)
            batch["detail"] = detail
        summary["offers"] = (min(min(line) for line in offers), max(max(line) for line in offers))

        counts = [len(self.batches)]
        for batch in self.batches:
            counts += [len(batch["beats"]), len(batch["requests"]), batch["noise"], batch["prune"]]
        beats = [model.pack_beat(*beat) for batch in self.batches for beat in batch["beats"]]
        requests = [word for batch in self.batches for word in batch["requests"]]

        files = {
            "counts.hex": [f"{value:04x}" for value in counts],
            "beats.hex": [f"{word:035x}" for word in beats],
            "requests.hex": [f"{word:04x}" for word in requests],
            "results.hex": [f"{word:08x}" for word in results],
        }
        for file_name, lines in files.items():
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        offers_path = os.path.join(directory, "offers.hex")
        if self.timed:
            with open(offers_path, "w") as handle:
                handle.write(f"// Generated by model/gen_cases.py (seed {self.seed}): offer cycle "
                             f"of each result after the last request, for slot steps 0 to 15\n")
                for line in offers:
                    handle.write(" ".join(f"{cycle:04x}" for cycle in line) + "\n")
        elif os.path.exists(offers_path):
            os.remove(offers_path)
        with open(os.path.join(directory, "about.txt"), "w") as handle:
            handle.write(f"Generated by model/gen_cases.py (seed {self.seed}): "
                         f"{self.description}\n")
            for note in self.notes:
                handle.write(note + "\n")

        mismatches = model.run_case(directory)
        assert mismatches == 0, f"{self.name}: files disagree with the model"
        self.report(directory, summary)

    def report(self, directory, summary):
        scored = summary["scored"]
        sinr = np.array(summary["sinr"]) if summary["sinr"] else np.zeros(1)
        sizes = ", ".join(f"{f} {os.path.getsize(os.path.join(directory, f))}"
                          for f in ("beats.hex", "requests.hex", "results.hex", "counts.hex"))
        print(f"{self.name}: {len(self.batches)} batch(es), {summary['pairs']} pairs, "
              f"{summary['errors']} errors, {summary['ties']} pairs with a tie at the winner")
        if scored:
            print(f"  pruned search scores {sum(scored)} of {784 * len(scored)} candidates "
                  f"(per pair mean {np.mean(scored):.0f}, min {min(scored)}, max {max(scored)})")
            print(f"  winner SINR dB: 5% {np.percentile(sinr, 5):.1f}, "
                  f"median {np.median(sinr):.1f}, 95% {np.percentile(sinr, 95):.1f}; "
                  f"scores {min(summary['scores'])} to {max(summary['scores'])}")
        for b, batch in enumerate(self.batches):
            print(f"  batch {b}: {len(batch['beats'])} beats, {len(batch['requests'])} requests, "
                  f"NOISE {batch['noise']:04x}, prune {batch['prune']}")
        print(f"  bytes: {sizes}")
        if self.timed:
            print(f"  offer cycles after the last request: {summary['offers'][0]} to "
                  f"{summary['offers'][1]}")
        for note in self.notes:
            print(f"  {note}")


# ============================================================================
# Cases
# ============================================================================

def all_pairs(rng):
    pairs = [(u, v) for u in range(model.USERS) for v in range(u + 1, model.USERS)]
    order = rng.permutation(len(pairs))
    return [pairs[k] for k in order]


def workload_data():
    rng = np.random.default_rng(101)
    users = random_users(rng, range(model.USERS))
    beats = [(u, a, users[u][a]) for a in range(model.ANTENNAS) for u in range(model.USERS)]
    return beats, all_pairs(rng)


def case_workload():
    case = Case("workload", 101, "16 users sounded, all 120 pairs u < v shuffled, pruning off")
    beats, pairs = workload_data()
    case.batch(beats, pairs, prune=0)
    return case


def case_prune():
    case = Case("prune", 101, "workload data and requests with pruning on")
    beats, pairs = workload_data()
    case.batch(beats, pairs, prune=1)
    return case


def random_pairs(rng, count, sounded, others, same):
    pairs = list(others)
    for _ in range(same):
        user = int(rng.choice(sounded))
        pairs.append((user, user))
    while len(pairs) < count:
        u, v = (int(x) for x in rng.choice(sounded, 2, replace=False))
        pairs.append((u, v))
        if len(pairs) < count and rng.uniform() < 0.3:
            pairs.append((v, u))
    order = rng.permutation(len(pairs))
    return [pairs[k] for k in order]


def case_random():
    rng = np.random.default_rng(202)
    case = Case("random", 202, "two batches with different sounding, pruning on then off",
                timed=False)

    first = sorted(int(u) for u in rng.choice(16, 12, replace=False))
    users = random_users(rng, first)
    beats = interleave(rng, [rows_beats(u, users[u]) for u in first])
    missing = [u for u in range(16) if u not in first]
    others = [(missing[0], first[0]), (first[1], missing[1]), (missing[2], missing[3]),
              (first[2], missing[0])]
    pairs = random_pairs(rng, 40, first, others, same=3)
    case.batch(beats, pairs, prune=1)

    second = sorted(first[:6] + missing[:4])
    users = random_users(rng, second)
    partial = first[6]
    stale = quantize(channel(rng, -6))
    streams = [rows_beats(u, users[u]) for u in second]
    streams.append(rows_beats(partial, stale, range(32)))
    beats = interleave(rng, streams)
    dropped = [u for u in first if u not in second and u != partial]
    others = [(dropped[0], second[0]), (second[1], dropped[1]), (partial, second[2]),
              (second[3], partial)]
    pairs = random_pairs(rng, 30, second, others, same=2)
    noise = pick_noise(beats, pairs) + 300
    case.batch(beats, pairs, prune=0, noise=noise)
    case.notes.append(f"batch 0 sounds users {first}; batch 1 sounds users {second}, "
                      f"user {partial} sends antennas 0 to 31 only")
    return case


def case_saturate():
    rng = np.random.default_rng(303)
    case = Case("saturate", 303, "saturation of stored entries and operands")
    users = random_users(rng, range(3, 8))

    review = quantize(channel(rng, -14))
    for a in range(model.ANTENNAS):
        review[a][0] = (-32768, -32768)
    review[17][0] = (-32768, -32752)
    users[0] = review

    clipped = quantize(channel(rng, -3))
    for a in range(model.ANTENNAS):
        clipped[a][1] = (32767, clipped[a][1][1])
        if a % 5 == 0:
            clipped[a][2] = (clipped[a][2][0], 32767)
    users[1] = clipped

    aligned = [[(-32768, -32768)] * model.PORTS for _ in range(model.ANTENNAS)]
    aligned[40] = [(-32768, -32512)] * model.PORTS
    users[2] = aligned

    # all 16 own entries saturate, and its cross with user 0 saturates C[0][0]
    matched = [[(-32768, -32768)] * model.PORTS for _ in range(model.ANTENNAS)]
    matched[3] = [(-32768, -32752)] * model.PORTS
    users[8] = matched

    beats = interleave(rng, [rows_beats(u, users[u]) for u in sorted(users)])
    pairs = []
    for special in (0, 1, 2):
        for other in (3, 4, 5, 6, 7):
            pairs += [(special, other), (other, special)]
    pairs += [(0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1), (3, 4), (5, 6),
              (0, 8), (8, 0), (2, 8), (8, 2), (8, 3), (1, 8)]
    order = rng.permutation(len(pairs))
    pairs = [pairs[k] for k in order]
    case.batch(beats, pairs, prune=1)

    unit = model.Unit()
    for beat in beats:
        unit.sound(*beat)
    for user in (0, 1, 2, 8):
        rows = unit.rows(user)
        clamped = sum(1 for row in rows for s in row for x in s if x >= 32760)
        entries, exponent, saturated = model.normalize_detail(model.gram_block(rows, rows))
        a = model.quad_forms(entries)
        operands = [i for i in range(model.PRECODERS) if model.rhe(a[i], 8) > 2047]
        note = f"user {user}: {clamped} sample components saturate to operand 2047"
        note += f"; own block exponent {exponent}"
        for row, column, part, raw, rounded in saturated:
            note += f"; stored G[{row}][{column}].{part} saturates ({raw} rounds to {rounded})"
        if operands:
            note += "; a' saturates at 2047 for TPMI " + ", ".join(
                f"{i} (a = {a[i]})" for i in operands)
        case.notes.append(note)
    cross_notes = []
    clipped_cross = 0
    for u, v in pairs:
        if u == v:
            continue
        entries, exponent, saturated = model.normalize_detail(
            model.gram_block(unit.rows(u), unit.rows(v)))
        for row, column, part, raw, rounded in saturated:
            cross_notes.append(f"C[{row}][{column}].{part} of pair ({u}, {v})")
        table = model.cross_terms(entries)
        clipped_cross += sum(1 for line in table for c in line for x in c
                             if model.rhe(x, 8) != model.cross_operand(x))
    case.notes.append("cross blocks saturating: " + (", ".join(cross_notes) or "none"))
    case.notes.append(f"cross operands c' saturating: {clipped_cross} components "
                      f"over all candidates of the valid pairs")
    return case


def case_order():
    rng = np.random.default_rng(404)
    case = Case("order", 404, "sounding order rule, restarts, gaps and repeats")
    valid = [0, 1, 2, 4, 7, 8, 9]
    users = random_users(rng, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9])
    repeat = quantize(channel(rng, -4))
    streams = [rows_beats(u, users[u]) for u in (0, 1, 2, 4, 8, 9)]
    streams.append(rows_beats(3, users[3], range(40)) + rows_beats(3, users[3], range(24)))
    streams.append(rows_beats(5, users[5], [a for a in range(64) if a != 17]))
    streams.append(rows_beats(6, users[6]) + rows_beats(6, users[6], range(10)))
    streams.append(rows_beats(7, users[7]) + rows_beats(7, repeat))
    beats = interleave(rng, streams)
    pairs = []
    for user in (3, 4, 5, 6, 7):
        partner = int(rng.choice([u for u in valid if u != user]))
        pairs += [(user, partner), (partner, user)]
    pairs += [(3, 5), (6, 7), (7, 4), (4, 7), (0, 9), (8, 1), (2, 4), (9, 7), (3, 3), (7, 7)]
    order = rng.permutation(len(pairs))
    pairs = [pairs[k] for k in order]
    case.batch(beats, pairs, prune=1)
    case.notes.append("sounded: 0, 1, 2, 4, 7, 8, 9; unsounded: 3 (restart at 0 after 40 rows), "
                      "5 (antenna 17 skipped), 6 (0 to 63 then 0 to 9); "
                      "user 7 is sounded from its second pass")
    return case


def case_short():
    rng = np.random.default_rng(505)
    case = Case("short", 505, "4 users sounded, 6 requests, pruning on")
    sounded = [2, 5, 9, 14]
    users = random_users(rng, sounded)
    beats = interleave(rng, [rows_beats(u, users[u]) for u in sounded])
    pairs = [(2, 5), (9, 14), (14, 2), (5, 9), (2, 9), (14, 5)]
    case.batch(beats, pairs, prune=1)
    return case


def rotate(rows):
    # multiply by j, clipping the one value that has no negative
    return [[(min(-q, 32767), i) for i, q in row] for row in rows]


def case_ties():
    rng = np.random.default_rng(606)
    case = Case("ties", 606, "identical, rotated and port-limited users for equal scores")
    users = {}
    users[0] = quantize(channel(rng, -2))
    users[1] = [list(row) for row in users[0]]
    single = channel(rng, -4)
    single[:, 1:] = 0
    users[2] = quantize(single)
    even = channel(rng, -3)
    even[:, 1::2] = 0
    users[3] = quantize(even)
    odd = channel(rng, -5)
    odd[:, 0::2] = 0
    users[4] = quantize(odd)
    users[5] = quantize(channel(rng, -6))
    users[6] = rotate(users[5])
    users[7] = quantize(channel(rng, -1))
    beats = interleave(rng, [rows_beats(u, users[u]) for u in sorted(users)])
    pairs = [(0, 1), (1, 0), (5, 6), (6, 5), (2, 3), (3, 4), (4, 3), (2, 4), (2, 7),
             (7, 2), (0, 5), (1, 6), (3, 7), (4, 7), (2, 5), (0, 2)]
    case.batch(beats, pairs, prune=1)
    return case


def case_ceiling():
    rng = np.random.default_rng(707)
    case = Case("ceiling", 707, "NOISE at its minimum, so that every candidate scores the "
                "ceiling and TPMI 0/0 wins each pair on index, pruning on")
    users = random_users(rng, range(3))
    for user in range(3, 6):
        h = channel(rng, rng.uniform(-6, 0))
        h *= 10 ** (rng.uniform(-15, 0, size=model.PORTS) / 20)[None, :]
        users[user] = quantize(h)
    beats = interleave(rng, [rows_beats(u, users[u]) for u in sorted(users)])
    pairs = [(u, v) for u in range(6) for v in range(6) if u != v]
    pairs = [pairs[k] for k in rng.permutation(len(pairs))][:20]
    case.batch(beats, pairs, prune=1, noise=-32768)
    case.notes.append("users 3 to 5 have port gains spread over 15 dB; bound terms all reach "
                      "the table's last entry, so a bound one step low ends a pair early")
    return case


def colocated_users(rng, users, spread_db):
    """Users around one shared direction, each with an own part spread_db below it."""
    shared = channel(rng, rng.uniform(-6, 0), correlation=0.99)
    rows = {}
    for u in users:
        phase = np.exp(2j * np.pi * rng.uniform())
        own = channel(rng, 0) * 10 ** (spread_db / 20)
        rows[u] = quantize(shared * phase * 10 ** (rng.uniform(-3, 0) / 20) + own)
    return rows


def near_half(unit, users, margin=2):
    """Quadratic forms within margin of a rounding point of a' = rhe(a, 8)."""
    found = []
    for user in users:
        rows = unit.rows(user)
        entries = model.normalize_block(model.gram_block(rows, rows))[0]
        for i, a in enumerate(model.quad_forms(entries)):
            offset = (a - 128) % 256
            offset = offset - 256 if offset > 128 else offset
            if abs(offset) <= margin:
                found.append((user, i, a, offset))
    return found


def case_colocated():
    rng = np.random.default_rng(6015)
    case = Case("colocated", 6015, "co-located users around one shared direction, so that the "
                "winners take near-null precoders with small operands, pruning on")
    users = colocated_users(rng, range(8), -20)
    beats = interleave(rng, [rows_beats(u, users[u]) for u in sorted(users)])
    pairs = [(4, v) for v in range(8) if v != 4] + [(u, 4) for u in range(8) if u != 4]
    pairs = [pairs[k] for k in rng.permutation(len(pairs))]
    case.batch(beats, pairs, prune=1)

    unit = model.Unit()
    for beat in beats:
        unit.sound(*beat)
    forms = ", ".join(f"user {user} TPMI {i} a = {a} ({offset:+d})"
                      for user, i, a, offset in near_half(unit, sorted(users)))
    case.notes.append("own parts 20 dB below the shared direction at correlation 0.99; "
                      "every pair includes user 4")
    case.notes.append("quadratic forms within 2 of a rounding point of a': " + (forms or "none"))
    return case


# Port weights of the nulling user. TPMI 16 = (1, j, 1, j) is the only
# precoder that sums the strong weights to zero, and it sums the weak ones in
# phase.
NULL_WEIGHTS = np.array([1, -1j, -1 + 1j, -1 + 1j])
LEAK_WEIGHTS = np.array([1, -1j, 1, -1j])


def nulling_users(rng, leak_db):
    """A single-direction user and a user whose only null on it is TPMI 16."""
    second = channel(rng, -3, correlation=1.0)
    shared = second[:, 0] / np.linalg.norm(second[:, 0])
    other = rng.normal(size=model.ANTENNAS) + 1j * rng.normal(size=model.ANTENNAS)
    other -= shared * np.vdot(shared, other)
    other /= np.linalg.norm(other)
    first = 4 * FULL_SCALE * (np.outer(shared, NULL_WEIGHTS)
                              + 10 ** (leak_db / 20) * np.outer(other, LEAK_WEIGHTS))
    return quantize(first), quantize(second)


def case_nulling():
    rng = np.random.default_rng(808)
    case = Case("nulling", 808, "first user's weakest precoder among TPMI 0 to 16 is TPMI 16, "
                "the only one that nulls the second user, and it wins; pruning on, then off")
    first, second = 9, 12
    users = dict(zip((first, second), nulling_users(rng, -20)))
    beats = interleave(rng, [rows_beats(u, users[u]) for u in sorted(users)])

    # The pair (first, second) comes after a pair whose top a' lies above the
    # first user's a'_16, so its row order is sorted into registers that still
    # hold that pair's rows.
    pairs = [(second, first), (first, second)]
    case.batch(beats, pairs, prune=1)
    case.batch(beats, pairs, prune=0)

    unit = model.Unit()
    for beat in beats:
        unit.sound(*beat)
    own = {u: model.normalize_block(model.gram_block(unit.rows(u), unit.rows(u))) for u in users}
    a_first = model.prepare(own[first], own[second], 0)["a_prime"]
    a_second = model.prepare(own[second], own[first], 0)["a_prime"]
    case.notes.append(f"user {first}: a'_16 = {a_first[16]}, lowest of TPMI 0 to 15 "
                      f"{min(a_first[:16])}, highest {max(a_first)}; user {second}: "
                      f"highest a' {max(a_second)}")
    return case


# Pruning is off, so that preparation of a valid slot and its three error
# slots takes longer than the engine's 256-cycle block and falls further
# behind the engine with each repeat. The engine writes only the valid
# slots, so the cross block written after slot k is that of slot k + 4, in
# the same macro of release 1.2's ping-pong store. The valid pair is
# co-located, so that a wrong row of its cross block changes the result.
def case_many_errors():
    rng = np.random.default_rng(909)
    case = Case("many_errors", 909, "16 users sounded, one co-located valid pair and three pairs "
                "of a user with itself repeated 30 times, 120 requests, pruning off")
    users = random_users(rng, range(model.USERS))
    chosen = [int(u) for u in rng.choice(model.USERS, 5, replace=False)]
    users.update(colocated_users(rng, chosen[:2], -20))
    beats = [(u, a, users[u][a]) for a in range(model.ANTENNAS) for u in range(model.USERS)]
    group = [(chosen[0], chosen[1])] + [(u, u) for u in chosen[2:]]
    case.batch(beats, group * 30, prune=0)

    unit = model.Unit()
    for beat in beats:
        unit.sound(*beat)
    u, v = chosen[:2]
    own_u = model.normalize_block(model.gram_block(unit.rows(u), unit.rows(u)))
    own_v = model.normalize_block(model.gram_block(unit.rows(v), unit.rows(v)))
    entries, exponent = model.normalize_block(model.gram_block(unit.rows(u), unit.rows(v)))
    noise = model.to_signed(case.batches[0]["noise"], 16)
    winners = []
    for row in range(model.PORTS):
        cleared = list(entries)
        cleared[model.PORTS * row: model.PORTS * row + model.PORTS] = [(0, 0)] * model.PORTS
        winners.append(model.search_pair(own_u, own_v, (cleared, exponent), noise, False))
    case.notes.append(f"valid pair ({u}, {v}) in slots 4m, own parts 20 dB below the shared "
                      f"direction; error users {chosen[2]}, {chosen[3]} and {chosen[4]} in slots "
                      f"4m + 1 to 4m + 3")
    case.notes.append(f"winner {model.search_pair(own_u, own_v, (entries, exponent), noise, False)}"
                      f"; with cross row 0, 1, 2 or 3 read as zero: "
                      + ", ".join(str(w) for w in winners))
    return case


# ============================================================================
# Cross loads that meet the engine's writes
# ============================================================================

# The engine writes only valid slots, so each error slot costs preparation
# four cycles and the engine none, and a valid slot gives back what its
# issue takes less than the engine's block. A batch of the search leads with
# runs of error pairs, each closed by a valid pair that issues every row, so
# that preparation falls about a block behind the engine. A tail of valid
# and error pairs follows, and the last error run of the lead is swept over
# its lengths so that the tail's loads fall on each write of the engine's
# next block. The term that started a load sets the step that it can meet
# in. The grant starts a load in phase 3, so it meets in step 1 only. A
# drain starts it one cycle after the hand-over of the valid slot before
# it, which falls in phase 0 without pruning (step 3). Steps 2 and 4 need a
# pruned slot there, whose rows and last scored candidate set the phase, and
# a NOISE at which other pairs still issue every row.
MEETING_USERS = 8
MEETING_NOISE_OFFSETS = range(-8000, 5001, 500)
MEETING_DRAWS = 4000
MEETING_LEAD_RUNS = (3, 4)
MEETING_TAIL = (3, 6)
MEETING_GOALS = ["step 1, rows 0 to 2", "step 1, row 3", "step 2", "step 3", "step 4"]


def meeting_goal(record):
    if record["step"] is None:
        return None
    if record["step"] == 1:
        return "step 1, row 3" if record["row"] == 3 else "step 1, rows 0 to 2"
    return f"step {record['step']}"


class IssueTraces:
    """Issue traces of the ordered pairs of a sounding, kept once drawn."""

    def __init__(self, unit, users):
        self.unit = unit
        self.own = {u: model.normalize_detail(model.gram_block(unit.rows(u), unit.rows(u)))
                    for u in users}
        self.cross = {}
        self.traces = {}

    def get(self, u, v, noise, prune):
        key = (u, v, noise, prune)
        if key not in self.traces:
            if (u, v) not in self.cross:
                self.cross[(u, v)] = model.normalize_detail(
                    model.gram_block(self.unit.rows(u), self.unit.rows(v)))
            self.traces[key] = model.issue_trace(self.own[u][:2], self.own[v][:2],
                                                 self.cross[(u, v)][:2],
                                                 model.to_signed(noise, 16), prune)
        return self.traces[key]


def batch_meetings(traces, pairs, noise, prune, step=0):
    slots = [None if u == v else traces.get(u, v, noise, prune) for u, v in pairs]
    return model.cross_meetings(slots, len(traces.own), step)


# Every cycle of a batch moves with the slot step at its last request, and
# the meetings must not
def same_meetings(traces, batch):
    def outline(records):
        return [(r["slot"], r["load"] - records[0]["load"], r["step"], r["row"], r["waits"])
                for r in records]
    first = outline(batch["records"])
    return all(outline(batch_meetings(traces, batch["pairs"], batch["noise"], batch["prune"], step))
               == first for step in range(1, model.SLOT_STEPS))


def error_pair(rng, users):
    user = int(rng.choice(users))
    return (user, user)


def valid_pair(rng, pairs):
    return pairs[int(rng.integers(len(pairs)))]


def draw_batch(rng, traces, users, base_noise):
    """Pruning, NOISE, lead and tail of one batch, or None without a full pair."""
    prune = int(rng.integers(2))
    noise = (base_noise + int(rng.choice(MEETING_NOISE_OFFSETS))) & 0xFFFF if prune \
        else base_noise & 0xFFFF
    valid = [(u, v) for u in users for v in users if u != v]
    full = [pair for pair in valid
            if traces.get(*pair, noise, prune)["rows"] == model.PRECODERS]
    if not full:
        return None
    lead = []
    for _ in range(int(rng.integers(MEETING_LEAD_RUNS[0], MEETING_LEAD_RUNS[1] + 1))):
        lead += [error_pair(rng, users) for _ in range(model.ERROR_RUN_LIMIT)]
        lead.append(valid_pair(rng, full))
    tail = [valid_pair(rng, valid)]
    tail += [valid_pair(rng, valid) if rng.uniform() < 0.6 else error_pair(rng, users)
             for _ in range(int(rng.integers(MEETING_TAIL[0], MEETING_TAIL[1])))]
    return {"prune": prune, "noise": noise, "lead": lead, "tail": tail,
            "error": error_pair(rng, users)}


def search_meetings(rng, traces, users, base_noise):
    """Seeded draws of batches, kept while each reaches a goal not yet met."""
    chosen = []
    met = {}
    for draw in range(MEETING_DRAWS):
        drawn = draw_batch(rng, traces, users, base_noise)
        if drawn is None:
            continue
        for errors in range(model.ERROR_RUN_LIMIT + 1):
            pairs = drawn["lead"] + [drawn["error"]] * errors + drawn["tail"]
            if len(pairs) > model.MAX_PAIRS:
                break
            records = batch_meetings(traces, pairs, drawn["noise"], drawn["prune"])
            goals = {meeting_goal(r) for r in records} - {None} - set(met)
            if goals:
                for goal in goals:
                    met[goal] = (len(chosen), draw)
                chosen.append({"pairs": pairs, "noise": drawn["noise"], "prune": drawn["prune"],
                               "records": records, "draw": draw})
                break
        if len(met) == len(MEETING_GOALS):
            break
    return chosen, met


# Batches whose cross loads meet an engine write of a later slot of their
# parity, with the first meeting in each of the load's four read steps and
# a load that waits twice. The search draws batches until every goal is met
# or its draws run out, and a goal that no batch meets is listed in the
# case's notes. The users are co-located, so that a cross row read from the
# wrong word, as release 1.2 reads it, changes the winner.
def case_meetings():
    rng = np.random.default_rng(1010)
    case = Case("meetings", 1010, f"{MEETING_USERS} co-located users sounded, runs of error "
                "pairs and valid pairs drawn until cross loads meet the engine's writes in each "
                "read step")
    users = sorted(int(u) for u in rng.choice(model.USERS, MEETING_USERS, replace=False))
    rows = colocated_users(rng, users, -20)
    beats = [(u, a, rows[u][a]) for a in range(model.ANTENNAS) for u in users]
    unit = model.Unit()
    for beat in beats:
        unit.sound(*beat)
    traces = IssueTraces(unit, users)
    valid = [(u, v) for u in users for v in users if u != v]
    base_noise = pick_noise(beats, valid)

    chosen, met = search_meetings(rng, traces, users, base_noise)
    for batch in chosen:
        assert same_meetings(traces, batch), "meetings depend on the slot step"
        case.batch(beats, batch["pairs"], batch["prune"], batch["noise"])

    case.notes.append(f"sounded users {users}; the error pairs name a user twice; "
                      f"{chosen[-1]['draw'] + 1 if chosen else 0} draws")
    for number, batch in enumerate(chosen):
        errors = sum(u == v for u, v in batch["pairs"])
        case.notes.append(f"batch {number}: {len(batch['pairs'])} pairs, {errors} of them error "
                          f"pairs, pruning {batch['prune']}, NOISE {batch['noise']:04x}")
    case.notes.append("loads that meet an engine write, in cycles after the last request at "
                      "slot step 0 (another slot step moves every cycle of the batch alike), "
                      "with reads counted from the load")
    case.notes.append("batch  slot   load  term     engine slot  row  step  waits  reads")
    for number, batch in enumerate(chosen):
        for record in batch["records"]:
            if record["step"] is None:
                continue
            slot = record["writes"][0][1]
            reads = ", ".join(str(cycle - record["load"]) for cycle in record["reads"])
            case.notes.append(f"{number:5d}  {record['slot']:4d}  {record['load']:5d}  "
                              f"{record['term']:7s}  {slot:11d}  {record['row']:3d}  "
                              f"{record['step']:4d}  {record['waits']:5d}  {reads}")
    for goal in MEETING_GOALS:
        if goal in met:
            number, draw = met[goal]
            case.notes.append(f"{goal}: batch {number} (draw {draw})")
        else:
            case.notes.append(f"{goal}: not met in {MEETING_DRAWS} draws")
    return case


# ============================================================================
# Batches at the reset values of CONFIG and NOISE
# ============================================================================

# The bench writes no register ahead of these batches. The batch of error
# slots that runs ahead of tail_sounding's names no sounded user, so the
# bench makes it and the case holds only the batch that follows.
def case_tail_sounding():
    rng = np.random.default_rng(1111)
    case = Case("tail_sounding", 1111, "users 4 and 5 sounded in antenna order, requests (4, 5) "
                "and (5, 4), CONFIG and NOISE at their reset values")
    users = random_users(rng, (4, 5))
    beats = rows_beats(4, users[4]) + rows_beats(5, users[5])
    case.batch(beats, [(4, 5), (5, 4)], prune=1, noise=0)
    return case


def case_clear_at_done():
    rng = np.random.default_rng(1212)
    case = Case("clear_at_done", 1212, "user 0 sounded and one request that names it twice, "
                "so that the batch's only result is an error, CONFIG and NOISE at their reset "
                "values")
    users = random_users(rng, (0,))
    case.batch(rows_beats(0, users[0]), [(0, 0)], prune=1, noise=0)
    return case


CASES = {
    "workload": case_workload, "prune": case_prune, "random": case_random,
    "saturate": case_saturate, "order": case_order, "short": case_short, "ties": case_ties,
    "ceiling": case_ceiling, "colocated": case_colocated, "nulling": case_nulling,
    "many_errors": case_many_errors, "meetings": case_meetings,
    "tail_sounding": case_tail_sounding, "clear_at_done": case_clear_at_done,
}

# Cases of a later release go to that release's folder, since tests/cases
# is locked to release 1.1's sources
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDERS = {"many_errors": os.path.join(ROOT, "sram7", "cases"),
                "meetings": os.path.join(ROOT, "eco", "cases"),
                "tail_sounding": os.path.join(ROOT, "eco", "cases"),
                "clear_at_done": os.path.join(ROOT, "eco", "cases")}


def main():
    parser = argparse.ArgumentParser(description="Writes the cases from the model")
    parser.add_argument("--out", help="folder for every case named (default tests/cases, "
                        "sram7/cases for many_errors, eco/cases for meetings, tail_sounding "
                        "and clear_at_done)")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.names:
        folder = args.out or CASE_FOLDERS.get(name, os.path.join(ROOT, "tests", "cases"))
        CASES[name]().write(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
