#!/usr/bin/env python3
"""Write a timing model with port margins from the read-back's measured differences.

Usage: model_margins.py MODEL FLAT TOP EXEMPT OUTPUT TABLE

MODEL is the Liberty that the timer wrote, FLAT and TOP the port slack tables of the flat netlist and
of a top on MODEL, EXEMPT the ports that the read-back leaves out (all three from flow/readback.tcl),
OUTPUT the Liberty with margins and TABLE the margins carried.
"""

import math
import re
import sys

# A port that the model reads more than this many ps faster than the flat netlist, in setup or hold,
# gets the whole difference as a margin on its arcs.
THRESHOLD_PS = 0.5


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                sys.exit(f"{path} line {number}: not a port slack line: {line.rstrip()}")
            slacks[fields[0]] = fields[1:]
    if not slacks:
        sys.exit(f"{path} holds no port")
    return slacks


def measured_margins(flat, top, exempt):
    margins = {}
    for name, (direction, flat_setup, flat_hold) in flat.items():
        if name in exempt:
            continue
        if name not in top:
            sys.exit(f"{name} is a port of the flat netlist only")
        for check, flat_slack, model_slack in (("setup", flat_setup, top[name][1]),
                                               ("hold", flat_hold, top[name][2])):
            if (flat_slack == "none") != (model_slack == "none"):
                sys.exit(f"{name} {check}: model {model_slack}, flat {flat_slack}")
            if flat_slack == "none":
                continue
            difference = float(model_slack) - float(flat_slack)
            if difference > THRESHOLD_PS:
                margins[(name, check)] = (direction, math.ceil(difference * 100.0) / 100.0)
    return margins


def block_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit(f"no closing brace after offset {start}")


def shifted_values(group, tables, shift):
    # Every number of the named tables' values, moved by shift ps.
    def move_table(match):
        body = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + shift:.2f}", match.group(2))
        return match.group(1) + body + match.group(3)

    pattern = r"(\b(?:%s)\([^)]*\)\s*\{\s*values\()([^)]*)(\);)" % "|".join(tables)
    moved, count = re.subn(pattern, move_table, group)
    if count == 0:
        sys.exit(f"no {' or '.join(tables)} table to move")
    return moved


def apply_margin(pin_text, name, direction, check, margin):
    # Inputs: the setup or hold constraint rises by the margin. Outputs: the late clock-to-output delay
    # rises for setup, and the early one, in the groups with an sdf_cond, falls for hold.
    groups = []
    at = 0
    while True:
        start = pin_text.find("timing()", at)
        if start < 0:
            break
        end = block_end(pin_text, start)
        groups.append((start, end))
        at = end
    changed = 0
    for start, end in reversed(groups):
        group = pin_text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        early = "sdf_cond" in group
        if direction == "input" and kind.startswith(check + "_"):
            group = shifted_values(group, ["rise_constraint", "fall_constraint"], margin)
        elif direction == "output" and kind in ("rising_edge", "falling_edge") and early == (check == "hold"):
            group = shifted_values(group, ["cell_rise", "cell_fall"], margin if check == "setup" else -margin)
        else:
            continue
        pin_text = pin_text[:start] + group + pin_text[end:]
        changed += 1
    if changed == 0:
        sys.exit(f"{name} has no {check} arc to carry a margin")
    return pin_text


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    model_path, flat_path, top_path, exempt_path, output_path, table_path = sys.argv[1:]
    with open(exempt_path) as handle:
        exempt = set(handle.read().split())
    margins = measured_margins(read_slacks(flat_path), read_slacks(top_path), exempt)
    with open(model_path) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{model_path} does not give times in ps")

    for (name, check), (direction, margin) in sorted(margins.items()):
        start = text.find(f'pin("{name}")')
        if start < 0:
            sys.exit(f"{model_path} has no pin {name}")
        end = block_end(text, start)
        text = text[:start] + apply_margin(text[start:end], name, direction, check, margin) + text[end:]

    # HEADER
    lines = [f"/* Port margins written by flow/model_margins.py: the timer's model read these ports more than",
             f"   {THRESHOLD_PS} ps faster than the flat routed netlist with its parasitics, under the chip SDC",
             f"   of the read-back, so each carries its difference on its arcs (port, check, margin in ps)."]
    lines += [f"   {name} {check} {margin:.2f}" for (name, check), (direction, margin) in sorted(margins.items())]
    if not margins:
        lines.append("   none")
    lines[-1] += " */"
    library = text.index("library (")
    text = text[:library] + "\n".join(lines) + "\n" + text[library:]
    with open(output_path, "w") as handle:
        handle.write(text)
    with open(table_path, "w") as handle:
        handle.write("port\tdirection\tcheck\tmargin_ps\n")
        for (name, check), (direction, margin) in sorted(margins.items()):
            handle.write(f"{name}\t{direction}\t{check}\t{margin:.2f}\n")
    largest = max((margin for direction, margin in margins.values()), default=0.0)
    print(f"margins {output_path}: {len(margins)} port checks over {THRESHOLD_PS} ps, largest {largest:.2f} ps")


if __name__ == "__main__":
    main()
