#!/usr/bin/env python3
# ============================================================================
# power_tables.py : sign-off power by unit, group and clock branch
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys

POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["clock", "instance", "master", "parent", "branch", "level", "fanout", "net",
                "wire_um", "wire_cap_ff", "pin_cap_ff", "input_cap_ff", "registers", "macro_pins",
                "single_load", "gate_driver"]
SINK_COLUMNS = ["clock", "instance", "master", "kind", "branch", "net"]
BRANCH_ORDER = ["root", "always-on", "switched", "g_engine[0].u_engine", "g_engine[1].u_engine",
                "u_viterbi", "u_viterbi.u_trellis", "host"]
BRANCH_GATES = {
    "root": "none",
    "always-on": "none",
    "switched": "u_core_clocks.u_sw_gate.u_icg",
    "g_engine[0].u_engine": "g_engine[0].u_engine.u_clk_gate.u_icg",
    "g_engine[1].u_engine": "g_engine[1].u_engine.u_clk_gate.u_icg",
    "u_viterbi": "u_viterbi.u_clk_gate.u_icg",
    "u_viterbi.u_trellis": "u_viterbi.u_trellis.u_clk_gate.u_icg",
    "host": "none",
}
BRANCH_LABELS = {
    "root": "clk_core root",
    "always-on": "clk_core always-on",
    "switched": "switched",
    "g_engine[0].u_engine": "g_engine[0]",
    "g_engine[1].u_engine": "g_engine[1]",
    "u_viterbi": "u_viterbi",
    "u_viterbi.u_trellis": "u_viterbi.u_trellis",
    "host": "clk_host",
}

# Clock cells outside a unit are counted by the unit that owns their gate
BRANCH_UNITS = {
    "root": "clk_core root and always-on tree",
    "always-on": "clk_core root and always-on tree",
    "switched": "switched branch (u_sw_gate)",
    "g_engine[0].u_engine": "g_engine[0]",
    "g_engine[1].u_engine": "g_engine[1]",
    "u_viterbi": "u_viterbi",
    "u_viterbi.u_trellis": "u_viterbi",
    "host": "clk_host tree",
}
TOP_LEVEL = "top level (repair, hold, fill, decap)"
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.0005


def fail(message):
    print(f"power_tables: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                fail(f"{path}: header {header} is not {columns}")
            rows = []
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(columns):
                    fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
                rows.append(dict(zip(columns, fields)))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_instances(path):
    instances = {}
    for row in read_tsv(path, ["instance", "cell"] + POWER_COLUMNS):
        try:
            power = [float(row[column]) for column in POWER_COLUMNS]
        except ValueError:
            fail(f"{path}: unreadable power on {row['instance']}")
        if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * abs(power[3]):
            fail(f"{path}: parts of {row['instance']} do not add up to its total")
        if row["instance"] in instances:
            fail(f"{path}: {row['instance']} listed twice")
        instances[row["instance"]] = (row["cell"], power)
    return instances


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


# Toggle rate of each gate's output against clk_core, from the workload's
# activity file
def read_enables(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    wanted = {gate + ".GCLK" for gate in BRANCH_GATES.values() if gate != "none"}
    rates = {}
    try:
        with open(path) as handle:
            for line in handle:
                if "GCLK" not in line and "activity(clk_core)" not in line:
                    continue
                match = pattern.match(line.strip())
                if not match:
                    fail(f"{path}: unread line {line.strip()}")
                name = match.group(1).replace("\\", "")
                if name in wanted or name == "clk_core":
                    rates[name] = float(match.group(2))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    missing = sorted(wanted - set(rates)) + ([] if "clk_core" in rates else ["clk_core"])
    if missing:
        fail(f"{path}: no activity for {', '.join(missing)}")
    enables = {}
    for branch, gate in BRANCH_GATES.items():
        enables[branch] = 1.0 if gate == "none" else rates[gate + ".GCLK"] / rates["clk_core"]
    return enables


# ============================================================================
# Tables
# ============================================================================

def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) for i in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,]*\.?\d+%?", row[i]) or row[i] == "" for row in cells)
               for i in range(len(headers))]
    numeric[0] = False
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(widths[i]) if numeric[i] else value.ljust(widths[i])
                         for i, value in enumerate(values)).rstrip()

    body = [line(row) for row in cells]
    return "\n".join([rule, line(headers), rule] + body + [rule])


def thousands(number):
    return f"{number:,}" if number else ""


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts(watts):
    return f"{watts * 1e6:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def add(total, power):
    for i in range(4):
        total[i] += power[i]


def unit_of(instance):
    match = re.match(r"(g_engine\[\d+\])\.u_engine\.|(u_\w+)\.", instance)
    if not match:
        return TOP_LEVEL
    return match.group(1) or match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off power check")
    parser.add_argument("--instances", required=True, help="power check's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--tree", required=True, help="clock_tree.tsv of clock_tree_tables.tcl")
    parser.add_argument("--sinks", required=True, help="clock_sinks.tsv of clock_tree_tables.tcl")
    parser.add_argument("--activity", required=True, help="workload activity.tcl")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    figures = read_figures(arguments.report)
    enables = read_enables(arguments.activity)
    dump = read_tsv(arguments.tree, TREE_COLUMNS)
    tree = [row for row in dump if row["master"] != "port"]
    ports = [row for row in dump if row["master"] == "port"]
    sinks = read_tsv(arguments.sinks, SINK_COLUMNS)

    # A register gate's branch is counted in the branch of the unit gate
    # above it, and its clock cells in the register gate's own unit
    for row in tree + sinks:
        if row["instance"] not in instances:
            fail(f"{row['instance']} of the clock dump has no power row")
        if row["branch"] not in BRANCH_ORDER:
            unit = unit_of(row["branch"])
            if unit == TOP_LEVEL:
                fail(f"unknown branch {row['branch']} on {row['instance']}")
            row["gate_unit"] = unit
            row["branch"] = (f"{unit}.u_engine" if unit.startswith("g_engine[")
                             else "u_viterbi" if unit == "u_viterbi" else "switched")
    diodes = [row for row in sinks if row["kind"] == "other" and row["master"] == "sg13g2_antennanp"]
    sinks = [row for row in sinks if row not in diodes]
    if diodes:
        print(f".. antenna diodes on clock nets, left out of the sink tables: {len(diodes)}")
        print()
    tree_of = {row["instance"]: row for row in tree}
    registers = {row["instance"]: row for row in sinks if row["kind"] == "register"}

    # ------------------------------------------------------------ groups
    groups = collections.OrderedDict(
        (name, [0, [0.0] * 4]) for name in ["clock network", "registers", "combinational", "macros"])
    for instance, (cell, power) in instances.items():
        if instance in tree_of:
            group = "clock network"
        elif cell.startswith("RM_IHPSG13"):
            group = "macros"
        elif instance in registers:
            group = "registers"
        else:
            group = "combinational"
        groups[group][0] += 1
        add(groups[group][1], power)

    total = [0.0] * 4
    for count, power in groups.values():
        add(total, power)
    signed = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
              "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    checks = [(f"{name} total", groups[name][1][3], figures[key]) for name, key in signed.items()]
    checks += [("internal", total[0], figures["internal_power_mw"]),
               ("switching", total[1], figures["switching_power_mw"]),
               ("leakage", total[2], figures["leakage_power_mw"]),
               ("total", total[3], figures["power_mw"])]
    misses = [f"{name} {value * 1e3:.4f} mW against {figure:.4f} mW"
              for name, value, figure in checks if abs(value * 1e3 - figure) > TOLERANCE_MW]
    if misses:
        fail("sums differ from the report's figures: " + "; ".join(misses))
    whole = total[3]

    print(f".. printed by scripts/power_tables.py from {arguments.instances}")
    print()
    print(".. power by group")
    print()
    rows = [[name, f"{count:,}", milliwatts(power[0]), milliwatts(power[1]), milliwatts(power[2]),
             milliwatts(power[3]), share(power[3], whole), f"{figures[signed[name]]:.3f}"]
            for name, (count, power) in groups.items()]
    rows.append(["total", f"{len(instances):,}", milliwatts(total[0]), milliwatts(total[1]),
                 milliwatts(total[2]), milliwatts(total[3]), "100.0%", f"{figures['power_mw']:.3f}"])
    print(rst_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                     "Share", "Report mW"], rows))
    print()

    # ------------------------------------------------------------ units
    units = collections.defaultdict(lambda: [0, 0, 0, [0.0] * 4])
    for instance, (cell, power) in instances.items():
        if instance in tree_of:
            unit = tree_of[instance].get("gate_unit") or BRANCH_UNITS[tree_of[instance]["branch"]]
        else:
            unit = unit_of(instance)
        entry = units[unit]
        entry[0] += 1
        entry[1] += instance in registers
        entry[2] += instance in tree_of
        add(entry[3], power)
    print(".. power by unit")
    print()
    rows = []
    for unit, (count, flops, clock_cells, power) in sorted(units.items(), key=lambda item: -item[1][3][3]):
        rows.append([unit, f"{count:,}", f"{flops:,}", f"{clock_cells:,}", milliwatts(power[0]),
                     milliwatts(power[1]), milliwatts(power[2]), milliwatts(power[3]),
                     share(power[3], whole)])
    rows.append(["total", f"{len(instances):,}", f"{len(registers):,}", f"{len(tree):,}",
                 milliwatts(total[0]), milliwatts(total[1]), milliwatts(total[2]),
                 milliwatts(total[3]), "100.0%"])
    print(rst_table(["Unit", "Cells", "Registers", "Clock cells", "Internal mW", "Switching mW",
                     "Leakage mW", "Total mW", "Share"], rows))
    print()

    # ------------------------------------------------------------ branches
    branch_cells = collections.defaultdict(list)
    for row in tree:
        branch_cells[row["branch"]].append(row)
    branch_flops = collections.defaultdict(list)
    branch_macros = collections.Counter()
    for row in sinks:
        if row["kind"] == "register":
            branch_flops[row["branch"]].append(row["instance"])
        elif row["kind"] == "macro":
            branch_macros[row["branch"]] += 1
        else:
            fail(f"sink {row['instance']} of kind {row['kind']}")

    def power_of(names):
        result = [0.0] * 4
        for name in names:
            add(result, instances[name][1])
        return result

    branch_of = {row["instance"]: row["branch"] for row in tree + ports}
    wire_by = collections.Counter()
    wire_cap_by = collections.Counter()
    pin_cap_by = collections.Counter()
    tree_inputs_by = collections.Counter()
    dummy_inputs_by = collections.Counter()
    for row in tree + ports:
        branch = row["branch"]
        wire_by[branch] += float(row["wire_um"])
        wire_cap_by[branch] += float(row["wire_cap_ff"])
        pin_cap_by[branch] += float(row["pin_cap_ff"])
        if row["parent"] == "-":
            continue
        if row["parent"] not in branch_of:
            fail(f"parent {row['parent']} of {row['instance']} is not in the clock dump")
        if row["net"] == "-":
            dummy_inputs_by[branch_of[row["parent"]]] += float(row["input_cap_ff"])
        else:
            tree_inputs_by[branch_of[row["parent"]]] += float(row["input_cap_ff"])

    print(".. clock branches")
    print()
    rows = []
    sums = [0, 0, 0, 0.0, 0.0, 0.0]
    for branch in BRANCH_ORDER:
        cells = branch_cells[branch]
        cell_power = power_of(row["instance"] for row in cells)[3]
        flop_power = power_of(branch_flops[branch])[3]
        rows.append([BRANCH_LABELS[branch], BRANCH_GATES[branch], f"{enables[branch]:.3f}", thousands(len(cells)),
                     thousands(len(branch_flops[branch])), thousands(branch_macros[branch]),
                     f"{wire_by[branch] / 1000:.2f}",
                     milliwatts(cell_power), milliwatts(flop_power), milliwatts(cell_power + flop_power)])
        for i, value in enumerate([len(cells), len(branch_flops[branch]), branch_macros[branch],
                                   wire_by[branch], cell_power, flop_power]):
            sums[i] += value
    rows.append(["total", "", "", thousands(sums[0]), thousands(sums[1]), thousands(sums[2]), f"{sums[3] / 1000:.2f}",
                 milliwatts(sums[4]), milliwatts(sums[5]), milliwatts(sums[4] + sums[5])])
    print(rst_table(["Branch", "Gate", "Enabled", "Clock cells", "Registers", "SRAM pins", "Wire mm",
                     "Cells mW", "Registers mW", "Together mW"], rows))
    print()

    print(".. clock net capacitance by branch (slow-corner extraction)")
    print()
    rows = []
    sums = [0.0] * 7
    for branch in BRANCH_ORDER:
        # The dump gives capacitance to 0.01 fF, so a branch without sinks can
        # come out a few hundredths below zero
        sinks_cap = pin_cap_by[branch] - tree_inputs_by[branch] - dummy_inputs_by[branch]
        if sinks_cap < -0.5:
            fail(f"negative sink capacitance on branch {branch}")
        sinks_cap = max(sinks_cap, 0.0)
        whole_cap = wire_cap_by[branch] + pin_cap_by[branch]
        switching = power_of(row["instance"] for row in branch_cells[branch])[1]
        values = [wire_cap_by[branch], tree_inputs_by[branch], dummy_inputs_by[branch], sinks_cap,
                  whole_cap]
        rows.append([BRANCH_LABELS[branch]] + [f"{value / 1000:.3f}" for value in values]
                    + [share(wire_cap_by[branch], whole_cap), milliwatts(switching)])
        for i, value in enumerate(values + [0.0, switching]):
            sums[i] += value
    rows.append(["total"] + [f"{value / 1000:.3f}" for value in sums[:5]]
                + [share(sums[0], sums[4]), milliwatts(sums[6])])
    print(rst_table(["Branch", "Wire pF", "Tree inputs pF", "Dummy loads pF", "Sinks pF", "Total pF",
                     "Wire share", "Net switching mW"], rows))
    print()

    # ------------------------------------------------------------ sizes
    def kind_of(row):
        master = row["master"].replace("sg13g2_", "")
        if row["net"] == "-":
            return "dummy " + master
        return master

    def size_key(name):
        return ("dummy" in name, re.sub(r"\d+", lambda match: match.group().zfill(3), name))

    kinds = sorted({kind_of(row) for row in tree}, key=size_key)
    drivers = [kind for kind in kinds if not kind.startswith("dummy")]
    print(".. clock cells by branch and master")
    print()
    rows = []
    for branch in BRANCH_ORDER:
        counts = collections.Counter(kind_of(row) for row in branch_cells[branch])
        dummies = sum(count for kind, count in counts.items() if kind.startswith("dummy"))
        rows.append([BRANCH_LABELS[branch]] + [thousands(counts[kind]) for kind in drivers]
                    + [thousands(dummies), thousands(len(branch_cells[branch]))])
    counts = collections.Counter(kind_of(row) for row in tree)
    rows.append(["total"] + [thousands(counts[kind]) for kind in drivers]
                + [thousands(sum(number for kind, number in counts.items() if kind.startswith("dummy"))),
                   thousands(len(tree))])
    print(rst_table(["Branch"] + drivers + ["dummy loads", "Total"], rows))
    print()

    print(".. clock cells by master")
    print()
    rows = []
    for kind in kinds:
        names = [row["instance"] for row in tree if kind_of(row) == kind]
        power = power_of(names)
        rows.append([kind, thousands(len(names)), milliwatts(power[0]), milliwatts(power[1]), milliwatts(power[3]),
                     microwatts(power[3] / len(names))])
    power = power_of(tree_of)
    rows.append(["total", thousands(len(tree)), milliwatts(power[0]), milliwatts(power[1]), milliwatts(power[3]),
                 microwatts(power[3] / len(tree))])
    print(rst_table(["Master", "Count", "Internal mW", "Switching mW", "Total mW", "uW each"], rows))
    print()

    # ------------------------------------------------------------ levels
    # Consecutive levels that hold only single-load buffers form a delay
    # chain and share one row
    print(".. wire and capacitance by tree level (cells that drive a net)")
    print()
    rows = []
    for branch in BRANCH_ORDER:
        levels = collections.defaultdict(list)
        for row in branch_cells[branch]:
            if row["net"] != "-":
                levels[int(row["level"])].append(row)
        groups = []
        for level in sorted(levels):
            chain = all(row["single_load"] == "1" for row in levels[level])
            if groups and chain and groups[-1][2] and groups[-1][1] == level - 1:
                groups[-1][1] = level
                groups[-1][3] += levels[level]
            else:
                groups.append([level, level, chain, list(levels[level])])
        for first, last, chain, cells in groups:
            masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in cells)
            rows.append([BRANCH_LABELS[branch], f"{first}" if first == last else f"{first} to {last}",
                         len(cells), " ".join(f"{count}x{name}" for name, count in sorted(masters.items())),
                         f"{sum(int(row['fanout']) for row in cells) / len(cells):.1f}",
                         f"{sum(float(row['wire_um']) for row in cells):,.0f}",
                         f"{sum(float(row['wire_cap_ff']) for row in cells):,.1f}",
                         f"{sum(float(row['pin_cap_ff']) for row in cells):,.1f}",
                         milliwatts(power_of(row["instance"] for row in cells)[3])])
    print(rst_table(["Branch", "Level", "Cells", "Masters", "Fanout", "Wire um", "Wire fF", "Pin fF",
                     "mW"], rows))
    print()

    # ------------------------------------------------------------ delay buffers
    print(".. single-load buffers and gate drivers")
    print()
    rows = []
    for branch in BRANCH_ORDER:
        single = [row for row in branch_cells[branch] if row["single_load"] == "1"]
        if not single:
            continue
        masters = collections.Counter(row["master"].replace("sg13g2_", "") for row in single)
        named = sum(1 for row in single if row["instance"].startswith("delaybuf"))
        rows.append([BRANCH_LABELS[branch], len(single), named,
                     " ".join(f"{count}x{name}" for name, count in sorted(masters.items())),
                     f"{sum(float(row['wire_um']) for row in single):,.0f}",
                     milliwatts(power_of(row["instance"] for row in single)[3])])
    print(rst_table(["Branch", "Single-load buffers", "Named delaybuf", "Masters", "Wire um", "mW"],
                    rows))
    print()
    rows = []
    for branch in BRANCH_ORDER:
        gate = BRANCH_GATES[branch]
        if gate == "none":
            continue
        gate_row = tree_of.get(gate)
        if gate_row is None:
            fail(f"gate {gate} is not in the clock dump")
        drivers = [row for row in branch_cells[branch] if row["gate_driver"] == "1" and row["parent"] == gate]
        if len(drivers) > 1:
            fail(f"{len(drivers)} drivers beside {gate}")
        driver = drivers[0] if drivers else None
        rows.append([BRANCH_LABELS[branch],
                     driver["instance"] if driver else "none",
                     driver["master"].replace("sg13g2_", "") if driver else "",
                     f"{float(gate_row['wire_um']):.1f}",
                     gate_row["fanout"] if not driver else driver["fanout"],
                     f"{float(driver['wire_um']):,.0f}" if driver else "",
                     f"{float(driver['wire_cap_ff']):.1f}" if driver else "",
                     f"{float(driver['pin_cap_ff']):.1f}" if driver else "",
                     milliwatts(instances[gate][1][3]),
                     milliwatts(instances[driver["instance"]][1][3]) if driver else ""])
    print(rst_table(["Branch", "Driver", "Master", "Gate wire um", "Fanout", "Driver wire um",
                     "Wire fF", "Pin fF", "Gate mW", "Driver mW"], rows))
    print()

    # ------------------------------------------------------------ registers
    print(".. register power by branch")
    print()
    rows = []
    every = []
    for branch in BRANCH_ORDER:
        flops = branch_flops[branch]
        if not flops:
            continue
        every += flops
        power = power_of(flops)
        rows.append([BRANCH_LABELS[branch], f"{len(flops):,}", milliwatts(power[0]), milliwatts(power[1]),
                     milliwatts(power[2]), milliwatts(power[3]), microwatts(power[0] / len(flops)),
                     microwatts(power[3] / len(flops))])
    power = power_of(every)
    rows.append(["total", f"{len(every):,}", milliwatts(power[0]), milliwatts(power[1]),
                 milliwatts(power[2]), milliwatts(power[3]), microwatts(power[0] / len(every)),
                 microwatts(power[3] / len(every))])
    print(rst_table(["Branch", "Registers", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                     "Internal uW each", "Total uW each"], rows))
    print()

    print(".. registers by unit and branch")
    print()
    matrix = collections.defaultdict(collections.Counter)
    for instance, row in registers.items():
        matrix[unit_of(instance)][row["branch"]] += 1
    used = [branch for branch in BRANCH_ORDER if any(matrix[unit][branch] for unit in matrix)]
    rows = []
    for unit in sorted(matrix, key=lambda name: -sum(matrix[name].values())):
        rows.append([unit] + [thousands(matrix[unit][branch]) for branch in used]
                    + [thousands(sum(matrix[unit].values())), milliwatts(power_of(
                        name for name in registers if unit_of(name) == unit)[3])])
    print(rst_table(["Unit"] + [BRANCH_LABELS[branch] for branch in used] + ["Registers", "mW"], rows))
    print()

    # ------------------------------------------------------------ clock split
    print(".. clock network power by kind of cell")
    print()
    parts = collections.OrderedDict()
    for row in tree:
        if row["master"].endswith("slgcp_1"):
            kind = "clock gates"
        elif row["net"] == "-":
            kind = "dummy loads"
        else:
            kind = "buffers and inverters"
        parts.setdefault(kind, []).append(row["instance"])
    clock_total = power_of(tree_of)
    rows = []
    for kind in ["clock gates", "buffers and inverters", "dummy loads"]:
        power = power_of(parts.get(kind, []))
        rows.append([kind, thousands(len(parts.get(kind, []))), milliwatts(power[0]), milliwatts(power[1]),
                     milliwatts(power[2]), milliwatts(power[3]), share(power[3], clock_total[3])])
    rows.append(["total", thousands(len(tree)), milliwatts(clock_total[0]), milliwatts(clock_total[1]),
                 milliwatts(clock_total[2]), milliwatts(clock_total[3]), "100.0%"])
    print(rst_table(["Cells", "Count", "Internal mW", "Net switching mW", "Leakage mW", "Total mW",
                     "Share"], rows))
    print()
    print(f".. sums checked against the report's figures within {TOLERANCE_MW} mW: "
          + ", ".join(f"{name} {value * 1e3:.3f}" for name, value, figure in checks))


if __name__ == "__main__":
    main()
