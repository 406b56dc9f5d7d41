#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TIMEOUT_S = 600
FLUSH_UM = 0.05          # one M4 track pitch, the snap of place_macro
NORTH_FACES = {"MY": "R0"}
SOUTH_FACES = {"R180": "MX"}
PIN_EDGE_RIGHT = {"MY", "R180"}

# TOP TARGETS
# The specification asks for about 2.5:1. The upright table macros need a
# taller north band, so 2.27:1 is the recorded deviation (doc/physical_top.rst,
# Outline). A block squarer than that is a new deviation.
TOP_RATIO_MIN = 2.27
TOP_RATIO_MAX = 2.5
TOP_CHANNEL_MAX_UM = 12.0                 # channels between partitions, the specification limit
TOP_LIFT_UM = 6.0                         # lanes stand on the first whole row above this
TOP_PORT_INSET_UM = 2.0                   # lane ports stay this far inside their lane's edges
TOP_NORTH_RANGE_UM = 200.0                # north ports, centred on the middle of the edge
TOP_MAX_LAYER = "M7"
TOP_NORTH_PORTS = r"ahb_\w+|dsp_clk|fab_clk|dsp_rst_n|fab_rst_n|scan_\w+|test_mode"


class Failure(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Hold a level's database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build/<level>")
    parser.add_argument("--odb", default="5_place.odb")
    parser.add_argument("--package", default="rtl/common/vce_pkg.sv")
    parser.add_argument("--util-max", type=float, default=54.0,
                        help="utilization of cells, taps and macros at this stage, percent")
    parser.add_argument("--util-min", type=float, default=35.0)
    parser.add_argument("--inner", action="store_true", help=argparse.SUPPRESS)
    return parser.parse_args()


def require_env(name):
    if name not in os.environ:
        raise Failure(f"setting {name} is not in the environment (run through make check)")
    return os.environ[name]


def read_pairs(path, keys):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\w+) (\S+)\n?", line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            found[match.group(1)] = match.group(2)
    missing = [key for key in keys if key not in found]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return found


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8 or fields[0] != "chain":
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            chains.append({"number": int(fields[1]), "in": fields[2], "out": fields[3],
                           "clock": fields[4], "length": int(fields[5])})
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


class Checker:
    def __init__(self, args):
        import odb  # only inside openroad -python
        self.odb = odb
        self.args = args
        self.errors = []
        self.notes = []
        db = odb.dbDatabase.create()
        path = os.path.join(args.build, args.odb)
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        odb.read_db(db, path)
        self.db = db
        self.block = db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = self.block.getCoreArea()
        self.die = self.block.getDieArea()

    def um(self, value):
        return value / self.dbu

    def fail(self, message):
        self.errors.append(message)

    # CORE AND UTILIZATION
    def check_core(self):
        width, height = self.um(self.core.dx()), self.um(self.core.dy())
        if abs(width - height) > 1e-6:
            self.fail(f"core is {width:.3f} x {height:.3f} um, not square")
        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            # fillers are not cells of the design
            if master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
                continue
            area += self.um(master.getWidth()) * self.um(master.getHeight())
        utilization = 100.0 * area / (width * height)
        self.notes.append(f"core {width:.2f} um square, utilization {utilization:.1f}%")
        if not self.args.util_min <= utilization <= self.args.util_max:
            self.fail(f"utilization {utilization:.1f}% outside {self.args.util_min} to {self.args.util_max}%")

    # KERNEL MACROS
    def check_macros(self, plan):
        with open(self.args.package) as handle:
            match = re.search(r"NUM_COEFFS\s*=\s*(\d+)", handle.read())
        if not match:
            raise Failure(f"no NUM_COEFFS in {self.args.package}")
        slices = int(match.group(1)) // 4
        if int(plan["num_coeffs"]) != int(match.group(1)):
            self.fail(f"floorplan was made for NUM_COEFFS {plan['num_coeffs']}, the package has {match.group(1)}")
        kernel = require_env("KERNEL_MACRO")
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == kernel]
        if len(macros) != slices:
            self.fail(f"{len(macros)} kernel macros, NUM_COEFFS asks for {slices}")
        middle = (self.core.yMin() + self.core.yMax()) / 2
        north = sorted((m for m in macros if m.getBBox().yMin() > middle), key=lambda m: m.getBBox().xMin())
        south = sorted((m for m in macros if m.getBBox().yMin() <= middle), key=lambda m: m.getBBox().xMin())
        if len(north) != (slices + 1) // 2 or len(south) != slices // 2:
            self.fail(f"rows hold {len(north)} north and {len(south)} south macros, expected "
                      f"{(slices + 1) // 2} and {slices // 2}")
        pair_channel = float(plan["pair_channel_um"])
        single_channel = float(plan["single_channel_um"])
        for row, members, faces in (("north", north, NORTH_FACES), ("south", south, SOUTH_FACES)):
            for inst in members:
                box = inst.getBBox()
                gap = self.um(self.core.yMax() - box.yMax()) if row == "north" else self.um(box.yMin() - self.core.yMin())
                if not 0 <= gap <= FLUSH_UM:
                    self.fail(f"{inst.getName()} is {gap:.3f} um from the {row} core edge, not flush")
                if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                    self.fail(f"{inst.getName()} is not fixed")
            index = 0
            while index < len(members):
                inst = members[index]
                orient = inst.getOrient()
                left = list(faces)[0]
                right = faces[left]
                if orient == left and index + 1 < len(members) and members[index + 1].getOrient() == right:
                    partner = members[index + 1]
                    channel = self.um(partner.getBBox().xMin() - inst.getBBox().xMax())
                    if abs(channel - pair_channel) > 0.1:
                        self.fail(f"channel of {inst.getName()} and {partner.getName()} is {channel:.2f} um, "
                                  f"the plan says {pair_channel}")
                    index += 2
                    continue
                if orient != right or index != len(members) - 1 or len(members) % 2 == 0:
                    self.fail(f"{inst.getName()} ({orient}) is neither half of a face-to-face pair "
                              f"({left} then {right}) nor the row's last, single macro ({right})")
                elif index > 0:
                    channel = self.um(inst.getBBox().xMin() - members[index - 1].getBBox().xMax())
                    if channel < single_channel:
                        self.fail(f"single macro {inst.getName()} has {channel:.2f} um of channel, "
                                  f"the plan asks {single_channel}")
                index += 1
        return macros

    # KEEP-OUTS
    def check_keepouts(self, macros, halo):
        boxes = []
        for inst in macros:
            box = inst.getBBox()
            grow = int(round((halo - 0.01) * self.dbu))
            boxes.append((inst.getName(), box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
        inside = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in boxes:
                if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                    inside.append(f"{inst.getName()} in the keep-out of {name}")
        if inside:
            self.fail(f"{len(inside)} cells in macro keep-outs of {halo} um, first: {inside[0]}")
        taps = sum(1 for inst in self.block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
        if not taps:
            self.fail("no tap cells")

    # PINS
    def check_pins(self, macros, pin_layer, max_layer):
        spans = {"top": [], "bottom": []}
        middle = (self.core.yMin() + self.core.yMax()) / 2
        for inst in macros:
            box = inst.getBBox()
            spans["top" if box.yMin() > middle else "bottom"].append((box.xMin(), box.xMax()))
        layers = [layer.getName() for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"]
        top = layers.index(max_layer)
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            pins = bterm.getBPins()
            if not pins:
                self.fail(f"port {name} has no pin")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if supply:
                        if layer != max_layer:
                            self.fail(f"supply pin {name} on {layer}, expected {max_layer}")
                        continue
                    if layers.index(layer) > top:
                        self.fail(f"pin {name} on {layer}, above {max_layer}")
                    if layer != pin_layer:
                        self.fail(f"pin {name} on {layer}, expected {pin_layer} on the north and south edges")
                    if box.yMax() >= self.die.yMax():
                        edge = "top"
                    elif box.yMin() <= self.die.yMin():
                        edge = "bottom"
                    else:
                        self.fail(f"pin {name} is on neither the north nor the south edge")
                        continue
                    wanted = "bottom" if name.startswith("smp_") else "top"
                    if edge != wanted:
                        self.fail(f"pin {name} on the {edge} edge, expected {wanted}")
                    centre = (box.xMin() + box.xMax()) / 2
                    for x0, x1 in spans[edge]:
                        if x0 <= centre <= x1:
                            self.fail(f"pin {name} lies over a macro on the {edge} edge")

    # ROUTING LAYERS
    def check_layers(self, max_layer):
        if require_env("MAX_ROUTING_LAYER") != max_layer:
            self.fail(f"MAX_ROUTING_LAYER is {require_env('MAX_ROUTING_LAYER')}, the partition allows {max_layer}")
        layers = [layer.getName() for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"]
        top = layers.index(max_layer)
        for net in self.block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getName() in layers and layers.index(layer.getName()) > top:
                        self.fail(f"supply net {net.getName()} has a wire on {layer.getName()}")
                        return

    # SCAN CHAINS
    def source_port(self, net, through_buffers=True):
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not through_buffers:
                return None
            inst = drivers[0].getInst()
            name = inst.getMaster().getName()
            if name.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
                continue
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
        return None

    # Repair may put buffers between one stage's QN and the next SI.
    def chain_loads(self, net):
        followers, ports = [], []
        nets = [net]
        for _ in range(16):
            if not nets:
                break
            following = []
            for current in nets:
                ports += [bterm.getName() for bterm in current.getBTerms()]
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                        followers.append(iterm)
                    elif master.startswith(("BUF", "HB")):
                        output = [o for o in inst.getITerms() if o.isOutputSignal()]
                        if output and output[0].getNet() is not None:
                            following.append(output[0].getNet())
            nets = following
        return followers, ports

    def check_chains(self, chains):
        specs = require_env("SCAN_CHAINS").split()
        if len(specs) != len(chains):
            self.fail(f"{len(specs)} chains set, {len(chains)} reported")
        not_last = os.environ.get("SCAN_NOT_LAST", "").split()
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
        plain = [inst.getName() for inst in self.block.getInsts()
                 if inst.getMaster().getName().startswith("DFFHQN")]
        if plain:
            self.fail(f"{len(plain)} flops were not swapped, first {plain[0]}")
        for inst in self.block.getInsts():
            if inst.getMaster().getName().startswith(("SDFH", "ICG")):
                if self.source_port(inst.findITerm("SE").getNet()) != "scan_en":
                    self.fail(f"{inst.getName()}/SE is not driven from scan_en")
                    break
        seen = set()
        lengths = {}
        for number, spec in enumerate(specs):
            port_in, port_out, clock = spec.split(":")
            start = self.block.findBTerm(port_in)
            end = self.block.findBTerm(port_out)
            if start is None or end is None:
                self.fail(f"chain {number}: no port {port_in} or {port_out}")
                continue
            net = start.getNet()
            length = 0
            last = None
            while True:
                followers, ports = self.chain_loads(net)
                if port_out in ports:
                    break
                if len(followers) != 1:
                    self.fail(f"chain {number} breaks after {length} flops ({len(followers)} SI pins on net {net.getName()})")
                    break
                inst = followers[0].getInst()
                if inst.getName() in seen:
                    self.fail(f"chain {number} meets {inst.getName()} twice")
                    break
                seen.add(inst.getName())
                owner = self.source_port(inst.findITerm("CLK").getNet())
                if owner != clock:
                    self.fail(f"chain {number} on {clock} holds {inst.getName()}, clocked from {owner}")
                last = inst
                length += 1
                net = inst.findITerm("QN").getNet()
            lengths.setdefault(clock, []).append(length)
            if last is not None:
                for pattern in not_last:
                    if re.fullmatch(pattern.replace("*", ".*").replace("?", "."), last.getName()):
                        self.fail(f"chain {number} ends on {last.getName()}, which matches {pattern}")
            reported = [c for c in chains if c["number"] == number]
            if not reported or reported[0]["length"] != length:
                self.fail(f"chain {number} holds {length} flops, the report says "
                          f"{reported[0]['length'] if reported else 'nothing'}")
        missing = len(flops) - len(seen)
        if missing:
            self.fail(f"{missing} scan flops are on no chain")
        for clock, values in lengths.items():
            if max(values) - min(values) > 1:
                self.fail(f"chains on {clock} are unbalanced: {values}")
        self.notes.append(f"chains {lengths}, {len(seen)} scan flops")

    def run(self):
        plan = read_pairs(os.path.join(self.args.build, "reports", "floorplan.plan"),
                          ["num_coeffs", "core_side_um", "pins_per_macro", "pair_channel_um",
                           "single_channel_um", "macro_halo_um"])
        chains = read_chains(os.path.join(self.args.build, "reports", "scan_chains.rpt"))
        halo = float(require_env("MACRO_HALO"))
        if abs(halo - float(plan["macro_halo_um"])) > 1e-6:
            self.fail(f"MACRO_HALO {halo} differs from the floorplan's {plan['macro_halo_um']}")
        max_layer = "M6"
        self.check_core()
        macros = self.check_macros(plan)
        self.check_keepouts(macros, halo)
        self.check_pins(macros, require_env("PIN_LAYER_V"), max_layer)
        self.check_layers(max_layer)
        self.check_chains(chains)
        return self.report()

    def report(self):
        for note in self.notes:
            print(note)
        for error in self.errors:
            print(f"FAIL {error}")
        print(f"{len(self.errors)} failed" if self.errors else "floorplan and scan targets met")
        return 1 if self.errors else 0


# The top's scan chains pass through the lanes and are checked by the scan
# shift simulation instead.
class TopChecker(Checker):
    # Lanes and table macros are numbered by the first number in the instance
    # name, as the floorplan numbers them.
    def by_number(self, master):
        found = {}
        for inst in self.block.getInsts():
            if inst.getMaster().getName() != master:
                continue
            match = re.search(r"\d+", inst.getName())
            if match is None:
                self.fail(f"{inst.getName()} has no lane number")
                continue
            number = int(match.group())
            if number in found:
                self.fail(f"two {master} instances for lane {number}: {found[number].getName()} and {inst.getName()}")
            found[number] = inst
        if sorted(found) != [0, 1, 2, 3]:
            raise Failure(f"{master} instances are numbered {sorted(found)}, not lanes 0 to 3")
        return found

    # OUTLINE
    def check_outline(self):
        width, height = self.um(self.die.dx()), self.um(self.die.dy())
        ratio = width / height
        self.notes.append(f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, "
                          f"ratio {ratio:.3f}:1 (allowed {TOP_RATIO_MIN} to {TOP_RATIO_MAX})")
        if not TOP_RATIO_MIN <= ratio <= TOP_RATIO_MAX:
            self.fail(f"die ratio {ratio:.3f}:1 is outside {TOP_RATIO_MIN} to {TOP_RATIO_MAX}")

    # LANES
    def check_lanes(self):
        lanes = self.by_number("vce_lane")
        row = min(row.getSite().getHeight() for row in self.block.getRows())
        for number, inst in lanes.items():
            if inst.getName() != f"u_lane{number}":
                self.fail(f"lane {number} is {inst.getName()}, expected u_lane{number}")
            if inst.getOrient() != "R0":
                self.fail(f"{inst.getName()} is {inst.getOrient()}, expected R0")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                self.fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")

        bottoms = {inst.getBBox().yMin() for inst in lanes.values()}
        if len(bottoms) != 1:
            self.fail(f"lane bottoms differ: {', '.join(f'{self.um(y):.3f}' for y in sorted(bottoms))} um")
        lift = min(bottoms) - self.core.yMin()
        rows = lift / row
        if rows != int(rows) or not TOP_LIFT_UM <= self.um(lift) < TOP_LIFT_UM + self.um(row):
            self.fail(f"lanes stand {self.um(lift):.3f} um above the core edge, expected the first "
                      f"whole number of {self.um(row)} um rows above {TOP_LIFT_UM} um")

        channels = []
        for number in range(3):
            west, east = lanes[number].getBBox(), lanes[number + 1].getBBox()
            channel = self.um(east.xMin() - west.xMax())
            channels.append(channel)
            if channel < 0:
                self.fail(f"u_lane{number + 1} is not east of u_lane{number}")
            elif channel > TOP_CHANNEL_MAX_UM:
                self.fail(f"channel between u_lane{number} and u_lane{number + 1} is {channel:.3f} um, "
                          f"over {TOP_CHANNEL_MAX_UM} um")
        self.notes.append("lanes " + ", ".join(
            f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()} at "
            f"({self.um(inst.getBBox().xMin()):.3f}, {self.um(inst.getBBox().yMin()):.3f})"
            for inst in lanes.values()))
        self.notes.append(f"lanes stand {self.um(lift):.3f} um ({rows:.0f} rows) above the core edge, "
                          f"channels {', '.join(f'{c:.3f}' for c in channels)} um (at most {TOP_CHANNEL_MAX_UM})")
        return lanes

    # TABLE MACROS
    def check_tables(self, lanes):
        tables = self.by_number("fakeram_256x128")
        lane_top = max(inst.getBBox().yMax() for inst in lanes.values())
        placed = []
        for number, inst in sorted(tables.items()):
            box, lane = inst.getBBox(), lanes[number].getBBox()
            if inst.getOrient() not in ("R0", "MY"):
                self.fail(f"{inst.getName()} is {inst.getOrient()}, not upright (R0 or MY)")
            if box.xMax() <= lane.xMin() or box.xMin() >= lane.xMax():
                self.fail(f"{inst.getName()} spans x {self.um(box.xMin()):.3f} to {self.um(box.xMax()):.3f}, "
                          f"not over u_lane{number}")
            if box.yMin() < lane_top:
                self.fail(f"{inst.getName()} starts at y {self.um(box.yMin()):.3f}, below the lanes' top "
                          f"{self.um(lane_top):.3f}")
            placed.append(f"lane {number} {inst.getOrient()} at ({self.um(box.xMin()):.3f}, {self.um(box.yMin()):.3f})")
        self.notes.append("table macros " + ", ".join(placed))

    # PINS
    def check_top_pins(self, lanes):
        middle = (self.die.xMin() + self.die.xMax()) / 2
        half_range = TOP_NORTH_RANGE_UM / 2 * self.dbu
        inset = TOP_PORT_INSET_UM * self.dbu
        counts = {"south": 0, "north": 0}
        wrong_edge, outside = [], []
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            lane = re.match(r"lane(\d+)_", name)
            if lane and int(lane.group(1)) in lanes:
                wanted = "south"
                box = lanes[int(lane.group(1))].getBBox()
                low, high, place = box.xMin() + inset, box.xMax() - inset, f"in front of u_lane{lane.group(1)}"
            elif re.fullmatch(TOP_NORTH_PORTS, name.split("[")[0]):
                wanted = "north"
                low, high, place = middle - half_range, middle + half_range, "within the middle of the edge"
            else:
                self.fail(f"port {name} belongs to no group of the floorplan")
                continue
            pins = bterm.getBPins()
            if not pins:
                self.fail(f"port {name} has no pin")
                continue
            for pin in pins:
                for shape in pin.getBoxes():
                    if shape.yMax() >= self.die.yMax():
                        edge = "north"
                    elif shape.yMin() <= self.die.yMin():
                        edge = "south"
                    else:
                        wrong_edge.append(f"{name} on neither the north nor the south edge")
                        continue
                    if edge != wanted:
                        wrong_edge.append(f"{name} on the {edge} edge, expected {wanted}")
                        continue
                    centre = (shape.xMin() + shape.xMax()) / 2
                    if not low <= centre <= high:
                        outside.append(f"{name} at x {self.um(centre):.3f}, {place} is "
                                       f"{self.um(low):.3f} to {self.um(high):.3f}")
                        continue
                    counts[edge] += 1
        if wrong_edge:
            self.fail(f"{len(wrong_edge)} pins on the wrong edge, first: {wrong_edge[0]}")
        if outside:
            self.fail(f"{len(outside)} pins outside their range, first: {outside[0]}")
        self.notes.append(f"pins {counts['south']} lane ports south in front of their lanes, "
                          f"{counts['north']} ports north within the middle {TOP_NORTH_RANGE_UM:.0f} um")

    # ROUTING LAYERS
    def wire_layers(self, wire):
        decoder = self.odb.dbWireDecoder()
        decoder.begin(wire)
        found = set()
        while True:
            opcode = decoder.next()
            if opcode == decoder.END_DECODE:
                return found
            if opcode in (decoder.TECH_VIA, decoder.VIA):
                via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
                found |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            elif opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.RECT):
                found.add(decoder.getLayer().getName())

    def check_top_layers(self):
        if require_env("MAX_ROUTING_LAYER") != TOP_MAX_LAYER:
            self.fail(f"MAX_ROUTING_LAYER is {require_env('MAX_ROUTING_LAYER')}, the top allows {TOP_MAX_LAYER}")
        layers = [layer.getName() for layer in self.db.getTech().getLayers() if layer.getType() == "ROUTING"]
        top = layers.index(TOP_MAX_LAYER)
        signal_layers, supply_layers, above = set(), set(), []
        for net in self.block.getNets():
            supply = net.getSigType() in ("POWER", "GROUND")
            used = set()
            if net.getWire() is not None:
                used |= self.wire_layers(net.getWire())
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia():
                        via = wire.getTechVia() or wire.getBlockVia()
                        used |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    else:
                        used.add(wire.getTechLayer().getName())
            used &= set(layers)
            (supply_layers if supply else signal_layers).update(used)
            if not supply and any(layers.index(name) > top for name in used):
                above.append(net.getName())
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    if layers.index(shape.getTechLayer().getName()) > top:
                        self.fail(f"pin {bterm.getName()} on {shape.getTechLayer().getName()}, above {TOP_MAX_LAYER}")
        if above:
            self.fail(f"{len(above)} signal nets have wires above {TOP_MAX_LAYER}, first {above[0]}")
        signal_names = " ".join(sorted(signal_layers, key=layers.index)) or "no layer"
        supply_names = " ".join(sorted(supply_layers, key=layers.index)) or "no layer"
        self.notes.append(f"signal wires on {signal_names}, supply wires on {supply_names}")

    def run(self):
        self.check_outline()
        lanes = self.check_lanes()
        self.check_tables(lanes)
        self.check_top_pins(lanes)
        self.check_top_layers()
        return self.report()


def main():
    args = parse_args()
    if not args.inner:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL openroad is not on PATH")
            return 1
        command = [openroad, "-python", "-exit", os.path.abspath(__file__), "--inner"] + sys.argv[1:]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL check timed out after {TIMEOUT_S} s")
            return 1
        lines = [line for line in result.stdout.splitlines() if not line.startswith(("OpenROAD", "Features", "This program", "Components", "[WARNING ORD-0039]"))]
        print("\n".join(lines))
        finished = lines and (lines[-1].endswith(" failed") or lines[-1] == "floorplan and scan targets met")
        if result.returncode not in (0, 1) or not finished:
            print(result.stderr[-2000:])
            print(f"FAIL check ended abnormally (exit {result.returncode})")
            return 1
        return 0 if lines[-1] == "floorplan and scan targets met" else 1
    try:
        return (TopChecker if args.level == "vce_top" else Checker)(args).run()
    except Failure as failure:
        print(f"FAIL {failure}")
        print("1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
