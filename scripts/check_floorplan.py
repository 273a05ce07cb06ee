#!/usr/bin/env python3
"""Floorplan and scan check for cleburne_sla."""

import argparse
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Port table: each port pattern, its edge and, on the north edge, its half
PORT_SIDES = [
    (r"core_clk|core_rst_n", "north", "centre"),
    (r"frame_.*", "north", "west"),
    (r"ring_.*|pps_in|scan_en|test_mode|scan_in.*|scan_out.*", "north", "east"),
    (r"thru_in_.*", "west", None),
    (r"thru_out_.*", "east", None),
    (r"lane_data.*|txclk.*", "south", None),
    (r"fb_.*", "south", "centre"),
]

# Macro corners and orientations
MACROS = {
    "u_fbuf.u_fb0.u_macro": ("west", "north", "MY"),
    "u_fbuf.u_fb2.u_macro": ("east", "north", "R0"),
    "u_fbuf.u_fb1.u_macro": ("west", "south", "R180"),
    "u_fbuf.u_fb3.u_macro": ("east", "south", "MX"),
}
CAPTURE_MACROS = {"u_corr.u_cr_ref.u_macro": "MY", "u_corr.u_cr_fb.u_macro": "R0"}
CHAIN_CLOCKS = ["core_clk"] * 6 + ["fb_clk", "ring_clk"]
BUFFER = r"__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal"

UTILIZATION_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.02
FLUSH_TOLERANCE = 0.01
MIN_DIE_MARGIN = 10.0
CAPTURE_DISTANCE = 150.0
LANE_DISTANCE = 60.0
THRU_DISTANCE = 300.0


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"check_floorplan: {'pass' if condition else 'FAIL'}: {text}")
        if not condition:
            self.failures += 1
        return condition


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)\s*$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = pattern.match(text)
        if not match:
            raise SystemExit(f"check_floorplan: {path}:{number}: unreadable line: {text}")
        settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return database, database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_centre(bterm):
    pins = bterm.getBPins()
    return centre(pins[0].getBBox()) if pins else None


def check_settings(check, settings):
    print("check_floorplan: flow settings")
    check.expect(float(settings.get("core_utilization", 0)) == 46, "floorplan utilization target is 46%")
    check.expect(float(settings.get("core_aspect", 0)) == 2.0, "outline aspect is 2:1")
    check.expect(float(settings.get("die_margin", 0)) >= MIN_DIE_MARGIN, "die margin setting is at least 10 um")
    check.expect(settings.get("min_routing_layer") == "met1" and settings.get("max_routing_layer") == "met4",
                 "signals route on met1 to met4")
    check.expect(int(settings.get("scan_chains", 0)) == 8 and int(settings.get("core_chains", 0)) == 6,
                 "eight scan chains, six of them on core_clk")


def check_utilization(check, path):
    print(f"check_floorplan: utilization at the floorplan, {path.name}")
    _, block = load(path)
    units = block.getDefUnits()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    core = block.getCoreArea()
    utilization = 100.0 * area / (core.dx() * core.dy())
    check.expect(abs(utilization - 46.0) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.2f}% of a {core.dx() / units:.1f} x {core.dy() / units:.1f} um core")


def check_layers(check, block):
    print("check_floorplan: routing layers")
    tech = block.getDb().getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    bottom = tech.findRoutingLayer(block.getMinRoutingLayer())
    names = (bottom.getName() if bottom else None, top.getName() if top else None)
    check.expect(names == ("met1", "met4"), f"database routes signals on {names[0]} to {names[1]}")


def check_outline(check, block, units):
    print("check_floorplan: outline")
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    check.expect(abs(aspect - 2.0) <= ASPECT_TOLERANCE, f"core aspect {aspect:.3f}, long axis east-west")
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    check.expect(min(margins) / units >= MIN_DIE_MARGIN, f"die margins {[round(m / units, 2) for m in margins]} um")


def find_macros(block):
    return {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def check_macros(check, block, units, settings):
    print("check_floorplan: macros")
    core = block.getCoreArea()
    macros = find_macros(block)
    tolerance = FLUSH_TOLERANCE * units
    for name, (side, edge, orient) in MACROS.items():
        inst = next((inst for key, inst in macros.items() if key.endswith(name)), None)
        if not check.expect(inst is not None, f"{name} exists"):
            continue
        box = inst.getBBox()
        flush_x = abs(box.xMin() - core.xMin()) if side == "west" else abs(box.xMax() - core.xMax())
        flush_y = abs(box.yMax() - core.yMax()) if edge == "north" else abs(box.yMin() - core.yMin())
        check.expect(flush_x <= tolerance and flush_y <= tolerance, f"{name} flush in the {edge}-{side} corner")
        check.expect(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, wanted {orient}")

    pair = {}
    for name, orient in CAPTURE_MACROS.items():
        inst = next((inst for key, inst in macros.items() if key.endswith(name)), None)
        if not check.expect(inst is not None, f"{name} exists"):
            continue
        pair[name] = inst.getBBox()
        check.expect(abs(inst.getBBox().yMax() - core.yMax()) <= tolerance, f"{name} flush with the north edge")
        check.expect(inst.getOrient() == orient, f"{name} orientation {inst.getOrient()}, wanted {orient}")
    if len(pair) == 2:
        reference, feedback = pair["u_corr.u_cr_ref.u_macro"], pair["u_corr.u_cr_fb.u_macro"]
        gap = (feedback.xMin() - reference.xMax()) / units
        middle = (feedback.xMin() + reference.xMax()) / 2
        check.expect(abs(gap - float(settings["cr_gap"])) <= 0.5, f"correlator SRAMs {gap:.2f} um apart")
        check.expect(abs(middle - (core.xMin() + core.xMax()) / 2) <= units, "correlator gap on the core's centre line")
    return pair


def check_keepouts(check, block, units, settings, pair):
    print("check_floorplan: keep-outs")
    core = block.getCoreArea()
    middle = (core.yMin() + core.yMax()) / 2
    height = float(settings["corridor_height"]) * units
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    corridor = [box for box in soft
                if box.xMin() <= core.xMin() and box.xMax() >= core.xMax()
                and abs((box.yMin() + box.yMax()) / 2 - middle) <= 10 * units and abs((box.yMax() - box.yMin()) - height) <= units]
    check.expect(bool(corridor), "soft blockage over the through-bus corridor, full width on the core's middle")
    if len(pair) == 2:
        reference, feedback = pair["u_corr.u_cr_ref.u_macro"], pair["u_corr.u_cr_fb.u_macro"]
        gap = [box for box in soft
               if box.xMin() <= reference.xMax() and box.xMax() >= feedback.xMin() and box.yMin() <= reference.yMin()]
        check.expect(bool(gap), "soft blockage over the gap between the correlator SRAMs")


def check_pins(check, block, units, pair):
    print("check_floorplan: pins")
    die = block.getDieArea()
    core = block.getCoreArea()
    middle_x = (core.xMin() + core.xMax()) / 2
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        place = pin_centre(bterm)
        rule = next((rule for rule in PORT_SIDES if re.fullmatch(rule[0], name)), None)
        if rule is None or place is None:
            wrong.append(f"{name} unplaced or not in the port table")
            continue
        x, y = place
        sides = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(sides, key=sides.get)
        if side != rule[1]:
            wrong.append(f"{name} on the {side} edge")
            continue
        if rule[2] == "west" and x >= middle_x or rule[2] == "east" and x <= middle_x:
            wrong.append(f"{name} in the wrong half of the {side} edge")
        if rule[2] == "centre" and side == "north" and len(pair) == 2:
            if not pair["u_corr.u_cr_ref.u_macro"].xMax() <= x <= pair["u_corr.u_cr_fb.u_macro"].xMin():
                wrong.append(f"{name} outside the correlator gap")
        if rule[2] == "centre" and side == "south" and abs(x - middle_x) > 100 * units:
            wrong.append(f"{name} more than 100 um from the south centre")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in ("met1", "met2", "met3", "met4"):
                    wrong.append(f"{name} on {shape.getTechLayer().getName()}")
    for text in wrong[:20]:
        print(f"check_floorplan:   {text}")
    check.expect(not wrong, f"pins by interface and edge ({len(wrong)} misplaced)")

    lanes = []
    for lane in range(8):
        terms = [block.findBTerm(f"lane_data[{8 * lane + bit}]") for bit in range(8)] + [block.findBTerm(f"txclk[{lane}]")]
        lanes.append(sum(pin_centre(term)[0] for term in terms) / len(terms))
    check.expect(lanes == sorted(lanes), "lanes side by side on the south edge, lane 0 at the west")


def is_sequential(master):
    name = master.getName()
    return bool(re.search(r"__s?e?df|__dl", name)) or master.isBlock()


def capture_distance(block, iterm, limit):
    """Manhattan distance from a macro output pin to the flip-flops it reaches through logic."""
    found, frontier, seen = [], [iterm.getNet()], set()
    for _ in range(limit):
        following = []
        for net in frontier:
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                inst = load.getInst()
                if is_sequential(inst.getMaster()):
                    found.append(inst)
                    continue
                following += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
        frontier = following
    return found


def check_captures(check, block, units):
    print("check_floorplan: SRAM read capture")
    worst = 0.0
    missing = []
    for inst in find_macros(block).values():
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith("dout0") or iterm.getNet() is None:
                continue

            # Skip a bit that nothing reads: the correlator keeps 14 of the 16 bits of each reference half
            net = iterm.getNet()
            if len(net.getITerms()) == 1 and not net.getBTerms():
                print(f"check_floorplan: note: {plain(inst.getName())}/{name} is not read")
                continue
            status, x, y = iterm.getAvgXY()
            flops = capture_distance(block, iterm, 16)
            if not flops:
                missing.append(f"{plain(inst.getName())}/{name}")
                continue
            for flop in flops:
                fx, fy = centre(flop.getBBox())
                worst = max(worst, (abs(fx - x) + abs(fy - y)) / units)
    check.expect(not missing, f"every SRAM read data pin reaches a flip-flop ({len(missing)} do not{': ' if missing else ''}{' '.join(missing)})")
    check.expect(worst <= CAPTURE_DISTANCE, f"SRAM read capture within 150 um, worst {worst:.1f} um")


def trace_clock(iterm):
    inverted, net = False, iterm.getNet()
    for _ in range(32):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if re.search(r"__(clk)?inv", master):
            inverted, net = not inverted, cell.findITerm("A").getNet()
        elif re.search(BUFFER, master):
            net = cell.findITerm("A").getNet()
        elif re.search(r"__s?dlclkp", master):
            net = cell.findITerm("CLK").getNet()
        else:
            break
    return None, inverted


def falling(inst):
    pin = inst.findITerm("CLK")
    if pin is not None:
        return trace_clock(pin)
    port, inverted = trace_clock(inst.findITerm("CLK_N"))
    return port, not inverted


def through_buffers(net):
    """Nets reached from a net through buffers, and the scan data pins on them."""
    nets, scan_pins, frontier = set(), [], [net]
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in nets:
            continue
        nets.add(current.getId())
        for load in current.getITerms():
            if not load.isInputSignal():
                continue
            if load.getMTerm().getName() == "SCD":
                scan_pins.append(load)
            elif re.search(BUFFER, load.getInst().getMaster().getName()):
                frontier += [pin.getNet() for pin in load.getInst().getITerms() if pin.isOutputSignal()]
    return nets, scan_pins


def check_chains(check, block):
    print("check_floorplan: scan chains")
    scan = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__se?df", inst.getMaster().getName())]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    check.expect(not plain_flops, f"every flip-flop is a scan flip-flop ({len(plain_flops)} are not)")
    stitched = 0
    for chain, clock in enumerate(CHAIN_CLOCKS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        members, net, seen = [], start.getNet() if start else None, set()
        reaches = False
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            nets, scan_pins = through_buffers(net)
            reaches = end is not None and end.getNet() is not None and end.getNet().getId() in nets
            if len(scan_pins) != 1:
                break
            members.append(scan_pins[0].getInst())
            net = scan_pins[0].getInst().findITerm("Q").getNet()
        domains = {falling(inst) for inst in members}
        edges = [edge for _, edge in (falling(inst) for inst in members)]
        ordered = all(not (edges[index] is False and edges[index + 1] is True) for index in range(len(edges) - 1))
        good = reaches and bool(members) and {port for port, _ in domains} == {clock} and ordered
        if members and re.search(r"stage_q\[0\]", plain(members[-1].getName())):
            good = False
        check.expect(good, f"chain {chain}: {len(members)} flip-flops on {clock}, scan_in to scan_out")
        stitched += len(members)
    check.expect(stitched == len(scan), f"{stitched} of {len(scan)} scan flip-flops are on a chain")


def check_groups(check, block, units):
    print("check_floorplan: register groups")
    worst_lane = 0.0
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not re.match(r"g_lane\[\d\]\.u_lane\.u_out\.", name) or not is_sequential(inst.getMaster()):
            continue
        x, y = centre(inst.getBBox())
        pins = [pin_centre(term) for term in block.getBTerms() if re.match(r"(lane_data|txclk)\[", term.getName())]
        worst_lane = max(worst_lane, min(abs(px - x) + abs(py - y) for px, py in pins) / units)
    check.expect(0 < worst_lane <= LANE_DISTANCE, f"lane output registers within 60 um of a lane pin, worst {worst_lane:.1f} um")
    shared = []
    for lane in range(8):
        names = [f"lane_data[{8 * lane + bit}]" for bit in range(8)] + [f"txclk[{lane}]"]
        for name in names:
            registers = port_registers(block.findBTerm(name))
            if len(registers) != 1 or not plain(registers[0].getName()).startswith(f"g_lane[{lane}].u_lane.u_out."):
                shared.append(name)
    for name in shared[:10]:
        print(f"check_floorplan:   {name} is not driven by its own lane output register")
    check.expect(not shared, f"every lane pin has its own output register ({len(shared)} do not)")

    for stage, pattern in (("A", "thru_in_"), ("B", "thru_out_")):
        worst, count = 0.0, 0
        for term in block.getBTerms():
            if not term.getName().startswith(pattern):
                continue
            px, py = pin_centre(term)
            for register in port_registers(term):
                x, y = centre(register.getBBox())
                worst = max(worst, (abs(px - x) + abs(py - y)) / units)
                count += 1
        check.expect(count == 145 and worst <= THRU_DISTANCE,
                     f"through-bus stage {stage}: {count} registers within 300 um of their pins, worst {worst:.1f} um")


def check_port1_ties(check, block):
    """Each SRAM's unused port 1: csb1 tied high, clk1 tied to a constant, both by tie cells."""
    for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
        if not inst.getMaster().isBlock():
            continue
        for pin, wanted in (("csb1", {"HI"}), ("clk1", {"HI", "LO"})):
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm else None
            drivers = []
            if net is not None:
                drivers = [(other.getInst().getMaster().getName(), other.getMTerm().getName())
                           for other in net.getITerms() if other.isOutputSignal()]
            tied = len(drivers) == 1 and drivers[0][0].endswith("__conb_1") and drivers[0][1] in wanted
            check.expect(tied, f"port 1 tie: {plain(inst.getName())}/{pin} driven by "
                               f"{', '.join('/'.join(driver) for driver in drivers) or 'nothing'}")


def port_registers(term):
    """Registers behind a port, through buffers: the loads of an input, the driver of an output."""
    found, nets, seen = [], [term.getNet()], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() != (term.getIoType() == "INPUT"):
                continue
            cell = iterm.getInst()
            if is_sequential(cell.getMaster()):
                found.append(cell)
            elif re.search(BUFFER, cell.getMaster().getName()):
                nets += [pin.getNet() for pin in cell.getITerms() if pin.getSigType() == "SIGNAL" and pin.getNet() is not None]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=pathlib.Path, help="placed database")
    parser.add_argument("--floorplan", type=pathlib.Path, help="floorplan database (default: 2_1_floorplan.odb beside it)")
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--untie", metavar="INST/PIN", help="disconnect this pin first, to see the tie check fail")
    args = parser.parse_args()
    floorplan = args.floorplan or args.placed.with_name("2_1_floorplan.odb")
    for path in (args.placed, floorplan, args.settings):
        if not path.is_file():
            raise SystemExit(f"check_floorplan: missing {path}")

    check = Checker()
    settings = read_settings(args.settings)
    check_settings(check, settings)
    check_utilization(check, floorplan)
    print(f"check_floorplan: reading {args.placed}")
    _, block = load(args.placed)
    units = block.getDefUnits()
    if args.untie:
        name, pin = args.untie.rsplit("/", 1)
        block.findInst(name).findITerm(pin).disconnect()
    check_layers(check, block)
    check_outline(check, block, units)
    pair = check_macros(check, block, units, settings)
    check_keepouts(check, block, units, settings, pair)
    check_pins(check, block, units, pair)
    check_captures(check, block, units)
    check_chains(check, block)
    check_groups(check, block, units)
    check_port1_ties(check, block)

    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
