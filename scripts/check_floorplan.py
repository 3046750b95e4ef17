#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = "platforms/asap7/lef"
# Placement leaves room below the final target for the clock tree and hold
# buffers, which added 3.0 points in the slice from placement to the final layout
# (run route-7).
UTILIZATION_ROOM = 6.0

# Expected pin edge by port name
PIN_SIDES = {
    "afc_slice": [
        (r"chip_|core_clk$", "south"),
        (r"smp_|frq_", "east"),
        (r"cfg_|sts_|scan_|core_rst_n$", "west"),
    ],
    "afc_loop": [
        (r"pilot_|core_clk$", "south"),
        (r"frq_|cfg_|sts_|scan_|core_rst_n$", "west"),
    ],
    "afc_top": [
        (r"chip_|pilot_|smp_", "south"),
        (r"ring_|core_clk$|core_rst_n$|scan_|test_mode$", "west"),
    ],
}

UTILIZATION = {"afc_slice": 52.0, "afc_loop": 54.0}
TOP_LAYER = {"afc_slice": "M6", "afc_loop": "M6", "afc_top": "M7"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientations: N is R0, FN is MY
ORIENT_PINS_EAST = "FN"
ORIENT_PINS_WEST = "N"

CLOCK_OUTPUTS = {"Y", "GCLK"}
CLOCK_INPUTS = {"A", "CLK"}


def read_config(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(section_text):
    for chunk in section_text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("- "):
            yield chunk[2:]


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = float(design["units"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for body in statements(section("COMPONENTS")):
        words = body.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        components[words[0]] = {
            "master": words[1],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for body in statements(section("PINS")):
        name = body.split()[0]
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
        supply = re.search(r"\+\s+USE\s+(POWER|GROUND)", body)
        if supply:
            continue
        pins[name] = {
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "layer": layer.group(1) if layer else None,
        }
    design["pins"] = pins

    nets = {}
    for body in statements(section("NETS")):
        name = body.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
    design["nets"] = nets

    routed = set()
    for name in ("NETS", "SPECIALNETS"):
        routed.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d|Pad)\b", section(name)))
    design["routed_layers"] = routed
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def pin_edge(pin, die):
    x1, y1, x2, y2 = die
    distances = {
        "west": abs(pin["x"] - x1),
        "east": abs(x2 - pin["x"]),
        "south": abs(pin["y"] - y1),
        "north": abs(y2 - pin["y"]),
    }
    return min(distances, key=distances.get)


def bit_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def unescape(name):
    return name.replace("\\", "")


def check_settings(checker, level, config):
    checker.check(config.get("MIN_ROUTING_LAYER") == "M2", "lowest routing layer is M2")
    checker.check(config.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                  "highest routing layer is %s (set: %s)" % (TOP_LAYER[level], config.get("MAX_ROUTING_LAYER")))
    chains = config.get("SCAN_CHAINS", "").split()
    expected = {"afc_slice": ["core_clk:0", "core_clk:1"], "afc_loop": ["core_clk:0", "core_clk:1"],
                "afc_top": ["core_clk:10", "ring_clk:11"]}[level]
    checker.check(chains == expected, "scan chains set as %s (set: %s)" % (" ".join(expected), " ".join(chains)))


def check_layers(checker, level, design):
    limit = LAYERS.index(TOP_LAYER[level])
    above = sorted(layer for layer in design["routed_layers"] if LAYERS.index(layer) > limit)
    checker.check(not above, "no wire above %s (found: %s)" % (TOP_LAYER[level], " ".join(above) or "none"))
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    above = sorted(layer for layer in pin_layers if LAYERS.index(layer) > limit)
    checker.check(not above, "no pin above %s (found: %s)" % (TOP_LAYER[level], " ".join(above) or "none"))


def check_utilization(checker, level, design, sizes, core):
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            unknown.add(component["master"])
            continue
        area += size[0] * size[1]
    checker.check(not unknown, "every master has a LEF size (missing: %s)" % " ".join(sorted(unknown)[:5]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    if level in UTILIZATION:
        target = UTILIZATION[level]
        checker.check(target - UTILIZATION_ROOM <= utilization <= target,
                      "utilization %.1f%% at placement, at most %.0f points below the final %.0f%%"
                      % (utilization, UTILIZATION_ROOM, target))
    else:
        print("info  utilization %.1f%% of the core (channels only)" % utilization)


def macros_of(design, sizes, masters):
    found = []
    for name, component in design["components"].items():
        if component["master"] in masters:
            width, height = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            found.append((name, component, box))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(checker, level, design, sizes, core, halo):
    block_masters = {"fakeram_256x64", "fakeram7_64x28", "fakeram_256x128", "afc_slice", "afc_loop"}
    macros = macros_of(design, sizes, block_masters)
    for name, component, box in macros:
        inside = core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6
        checker.check(inside and component["status"] in ("FIXED", "FIRM", "PLACED"),
                      "%s placed inside the core" % unescape(name))

    # Keep-outs: no standard cell in a macro or its halo
    keep_outs = [(name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])) for name, _, box in macros]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in block_masters or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders.append((name, macro))
    checker.check(not intruders, "no cell inside a macro halo of %.1f x %.1f um (%d found%s)" % (
        halo[0], halo[1], len(intruders), ", e.g. %s in %s" % tuple(map(unescape, intruders[0])) if intruders else ""))
    for index, (name_a, _, box_a) in enumerate(macros):
        for name_b, _, box_b in macros[index + 1:]:
            checker.check(not overlaps(box_a, box_b), "%s and %s do not overlap" % (unescape(name_a), unescape(name_b)))

    middle = (core[0] + core[2]) / 2.0
    if level == "afc_slice":
        buffers = sorted(((box[0], name, component) for name, component, box in macros if component["master"] == "fakeram_256x64"))
        checker.check(len(buffers) == 4, "four chip buffers")
        lane_width = (core[2] - core[0]) / 4.0
        for lane, (x, name, component) in enumerate(buffers):
            checker.check(component["orient"] == ORIENT_PINS_EAST, "%s pins face east into its lane" % unescape(name))
            column = (core[0] + lane * lane_width, core[0] + (lane + 1) * lane_width)
            lane_named = re.search(r"lane\D*(\d+)", unescape(name))
            checker.check(column[0] <= x < column[1] and (lane_named is None or int(lane_named.group(1)) == lane),
                          "%s stands in lane column %d" % (unescape(name), lane))
        for name, component, box in macros:
            if component["master"] == "fakeram7_64x28":
                centre = (box[0] + box[2]) / 2.0
                checker.check(abs(centre - middle) < 0.1 * (core[2] - core[0]), "%s at the centre" % unescape(name))
    elif level == "afc_loop":
        rams = [(name, component, box) for name, component, box in macros if component["master"] == "fakeram_256x128"]
        checker.check(len(rams) == 4, "four 256x128 SRAMs")
        for name, component, box in rams:
            west = (box[0] + box[2]) / 2.0 < middle
            expected = ORIENT_PINS_EAST if west else ORIENT_PINS_WEST
            checker.check(component["orient"] == expected, "%s pins face the spine" % unescape(name))
    elif level == "afc_top":
        slices = []
        loop = None
        for name, component, box in macros:
            checker.check(component["orient"] == "N", "%s unmirrored" % unescape(name))
            if component["master"] == "afc_slice":
                slices.append((int(re.search(r"(\d+)$", name).group(1)), box))
            elif component["master"] == "afc_loop":
                loop = box
        slices.sort()
        checker.check([index for index, _ in slices] == [0, 1, 2, 3], "u_slice0 to u_slice3 present")
        checker.check(all(slices[i][1][1] < slices[i + 1][1][1] for i in range(len(slices) - 1)), "slices stacked south to north")
        gaps = [round(slices[i + 1][1][1] - slices[i][1][3], 3) for i in range(len(slices) - 1)]
        checker.check(all(abs(gap - 4.0) < 0.2 for gap in gaps), "4 um between strips (%s)" % gaps)
        die = design["die"]
        if slices and loop:
            west = slices[0][1][0] - die[0]
            south = min(slices[0][1][1], loop[1]) - die[1]
            middle_gap = loop[0] - max(box[2] for _, box in slices)
            for label, gap in (("west", west), ("south", south), ("slice to loop", middle_gap)):
                checker.check(gap <= 10.0 + 0.2, "%s channel %.2f um, at most 10" % (label, gap))
            checker.check(loop[0] > max(box[2] for _, box in slices), "u_loop east of the slices")


def check_pins(checker, level, design, core):
    die = design["die"]
    unplaced = [name for name, pin in design["pins"].items() if pin["x"] is None]
    checker.check(not unplaced, "every port has a placed pin (%d without)" % len(unplaced))
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        base, _ = bit_of(name)
        for pattern, side in PIN_SIDES[level]:
            if re.match(pattern, base):
                edge = pin_edge(pin, die)
                if edge != side:
                    wrong.append("%s on %s" % (name, edge))
                break
        else:
            wrong.append("%s has no rule" % name)
    checker.check(not wrong, "pins on their edges (%d wrong%s)" % (len(wrong), ", e.g. " + wrong[0] if wrong else ""))

    if level == "afc_slice":
        lane_width = (core[2] - core[0]) / 4.0
        stray = []
        for name, pin in design["pins"].items():
            base, bit = bit_of(name)
            if base not in ("chip_data", "chip_valid") or pin["x"] is None:
                continue
            lane = bit // 30 if base == "chip_data" else bit
            if not (core[0] + lane * lane_width <= pin["x"] <= core[0] + (lane + 1) * lane_width):
                stray.append(name)
        checker.check(not stray, "chip pins under their lane (%d elsewhere)" % len(stray))
    if level == "afc_top":
        order = []
        for group in range(16):
            order.append("chip_valid[%d]" % group)
            order.extend("chip_data[%d]" % bit for bit in range(34 * group + 33, 34 * group - 1, -1))
        order.append("pilot_valid")
        order.extend("pilot_data[%d]" % bit for bit in range(45, -1, -1))
        order.append("smp_valid")
        order.extend("smp_data[%d]" % bit for bit in range(63, -1, -1))
        positions = [design["pins"].get(name, {}).get("x") for name in order]
        missing = [name for name, x in zip(order, positions) if x is None]
        rising = all(a is not None and b is not None and a < b for a, b in zip(positions, positions[1:]))
        checker.check(not missing and rising, "south pins west to east in the finger bank's order")


def clock_root(design, net, drivers, depth=0):
    """Follow a clock net back through buffers and clock gates to its port."""
    if depth > 30:
        return None
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return pin
    driver = drivers.get(net)
    if driver is None:
        return None
    inst_nets = design["inst_nets"].get(driver, {})
    for pin in CLOCK_INPUTS:
        if pin in inst_nets:
            return clock_root(design, inst_nets[pin], drivers, depth + 1)
    return None


def check_scan(checker, level, design, config):
    inst_nets = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            inst_nets.setdefault(inst, {})[pin] = net
            if pin in CLOCK_OUTPUTS or pin in ("QN", "Q"):
                drivers[net] = inst
    design["inst_nets"] = inst_nets

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFF") and "sync_stage" not in name]
    checker.check(not plain, "every flop but the synchronizers' is a scan flop (%d plain%s)" % (
        len(plain), ", e.g. " + unescape(plain[0]) if plain else ""))
    synchronizers = [name for name in scan_flops if "sync_stage" in name]
    checker.check(not synchronizers, "no synchronizer flop on a chain (%d found)" % len(synchronizers))

    # Scan input of each flop, by net
    loads = {}
    for inst, nets in inst_nets.items():
        if "SI" in nets:
            loads.setdefault(nets["SI"], []).append(inst)

    on_chain = set()
    for chain in config.get("SCAN_CHAINS", "").split():
        clock, index = chain.split(":")
        start = "scan_in[%s]" % index
        end = "scan_out[%s]" % index
        net = design["pins"].get(start) and next((n for n, c in design["nets"].items() if ("PIN", start) in c), None)
        members = []
        roots = set()
        ended = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            # The next scan input or the scan output, through repair and port buffers
            reached = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if ("PIN", end) in design["nets"].get(current, []) and members:
                    reached.append(("PIN", current))
                reached.extend(("SI", load) for load in loads.get(current, []))
                for inst, pin in design["nets"].get(current, []):
                    if pin == "A" and set(inst_nets.get(inst, {})) == {"A", "Y"}:
                        frontier.append(inst_nets[inst]["Y"])
            if any(kind == "PIN" for kind, _ in reached):
                ended = True
                break
            if len(reached) != 1:
                break
            flop = reached[0][1]
            members.append(flop)
            clock_net = inst_nets[flop].get("CLK")
            roots.add(clock_root(design, clock_net, drivers) if clock_net else None)
            net = inst_nets[flop].get("QN")
        on_chain.update(members)
        checker.check(ended and len(members) > 0, "chain %s runs from %s through %d flops to %s" % (index, start, len(members), end))
        checker.check(roots == {clock}, "chain %s stays on %s (clocks traced: %s)" % (index, clock, " ".join(sorted(str(r) for r in roots))))
        if members:
            checker.check("sync_stage1" not in members[-1], "chain %s does not end on a synchronizer's first stage" % index)
    # Spare flops stay off the chains until an ECO uses them
    missed = {flop for flop in scan_flops - on_chain if not flop.startswith("spare_")}
    checker.check(not missed, "every scan flop is on a chain (%d missed)" % len(missed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PIN_SIDES))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's config.mk (default: flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = read_config(args.config or os.path.join(root, "flow", args.level, "config.mk"))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, PLATFORM_LEF, "*.lef"))) + args.lef
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    core_box = [float(value) for value in config["CORE_AREA"].split()]
    halo = (float(config.get("MACRO_ROWS_HALO_X", 0)), float(config.get("MACRO_ROWS_HALO_Y", 0)))

    checker = Checker()
    die_box = [float(value) for value in config["DIE_AREA"].split()]
    checker.check(all(abs(a - b) < 0.01 for a, b in zip(die_box, design["die"])), "die matches DIE_AREA")
    check_settings(checker, args.level, config)
    check_layers(checker, args.level, design)
    check_utilization(checker, args.level, design, sizes, core_box)
    check_macros(checker, args.level, design, sizes, core_box, halo)
    check_pins(checker, args.level, design, core_box)
    check_scan(checker, args.level, design, config)

    print("%s: %s" % (args.level, "PASS" if checker.failures == 0 else "FAIL (%d)" % checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
