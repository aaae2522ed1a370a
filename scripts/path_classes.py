#!/usr/bin/env python3
# ===========================================================================
# path_classes.py : groups worst paths by start and end register
# ===========================================================================

import collections
import re
import sys


def register_class(name):
    name = re.sub(r"g_engine\[\d\]", "g_engine[*]", name)
    name = re.sub(r"g_state\[\d+\]", "g_state[*]", name)
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    instance, _, pin = name.rpartition("/")
    if "u_macro" in instance:
        return instance + "/" + re.sub(r"\[\d+\]$", "", pin)
    instance = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", instance)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes.py PATHS.tsv SLACK_LIMIT")
    limit = float(sys.argv[2])
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack", "start", "end"]:
            sys.exit("path_classes.py: %s has no path table header" % sys.argv[1])
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows:
        sys.exit("path_classes.py: %s lists no path" % sys.argv[1])

    classes = collections.OrderedDict()
    for row in rows:
        if len(row) != 9:
            sys.exit("path_classes.py: unparsed line: %s" % "\t".join(row))
        slack = float(row[0])
        if slack > limit:
            continue
        key = (register_class(row[1]), register_class(row[2]))
        entry = classes.setdefault(key, {"paths": 0, "worst": slack, "cells": 0, "cell": 0.0,
                                         "wire": 0.0, "buffers": 0, "skew": 0.0})
        entry["paths"] += 1
        entry["worst"] = min(entry["worst"], slack)
        entry["cells"] += int(row[3])
        entry["cell"] += float(row[4])
        entry["wire"] += float(row[5])
        entry["buffers"] += int(row[6])
        entry["skew"] += float(row[8]) - float(row[7])

    print("%-56s %-56s %5s %7s %5s %6s %6s %5s %6s" % ("Start", "End", "Paths", "Worst", "Cells",
                                                       "Cell", "Wire", "Buf", "Skew"))
    for (start, end), entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        count = entry["paths"]
        print("%-56s %-56s %5d %7.3f %5.1f %6.2f %6.2f %5.1f %6.3f" % (
            start[-56:], end[-56:], count, entry["worst"], entry["cells"] / count,
            entry["cell"] / count, entry["wire"] / count, entry["buffers"] / count,
            entry["skew"] / count))


if __name__ == "__main__":
    main()
