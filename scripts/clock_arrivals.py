#!/usr/bin/env python3
# ============================================================================
# clock_arrivals.py : clock arrivals by head gate, from clock_arrivals.tsv
# ============================================================================

# Reads the file that scripts/clock_arrivals.tcl writes and prints, for the
# switched clk_core registers at the chosen corner, the mean and spread, the
# groups by head gate (nearest clock gate above the register) sorted by
# mean, and the registers furthest from the mean. A header or a line that
# does not parse, or no register of the switched domain, stops it with an
# error.

import argparse
import collections
import sys

COLUMNS = ["clock", "pin", "master", "domain", "slow_ns", "fast_ns", "head_gate", "driver"]


def fail(message):
    print(f"clock_arrivals: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--corner", choices=["slow", "fast"], default="slow")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--domain", default="PD_SW")
    parser.add_argument("--groups", type=int, default=12, help="latest and earliest groups shown")
    parser.add_argument("--pins", type=int, default=8, help="latest and earliest registers shown")
    args = parser.parse_args()
    try:
        lines = open(args.tsv).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{args.tsv}: header is not {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{args.tsv}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        try:
            row["time"] = float(row[f"{args.corner}_ns"])
        except ValueError:
            fail(f"{args.tsv}:{number}: latency {row[args.corner + '_ns']!r} is not a number")
        if row["clock"] == args.clock and row["domain"] == args.domain:
            rows.append(row)
    if not rows:
        fail(f"no {args.clock} register in {args.domain}")
    times = [row["time"] for row in rows]
    mean = sum(times) / len(times)
    print(f"{args.clock} {args.domain} {args.corner}: {len(rows)} registers, mean {mean:.3f} ns, "
          f"min {min(times):.3f}, max {max(times):.3f}, spread {max(times) - min(times):.3f} ns")
    for low, high in [(-0.15, 0.15), (-0.10, 0.10)]:
        inside = sum(1 for t in times if mean + low <= t <= mean + high)
        print(f"within {low:+.2f} .. {high:+.2f} ns of the mean: {inside} ({100.0 * inside / len(rows):.1f}%)")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["head_gate"]].append(row["time"])
    table = sorted(((sum(v) / len(v), min(v), max(v), len(v), k) for k, v in groups.items()))
    print(f"{len(table)} head gates; earliest and latest groups by mean:")
    print(f"{'Head gate':60s} {'Regs':>5s} {'Mean':>7s} {'Min':>7s} {'Max':>7s}")
    shown = table if len(table) <= 2 * args.groups else table[:args.groups] + [None] + table[-args.groups:]
    for entry in shown:
        if entry is None:
            print("...")
            continue
        gmean, gmin, gmax, count, name = entry
        print(f"{name:60s} {count:5d} {gmean:7.3f} {gmin:7.3f} {gmax:7.3f}")
    ordered = sorted(rows, key=lambda row: row["time"])
    print("earliest registers:")
    for row in ordered[:args.pins]:
        print(f"  {row['time']:.3f} {row['pin']} (gate {row['head_gate']}, driver {row['driver']})")
    print("latest registers:")
    for row in ordered[-args.pins:]:
        print(f"  {row['time']:.3f} {row['pin']} (gate {row['head_gate']}, driver {row['driver']})")


if __name__ == "__main__":
    main()
