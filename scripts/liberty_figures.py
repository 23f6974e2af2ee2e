#!/usr/bin/env python3
"""Liberty figures behind the budgets of the 175 MHz grade, at each corner"""

import os
import re
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
SRAM_INPUTS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")

# Conditions of the lookups (ns, pF): a register or SRAM clock pin on a
# leaf of the tree, a data pin behind a gate of ordinary drive, and the
# loads of an ordinary net and of a reset tree buffer with eight loads
CLOCK_SLEW = 0.05
DATA_SLEW = 0.2
SRAM_DATA_SLEW = 0.1
NET_LOAD = 0.010
BUFFER_LOAD = 0.060
LATE_LOAD = 0.010
READ_SLEW = 0.08
SRAM_OUTPUT_LOAD = 0.010
LOADED_SLEW = 0.3
LOADED_LOAD = 0.025
LEVEL_CELLS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_xnor2_1")
TREE_BUFFERS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8")

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*([{;])')
# A simple attribute may end at the line instead of a semicolon
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^;\n]*)[ \t]*;?')
CLOSE = re.compile(r'\s*\}')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.name == name)]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = CLOSE.match(text, position)
        if match:
            stack.pop()
            position = match.end()
            continue
        match = GROUP.match(text, position)
        if match:
            kind, arguments, end = match.groups()
            arguments = arguments.strip().strip('"')
            if end == "{":
                group = Group(kind, arguments)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[kind] = arguments
            position = match.end()
            continue
        match = SIMPLE.match(text, position)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
            position = match.end()
            continue
        sys.exit(f"LIBERTY FIGURES FAIL: cannot parse {path} at {text[position:position + 60]!r}")
    return root.children[0]


def numbers(text):
    return [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', text)]


def interpolate(axis, value):
    """Index below and weight, extrapolating beyond the ends as STA does"""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(library, table, values):
    template = next(group for group in library.children
                    if group.kind.endswith("template") and group.name == table.name)
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    axes = []
    for n, variable in zip((1, 2), variables):
        if variable is None:
            continue
        index = table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))
        axes.append((numbers(index), values[variable]))
    grid = numbers(table.attributes["values"])
    if len(axes) == 1:
        axis, value = axes[0]
        index, weight = interpolate(axis, value)
        if len(axis) == 1:
            return grid[0]
        return grid[index] + weight * (grid[index + 1] - grid[index])
    (axis1, value1), (axis2, value2) = axes
    row, row_weight = interpolate(axis1, value1)
    column, column_weight = interpolate(axis2, value2)
    width = len(axis2)
    corner = [[grid[(row + i) * width + column + j] for j in (0, 1)] for i in (0, 1)]
    top = corner[0][0] + column_weight * (corner[0][1] - corner[0][0])
    bottom = corner[1][0] + column_weight * (corner[1][1] - corner[1][0])
    return top + row_weight * (bottom - top)


def arc_owners(cell, name):
    """Pin groups of a pin or bus, and the bus group itself, which can hold arcs"""
    owners = [pin for pin in cell.find("pin") if pin.name.split("[")[0] == name]
    for bus in cell.find("bus", name):
        owners += [bus] + bus.find("pin")
    return owners


def timing_value(library, cell, pin_name, timing_type, tables, values, related="CLK"):
    """Largest value of the named tables over every matching arc"""
    worst = None
    for owner in arc_owners(cell, pin_name):
        for timing in owner.find("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type", "combinational") != timing_type:
                continue
            for kind in tables:
                for table in timing.find(kind):
                    value = lookup(library, table, values)
                    worst = value if worst is None else max(worst, value)
    if worst is None:
        sys.exit(f"LIBERTY FIGURES FAIL: no {timing_type} arc {related} to {pin_name} on {cell.name}")
    return worst


def cell_delay(library, cell, slew, load):
    """Mean of rise and fall on the slowest input arc of a combinational cell"""
    worst = None
    values = {"input_net_transition": slew, "total_output_net_capacitance": load}
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            tables = [timing.find(kind) for kind in ("cell_rise", "cell_fall")]
            if not all(tables):
                continue
            mean = sum(lookup(library, table[0], values) for table in tables) / 2
            worst = mean if worst is None else max(worst, mean)
    return worst


def main():
    stdcell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    print(f"Conditions: clock slew {CLOCK_SLEW} ns, data slew {DATA_SLEW} ns (SRAM inputs {SRAM_DATA_SLEW} ns), "
          f"net load {NET_LOAD} pF, tree buffer load {BUFFER_LOAD} pF, SRAM output load {SRAM_OUTPUT_LOAD} pF")
    for corner, (stdcell_corner, sram_corner) in CORNERS.items():
        library = parse(os.path.join(stdcell_dir, f"sg13g2_stdcell_{stdcell_corner}.lib"))
        cells = {cell.name: cell for cell in library.find("cell")}
        clock_values = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": NET_LOAD}
        check_values = {"constrained_pin_transition": DATA_SLEW, "related_pin_transition": CLOCK_SLEW}
        for flop in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"):
            clock_to_q = timing_value(library, cells[flop], "Q", "rising_edge", ("cell_rise", "cell_fall"), clock_values)
            setup = timing_value(library, cells[flop], "D", "setup_rising", ("rise_constraint", "fall_constraint"), check_values)
            hold = timing_value(library, cells[flop], "D", "hold_rising", ("rise_constraint", "fall_constraint"), check_values)
            read_values = {"constrained_pin_transition": READ_SLEW, "related_pin_transition": CLOCK_SLEW}
            read_setup = timing_value(library, cells[flop], "D", "setup_rising", ("rise_constraint", "fall_constraint"), read_values)
            print(f"{corner} {flop}: clock to Q {clock_to_q:.3f} ns, D setup {setup:.3f} ns "
                  f"({read_setup:.3f} at {READ_SLEW} ns), D hold {hold:.3f} ns")
        gate_setup = timing_value(library, cells["sg13g2_slgcp_1"], "GATE", "setup_rising",
                                  ("rise_constraint", "fall_constraint"), check_values)
        print(f"{corner} sg13g2_slgcp_1: GATE setup {gate_setup:.3f} ns")
        levels = [cell_delay(library, cells[name], DATA_SLEW, NET_LOAD) for name in LEVEL_CELLS]
        print(f"{corner} level: " + ", ".join(f"{name[7:]} {delay:.3f}" for name, delay in zip(LEVEL_CELLS, levels))
              + f" ns, mean {sum(levels) / len(levels):.3f} ns")
        loaded = [cell_delay(library, cells[name], LOADED_SLEW, LOADED_LOAD) for name in LEVEL_CELLS]
        print(f"{corner} loaded level ({LOADED_SLEW} ns, {LOADED_LOAD} pF): "
              + ", ".join(f"{name[7:]} {delay:.3f}" for name, delay in zip(LEVEL_CELLS, loaded))
              + f" ns, mean {sum(loaded) / len(loaded):.3f} ns")
        buffers = [cell_delay(library, cells[name], DATA_SLEW, BUFFER_LOAD) for name in TREE_BUFFERS]
        print(f"{corner} tree buffer with eight loads: "
              + ", ".join(f"{name[7:]} {delay:.3f}" for name, delay in zip(TREE_BUFFERS, buffers)) + " ns")
        later = [cell_delay(library, cells[name], DATA_SLEW, BUFFER_LOAD + LATE_LOAD) - delay
                 for name, delay in zip(TREE_BUFFERS, buffers)]
        print(f"{corner} tree buffer with one load of {LATE_LOAD} pF more: "
              + ", ".join(f"{name[7:]} +{delay:.3f}" for name, delay in zip(TREE_BUFFERS, later)) + " ns")

        for macro in SRAMS:
            sram_library = parse(os.path.join(sram_dir, f"{macro}_{sram_corner}.lib"))
            sram = sram_library.find("cell")[0]
            output_values = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": SRAM_OUTPUT_LOAD}
            sram_values = {"constrained_pin_transition": SRAM_DATA_SLEW, "related_pin_transition": CLOCK_SLEW}
            clock_to_output = timing_value(sram_library, sram, "A_DOUT", "rising_edge",
                                           ("cell_rise", "cell_fall"), output_values, related="A_CLK")
            line = f"{corner} {macro}: clock to A_DOUT {clock_to_output:.3f} ns"
            for pin in SRAM_INPUTS:
                setup = timing_value(sram_library, sram, pin, "setup_rising",
                                     ("rise_constraint", "fall_constraint"), sram_values, related="A_CLK")
                hold = timing_value(sram_library, sram, pin, "hold_rising",
                                    ("rise_constraint", "fall_constraint"), sram_values, related="A_CLK")
                line += f", {pin} setup {setup:.3f} hold {hold:.3f}"
            print(line + " ns")
    print("LIBERTY FIGURES READ")


if __name__ == "__main__":
    main()
