"""Cells by unit."""

import argparse
import collections
import glob
import hashlib
import os
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "cleburne_sla"

# Units in the order of the plan, with their top-level instances and the plan's estimate
UNITS = [
    ("Frame buffer", ["u_fbuf"], 2500),
    ("Time base", ["u_tbase"], 2000),
    ("Launch scheduler", ["u_sched"], 1500),
    ("Shaping engine", ["u_shape"], 5000),
    ("Carrier lanes, eight", [f"g_lane[{lane}]" for lane in range(8)], 24000),
    ("Correlator and servo", ["u_corr"], 3000),
    ("Feedback capture", ["u_fbcap"], 400),
    ("Ring node and register file", ["u_ring", "u_regs"], 1500),
    ("Through bus", ["u_thru"], 450),
    ("Clocks and resets", ["u_core_rst", "u_fb_rst", "u_ring_rst", "u_txphase"], 150),
]
CLOCK_TREE = "Clock tree"
REPAIR = "Repair buffers"
PIN_BUFFERS = "SRAM pin and lane scan buffers"
TIE = "Tie cells"
ADDED = [CLOCK_TREE, REPAIR, PIN_BUFFERS, TIE]

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"}
PHYSICAL_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
TIE_MASTER = re.compile(r"__conb_")
REGISTER_MASTER = re.compile(r"__s?e?df")

# Names that the clock-tree stage and the tree builder give their cells
CLOCK_NAME = re.compile(r"^(core_clk_|clkbuf_|clkload\d)|_(clone|leaf|delay)_\d+$|_(leaf|pass)$")
PIN_BUFFER_NAME = re.compile(r"^lane\d_scan_\d+_buffer|\.u_macro_\w+_drive\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


def plain(name):
    return name.replace("\\", "")


def build_prefixes():
    prefixes = []
    for _, instances, _ in UNITS:
        for instance in instances:
            prefixes.append((instance, instance))
            # The clock-tree stage names its cells with the hierarchy joined by underscores
            prefixes.append((instance.replace("[", "_").replace("]", ""), instance))
    # Match the longest name first, so u_ring_rst is not taken for u_ring
    return sorted(prefixes, key=lambda pair: -len(pair[0]))


PREFIXES = build_prefixes()
UNIT_OF_GROUP = {instance: unit for unit, instances, _ in UNITS for instance in instances}
GROUP_ORDER = {instance: index for index, instance in enumerate(UNIT_OF_GROUP)}


def group_of_name(name):
    for prefix, group in PREFIXES:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "_"):
            return group
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def read_database(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise SystemExit(f"unit_cells: cannot read {path}")
    return database.getChip().getBlock()


def read_netlist(path):
    from openroad import Design, Tech

    tech = Tech()
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd" / "lef"
    tech.readLef(str(platform / "sky130_fd_sc_hd.tlef"))
    tech.readLef(str(platform / "sky130_fd_sc_hd_merged.lef"))
    for lef in sorted(glob.glob(str(ROOT / "build" / "flow" / "kit" / "*.lef"))):
        tech.readLef(lef)
    design = Design(tech)
    design.evalTclString("suppress_message ORD 2011")
    design.readVerilog(str(path))
    design.link(TOP)
    # Keep the tech and the design alive with the block, which is freed with them
    read_netlist.kept = (tech, design)
    return design.getBlock()


def classify(inst):
    """Return the row of an instance: a group, an added kind, "" if unnamed, None if left out."""
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_MASTER.search(master.getName()):
        return None
    if TIE_MASTER.search(master.getName()):
        return TIE
    name = plain(inst.getName())
    if CLOCK_NAME.search(name):
        return CLOCK_TREE
    if PIN_BUFFER_NAME.search(name):
        return PIN_BUFFERS
    if SYNTHESIS_NAME.match(name):
        return ""
    return group_of_name(name) or REPAIR


def attribute(block):
    """Give every logic cell a group: its own name's, else that of the cells it drives."""
    rows = {}
    names = {}
    insts = list(block.getInsts())
    for inst in insts:
        row = classify(inst)
        if row is not None:
            rows[inst.getId()] = row
            names[inst.getId()] = plain(inst.getName())

    # Connect each driver to its loads
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for inst in insts:
        key = inst.getId()
        if key not in rows:
            continue
        for pin in inst.getITerms():
            if not pin.isOutputSignal() or pin.getNet() is None:
                continue
            for load in pin.getNet().getITerms():
                other = load.getInst().getId()
                if load.isInputSignal() and other in rows and other != key:
                    loads[key].append(other)
                    drivers[other].append(key)

    # Named cells and macros keep the group of their name
    label = {}
    for key, row in rows.items():
        if row == "macro":
            label[key] = group_of_name(names[key])
        elif row and row not in ADDED:
            label[key] = row

    # Walk back from the registers through unnamed and added cells, loads before drivers
    open_keys = [key for key in rows if key not in label]
    pending = {key: sum(1 for other in loads[key] if other not in label) for key in open_keys}
    ready = collections.deque(key for key in open_keys if pending[key] == 0)
    while ready:
        key = ready.popleft()
        label[key] = majority(label[other] for other in loads[key])
        for other in drivers[key]:
            if other in pending and other not in label:
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
    looped = [key for key in open_keys if key not in label]
    for key in looped:
        label[key] = majority(label.get(other) for other in loads[key])

    # Cells that reach no register take the group of the cells that drive them
    changed = True
    while changed:
        changed = False
        for key in open_keys:
            if label[key] is None:
                label[key] = majority(label.get(other) for other in drivers[key])
                changed = changed or label[key] is not None
    return rows, label, looped


def majority(groups):
    votes = collections.Counter(group for group in groups if group)
    if not votes:
        return None
    return min(votes, key=lambda group: (-votes[group], GROUP_ORDER[group]))


def count(block, title):
    print(f"unit_cells: {title}: {len(block.getInsts())} instances")
    rows, label, looped = attribute(block)
    counts = collections.Counter()
    registers = collections.Counter()
    lanes = collections.Counter()
    alone = 0
    masters = {inst.getId(): inst.getMaster().getName() for inst in block.getInsts()}
    for key, row in rows.items():
        if row == "macro":
            continue
        group = label[key]
        if row in ADDED:
            counts[row] += 1
            continue
        # Count top-level glue with the clocks and resets
        if group is None:
            alone += 1
            group = "u_core_rst"
        counts[UNIT_OF_GROUP[group]] += 1
        if REGISTER_MASTER.search(masters[key]):
            registers[UNIT_OF_GROUP[group]] += 1
        if group.startswith("g_lane"):
            lanes[group] += 1
    named = sum(1 for row in rows.values() if row not in ("", "macro") and row not in ADDED)
    unnamed = sum(1 for row in rows.values() if row == "")
    print(f"unit_cells: {title}: {named} cells named by unit, {unnamed} unnamed, {len(looped)} in loops, {alone} reaching no unit")
    for row in [unit for unit, _, _ in UNITS] + ADDED:
        print(f"unit_cells: {title}: {row}: {counts[row]}")
    print(f"unit_cells: {title}: lanes from {min(lanes.values())} to {max(lanes.values())} cells")
    print(f"unit_cells: {title}: {sum(registers.values())} flip-flops")
    return counts, registers, lanes


def physical_counts(block):
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if "__tapvpwrvgnd" in name:
            counts["tap"] += 1
        elif "__diode" in name:
            counts["diode"] += 1
        elif "__fill" in name or "__decap" in name:
            counts["fill"] += 1
    return counts


def number(value):
    return f"{value:,}" if value else ""


def write_table(path, inputs, synthesized, registers, final, lanes, physical):
    lines = [
        f".. Generated by scripts/unit_cells.py from {inputs[0][0]} (sha256 {inputs[0][1]})",
        f"   and {inputs[1][0]} (sha256 {inputs[1][1]}). Do not edit.",
        "",
        ".. list-table:: Cells by unit",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Plan",
        "     - Synthesized netlist",
        "     - Flip-flops",
        "     - Final netlist",
    ]
    for unit, _, plan in UNITS:
        lines += [f"   * - {unit}", f"     - {number(plan)}", f"     - {number(synthesized[unit])}",
                  f"     - {number(registers[unit])}", f"     - {number(final[unit])}"]
    for row in ADDED:
        lines += [f"   * - {row}", "     -", f"     - {number(synthesized[row]) or '0'}", "     -", f"     - {number(final[row]) or '0'}"]
    plan_total = sum(plan for _, _, plan in UNITS)
    rows = [unit for unit, _, _ in UNITS] + ADDED
    lines += [
        "   * - Total",
        f"     - {number(plan_total)}",
        f"     - {number(sum(synthesized[row] for row in rows))}",
        f"     - {number(sum(registers.values()))}",
        f"     - {number(sum(final[row] for row in rows))}",
        "",
        "Flip-flops are those of the synthesized netlist, before scan replacement.",
        f"One lane holds {min(lanes[0].values()):,} to {max(lanes[0].values()):,} cells in the synthesized netlist "
        f"and {min(lanes[1].values()):,} to {max(lanes[1].values()):,} in the final netlist. "
        f"The final netlist also holds {physical['fill']:,} fill and decap cells, {physical['tap']:,} tap cells, "
        f"{physical['diode']:,} antenna diodes and the six SRAM macros, which the table leaves out.",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit in the synthesized netlist and the final database")
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--db", default="build/flow/6_final.odb")
    parser.add_argument("--out", default="doc/unit_cells_generated.rst")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    database = pathlib.Path(args.db)
    for path in (netlist, database):
        if not path.is_file():
            print(f"unit_cells: FAIL: {path} not found", file=sys.stderr)
            return 1

    print(f"unit_cells: reading {netlist}")
    synthesized, registers, synthesized_lanes = count(read_netlist(netlist), "synthesized")
    print(f"unit_cells: reading {database}")
    block = read_database(database)
    final, _, final_lanes = count(block, "final")

    inputs = [(str(netlist), digest(netlist)), (str(database), digest(database))]
    out = pathlib.Path(args.out)
    write_table(out, inputs, synthesized, registers, final, (synthesized_lanes, final_lanes), physical_counts(block))
    print(f"unit_cells: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
