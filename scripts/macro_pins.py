#!/usr/bin/env python3
# =============================================================================
# macro_pins.py             drivers and loads of the SRAM input pins
# =============================================================================

import argparse
import re
import sys

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
REGISTER = re.compile(r"sg13g2_s?dfr")
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
CLOCKS = {"A_CLK", "B_CLK"}
ENABLES = {"A_MEN", "B_MEN"}


def strip(name):
    return name.strip().lstrip("\\").strip()


# Facing pairs of the macro stage
def pair_of(macro):
    match = re.search(r"u_tag([0-3])\.", macro)
    if match:
        return f"tag{int(match.group(1)) // 2}"
    match = re.search(r"u_data([0-3])_[01]\.", macro)
    if match:
        return f"data{match.group(1)}"
    if re.search(r"u_store_(lo|hi)\.", macro):
        return "store"
    return None


def split_bits(expression, widths):
    expression = expression.strip()
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for part in map(strip, parts):
        if part in widths:
            high, low = widths[part]
            step = -1 if high >= low else 1
            bits.extend(f"{part}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(part)
    return bits


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    ports = []
    for match in re.finditer(r"^\s*(input|output|wire)\s+\[(\d+):(\d+)\]\s*(\S+?)\s*;", text, re.M):
        kind, high, low, name = match.groups()
        widths[strip(name)] = (int(high), int(low))
    for match in re.finditer(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", text, re.M):
        ports.extend(split_bits(match.group(1), widths))
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            pins[pin.group(1)] = split_bits(pin.group(2), widths)
        instances.append((cell, strip(name), pins))
    aliases = {}
    unread = []
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
        left = split_bits(match.group(1), widths)
        right = split_bits(match.group(2), widths)
        if len(left) != len(right):
            unread.append(match.group(0).strip())
            continue
        for target, source in zip(left, right):
            aliases[target] = source
    return instances, aliases, ports, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances, aliases, ports, unread = read_netlist(args.netlist)
    if unread:
        print(f"FAIL: {len(unread)} assignments not read, first: {unread[0][:120]}")
        return 1

    def source(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    loads = {}
    inputs_of = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                net = source(net)
                if pin in OUTPUTS:
                    drivers[net] = (cell, name)
                else:
                    label = f"{pin}[{bit}]" if len(nets) > 1 else pin
                    loads.setdefault(net, []).append((cell, name, label))
        inputs_of[name] = pins
    for port in ports:
        loads.setdefault(source(port), []).append(("port", port, ""))

    macros = [(name, pins) for cell, name, pins in instances if cell == MACRO]
    if len(macros) != 14:
        print(f"FAIL: {len(macros)} macros of {MACRO} instead of 14")
        return 1
    unpaired = [name for name, pins in macros if pair_of(name) is None]
    if unpaired:
        print(f"FAIL: no facing pair known for {', '.join(unpaired)}")
        return 1

    # Driver of each pin
    failures = 0
    registers = {}
    for macro, pins in sorted(macros):
        for pin, nets in sorted(pins.items()):
            if pin in OUTPUTS or pin in CLOCKS:
                continue
            for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                net = source(net)
                label = f"{macro}/{pin}[{bit}]" if len(nets) > 1 else f"{macro}/{pin}"
                if re.fullmatch(r"1'b[01]", net):
                    print(f"{label:60s} constant {net[-1]}")
                    continue
                if net not in drivers:
                    print(f"{label:60s} FAIL undriven net {net}")
                    failures += 1
                    continue
                cell, name = drivers[net]
                if cell.startswith("sg13g2_tie"):
                    print(f"{label:60s} constant {1 if cell == 'sg13g2_tiehi' else 0}")
                elif REGISTER.match(cell):
                    print(f"{label:60s} register {name}")
                    registers[name] = cell
                elif pin in ENABLES and cell.startswith("sg13g2_inv") and \
                        source(inputs_of[name]["A"][0]) == "scan_en":
                    print(f"{label:60s} inverted scan_en")
                else:
                    print(f"{label:60s} FAIL {cell} {name}")
                    failures += 1

    # Loads of each pin register
    # A register may drive one pin of one macro, or that pin of both macros
    # of a facing pair, and nothing else. The placement stage holds only such
    # a register beside its pin.
    shared = 0
    logic = 0
    for name in sorted(registers):
        macro_pins = {}
        others = []
        for pin, nets in inputs_of[name].items():
            if pin not in OUTPUTS:
                continue
            for net in nets:
                for cell, load, label in loads.get(source(net), []):
                    if cell == MACRO:
                        macro_pins.setdefault(load, []).append(label)
                    else:
                        others.append(f"{load}/{label}" if label else load)
        if others:
            print(f"FAIL {name} also drives {len(others)} other loads: {', '.join(sorted(others)[:3])}")
            logic += 1
        labels = sorted({label for found in macro_pins.values() for label in found})
        pairs = sorted({pair_of(macro) for macro in macro_pins})
        crowded = {macro: found for macro, found in macro_pins.items() if len(found) > 1}
        for macro, found in sorted(crowded.items()):
            print(f"FAIL {name} drives {len(found)} pins of {macro}: {' '.join(sorted(found))}")
        if crowded or len(labels) > 1 or len(pairs) > 1:
            if not crowded:
                print(f"FAIL {name} drives {' '.join(labels)} of {' '.join(sorted(macro_pins))}")
            shared += 1

    print(f"{len(macros)} macros, {len(registers)} pin registers, {failures} pins behind logic, "
          f"{shared} registers on more than one pin or pair, {logic} registers also driving logic")
    if failures or shared or logic:
        print("MACRO PINS FAIL")
        return 1
    print("MACRO PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
