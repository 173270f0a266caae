#!/usr/bin/env python3
"""Summary of an envelope search run (make envelope-search).

Reads the simulator logs of the pattern chunks, checks that every pattern of
the pattern file ran and that no bench check failed, and prints the number of
patterns whose next-in-domain completions inside the arrival envelope left
more than BOUND cycles after their headers, with a histogram of each
pattern's largest latency and the misses. Exits 1 on any miss, any failed
check, a missing pattern or an unreadable line, so the search passes only
when every pattern meets the bound.

Usage: summary.py PATTERNS BOUND LOG...
"""
import collections
import re
import sys


def main():
    patterns, bound, logs = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    names = [line.split()[0] for line in open(patterns) if line.strip()]
    results = {}
    failed = []
    for log in logs:
        ended = False
        for line in open(log, errors="replace"):
            if line.startswith("SEARCH END"):
                ended = True
            elif line.startswith("SEARCH "):
                m = re.match(r"SEARCH (\S+) max (-?\d+):(.*)$", line.rstrip("\n"))
                if not m:
                    failed.append(f"{log}: unreadable line: {line.strip()}")
                    continue
                results[m.group(1)] = (int(m.group(2)), m.group(3).strip())
            elif "BENCH FAIL" in line:
                failed.append(f"{log}: {line.strip()}")
        if not ended:
            failed.append(f"{log}: the run did not reach its end")
    missing = [n for n in names if n not in results]
    histogram = collections.Counter(v[0] for v in results.values())
    misses = sorted((n for n in results if results[n][0] > bound), key=lambda n: (-results[n][0], n))
    print(f"envelope search: {len(results)} of {len(names)} patterns ran, {len(misses)} above {bound} cycles")
    print("largest latency per pattern (-1: none inside the envelope): "
          + ", ".join(f"{k}: {histogram[k]}" for k in sorted(histogram)))
    for n in misses:
        print(f"miss {n} {results[n][0]}: {results[n][1]}")
    for f in failed[:20]:
        print(f"fail {f}")
    if missing:
        print(f"fail {len(missing)} patterns did not run, the first {missing[0]}")
    return 1 if misses or failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
