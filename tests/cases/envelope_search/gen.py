#!/usr/bin/env python3
"""Arrival patterns for the envelope search (test=envelope_search).

Writes one pattern a line: NAME SLICE COUNT, then DOMAIN LINK CYCLE FLITS for
each request in the order of acceptance (tag order on an idle slice). Two
families, drawn from a fixed seed so the file is the same on every run:

* chain: a domain A whose middle reads wait done in the reorder buffer, its
  head in cycle 0 and its last read one to three cycles later, and one to
  three reads of a domain B that park on other links around them (B's head
  comes after the case). This is the shape of the envelope case e_parked.
* mixed: two to four domains of one to four reads each, headers in cycles
  0 to 8 on any link, with some reads done in the reorder buffer first.

Only the reference model decides which completions lie inside the arrival
envelope; a pattern outside it simply measures nothing.

Usage: gen.py COUNT_CHAIN COUNT_MIXED SEED > patterns.txt
"""
import random
import sys


def place(link_busy, link, at, flits):
    """True when the link is free for the packet's flits from cycle at."""
    for start, end in link_busy[link]:
        if at < end and start < at + flits:
            return False
    return True


def chain(rng, name):
    done = rng.randint(1, 3)
    busy = {l: [] for l in range(4)}
    reqs = []  # (domain, link, at, flits, key)
    head_link = rng.randrange(4)
    busy[head_link].append((0, 3))
    reqs.append((0, head_link, 0, 3))
    at = -rng.randint(done * 4 + 6, done * 4 + 14)
    for _ in range(done):
        link = rng.randrange(4)
        while not place(busy, link, at, 3):
            at += 1
        busy[link].append((at, at + 3))
        reqs.append((0, link, at, 3))
        at += rng.randint(2, 5)
    for _ in range(20):
        last_at = rng.randint(1, 3)
        last_link = rng.randrange(4)
        if place(busy, last_link, last_at, 3):
            break
    else:
        return None
    busy[last_link].append((last_at, last_at + 3))
    reqs.append((0, last_link, last_at, 3))
    a_reqs = reqs
    b_reqs = [(1, rng.randrange(4), 12 + rng.randint(0, 3), 3)]
    for _ in range(rng.randint(1, 3)):
        for _ in range(20):
            link = rng.randrange(4)
            at_b = rng.randint(0, 5)
            flits = rng.choice((2, 3, 3))
            if place(busy, link, at_b, flits):
                busy[link].append((at_b, at_b + flits))
                b_reqs.append((1, link, at_b, flits))
                break
    # acceptance order: each domain in its own order, interleaved at random
    order = []
    a, b = list(a_reqs[:1] + a_reqs[1:]), list(b_reqs)
    a_sorted = [a[0]] + a[1:]
    while a_sorted or b:
        if b and (not a_sorted or rng.random() < 0.4):
            order.append(b.pop(0))
        else:
            order.append(a_sorted.pop(0))
    return order


def mixed(rng):
    busy = {l: [] for l in range(4)}
    domains = rng.randint(2, 4)
    reqs = []
    for d in range(domains):
        count = rng.randint(1, 4)
        for k in range(count):
            flits = rng.choice((1, 2, 3, 3))
            for _ in range(30):
                link = rng.randrange(4)
                at = rng.randint(-20, -8) if (k > 0 and rng.random() < 0.35) else rng.randint(0, 8)
                if place(busy, link, at, flits):
                    busy[link].append((at, at + flits))
                    reqs.append((d, link, at, flits))
                    break
    per = {}
    for r in reqs:
        per.setdefault(r[0], []).append(r)
    order = []
    while any(per.values()):
        d = rng.choice([d for d in per if per[d]])
        order.append(per[d].pop(0))
    return order


def main():
    chains, mixes, seed = int(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3])
    rng = random.Random(seed)
    slices = [0, 1, 2, 3, 4, 5, 6, 7]
    n = 0
    for i in range(chains):
        pattern = chain(rng, i)
        if pattern is None:
            continue
        fields = " ".join(f"{d} {l} {a} {f}" for d, l, a, f in pattern)
        print(f"chain{i} {slices[i % 8]} {len(pattern)} {fields}")
        n += 1
    for i in range(mixes):
        pattern = mixed(rng)
        fields = " ".join(f"{d} {l} {a} {f}" for d, l, a, f in pattern)
        print(f"mixed{i} {slices[i % 8]} {len(pattern)} {fields}")


if __name__ == "__main__":
    main()
