#!/usr/bin/env python3
# =============================================================================
# check_liberty.py          arcs and corners of the block's timing models
# =============================================================================

import argparse
import re
import sys
import tomllib


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

def groups(text):
    """Nested (name, argument, attributes, children) of a Liberty file."""
    tokens = re.finditer(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*)\s*;|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*;)', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0).strip() == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2].setdefault(token.group(5), []).append(token.group(6).strip())
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def values(group):
    numbers = []
    for line in group[2].get("values", []):
        numbers += [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", line)]
    return numbers


def read_model(path):
    with open(path) as handle:
        root = groups(handle.read())
    libraries = [child for child in root[3] if child[0] == "library"]
    cells = [child for child in libraries[0][3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in {path}")
    pins = {}
    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = []
                for timing in (item for item in child[3] if item[0] == "timing"):
                    tables = {item[0]: values(item) for item in timing[3]}
                    arcs.append((timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""), tables))
                pins[child[1]] = (child[2].get("direction"), arcs)
            elif child[0] == "bus":
                walk(child)
    walk(cells[0])
    return cells[0][1], pins


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sdc", required=True, help="resolved SDC of the mode the models were written in")
    parser.add_argument("--config", required=True, help="sign-off configuration with the unread inputs")
    parser.add_argument("--sta-log", required=True, help="arc roles as OpenSTA read them")
    args = parser.parse_args()
    failures = []

    models = {}
    for corner, path in (("slow", args.slow), ("fast", args.fast)):
        try:
            models[corner] = read_model(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"LIBERTY FAIL: {path} cannot be read: {error}")
            return 1

    # Inputs without a check: unread, held by case analysis, or without hold
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    unread = [name for entry in config.get("allow", []) if entry["what"] == "unread_input" for name in entry["names"]]
    with open(args.sdc) as handle:
        sdc = handle.read()
    constant = re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", sdc, re.M)
    no_hold = re.findall(r"^set_false_path -hold\\\n\s+-from \[get_ports \{(\S+)\}\]", sdc, re.M)
    clocks = re.findall(r"^create_clock -name \S+ .*\[get_ports \{(\S+)\}\]", sdc, re.M)
    def exempt(name):
        return name in unread or name.split("[")[0] in unread or name in constant

    # Arcs at each corner
    summary = {}
    for corner, (cell, pins) in models.items():
        outputs = inputs = 0
        setup = []
        hold = []
        clock_to_output = {}
        for name, (direction, arcs) in sorted(pins.items()):
            kinds = {kind for kind, _, _ in arcs}
            if direction == "output":
                outputs += 1
                rising = [arc for arc in arcs if arc[0] == "rising_edge"]
                if not rising:
                    failures.append(f"{corner}: output {name} has no clock-to-output arc")
                for _, related, tables in rising:
                    clock_to_output[name] = max(tables.get("cell_rise", []) + tables.get("cell_fall", []))
            elif direction == "input" and name not in clocks:
                inputs += 1
                if exempt(name):
                    continue
                if "setup_rising" not in kinds:
                    failures.append(f"{corner}: input {name} has no setup arc")
                if "hold_rising" not in kinds and name not in no_hold:
                    failures.append(f"{corner}: input {name} has no hold arc")
                for kind, _, tables in arcs:
                    worst = max(tables.get("rise_constraint", []) + tables.get("fall_constraint", []))
                    (setup if kind == "setup_rising" else hold).append(worst)
        insertion = {}
        for clock in clocks:
            for kind, _, tables in pins.get(clock, (None, []))[1]:
                if kind == "max_clock_tree_path":
                    insertion[clock] = max(tables.get("cell_rise", []) + tables.get("cell_fall", []))
            if clock not in insertion:
                failures.append(f"{corner}: clock {clock} has no insertion delay")
        summary[corner] = (cell, inputs, outputs, setup, hold, clock_to_output, insertion)
        print(f"liberty {corner:4s} cell {cell}: {inputs} inputs, {outputs} outputs, {len(setup)} setup and {len(hold)} hold arcs, "
              f"setup up to {max(setup):.3f} ns, hold up to {max(hold):.3f} ns, "
              f"clock-to-output {min(clock_to_output.values()):.3f} to {max(clock_to_output.values()):.3f} ns, "
              f"insertion " + ", ".join(f"{clock} {value:.3f} ns" for clock, value in insertion.items()))

    # OpenSTA's count of the same arcs
    with open(args.sta_log) as handle:
        sta = dict(re.findall(r"^arcs (\w+) (.*)$", handle.read(), re.M))
    for corner in models:
        if corner not in sta:
            failures.append(f"{corner}: OpenSTA did not read the model")
            continue
        roles = {(braced or bare): int(count) for braced, bare, count in re.findall(r"(?:\{([^}]*)\}|(\S+))\s+(\d+)", sta[corner])}
        own = {"setup": len(summary[corner][3]), "hold": len(summary[corner][4]),
               "Reg Clk to Q": len(summary[corner][5])}
        for role, count in own.items():
            if roles.get(role) != count:
                failures.append(f"{corner}: OpenSTA reads {roles.get(role)} {role} arcs, the file holds {count}")

    # Fast against slow
    slow, fast = summary["slow"], summary["fast"]
    if slow[1:3] != fast[1:3] or sorted(slow[5]) != sorted(fast[5]):
        failures.append("the slow and fast models have different pins or arcs")
    for name, delay in slow[5].items():
        if name in fast[5] and fast[5][name] >= delay:
            failures.append(f"clock-to-output of {name}: fast {fast[5][name]:.3f} ns is not below slow {delay:.3f} ns")
    for clock, delay in slow[6].items():
        if clock in fast[6] and fast[6][clock] >= delay:
            failures.append(f"insertion of {clock}: fast {fast[6][clock]:.3f} ns is not below slow {delay:.3f} ns")
    ratios = [fast[5][name] / slow[5][name] for name in slow[5] if name in fast[5]]
    if ratios:
        print(f"clock-to-output fast over slow: {min(ratios):.3f} to {max(ratios):.3f}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"LIBERTY FAIL: {len(failures)} checks failed")
        return 1
    print("LIBERTY PASS: every output has clock-to-output, every checked input setup and hold, fast below slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
