#!/usr/bin/env python3
# ============================================================================
# search_vectors.py    Memory images and expected results for the search bench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import psu_model as model  # noqa: E402


# ============================================================================
# Channels
# ============================================================================

def random_rows(rng, scale):
    def sample():
        return int(model.clamp(round(rng.gauss(0, scale)), -32768, 32767))
    return [[(sample(), sample()) for _ in range(model.PORTS)] for _ in range(model.ANTENNAS)]


def mixed_rows(rng, base, own, weight):
    return [[(int(model.clamp(b[0] * weight + o[0], -32768, 32767)),
              int(model.clamp(b[1] * weight + o[1], -32768, 32767)))
             for b, o in zip(row_b, row_o)] for row_b, row_o in zip(base, own)]


def extreme_rows():
    rows = [[(-32768, -32768)] * model.PORTS for _ in range(model.ANTENNAS)]
    rows[9] = [(-32768, -32512)] * model.PORTS
    return rows


# ============================================================================
# Batches
# ============================================================================

def make_batch(rng, pairs, prune, unsounded):
    unit = model.Unit()
    base = random_rows(rng, 4000)
    rows = {}
    for user in range(model.USERS):
        scale = rng.choice((300, 1500, 4000, 9000))
        own = random_rows(rng, scale)
        rows[user] = mixed_rows(rng, base, own, rng.choice((0, 0.5, 1.0, 2.0)))
    rows[rng.randrange(model.USERS)] = extreme_rows()

    beats = []
    missing = set(rng.sample(range(model.USERS), unsounded))
    for user in range(model.USERS):
        count = rng.randrange(model.ANTENNAS) if user in missing else model.ANTENNAS
        for antenna in range(count):
            beats.append((user, antenna, rows[user][antenna]))
    for user, antenna, samples in beats:
        unit.sound(user, antenna, samples)
    sounded = unit.sounded()

    own_image = [rng.getrandbits(256) for _ in range(64)]
    levels = []
    for user in range(model.USERS):
        if sounded[user]:
            block = model.gram_block(unit.rows(user), unit.rows(user))
            entries, exponent = model.normalize_block(block)
            for row, word in enumerate(model.own_words(entries, exponent)):
                own_image[4 * user + row] = word
            forms = model.quad_forms(entries)
            levels += [model.LOG(max(model.operand(a), 1)) + 256 * exponent for a in forms]

    requests = []
    for slot in range(pairs):
        u = rng.randrange(model.USERS)
        v = rng.randrange(model.USERS)
        if rng.random() < 0.85:
            while v == u:
                v = rng.randrange(model.USERS)
        requests.append(u | (v << 4) | ((slot == pairs - 1) << 8))

    levels.sort()
    noise = levels[len(levels) // 2] - rng.randrange(0, 4000) if levels else 0
    noise &= 0xFFFF

    detail = []
    results = unit.run_batch(requests, noise, int(prune), detail)

    cross_image = []
    queue_words = []
    for record in detail:
        if record["error"]:
            cross_image += [rng.getrandbits(128) for _ in range(4)]
            queue_words.append(model.queue_word(record["request"], 0, True))
        else:
            entries, exponent, _ = record["cross"]
            cross_image += model.cross_words(entries)
            queue_words.append(model.queue_word(record["request"], exponent, False))

    sounded_mask = sum(1 << u for u in range(model.USERS) if sounded[u])
    return {
        "config": [pairs, sounded_mask, noise, int(prune)],
        "own": own_image, "cross": cross_image, "queue": queue_words,
        "results": results,
        "scored": [r["stats"]["scored"] for r in detail if not r["error"]],
    }


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Vectors for the search unit bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--batches", type=int, default=4)
    parser.add_argument("--pairs", type=int, default=12)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    batches = []
    for number in range(args.batches):
        if number % 2 and batches:
            # same batch again with the other pruning setting
            repeat = dict(batches[-1])
            repeat["config"] = batches[-1]["config"][:3] + [1 - batches[-1]["config"][3]]
            batches.append(repeat)
            continue
        pairs = args.pairs if number else max(args.pairs, 3)
        batches.append(make_batch(rng, pairs, rng.random() < 0.5, rng.randrange(3)))

    for number, batch in enumerate(batches):
        stem = os.path.join(args.out, f"batch{number}")
        write_hex(stem + "_config.hex", batch["config"], 8)
        write_hex(stem + "_own.hex", batch["own"], 64)
        write_hex(stem + "_cross.hex", batch["cross"], 32)
        write_hex(stem + "_queue.hex", batch["queue"], 8)
        write_hex(stem + "_results.hex", batch["results"], 8)
    write_hex(os.path.join(args.out, "batches.hex"), [len(batches)], 8)
    scored = [s for batch in batches for s in batch["scored"]]
    print(f"{len(batches)} batches, {sum(len(b['results']) for b in batches)} pairs, "
          f"model scored {sum(scored)} of {784 * len(scored)} candidates with pruning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
