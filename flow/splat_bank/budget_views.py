#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# SDC BUDGETS
# Reads the two forms that the partition's constraints use: a port list in a variable, then set_input_delay or
# set_output_delay on that variable or on a get_ports of its own.
PORTS = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(min|max)\s+(-?[0-9.]+)\s+(.+?)\s*$")


def patterns_of(text):
    return text.strip("{}").split()


def read_budgets(path):
    variables = {}
    budgets = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        match = PORTS.match(line)
        if match:
            variables[match.group(1)] = patterns_of(match.group(2))
            continue
        if not line.startswith("set_input_delay") and not line.startswith("set_output_delay"):
            continue
        match = DELAY.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unread budget line: {line}")
        direction, bound, value, target = match.groups()
        if target.startswith("$"):
            if target[1:] not in variables:
                sys.exit(f"{path}:{number}: {target} is not a port list")
            patterns = variables[target[1:]]
        else:
            ports = re.match(r"^\[get_ports\s+(\{[^}]*\}|\S+)\]$", target)
            if not ports:
                sys.exit(f"{path}:{number}: unread target {target}")
            patterns = patterns_of(ports.group(1))
        budgets.append((direction, bound, float(value), patterns))
    return budgets


def budget_of(budgets, direction, pin):
    found = {}
    for budget_direction, bound, value, patterns in budgets:
        if budget_direction == direction and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            found[bound] = value
    return found


# LIBERTY GROUPS
def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("unbalanced braces in the timing view")


NUMBER = re.compile(r"-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?")


def fill_tables(block, tables, value):
    """Every number in the values of the named tables of one timing group becomes value."""
    out = []
    position = 0
    for match in re.finditer(r"\b(" + "|".join(tables) + r")\s*\([^)]*\)\s*\{", block):
        end = group_end(block, match.end() - 1)
        table = block[match.start():end + 1]
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not values:
            sys.exit("a table without values in the timing view")
        filled = NUMBER.sub(f"{value:.5f}", values.group(1))
        out.append(block[position:match.start()])
        out.append(table[:values.start(1)] + filled + table[values.end(1):])
        position = end + 1
    out.append(block[position:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mean", type=float, required=True, help="mean clock arrival at the registers, ns")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, default=0.2)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budgets = read_budgets(args.sdc)
    text = open(args.lib).read()
    mean = args.mean
    period = args.period

    # ARCS FROM THE BUDGETS
    # Each budgeted pin keeps its loads and transitions, and its clock arcs become the constants that the budgets
    # set, so that the top's repair holds its own side of each crossing path to the budget. An input must arrive
    # between mean + min and mean + max after the clock pin's edge, against the top's own uncertainty. An output
    # leaves at mean + period - uncertainty - max at the latest and at mean - min at the earliest, divided by the
    # derates that the top applies to it.
    def input_arcs(budget):
        return {
            "setup_rising": period - args.setup_uncertainty - mean - budget["max"],
            "hold_rising": mean + budget["min"] - args.hold_uncertainty,
        }

    def output_delays(budget):
        late = (mean + period - args.setup_uncertainty - budget["max"]) / args.late_derate
        early = (mean - budget["min"]) / args.early_derate
        return late, early

    out = []
    position = 0
    changed = 0
    kept = []
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        end = group_end(text, match.end() - 1)
        name = match.group(1)
        block = text[match.start():end + 1]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", block)
        if not direction or direction.group(1) not in ("input", "output"):
            continue
        budget = budget_of(budgets, direction.group(1), name)
        if not budget:
            kept.append(name)
            continue
        if set(budget) != {"min", "max"}:
            sys.exit(f"{name}: budget {budget} lacks a bound")
        pieces = []
        inner = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
            timing_end = group_end(block, timing.end() - 1)
            group = block[timing.start():timing_end + 1]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            kind = kind.group(1) if kind else "combinational"
            if direction.group(1) == "input" and kind in ("setup_rising", "hold_rising"):
                group = fill_tables(group, ["rise_constraint", "fall_constraint"], input_arcs(budget)[kind])
            elif direction.group(1) == "output" and kind == "rising_edge":
                late, early = output_delays(budget)
                value = early if "sdf_cond" in group else late
                group = fill_tables(group, ["cell_rise", "cell_fall"], value)
            else:
                sys.exit(f"{name}: timing type {kind} has no budget rule")
            pieces.append(block[inner:timing.start()])
            pieces.append(group)
            inner = timing_end + 1
        pieces.append(block[inner:])
        out.append(text[position:match.start()])
        out.append("".join(pieces))
        position = end + 1
        changed += 1
    out.append(text[position:])
    if not changed:
        sys.exit("no pin of the timing view has a budget")

    result = "".join(out)
    result = re.sub(r"library\s*\(\s*(\w+)\s*\)", r"library (\1_budget)", result, count=1)
    with open(args.out, "w") as handle:
        handle.write("/* Generated by flow/splat_bank/budget_views.py from the partition's timing view and its port"
                     " budgets. */\n")
        handle.write(result)
    kept_ports = sorted(set(name.split("[")[0] for name in kept))
    print(f"budget view: {changed} pins set from the budgets, mean arrival {mean:.4f} ns; kept as timed: "
          f"{', '.join(kept_ports)}")


if __name__ == "__main__":
    main()
