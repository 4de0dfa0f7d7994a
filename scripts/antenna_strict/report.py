"""Markers of the derived antenna deck, and the verdict.

  report.py markers REPORT.lyrdb             one marked gate a line,
                                             tab-separated: id, first rule,
                                             x, y (um, centre of the gate),
                                             ratio of that rule
  report.py judge REPORT.lyrdb [LOCATED]     the count per rule, each marked
                                             gate with its first rule and
                                             ratio (and, with LOCATED, what
                                             it lies in), and the verdict

The deck marks a gate once for each layer from the first one over the limit
up, since the ratios add up over the layers; a gate is listed once, at the
lowest layer that it breaks. The verdict is ANTENNA STRICT PASS only for a
report that holds every rule of the deck, from Ant.a to Ant.i, and no
marker. A report that cannot be read, lacks a rule, names an unknown one or
holds a shape or value that is not understood fails.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
# the value that each cumulative rule compares with its limit
RATIO_KEY = {}
for metal, key in zip(METALS, METAL_KEYS):
    RATIO_KEY[f"Ant.b_{metal}"] = RATIO_KEY[f"Ant.e_{metal}"] = key
for via, key in zip(VIAS, VIA_KEYS):
    RATIO_KEY[f"Ant.d_{via}"] = RATIO_KEY[f"Ant.f_{via}"] = key

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
SHAPES = ("polygon", "box", "edge-pair", "edge", "path")


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Rules of the report and its gates: {(x, y): [(rule, ratio), ...]}."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} cannot be read: {error}")
    categories = root.find("categories")
    if categories is None:
        fail(f"report {path} has no rules")
    rules = [c.findtext("name") for c in categories.iter("category")]
    gates = {}
    for index, item in enumerate(root.iter("item")):
        rule = (item.findtext("category") or "").strip().strip("'")
        points = []
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind = text.split(":", 1)[0].strip()
            if kind in SHAPES:
                numbers = [float(n) for n in re.findall(NUMBER, text.split(":", 1)[1])]
                points += list(zip(numbers[0::2], numbers[1::2]))
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (" + NUMBER + ")", text)
            if not match:
                fail(f"value of marker {index} ({rule}) not understood: {text}")
            values[match.group(1)] = float(match.group(2))
        if not points:
            fail(f"marker {index} ({rule}) has no shape")
        key = RATIO_KEY.get(rule)
        if key is not None and key not in values:
            fail(f"marker {index} ({rule}) lacks its ratio {key}")
        ratio = values[key] if key is not None else None
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        where = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        gates.setdefault(where, []).append((rule, ratio))
    return rules, gates


def first(entries):
    """The lowest rule of a gate, in the deck's order."""
    return min(entries, key=lambda entry: RULES.index(entry[0]) if entry[0] in RULES else len(RULES))


def markers(path):
    _, gates = read_report(path)
    for index, ((x, y), entries) in enumerate(sorted(gates.items())):
        rule, ratio = first(entries)
        print(f"{index}\t{rule}\t{x:.3f}\t{y:.3f}\t{'-' if ratio is None else f'{ratio:.2f}'}")


def judge(path, located=None):
    rules, gates = read_report(path)
    missing = [r for r in RULES if r not in rules]
    unknown = [r for r in rules if r not in RULES]
    where = {}
    if located is not None:
        try:
            with open(located) as channel:
                for line in channel:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 7:
                        fail(f"line of {located} not understood: {line.strip()}")
                    where[int(fields[0])] = fields[1:6]
        except OSError as error:
            fail(f"{located} cannot be read: {error}")
    counts = {}
    for entries in gates.values():
        for rule, _ in entries:
            counts[rule] = counts.get(rule, 0) + 1
    print(f"antenna strict: {len(gates)} gates marked in {path}")
    for rule in RULES:
        if rule in rules:
            print(f"  {rule:18s} {counts.get(rule, 0)}")
    for index, ((x, y), entries) in enumerate(sorted(gates.items())):
        rule, ratio = first(entries)
        text = f"  gate {index} at ({x:.2f}, {y:.2f}) um: {rule}"
        if ratio is not None:
            text += f", ratio {ratio:.2f}"
        if located is not None:
            if index not in where:
                fail(f"gate {index} was not located")
            instance, master, pin, net, distance = where[index]
            text += f"; in {instance} ({master}), nearest input pin {pin} on net {net}, {distance} um away"
        print(text)
    if missing:
        fail(f"rules missing from the report: {', '.join(missing)}")
    if unknown:
        fail(f"rules not known to this check: {', '.join(unknown)}")
    if gates:
        fail(f"{len(gates)} gates over a limit")
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "markers":
        markers(sys.argv[2])
    elif len(sys.argv) in (3, 4) and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        sys.exit(__doc__)
