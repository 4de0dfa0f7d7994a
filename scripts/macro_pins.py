#!/usr/bin/env python3
# =============================================================================
# macro_pins.py             drivers of every SRAM macro input pin
# =============================================================================

import argparse
import re
import sys

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
CLOCKS = {"A_CLK", "B_CLK"}
ENABLES = {"A_MEN", "B_MEN"}


def strip(name):
    return name.strip().lstrip("\\").strip()


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [strip(part) for part in expression[1:-1].split(",")]
    return [strip(expression)]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances.append((cell, strip(name), pins))
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
        left = split_bits(match.group(1))
        right = split_bits(match.group(2))
        if len(left) == len(right):
            for target, source in zip(left, right):
                aliases[target] = source
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    drivers = {}
    inputs_of = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for net in nets:
                    drivers[net] = (cell, name)
        inputs_of[name] = pins

    def source(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    macros = [(name, pins) for cell, name, pins in instances if cell == MACRO]
    if len(macros) != 14:
        print(f"FAIL: {len(macros)} macros of {MACRO} instead of 14")
        return 1

    failures = 0
    registers = set()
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
                elif re.match(r"sg13g2_s?dfr", cell):
                    print(f"{label:60s} register {name}")
                    registers.add(name)
                elif pin in ENABLES and cell.startswith("sg13g2_inv") and \
                        source(inputs_of[name]["A"][0]) == "scan_en":
                    print(f"{label:60s} inverted scan_en")
                else:
                    print(f"{label:60s} FAIL {cell} {name}")
                    failures += 1

    print(f"{len(macros)} macros, {len(registers)} pin registers, {failures} pins behind logic")
    if failures:
        print("MACRO PINS FAIL")
        return 1
    print("MACRO PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
