#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

import odb

PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PLACEMENT_TOLERANCE = 0.3


class Misses:
    def __init__(self):
        self.items = []
        self.checked = 0

    def expect(self, condition, message):
        self.checked += 1
        if not condition:
            self.items.append(message)


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def utilization_at_floorplan(block):
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return used / core_area


def place_text(reference, x, y, orientation):
    scale = reference["units_per_micron"]
    return f"{x / scale:.3f}, {y / scale:.3f} {orientation}"


# die, core and macro places against the reference, to the database unit
def check_reference(block, reference, label, misses):
    scale = reference["units_per_micron"]
    misses.expect(block.getDbUnitsPerMicron() == scale,
                  f"{label}: {block.getDbUnitsPerMicron()} units a micron, the reference {scale}")
    for name, rect in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        box = [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]
        misses.expect(box == reference[name], f"{label}: {name} is " + " ".join(f"{v / scale:.3f}" for v in box)
                      + " um, the reference has " + " ".join(f"{v / scale:.3f}" for v in reference[name]))
    planned = {macro["instance"]: macro for macro in reference["macros"]}
    found = set()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        found.add(name)
        macro = planned.get(name)
        misses.expect(macro is not None, f"{label}: macro {name} is not in the reference")
        if macro is None:
            continue
        misses.expect(inst.getMaster().getName() == macro["master"],
                      f"{label}: {name} is {inst.getMaster().getName()}, the reference has {macro['master']}")
        x, y = inst.getLocation()
        place = (x, y, inst.getOrient())
        expected = (macro["x"], macro["y"], macro["orientation"])
        misses.expect(place == expected, f"{label}: {name} is at {place_text(reference, *place)}, "
                      f"the reference has {place_text(reference, *expected)}")
    missing = sorted(set(planned) - found)
    misses.expect(not missing, f"{label}: {len(missing)} macros of the reference are missing, first {missing[:3]}")


def keepout_box(block, settings):
    die = box_microns(block, block.getDieArea())
    keepout = settings["keepout"]
    centre_x = keepout["across"] * (die[2] - die[0])
    centre_y = keepout["up"] * (die[3] - die[1])
    return (centre_x - keepout["width"] / 2, centre_y - keepout["height"] / 2,
            centre_x + keepout["width"] / 2, centre_y + keepout["height"] / 2)


def via_layers(via):
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def swire_layers(shape):
    if not shape.isVia():
        return [shape.getTechLayer().getName()]
    via = shape.getTechVia() or shape.getBlockVia()
    return via_layers(via)


def wire_shapes(wire):
    iterator = odb.dbWireShapeItr()
    iterator.begin(wire)
    shape = odb.dbShape()
    while iterator.next(shape):
        if shape.isVia():
            via = shape.getTechVia() if shape.isViaTech() else shape.getVia()
            yield via_layers(via), shape
        else:
            yield [shape.getTechLayer().getName()], shape


def layer_shapes(block):
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                for layer in swire_layers(shape):
                    yield net, layer, shape
        wire = net.getWire()
        if wire is not None:
            for layers, shape in wire_shapes(wire):
                for layer in layers:
                    yield net, layer, shape
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                yield bterm, pin_box.getTechLayer().getName(), pin_box


def check_keepout(block, settings, legal, misses):
    target = keepout_box(block, settings)
    layers = set(settings["keepout"]["layers"])
    hard = [box_microns(block, b.getBBox()) for b in block.getBlockages()
            if not b.isSoft() and b.getMaxDensity() in (0, 100)]
    tolerance = 0.01
    grown = (target[0] + tolerance, target[1] + tolerance, target[2] - tolerance, target[3] - tolerance)
    misses.expect(any(covers(box, grown) for box in hard), "no hard placement blockage covers the keep-out")
    for layer in sorted(layers):
        obstructions = [box_microns(block, o.getBBox()) for o in block.getObstructions()
                        if o.getBBox().getTechLayer() is not None
                        and o.getBBox().getTechLayer().getName() == layer]
        misses.expect(any(covers(box, grown) for box in obstructions), f"no {layer} obstruction covers the keep-out")
    if legal:
        inside = [inst.getName() for inst in block.getInsts() if overlaps(box_microns(block, inst.getBBox()), grown)]
        misses.expect(not inside, f"{len(inside)} instances lie in the keep-out, first {inside[:3]}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_microns(block, row.getBBox()), grown)]
    misses.expect(not rows, f"{len(rows)} rows cross the keep-out, first {rows[:3]}")
    shapes = [f"{owner.getName()} on {layer}" for owner, layer, shape in layer_shapes(block)
              if layer in layers and overlaps(box_microns(block, shape), grown)]
    misses.expect(not shapes, f"{len(shapes)} shapes on {'/'.join(sorted(layers))} in the keep-out, first {shapes[:3]}")


def macro_index(name):
    found = re.search(r"bank[^0-9]*([0-9]+)", name)
    return int(found.group(1)) if found else None


def find_macros(block, entry):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getName() == entry["master"] and fnmatch.fnmatchcase(inst.getName(), entry["instance"])]


def check_macros(block, settings, misses):
    core = box_microns(block, block.getCoreArea())
    planned = set()
    places = {}
    for entry in settings["macros"]:
        found = find_macros(block, entry)
        count = entry.get("count", 1)
        misses.expect(len(found) == count,
                      f"{len(found)} macros match {entry['master']} {entry['instance']}, {count} planned")
        places[entry["name"]] = found
        for inst in found:
            planned.add(inst.getName())
            orientation = inst.getOrient()
            if "orientation" in entry:
                expected = entry["orientation"]
            else:
                index = macro_index(inst.getName())
                expected = entry["orientation_even"] if index is not None and index % 2 == 0 else entry["orientation_odd"]
            misses.expect(orientation == expected, f"{inst.getName()} is {orientation}, planned {expected}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            misses.expect(inst.getName() in planned, f"macro {inst.getName()} is in no row of the plan")

    for inst in places.get("staging", []):
        box = box_microns(block, inst.getBBox())
        misses.expect(box[0] - core[0] < PLACEMENT_TOLERANCE and core[3] - box[3] < PLACEMENT_TOLERANCE,
                      f"{inst.getName()} is not flush in the north-west corner")
    for inst in places.get("current", []):
        box = box_microns(block, inst.getBBox())
        misses.expect(box[0] - core[0] < PLACEMENT_TOLERANCE, f"{inst.getName()} is not on the west edge")
    banks = sorted(places.get("bank", []), key=lambda inst: macro_index(inst.getName()) or 0)
    for inst in banks:
        box = box_microns(block, inst.getBBox())
        misses.expect(box[1] - core[1] < PLACEMENT_TOLERANCE, f"{inst.getName()} is not on the south edge")
    for west, east in zip(banks[0::2], banks[1::2]):
        gap = box_microns(block, east.getBBox())[0] - box_microns(block, west.getBBox())[2]
        misses.expect(abs(gap - settings["channel"]) < PLACEMENT_TOLERANCE,
                      f"channel between {west.getName()} and {east.getName()} is {gap:.2f} um, planned {settings['channel']}")
    return places


def pin_edge(die, box):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def check_pins(block, settings, places, misses):
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    layers = settings["pin_layers"]
    bank_boxes = sorted(box_microns(block, inst.getBBox()) for inst in places.get("bank", []))
    gaps = [(bank_boxes[2 * pair + 1][2], bank_boxes[2 * pair + 2][0]) for pair in range(len(bank_boxes) // 2 - 1)]
    current = [box_microns(block, inst.getBBox()) for inst in places.get("current", [])]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        entry = next((e for e in settings["pins"] if fnmatch.fnmatchcase(name, e["ports"])), None)
        misses.expect(entry is not None, f"port {name} is in no pin group")
        boxes = [pin_box for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        misses.expect(bool(boxes), f"port {name} has no pin")
        if entry is None or not boxes:
            continue
        box = box_microns(block, boxes[0])
        layer = boxes[0].getTechLayer().getName()
        edge = pin_edge(die, box)
        misses.expect(edge == entry["edge"], f"{name} is on the {edge} edge, planned {entry['edge']}")
        wanted = layers["vertical"] if entry["edge"] in ("north", "south") else layers["horizontal"]
        misses.expect(layer == wanted, f"{name} is on {layer}, planned {wanted}")
        along = (box[0] + box[2]) / 2 if entry["edge"] in ("north", "south") else (box[1] + box[3]) / 2
        if "from" in entry:
            length = width if entry["edge"] in ("north", "south") else height
            fraction = along / length
            misses.expect(entry["from"] <= fraction <= entry["to"],
                          f"{name} lies at {100 * fraction:.1f}% of its edge, planned {100 * entry['from']:.0f} to {100 * entry['to']:.0f}%")
        if "beside" in entry:
            misses.expect(any(c[1] <= along <= c[3] for c in current), f"{name} is not beside the current buffer")
        if "between" in entry:
            pair = entry["between"][0]
            inside = pair < len(gaps) and gaps[pair][0] <= along <= gaps[pair][1]
            misses.expect(inside, f"{name} is not between bank pairs {entry['between']}")


def check_layers(block, settings, misses):
    signal = set(settings["signal_layers"])
    supply = set(settings["supply_layers"])
    wrong = []
    for owner, layer, shape in layer_shapes(block):
        allowed = supply if owner.getSigType() in ("POWER", "GROUND") else signal
        if layer not in allowed:
            wrong.append(f"{owner.getName()} on {layer}")
    misses.expect(not wrong, f"{len(wrong)} shapes above their layers, first {wrong[:3]}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def signal_iterms(net, output):
    return [iterm for iterm in net.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def inst_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def output_nets(inst):
    return [iterm.getNet() for iterm in inst_iterms(inst, output=True) if iterm.getNet() is not None]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


class ScanNetlist:
    def __init__(self, block, scan):
        self.block = block
        self.scan = scan
        self.clock_ports = {}
        self.enable_ports = {}
        self.kinds = {}

    def kind(self, inst):
        master = inst.getMaster().getName()
        if master not in self.kinds:
            kinds = (("scan", [self.scan["scan_master"]]), ("latch", self.scan["latch_masters"]),
                     ("link", self.scan["link_masters"]), ("flop", self.scan["flop_masters"]))
            self.kinds[master] = next((kind for kind, patterns in kinds if matches(master, patterns)), "other")
        return self.kinds[master]

    def is_scan_flop(self, inst):
        return self.kind(inst) == "scan"

    def is_latch(self, inst):
        return self.kind(inst) == "latch"

    # chain elements that a net feeds through buffers and delay cells: scan inputs, latch inputs and ports
    def link_sinks(self, net, seen=None):
        seen = seen if seen is not None else set()
        seen.add(net.getName())
        sinks = [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in signal_iterms(net, output=False):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if self.is_scan_flop(inst) and pin == "SI":
                sinks.append(("flop", inst))
            elif self.is_latch(inst) and pin == "D":
                sinks.append(("latch", inst))
            elif self.kind(inst) == "link":
                for following in output_nets(inst):
                    if following.getName() not in seen:
                        sinks.extend(self.link_sinks(following, seen))
        return sinks

    def trace(self, index, misses):
        scan_in = self.block.findBTerm(f"scan_in[{index}]")
        scan_out = f"scan_out[{index}]"
        if scan_in is None or scan_in.getNet() is None:
            misses.expect(False, f"chain {index} has no scan_in[{index}] net")
            return []
        elements = []
        visited = set()
        net = scan_in.getNet()
        while True:
            sinks = self.link_sinks(net)
            where = elements[-1].getName() if elements else f"scan_in[{index}]"
            if len(sinks) != 1:
                misses.expect(False, f"chain {index} has {len(sinks)} next elements after {where}")
                return elements
            kind, item = sinks[0]
            if kind == "port":
                misses.expect(item.getName() == scan_out, f"chain {index} leaves at {item.getName()}, planned {scan_out}")
                return elements
            if item.getName() in visited:
                misses.expect(False, f"chain {index} loops back to {item.getName()}")
                return elements
            visited.add(item.getName())
            elements.append(item)
            following = output_nets(item)
            if len(following) != 1:
                misses.expect(False, f"chain {index} stops at {item.getName()}, which drives {len(following)} nets")
                return elements
            net = following[0]

    # the clock port behind a clock pin, through clock buffers, inverters and clock gates
    def clock_port(self, inst, pin="CLK"):
        net = pin_net(inst, pin)
        path = []
        port = None
        for _ in range(64):
            if net is None:
                break
            if net.getName() in self.clock_ports:
                port = self.clock_ports[net.getName()]
                break
            path.append(net.getName())
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                port = ports[0]
                break
            drivers = signal_iterms(net, output=True)
            if len(drivers) != 1:
                break
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if matches(master, self.scan["clock_gates"]):
                net = pin_net(driver, "CLK")
            elif matches(master, self.scan["clock_buffers"]):
                inputs = inst_iterms(driver, output=False)
                net = inputs[0].getNet() if len(inputs) == 1 else None
            else:
                break
        for name in path:
            self.clock_ports[name] = port
        return port

    # the port that drives a net through buffers
    def enable_port(self, net):
        path = []
        port = None
        for _ in range(64):
            if net is None:
                break
            if net.getName() in self.enable_ports:
                port = self.enable_ports[net.getName()]
                break
            path.append(net.getName())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                port = ports[0]
                break
            drivers = signal_iterms(net, output=True)
            if len(drivers) != 1 or self.kind(drivers[0].getInst()) != "link":
                break
            inputs = inst_iterms(drivers[0].getInst(), output=False)
            net = inputs[0].getNet() if len(inputs) == 1 else None
        for name in path:
            self.enable_ports[name] = port
        return port


def first(names, count=3):
    return sorted(names)[:count]


def check_scan(block, settings, misses):
    scan = settings["scan"]
    netlist = ScanNetlist(block, scan)
    chains = scan["chains"]
    ports = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[[0-9]+\]", bterm.getName())]
    misses.expect(len(ports) == chains, f"the block has {len(ports)} scan_in ports, {chains} chains planned")

    # scan flops, and plain flops that must be synchronizers
    scan_flops = set()
    plain = []
    scanned = []
    for inst in block.getInsts():
        name = inst.getName()
        if netlist.is_scan_flop(inst):
            scan_flops.add(name)
            if matches(name, scan["unscanned"]):
                scanned.append(name)
        elif netlist.kind(inst) == "flop" and not matches(name, scan["unscanned"]):
            plain.append(name)
    misses.expect(bool(scan_flops), f"no {scan['scan_master']} flops")
    misses.expect(not plain, f"{len(plain)} plain flops are not synchronizers, first {first(plain)}")
    misses.expect(not scanned, f"{len(scanned)} synchronizer flops are scan flops, first {first(scanned)}")

    # chains, with a lockup latch wherever one passes from the launch clock to the capture clock
    launch = scan["lockup_from"]
    capture = scan["lockup_to"]
    lockup_master = scan["lockup_master"]
    seen = {}
    lengths = []
    strangers = []
    endings = []
    unclocked = []
    unlocked = []
    misplaced = []
    masters = []
    latch_clocks = []
    lockups = 0
    for index in range(chains):
        elements = netlist.trace(index, misses)
        lengths.append(sum(1 for inst in elements if netlist.is_scan_flop(inst)))
        for inst in elements:
            seen[inst.getName()] = seen.get(inst.getName(), 0) + 1
            if not netlist.is_scan_flop(inst) and not netlist.is_latch(inst):
                strangers.append(inst.getName())
        if elements and matches(elements[-1].getName(), scan["first_stages"]):
            endings.append(elements[-1].getName())

        previous = None
        latch = None
        for inst in elements:
            if netlist.is_latch(inst):
                if latch is not None or previous is None:
                    misplaced.append(inst.getName())
                latch = inst
                continue
            clock = netlist.clock_port(inst)
            if clock is None:
                unclocked.append(inst.getName())
            passes = previous == launch and clock == capture
            if passes and latch is None:
                unlocked.append(f"chain {index} at {inst.getName()}")
            if latch is not None:
                lockups += 1
                if not passes:
                    misplaced.append(latch.getName())
                if latch.getMaster().getName() != lockup_master:
                    masters.append(f"{latch.getName()} is {latch.getMaster().getName()}")
                if netlist.clock_port(latch) != launch:
                    latch_clocks.append(latch.getName())
            previous = clock
            latch = None
        if latch is not None:
            misplaced.append(latch.getName())

    misses.expect(not lengths or max(lengths) - min(lengths) <= 1,
                  f"chain lengths range from {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    twice = [name for name, count in seen.items() if count > 1]
    misses.expect(not twice, f"{len(twice)} elements are on more than one chain, first {first(twice)}")
    unchained = [name for name in scan_flops if name not in seen]
    misses.expect(not unchained, f"{len(unchained)} scan flops are on no chain, first {first(unchained)}")
    misses.expect(not strangers, f"{len(strangers)} chain elements are neither scan flops nor latches, first {first(strangers)}")
    misses.expect(not endings, f"{len(endings)} chains end on a synchronizer's first stage, first {first(endings)}")
    misses.expect(not unclocked, f"{len(unclocked)} chain flops have no clock port behind them, first {first(unclocked)}")
    misses.expect(not unlocked, f"{len(unlocked)} passes from {launch} to {capture} lack a lockup latch, first {first(unlocked)}")
    misses.expect(not misplaced, f"{len(misplaced)} latches are not between {launch} and {capture} flops, first {first(misplaced)}")
    misses.expect(not masters, f"{len(masters)} lockup latches are not {lockup_master}, first {first(masters)}")
    misses.expect(not latch_clocks, f"{len(latch_clocks)} lockup latches are not clocked from {launch}, first {first(latch_clocks)}")

    # scan enable
    enable = scan["enable"]
    wrong = [inst.getName() for inst in block.getInsts()
             if netlist.is_scan_flop(inst) and netlist.enable_port(pin_net(inst, "SE")) != enable]
    misses.expect(not wrong, f"{len(wrong)} scan flops have SE off {enable}, first {first(wrong)}")
    return sum(lengths), lockups


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reference", required=True,
                        help="die, core and macro places that every floorplan must keep, from floorplan_reference.py")
    parser.add_argument("--override", help="settings that replace those of the same name")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet: the keep-out is judged by its rows and blockages alone")
    arguments = parser.parse_args()
    settings = read_json(arguments.settings)
    if arguments.override:
        for key, value in read_json(arguments.override).items():
            if isinstance(value, dict) and isinstance(settings.get(key), dict):
                settings[key].update(value)
            else:
                settings[key] = value

    reference = read_json(arguments.reference)

    misses = Misses()
    try:
        floorplan = read_block(arguments.floorplan)
        check_reference(floorplan, reference, "floorplan", misses)
        utilization = utilization_at_floorplan(floorplan)
        block = read_block(arguments.placed)
        check_reference(block, reference, "placed", misses)
        check_keepout(block, settings, not arguments.global_placement, misses)
        places = check_macros(block, settings, misses)
        check_pins(block, settings, places, misses)
        check_layers(block, settings, misses)
        chained, lockups = check_scan(block, settings, misses)
    except KeyError as error:
        sys.exit(f"check_floorplan: settings or reference lack {error}")

    for item in misses.items:
        print(f"MISS {item}")
    print(f"check_floorplan: {misses.checked} checks, {len(misses.items)} missed, utilization {100 * utilization:.2f}%, "
          f"{chained} flops in {settings['scan']['chains']} chains with {lockups} lockup latches; "
          f"die, core and macros against {reference['database']}")
    sys.exit(1 if misses.items else 0)


if __name__ == "__main__":
    main()
