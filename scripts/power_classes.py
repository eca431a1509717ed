# Power and cell count by class, from the timer or from sign-off's table

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TREE_LEVELS = {
    "root": "clk_root", "trunk": "clk_trunk_*", "centre": "clk_centre", "arm": "clk_arm_*",
    "region": "clk_region_*", "sub": "clk_sub_*", "branch": "clk_branch_*", "leaf": "clk_leaf_* (free registers)",
    "macro": "clk_macro_* (macro clock pins)", "register": "clk_reg_* (clk_reg tree)", "other": "other clk_*",
}
GROUPS = ("tree", "balancing", "gate", "register", "synchronizer", "sequential", "macro", "hold", "port", "place",
          "repair", "tie", "logic", "physical")
CLOCK_NETWORK = ("tree", "balancing", "gate")


class Failure(Exception):
    pass


def power_of(fields, where):
    try:
        values = [float(field) for field in fields]
    except ValueError:
        raise Failure(f"{where}: power is not a number: {' '.join(fields)}")
    if not all(math.isfinite(value) and value >= 0 for value in values):
        raise Failure(f"{where}: power is not a finite figure of at least zero: {' '.join(fields)}")
    return values


def read_classes(path):
    classes, powers = {}, {}
    lines = path.read_text().splitlines()
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    header = dict(line[1:].split("\t", 1) for line in lines if line.startswith("#"))
    if not body or body[0][1].split("\t") != ["instance", "cell", "class", *COLUMNS]:
        raise Failure(f"{path}: no column header")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) not in (3, 7):
            raise Failure(f"{path} line {number}: {len(fields)} fields")
        classes[fields[0]] = (fields[1], fields[2])
        if len(fields) == 7:
            powers[fields[0]] = power_of(fields[3:], f"{path} line {number}")
    return header, classes, powers


# Sign-off's power/instances.tsv: instance, cell and four powers in W
def read_table(path, classes):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", *COLUMNS]:
        raise Failure(f"{path}: the first line is not sign-off's column header")
    powers = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0]:
            raise Failure(f"{path} line {number}: {len(fields)} fields, sign-off writes 6: {line!r}")
        if fields[0] in powers:
            raise Failure(f"{path} line {number}: {fields[0]} appears twice")
        powers[fields[0]] = power_of(fields[2:], f"{path} line {number}")
        if fields[0] in classes and classes[fields[0]][0] != fields[1]:
            raise Failure(f"{path} line {number}: {fields[0]} is a {fields[1]}, the database has a {classes[fields[0]][0]}")
    missing = sorted(set(powers) - set(classes))
    if missing:
        raise Failure(f"{path}: {len(missing)} instances that the database lacks, first {missing[0]}")
    missing = sorted(set(classes) - set(powers))
    if missing:
        raise Failure(f"{path}: {len(missing)} instances of the database missing, first {missing[0]}")
    return powers


def macro_figures(config):
    """Sign-off's fixed mW per macro master, from power.macro_mw of the configuration and its includes."""
    figures, pending, seen = {}, [config], set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        settings = tomllib.loads(path.read_text())
        figures |= settings.get("power", {}).get("macro_mw", {})
        included = settings.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
    return figures


def sign_off_figures(path):
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "clock_power_mw", "macro_power_mw") if name not in figures]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}; did its power check pass?")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    corner = next((found[1] for item in items if (found := re.search(r"corner (\S+)", item.get("text", "")))), None)
    return figures, corner


def row_label(key):
    group, _, rest = key.partition(" ")
    if group == "tree":
        return f"clock tree, {TREE_LEVELS[rest]}"
    labels = {
        "balancing": "balancing buffers clkdelay_*", "gate original": "clock gates, original",
        "gate clone": "clock gates, clones", "register gated": "registers, gated", "register free": "registers, free",
        "synchronizer": "synchronizer registers", "hold": "hold cells", "port input": "port buffers, input*",
        "port output": "port buffers, output*", "tie": "tie cells", "logic": "other logic",
    }
    if key in labels:
        return labels[key]
    if group == "macro":
        return f"macro {rest}, Liberty"
    names = {"sequential": "other sequential", "place": "placement buffers",
             "repair": "repair cells", "physical": "physical cells"}
    return f"{names[group]}, {rest}"


def row_order(key):
    group, _, rest = key.partition(" ")
    known = [*TREE_LEVELS, "original", "clone", "gated", "free", "input", "output"]
    return GROUPS.index(group), known.index(rest) if rest in known else len(known), rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--figures", type=Path)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.instances, args.table, args.figures, args.config):
        if path and not path.is_file():
            raise Failure(f"no file {path}")
    header, classes, powers = read_classes(args.instances)
    if args.table:
        if not args.figures:
            raise Failure("a table needs sign-off's figures (report.json)")
        figures, corner = sign_off_figures(args.figures)
        powers = read_table(args.table, classes)
    elif set(powers) != set(classes):
        raise Failure(f"{args.instances} lacks the timer's power of {len(set(classes) - set(powers))} instances")

    # Sums by class, in mW
    rows, masters = {}, {}
    for name, (cell, key) in classes.items():
        if key.partition(" ")[0] not in GROUPS:
            raise Failure(f"{name}: unknown class {key}")
        row = rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, watts in enumerate(powers[name], 1):
            row[index] += watts * 1e3
        if key.startswith("tree "):
            masters.setdefault(key, {}).setdefault(cell, 0)
            masters[key][cell] += 1

    fixed = macro_figures(args.config)
    macro_counts = {key.split(" ", 1)[1]: row[0] for key, row in rows.items() if key.startswith("macro ")}
    unknown = sorted(set(fixed) - set(macro_counts))
    if unknown:
        raise Failure(f"power.macro_mw names {', '.join(unknown)}, which the database does not hold")
    if args.table:
        for master, count in macro_counts.items():
            milliwatts = fixed.get(master, 0.0) * count
            rows[f"macro {master}, fixed"] = [0, 0.0, 0.0, 0.0, milliwatts]

    lines = [f"{'database':<14}{header['database']}", f"{'mode':<14}{header['mode']}"]
    if args.table:
        lines += [f"{'power':<14}sign-off's table {args.table} (corner {corner or 'not stated'},"
                  " extracted parasitics, simulated workload)",
                  f"{'figures':<14}{args.figures}"]
    else:
        lines += [f"{'power':<14}OpenROAD, corner {header['corner']}", f"{'parasitics':<14}{header['parasitics']}",
                  f"{'activity':<14}{header['activity']}"]
    lines.append("")
    lines.append(f"{'class (power in mW)':<46}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    total = sum(row[4] for row in rows.values())
    cells = sum(row[0] for row in rows.values())

    def line(label, row):
        parts = "".join(f"{value:>10.3f}" for value in row[1:4]) if any(row[1:4]) else f"{'':>30}"
        count = f"{row[0]:>7}" if row[0] else f"{'':>7}"
        share = 100 * row[4] / total if total else 0.0
        return f"{label:<46}{count}{parts}{row[4]:>10.3f}{share:>7.1f}%"

    for key in sorted(rows, key=lambda key: row_order(key.removesuffix(", fixed"))):
        label = row_label(key.removesuffix(", fixed"))
        if key.endswith(", fixed"):
            label = label.replace("Liberty", "sign-off's fixed figure")
        lines.append(line(label, rows[key]))
    clock = [sum(row[index] for key, row in rows.items() if key.partition(" ")[0] in CLOCK_NETWORK) for index in range(5)]
    lines += ["", line("clock network (tree, balancing, gates)", clock), line("total of the classes", [cells, *[
        sum(row[index] for row in rows.values()) for index in range(1, 5)]])]

    # Totals against the source
    lines.append("")
    if args.table:
        reference = figures["power_mw"]
        macro_sum = sum(row[4] for key, row in rows.items() if key.startswith("macro "))
        comparisons = [("power_mw", total, reference), ("clock_power_mw", clock[4], figures["clock_power_mw"]),
                       ("macro_power_mw", macro_sum, figures["macro_power_mw"])]
        source = "sign-off"
    else:
        reference = float(header["timer_w"].split()[3]) * 1e3
        comparisons = [("total", total, reference)]
        if "timer_clock_w" in header:
            comparisons.append(("clock group", clock[4], float(header["timer_clock_w"].split()[3]) * 1e3))
        source = "timer"
    lines.append(f"{'figure':<22}{'classes':>10}{source:>10}{'difference':>12}")
    for name, ours, theirs in comparisons:
        share = f"{100 * (ours - theirs) / theirs:+.2f}%" if theirs else "-"
        lines.append(f"{name:<22}{ours:>10.3f}{theirs:>10.3f}{ours - theirs:>+12.3f} ({share})")
    if not args.table and fixed:
        lines.append("sign-off adds " + ", ".join(f"{milliwatts:g} mW to each {master}" for master, milliwatts in fixed.items())
                     + "; not counted here")

    lines += ["", "clock tree cells by master"]
    for key in sorted(masters, key=row_order):
        for cell, count in sorted(masters[key].items()):
            lines.append(f"  {row_label(key).removeprefix('clock tree, '):<44}{cell:<24}{count:>7}")

    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    if not reference or abs(total - reference) > TOLERANCE * abs(reference):
        raise Failure(f"the classes sum to {total:.3f} mW, the total is {reference:.3f} mW: more than {100 * TOLERANCE:g}% apart")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power-classes: {failure}", file=sys.stderr)
        sys.exit(1)
