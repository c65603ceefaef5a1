#!/usr/bin/env python3
# ============================================================================
# run_gram.py    Unit cases of the ingest and Gram engine
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import psu_model as model  # noqa: E402

SOURCES = [
    "tests/unit/gram/tb_gram.sv",
    "rtl/psu_ingest.sv",
    "rtl/psu_gram.sv",
    "rtl/psu_cmul.sv",
    "rtl/psu_normalize.sv",
    "rtl/psu_clock_gate.sv",
    "rtl/psu_sram_256x128.sv",
    "rtl/psu_sram_64x256.sv",
    "rtl/psu_sram_256x32.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeram7_256x32.sv",
]


# ============================================================================
# Stimulus
# ============================================================================

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.batches = []
        self.expect = {}

    def beat(self, user, antenna, samples):
        data = sum(model.pack_complex(re, im) << (32 * p) for p, (re, im) in enumerate(samples))
        self.lines.append(f"beat {user} {antenna} {data:032x}")

    def rows(self, user, antennas, maker):
        for antenna in antennas:
            self.beat(user, antenna, maker(user, antenna))

    def random_samples(self, user, antenna, scale=32767):
        return [(self.rng.randint(-scale - 1, scale), self.rng.randint(-scale - 1, scale))
                for _ in range(4)]

    def batch(self, requests, start_delay=0, back_to_back=True, edge_beat=False):
        for request in requests:
            self.lines.append(f"request {request:x}")
        self.lines.append(f"batch {len(requests)} {start_delay} {int(edge_beat)}")
        self.batches.append({"requests": list(requests), "back_to_back": back_to_back})

    def text(self):
        return "\n".join(self.lines) + "\n"


def pair(u, v, last=False):
    return u | (v << 4) | (int(last) << 8)


def case_order(seed):
    case = Case("order", seed)
    plain = case.random_samples
    case.rows(0, range(64), plain)
    case.rows(1, range(63), plain)
    case.rows(2, list(range(64)) + [5], plain)
    case.rows(3, list(range(31)) + [32, 33], plain)
    case.rows(3, range(64), plain)
    case.rows(4, range(64), plain)
    case.rows(4, range(64), plain)
    case.rows(5, list(range(11)) + list(range(10, 64)), plain)
    case.rows(7, list(range(64)) + [0], plain)
    case.rows(8, range(1, 64), plain)
    for antenna in range(64):
        case.beat(9, antenna, plain(9, antenna))
        case.beat(10, antenna, plain(10, antenna))
    case.rows(11, [0, 1, 2, 3, 63, 4], plain)
    case.rows(11, range(64), plain)
    case.rows(11, [2], plain)
    case.lines.append("drain")
    requests = [pair(0, 3), pair(1, 0), pair(0, 2), pair(3, 4), pair(5, 0), pair(6, 9),
                pair(7, 10), pair(8, 4), pair(9, 10), pair(10, 9), pair(4, 4), pair(11, 0, True)]
    case.batch(requests, back_to_back=False)
    case.expect["sounded"] = [{0, 3, 4, 9, 10}]
    return case


def case_saturate(seed):
    case = Case("saturate", seed)
    rng = case.rng

    def near_limit(user, antenna):
        first = (-32768, -32752) if antenna == 17 else (-32768, -32768)
        return [first] + [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(3)]

    def most_negative(user, antenna):
        return [(-32768, -32768)] + [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(3)]

    def zero(user, antenna):
        return [(0, 0)] * 4

    def small(user, antenna):
        return [(rng.randint(-24, 24), rng.randint(-24, 24)) for _ in range(4)]

    def positive_limit(user, antenna):
        return [(32767, 32767), (32760, -32768), (8, -8), (24, -24)]

    def ties(user, antenna):
        return [(rng.choice([-1, 1]) * (16 * rng.randint(0, 2047) + 8),
                 rng.choice([-1, 1]) * (16 * rng.randint(0, 2047) + 8)) for _ in range(4)]

    def low_exponent(user, antenna):
        return [(rng.randint(-1200, 1200), rng.randint(-1200, 1200)) for _ in range(4)]

    makers = [near_limit, most_negative, zero, small, positive_limit, ties, case.random_samples,
              low_exponent, low_exponent]
    for user, maker in enumerate(makers):
        case.rows(user, range(64), maker)
    case.lines.append("drain")
    requests = [pair(0, 1), pair(1, 0), pair(0, 4), pair(4, 0), pair(2, 3), pair(3, 5),
                pair(5, 6), pair(6, 6), pair(0, 6), pair(7, 8), pair(8, 7), pair(7, 3), pair(4, 5, True)]
    case.batch(requests, back_to_back=False)
    case.expect["exponents"] = {0: 14, 1: 15, 2: 0, 3: 0}
    case.expect["saturated"] = True
    return case


def case_workload(seed):
    case = Case("workload", seed)
    case.lines.append("valid 100")
    for antenna in range(64):
        for user in range(16):
            case.beat(user, antenna, case.random_samples(user, antenna))
    case.lines.append("drain")
    rng = case.rng
    requests = []
    for slot in range(120):
        u, v = rng.sample(range(16), 2)
        requests.append(pair(u, v, slot == 119))
    case.batch(requests)
    return case


def case_batches(seed):
    case = Case("batches", seed)
    rng = case.rng
    scales = [32767, 4000, 300, 32767, 20000, 1000]
    for user in range(6):
        case.rows(user, range(64), lambda u, a: case.random_samples(u, a, scales[u]))
    case.lines.append("drain")
    requests = [pair(0, 1), pair(2, 2), pair(1, 2), pair(9, 1), pair(3, 4), pair(4, 5),
                pair(5, 0), pair(2, 0, True)]
    case.batch(requests)

    # Sounding for the next batch arrives while this one runs and while it starts
    for user in (1, 6, 7, 8):
        case.rows(user, range(64), lambda u, a: case.random_samples(u, a, 12000))
    case.rows(2, range(40), case.random_samples)
    case.lines.append("valid 100")
    requests = [pair(1, 6), pair(6, 7), pair(7, 8), pair(8, 1), pair(2, 1), pair(0, 1),
                pair(6, 8, True)]
    case.batch(requests, start_delay=rng.randint(200, 400), back_to_back=False, edge_beat=True)
    case.lines.append("valid 70")

    case.rows(2, range(40, 64), case.random_samples)
    case.rows(2, range(64), case.random_samples)
    case.rows(12, range(64), case.random_samples)
    for user in (13, 14):
        case.rows(user, range(64), case.random_samples)
    case.lines.append("wait 1000")
    requests = [pair(12, 13), pair(13, 12), pair(2, 12), pair(14, 2), pair(2, 14, True)]
    case.batch(requests, start_delay=0, back_to_back=False)
    return case


def case_errors(seed):
    case = Case("errors", seed)
    rng = case.rng
    for user in range(0, 16, 2):
        case.rows(user, range(64), case.random_samples)
    case.lines.append("drain")
    requests = []
    for slot in range(60):
        u = rng.randrange(16)
        v = rng.randrange(16)
        if slot % 3 == 0:
            u, v = rng.sample(range(0, 16, 2), 2)
        requests.append(pair(u, v, slot == 59))
    case.batch(requests, back_to_back=False)
    return case


def case_empty(seed):
    case = Case("empty", seed)
    case.batch([pair(0, 1), pair(2, 2), pair(3, 4, True)], back_to_back=False)
    case.rows(5, range(64), case.random_samples)
    case.rows(6, range(64), case.random_samples)
    case.lines.append("drain")
    case.batch([pair(5, 6, True)])
    case.rows(5, range(64), case.random_samples)
    case.lines.append("drain")
    case.batch([pair(5, 6), pair(6, 5, True)], back_to_back=False)
    case.expect["sounded"] = [set(), {5, 6}, {5}]
    return case


CASES = {
    "order": case_order,
    "saturate": case_saturate,
    "workload": case_workload,
    "batches": case_batches,
    "errors": case_errors,
    "empty": case_empty,
}


# ============================================================================
# Check against the model
# ============================================================================

def hex_word(text):
    # Unknown bits read as -1, which never equals a stored word
    try:
        return int(text, 16)
    except ValueError:
        return -1


def beat_samples(data):
    return [model.unpack_complex(data >> (32 * p)) for p in range(4)]


def check(case, log_lines):
    faults = []
    unit = model.Unit()
    batch_index = -1
    batch = None
    expected = None
    start = 0
    saturated_seen = False
    figures = []
    beat_cycles = []

    for line in log_lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "A":
            cycle, user, antenna, data = int(words[1]), int(words[2]), int(words[3]), int(words[4], 16)
            beat_cycles.append(cycle)
            unit.sound(user, antenna, beat_samples(data))
        elif kind == "G":
            batch_index += 1
            batch = case.batches[batch_index]
            start = int(words[1])
            sounded_rtl = hex_word(words[3])
            pairs = int(words[4])
            sounded = unit.sounded()
            mask = sum(1 << u for u in range(16) if sounded[u])
            if mask != sounded_rtl:
                faults.append(f"batch {batch_index}: sounded {sounded_rtl:04x}, model {mask:04x}")
            if "sounded" in case.expect:
                want = sum(1 << u for u in case.expect["sounded"][batch_index])
                if mask != want:
                    faults.append(f"batch {batch_index}: case expects sounded {want:04x}, model {mask:04x}")
            if pairs != len(batch["requests"]):
                faults.append(f"batch {batch_index}: pair count {pairs}")
            expected = {"own": {}, "cross": {}, "queue": {}, "exponent": {}}
            for user in range(16):
                if sounded[user]:
                    block = model.gram_block(unit.rows(user), unit.rows(user))
                    entries, exponent, saturated = model.normalize_detail(block)
                    saturated_seen |= bool(saturated)
                    expected["own"][user] = model.own_words(entries, exponent)
                    expected["exponent"][user] = exponent
            valid = 0
            for slot, request in enumerate(batch["requests"]):
                u, v = request & 15, (request >> 4) & 15
                if u == v or not sounded[u] or not sounded[v]:
                    expected["queue"][slot] = model.queue_word(request, 0, True)
                else:
                    block = model.gram_block(unit.rows(u), unit.rows(v))
                    entries, exponent, saturated = model.normalize_detail(block)
                    saturated_seen |= bool(saturated)
                    expected["cross"][slot] = model.cross_words(entries)
                    expected["queue"][slot] = model.queue_word(request, exponent, False)
                    valid += 1
            batch["reads"] = 16 * (sum(sounded) + valid)
            unit.count = [0] * 16
        elif kind == "E":
            banks, first, last, count, gaps = (int(w) for w in words[1:6])
            closed = [cycle for cycle in beat_cycles if start < cycle <= banks]
            if closed:
                faults.append(f"batch {batch_index}: {len(closed)} beats accepted while the banks are "
                              f"read, first at cycle {closed[0]}")
            if count != batch["reads"]:
                faults.append(f"batch {batch_index}: {count} group reads, expected {batch['reads']}")
            if batch["back_to_back"] and gaps != 0:
                faults.append(f"batch {batch_index}: {gaps} gaps between group reads")
            edge = "a beat at the closing edge, " if start in beat_cycles else ""
            figures.append(f"batch {batch_index}: {count // 16} blocks, reads {first}..{last}, "
                           f"gaps {gaps}, {edge}banks released at {banks}")
        elif kind == "O":
            address, word = int(words[1]), hex_word(words[2])
            user, row = address >> 2, address & 3
            if user in expected["own"] and word != expected["own"][user][row]:
                faults.append(f"batch {batch_index}: own word {user}.{row} {word:064x} "
                              f"expected {expected['own'][user][row]:064x}")
        elif kind == "C":
            slot, row, word = int(words[1]), int(words[2]), hex_word(words[3])
            if slot in expected["cross"] and word != expected["cross"][slot][row]:
                faults.append(f"batch {batch_index}: cross word {slot}.{row} {word:032x} "
                              f"expected {expected['cross'][slot][row]:032x}")
        elif kind == "X":
            slot, row, word = int(words[1]), int(words[2]), hex_word(words[3])
            if slot not in expected["cross"] or word != expected["cross"][slot][row]:
                faults.append(f"batch {batch_index}: cross word {slot}.{row} read as {word:032x} "
                              "once counted")
        elif kind in ("W", "Q"):
            slot, word = int(words[1]), hex_word(words[2])
            if word != expected["queue"][slot]:
                faults.append(f"batch {batch_index}: queue word {slot} {'read' if kind == 'Q' else 'stored'} "
                              f"{word:08x} expected {expected['queue'][slot]:08x}")
        elif kind == "D":
            if int(words[1]) != 0:
                faults.append(f"bench counted {words[1]} errors")
            batch = None

    if batch_index + 1 != len(case.batches):
        faults.append(f"{batch_index + 1} of {len(case.batches)} batches ran")
    if "exponents" in case.expect and batch_index >= 0:
        for user, exponent in case.expect["exponents"].items():
            if expected["exponent"].get(user) != exponent:
                faults.append(f"user {user}: model exponent {expected['exponent'].get(user)}, case expects {exponent}")
    if case.expect.get("saturated") and not saturated_seen:
        faults.append("no entry saturated")
    return faults, figures


# ============================================================================
# Build and run
# ============================================================================

def build(folder, rtl):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
               "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-UNUSEDSIGNAL",
               "--top-module", "tb_gram", "--Mdir", folder, "-o", "tb_gram"]
    for source in SOURCES:
        if source.startswith("rtl/"):
            command.append(os.path.join(rtl, source[4:]))
        else:
            command.append(os.path.join(ROOT, source))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build failed")
    return os.path.join(folder, "tb_gram")


def run_case(binary, folder, name, seed):
    case = CASES[name](seed)
    stim = os.path.join(folder, f"{name}.stim")
    log = os.path.join(folder, f"{name}.log")
    with open(stim, "w") as handle:
        handle.write(case.text())
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run([binary, f"+stim={stim}", f"+log={log}", f"+seed={seed}"],
                            capture_output=True, text=True)
    faults = []
    if result.returncode != 0:
        faults.append(f"simulation ended with {result.returncode}")
        faults += [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line][:10]
    if not os.path.exists(log):
        return faults + ["no log"], []
    with open(log) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith("D "):
        faults.append("log ends early")
    checked, figures = check(case, lines)
    return faults + checked, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gram", "sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build, args.rtl)
    failed = 0
    for name in args.cases:
        faults, figures = run_case(binary, args.build, name, args.seed)
        for figure in figures:
            print(f"  {name}: {figure}")
        if faults:
            failed += 1
            print(f"FAIL {name}")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            print(f"PASS {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
