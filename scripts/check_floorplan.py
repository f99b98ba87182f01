#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import re
import sys

# Targets
# The outline gives 50% with the cells of the routed partition that it was
# sized from. Cells that a later rebuild or repair adds raise the figure
# inside that outline, so the band reaches 5 points above the target and 1
# below. The placed partition's scan tie cells about balance the tree and
# repair cells that it has yet to gain.
PARTITION_UTILIZATION = (49.0, 55.0)
PARTITION_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = ("M8", "M9")
CHANNEL_LIMIT_UM = 12.0
KEEPOUT_SIZE_UM = 20.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
PCS_PIN = re.compile(r"^(pcs_(data|sop|eop|link)\[(\d+)\]|pcs_valid|prt_clk|prt_rst_n)$")
PORT_MACROS = ("fakeregfile_64x64",)
LEGAL_ORIENTATIONS = ("N", "FN", "S", "FS")

# A capture flop or port clock mux stands straight above its pin when the
# pin lies under the cell or at most this far beside it.
BAND_PIN_REACH_UM = 1.0

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def skip(name, reason):
    print(f"check_floorplan: SKIP {name}: {reason}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    lef = {"sizes": {}, "sites": {}, "outputs": {}}
    for path in paths:
        macro = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) >= 2 and macro is None:
                    site = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    if macro:
                        lef["sizes"][macro] = size
                    elif site:
                        lef["sites"][site] = size
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2 and words[1].startswith("OUTPUT"):
                    lef["outputs"].setdefault(macro, set()).add(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    return lef


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(),
              "supply_pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = [(site, int(x) / scale, int(y) / scale, orient, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale)
                      for site, x, y, orient, count_x, count_y, step_x, step_y in
                      re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)]

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1].replace("\\", "")
            design["components"][name] = (entry.split()[2], "UNPLACED", None, None, None)

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        record = (layer.group(1) if layer else None,
                  int(place.group(2)) / scale if place else None,
                  int(place.group(3)) / scale if place else None)
        if use and use.group(1) in ("POWER", "GROUND"):
            design["supply_pins"].setdefault(name, []).append(record)
        else:
            design["pins"][name] = record

    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        kind = "placement" if "PLACEMENT" in entry else "layer"
        layer = re.search(r"LAYER\s+(\S+)", entry)
        hard = not re.search(r"\+\s+(SOFT|PARTIAL)", entry)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append((kind, layer.group(1) if layer else None,
                                        tuple(int(value) / scale for value in rect), hard))

    design["wiring"] = []
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["wiring"].append(section.group(1))
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        design["wiring"].append(section.group(1))
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1).replace("\\", "")] = [(component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            design.setdefault("net_layers", set()).update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


def box_of(component, sizes):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_common(design, settings, sizes, top_layer, stage="placed"):
    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    if stage == "floorplan":
        print(f"check_floorplan: note: {len(unplaced)} instances are not placed yet at the floorplan")
    else:
        report("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    unknown = sorted({component[0] for component in design["components"].values() if component[0] not in sizes})
    report("masters", not unknown, "every master has a LEF size" if not unknown else f"no LEF size for {', '.join(unknown[:5])}")

    layer = settings.get("MAX_ROUTING_LAYER")
    report("routing layers", layer == top_layer, f"MAX_ROUTING_LAYER is {layer}, the level's top layer is {top_layer}")
    used = sorted(design.get("net_layers", set()), key=lambda name: int(name[1:]))
    too_high = [name for name in used if int(name[1:]) > int(top_layer[1:])]
    report("signal wires", not too_high, f"signal wires on {', '.join(used) if used else 'no layer yet'}")
    pin_layers = sorted({pin[0] for pin in design["pins"].values() if pin[0]})
    too_high = [name for name in pin_layers if int(name[1:]) > int(top_layer[1:])]
    report("pin layers", not too_high, f"signal pins on {', '.join(pin_layers)}")


def utilization(design, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = component[0]
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            used += sizes[master][0] * sizes[master][1]
    return 100.0 * used / core_area


def check_partition(design, settings, sizes):
    check_common(design, settings, sizes, PARTITION_TOP_LAYER)
    die = design["die"]
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    die_setting = tuple(float(value) for value in settings["DIE_AREA"].split())
    report("outline", all(abs(a - b) < 0.001 for a, b in zip(die, die_setting)),
           f"die {die[2]:.2f} x {die[3]:.2f} um, setting {die_setting[2]:.2f} x {die_setting[3]:.2f} um")

    percent = utilization(design, sizes, core)
    low, high = PARTITION_UTILIZATION
    report("utilization", low <= percent <= high, f"{percent:.1f}% of the core, held to {low:.0f} to {high:.0f}%")

    # Pin sides and lane order
    south, north, wrong = [], [], []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        on_south = abs(y - die[1]) < 0.2
        on_north = abs(y - die[3]) < 0.2
        if PCS_PIN.match(name):
            (south if on_south else wrong).append(name if on_south else f"{name} not on the south edge")
        else:
            (north if on_north else wrong).append(name if on_north else f"{name} not on the north edge")
    report("pin sides", not wrong, f"{len(south)} south, {len(north)} north" + (f"; {wrong[0]}" if wrong else ""))

    lanes = {}
    for name in south:
        match = PCS_PIN.match(name)
        if match.group(3) is None:
            continue
        index = int(match.group(3))
        lane = index // 32 if match.group(2) == "data" else index
        lanes.setdefault(lane, []).append(design["pins"][name][1])
    ordered = all(max(lanes[lane]) < min(lanes[lane + 1]) for lane in range(7) if lane in lanes and lane + 1 in lanes)
    report("lane order", len(lanes) == 8 and ordered, f"{len(lanes)} lanes, lane 0 west, each west of the next" if ordered else "lanes overlap or run east to west")

    # Crossing buffer
    macros = [(name, component) for name, component in design["components"].items() if component[0] in PORT_MACROS]
    report("macro count", len(macros) == 1, f"{len(macros)} crossing buffer macros")
    for name, component in macros:
        master, status, x, y, orient = component
        box = box_of(component, sizes)
        report("macro fixed", status in ("FIXED", "FIRM"), f"{name} is {status}")
        report("macro orientation", orient in ("N", "FN"), f"{name} is {orient}; its M4 pins stay on a vertical edge only in N or FN")
        # The macro may sit up to one M4 track pitch low, so that its pins are on the tracks.
        report("macro at north edge", -0.001 < core[3] - box[3] < 0.048, f"{name} top at {box[3]:.3f} um, core top at {core[3]:.3f} um")
        pin_edge_x = box[0] if orient == "N" else box[2]
        summary = [design["pins"][pin][1] for pin in design["pins"] if pin.startswith("sum_")]
        faces = summary and (all(x < pin_edge_x for x in summary) if orient == "N" else all(x > pin_edge_x for x in summary))
        span = f"{min(summary):.2f} to {max(summary):.2f} um" if summary else "nowhere"
        report("macro pin edge", bool(faces), f"{name} pin edge at x {pin_edge_x:.2f} um, summary pins at {span}")

    supply = {net: [pin for pin in pins] for net, pins in design["supply_pins"].items()}
    layers = {net: sorted({pin[0] for pin in pins}) for net, pins in supply.items()}
    ok = set(supply) >= {"VDD", "VSS"} and all(layers[net] == [PARTITION_TOP_LAYER] for net in ("VDD", "VSS") if net in layers)
    report("supply pins", ok, ", ".join(f"{net} on {'/'.join(layers[net])}" for net in sorted(layers)) or "no supply pins")
    report("grid layers", max((int(name[1:]) for name in design["special_layers"]), default=0) == int(PARTITION_TOP_LAYER[1:]),
           f"grid on {', '.join(sorted(design['special_layers']))}")

    check_chains(design)


def check_chains(design):
    scan_inputs = [(component, pin) for net, pins in design["nets"].items() for component, pin in pins if pin == "SI"]
    if not scan_inputs:
        report("chains", False, "no scan flop found")
        return
    tied = 0
    for net, pins in design["nets"].items():
        masters = [design["components"].get(component, ("",))[0] for component, pin in pins if component != "PIN"]
        if any(master.startswith("TIE") for master in masters):
            tied += sum(1 for component, pin in pins if pin == "SI")
    if tied == len(scan_inputs):
        skip("chains", f"not stitched yet, all {tied} SI pins are tied")
        return
    report("chains", tied == 0, f"{len(scan_inputs) - tied} SI pins on chains, {tied} still tied")


def core_of(design, sites):
    """Return the core as the bounding box of the rows."""
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ValueError(f"no LEF size for site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise ValueError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def net_index(design):
    """Map each (instance, pin) and each port to its net."""
    index = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            index[(component, pin)] = net
    return index


def driver_of(design, lef, net):
    """Return the instance and pin, or the port, that drives a net."""
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            return ("PIN", pin)
        master = design["components"].get(component, ("",))[0]
        if pin in lef["outputs"].get(master, set()):
            return (component, pin)
    return None


def loads_through_buffers(design, lef, net, pins_of_net, depth=16):
    """List the loads of a net, looking through buffers."""
    loads = []
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            continue
        master = design["components"].get(component, ("",))[0]
        if pin in lef["outputs"].get(master, set()):
            continue
        if master.startswith("BUF") and depth > 0:
            output = pins_of_net.get((component, "Y"))
            if output:
                loads.extend(loads_through_buffers(design, lef, output, pins_of_net, depth - 1))
            continue
        loads.append((component, pin))
    return loads


def source_through_buffers(design, lef, net, pins_of_net, depth=100):
    """Follow a net back through buffers to the instance pin or port that drives it."""
    driver = driver_of(design, lef, net)
    while driver and depth > 0 and driver[0] != "PIN":
        master = design["components"][driver[0]][0]
        if not master.startswith("BUF") or (driver[0], "A") not in pins_of_net:
            break
        driver = driver_of(design, lef, pins_of_net[(driver[0], "A")])
        depth -= 1
    return driver


VIA_LAYERS = re.compile(r"(?i)^via(\d)_?(\d)")
PATH_WORDS = {"+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "PADRING", "IOWIRE",
              "FILLWIRE", "DRCFILL", "TAPER", "STYLE", "MASK", "VIRTUAL"}


def wires_inside(design, box, layers):
    """Count the wire segments and vias on the given layers that enter a box.

    A routed path changes layer at each via in it, so each segment counts on
    the layer that the path has reached there.
    """
    scale = design["scale"]
    count = 0

    def enters(first, point):
        return min(first[0], point[0]) < box[2] and max(first[0], point[0]) > box[0] \
            and min(first[1], point[1]) < box[3] and max(first[1], point[1]) > box[1]

    for section in design["wiring"]:
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", section)[1:]:
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", part.split(";")[0])
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            skip_next = False
            for token in tokens[1:]:
                if skip_next:
                    skip_next = False
                    continue
                if token.startswith("("):
                    values = token[1:-1].split()
                    if len(values) < 2 or not all(re.match(r"^(-?\d+|\*)$", value) for value in values[:2]):
                        raise ValueError(f"unparsed point {token} in a routed path on {tokens[0]}")
                    point = (previous[0] if values[0] == "*" else int(values[0]) / scale,
                             previous[1] if values[1] == "*" else int(values[1]) / scale)
                    if layer in layers and enters(previous or point, point):
                        count += 1
                    previous = point
                    continue
                if token == "RECT":
                    break
                if token == "TAPERRULE":
                    skip_next = True
                    continue
                via = VIA_LAYERS.match(token)
                if via:
                    lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                    if layer not in (lower, upper):
                        raise ValueError(f"via {token} does not touch {layer}, the layer its path has reached")
                    if previous and (lower in layers or upper in layers) and enters(previous, previous):
                        count += 1
                    layer = upper if layer == lower else lower
                    continue
                if token in PATH_WORDS or re.match(r"^\d+$", token):
                    continue
                raise ValueError(f"unparsed word {token} in a routed path on {tokens[0]}")
    return count


def check_top(design, settings, lef, stage):
    sizes = lef["sizes"]
    check_common(design, settings, sizes, TOP_TOP_LAYER, stage)
    die = design["die"]
    core = core_of(design, lef["sites"])
    report("outline", core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3],
           f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) / (die[3] - die[1]):.2f} to 1), "
           f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um from {len(design['rows'])} rows")
    components = design["components"]
    pins_of_net = net_index(design)

    # Partitions along the south edge
    partitions = {}
    for name, component in components.items():
        if component[0] == "rltc_port":
            partitions[name] = component
    names = [f"u_port{index}" for index in range(4)]
    report("partitions", sorted(partitions) == names, f"{len(partitions)} partitions: {', '.join(sorted(partitions))}")
    if sorted(partitions) != names:
        return
    boxes = {name: box_of(partitions[name], sizes) for name in names}
    unfixed = [name for name in names if partitions[name][1] not in ("FIXED", "FIRM", "PLACED")]
    report("partitions placed", not unfixed, f"{', '.join(unfixed)} not placed" if unfixed else "all four placed")
    if unfixed:
        return
    turned = [f"{name} {partitions[name][4]}" for name in names if partitions[name][4] != "N"]
    report("partition orientation", not turned, "all R0, which keeps the PCS lane order" if not turned else f"{', '.join(turned)}, only R0 keeps the PCS lane order")
    ordered = all(boxes[names[index]][2] <= boxes[names[index + 1]][0] for index in range(3))
    report("partition order", ordered, "u_port0 to u_port3 from west to east" if ordered else "not in order from west to east")
    row_top = max(box[3] for box in boxes.values())

    # Banks in facing pairs over their ports
    banks = sorted(((name, component) for name, component in components.items() if component[0] == "fakeram_256x64"),
                   key=lambda item: item[1][2] if item[1][2] is not None else -1)
    links = {name.split(".")[0] for name, component in banks}
    report("banks", len(banks) == 16 and links == {"u_qp_checker0", "u_qp_checker1"},
           f"{len(banks)} banks of {', '.join(sorted(links))}")
    unplaced = [name for name, component in banks if component[2] is None]
    report("banks placed", not unplaced, f"{len(unplaced)} banks not placed" if unplaced else "all placed")
    if len(banks) != 16 or unplaced:
        return
    bank_boxes = {name: box_of(component, sizes) for name, component in banks}
    wrong = []
    for pair in range(8):
        (west, west_component), (east, east_component) = banks[2 * pair], banks[2 * pair + 1]
        if west_component[4] != "FN" or east_component[4] != "N":
            wrong.append(f"{west} {west_component[4]} and {east} {east_component[4]}")
        elif west.split(".")[0] != east.split(".")[0]:
            wrong.append(f"{west} and {east} belong to different links")
        elif abs(bank_boxes[west][1] - bank_boxes[east][1]) > 0.001:
            wrong.append(f"{west} and {east} stand at different heights")
    report("bank orientation", not wrong,
           "eight facing pairs, the west bank of each MY (FN) and the east bank R0 (N)" if not wrong else wrong[0])
    link_edges = {link: [bank_boxes[name] for name, component in banks if name.startswith(link + ".")] for link in links}
    west_first = max(box[2] for box in link_edges["u_qp_checker0"]) <= min(box[0] for box in link_edges["u_qp_checker1"])
    report("bank links", west_first, "link 0's banks west of link 1's" if west_first else "the links' banks are interleaved")
    macro_bottom = min(box[1] for box in bank_boxes.values())
    macro_top = max(box[3] for box in bank_boxes.values())
    report("macro row", macro_bottom >= row_top, f"banks from {macro_bottom:.3f} to {macro_top:.3f} um, partitions up to {row_top:.3f} um")

    # Keep-out for the process monitor
    hard_placement = [box for kind, layer, box, hard in design["blockages"] if kind == "placement" and hard]
    keepouts = [box for box in hard_placement
                if abs(box[2] - box[0] - KEEPOUT_SIZE_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_SIZE_UM) < 0.01]
    report("keep-out", len(keepouts) == 1, f"{len(keepouts)} hard placement blockages of {KEEPOUT_SIZE_UM:.0f} x {KEEPOUT_SIZE_UM:.0f} um")
    for keepout in keepouts:
        covered = {layer for kind, layer, box, hard in design["blockages"]
                   if kind == "layer" and hard and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
        missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
        report("keep-out layers", not missing, "M1 to M4 blocked" if not missing else f"{', '.join(missing)} open")
        inside = [name for name, component in components.items()
                  if component[2] is not None and component[0] in sizes and overlaps(box_of(component, sizes), keepout)]
        report("keep-out clear", not inside, f"{len(inside)} instances inside" + (f", first {inside[0]}" if inside else ""))
        if stage == "routed":
            crossing = wires_inside(design, keepout, KEEPOUT_LAYERS)
            report("keep-out wires", crossing == 0, f"{crossing} wire segments or vias on M1 to M4 inside")
        centre = (keepout[0] + keepout[2]) / 2
        over = [name for name in names if boxes[name][0] <= centre <= boxes[name][2]]
        placed_right = over == ["u_port1"] and keepout[1] >= row_top and keepout[1] < macro_bottom < keepout[3]
        report("keep-out place", placed_right,
               f"({keepout[0]:.3f}, {keepout[1]:.3f}) um, centre at {100 * (centre - die[0]) / (die[2] - die[0]):.1f}% of the die width "
               f"over {', '.join(over) or 'no partition'}, {keepout[1] - row_top:.3f} um above the partitions, "
               f"{macro_bottom - keepout[1]:.3f} um into the channel under the macro row")

    # Channels between hard objects
    # The die's south, west and east edges count as hard objects. The north
    # edge does not, because the band between the macro row and it is the
    # top's logic area and no channel.
    hard = list(boxes.values()) + list(bank_boxes.values())
    hard += [box for kind, layer, box, is_hard in design["blockages"] if is_hard]
    soft = [box for kind, layer, box, is_hard in design["blockages"] if not is_hard]
    if soft:
        print(f"check_floorplan: note: {len(soft)} soft or partial blockages are not counted as hard objects")
    edges = [(die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3]), (die[0], die[1], die[2], die[1])]
    widest, where = widest_gap(hard, edges)
    report("channels", widest <= CHANNEL_LIMIT_UM,
           f"widest free gap between hard objects {widest:.3f} um{where}, limit {CHANNEL_LIMIT_UM:.0f} um, "
           f"{len(hard)} hard objects and three die edges")
    print(f"check_floorplan: note: north band from {macro_top:.3f} to {die[3]:.3f} um ({die[3] - macro_top:.3f} um), the top's logic area")

    check_band(design, lef, boxes, pins_of_net)
    check_top_pins(design, boxes)
    check_supplies(design)
    check_top_chains(design, lef, pins_of_net, stage)


def check_band(design, lef, boxes, pins_of_net):
    """Hold every PCS capture flop and port clock mux to the band under its partition and pin."""
    die = design["die"]
    components = design["components"]
    sizes = lef["sizes"]
    for port, partition in enumerate(f"u_port{index}" for index in range(4)):
        box = boxes[partition]
        prefix = f"u_pcs_capture{port}."
        pcs_pins = [name for name in design["pins"] if re.match(rf"^pcs{port}_(data|sop|eop|link)\[\d+\]$|^pcs{port}_valid$", name)]
        flops = {name for name, component in components.items() if name.startswith(prefix) and component[0].startswith(("SDF", "DFF"))}
        if not flops:
            report(f"capture band {partition}", False, f"no capture flop ({prefix}*) in the DEF, {len(pcs_pins)} PCS pins")
        captured = 0
        misplaced = []
        widest = 0.0
        for pin in pcs_pins if flops else []:
            net = pins_of_net.get(("PIN", pin))
            loads = loads_through_buffers(design, lef, net, pins_of_net) if net else []
            targets = [component for component, load_pin in loads if component in flops and load_pin == "D"]
            if len(targets) != 1:
                misplaced.append(f"{pin} reaches {len(targets)} capture flops")
                continue
            captured += 1
            component = components[targets[0]]
            if component[2] is None:
                misplaced.append(f"{targets[0]} is not placed")
                continue
            flop = box_of(component, sizes)
            pin_x = design["pins"][pin][1]
            offset = max(flop[0] - pin_x, pin_x - flop[2], 0.0)
            widest = max(widest, offset)
            if flop[1] < die[1] or flop[3] > box[1] + 0.001:
                misplaced.append(f"{targets[0]} at y {flop[1]:.3f} um is not between the south edge and {partition}")
            elif offset > BAND_PIN_REACH_UM:
                misplaced.append(f"{targets[0]} stands {offset:.3f} um beside {pin}")
        if flops:
            report(f"capture band {partition}", captured == len(pcs_pins) == len(flops) and not misplaced,
                   f"{len(pcs_pins)} PCS pins, {len(flops)} capture flops, {captured} fed from their pins, "
                   f"widest offset from the pin {widest:.3f} um, {len(misplaced)} misplaced" + (f", first: {misplaced[0]}" if misplaced else ""))

        # Port clock mux under the clock pin
        clock_pin = design["pins"].get(f"prt_clk{port}")
        driver = driver_of(design, lef, f"prt_root_clk{port}")
        if not clock_pin or not driver or driver[0] == "PIN":
            report(f"clock mux {partition}", False, f"no driver of prt_root_clk{port} or no pin prt_clk{port}")
            continue
        component = components[driver[0]]
        if component[2] is None:
            report(f"clock mux {partition}", False, f"{driver[0]} is not placed")
            continue
        mux = box_of(component, sizes)
        offset = max(mux[0] - clock_pin[1], clock_pin[1] - mux[2], 0.0)
        report(f"clock mux {partition}", mux[1] >= die[1] and mux[3] <= box[1] + 0.001 and offset <= BAND_PIN_REACH_UM,
               f"{driver[0]} ({component[0]}) at ({mux[0]:.3f}, {mux[1]:.3f}) um, {offset:.3f} um beside prt_clk{port}, "
               f"partition from y {box[1]:.3f} um")


def check_top_pins(design, boxes):
    die = design["die"]
    wrong = []
    counts = {"south": 0, "north": 0, "west": 0}
    lanes = {}
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        pcs = re.match(r"^pcs(\d)_(data|sop|eop|link)\[(\d+)\]$|^pcs(\d)_valid$|^prt_clk(\d)$|^prt_rst_n(\d)$", name)
        if pcs:
            side = "south"
            port = int(next(group for group in (pcs.group(1), pcs.group(4), pcs.group(5), pcs.group(6)) if group is not None))
            box = boxes[f"u_port{port}"]
            if not box[0] <= x <= box[2]:
                wrong.append(f"{name} at x {x:.3f} um is not under u_port{port}")
            if pcs.group(2):
                index = int(pcs.group(3))
                lanes.setdefault(port, {}).setdefault(index // 32 if pcs.group(2) == "data" else index, []).append(x)
        elif re.match(r"^(core_clk|core_rst_n|evt_valid|evt_ready|evt_data\[\d+\]|trig_out\[\d+\])$", name):
            side = "north"
        elif re.match(r"^(reg_\w+|scan_\w+)(\[\d+\])?$", name):
            side = "west"
        else:
            wrong.append(f"{name} has no side in the plan")
            continue
        counts[side] += 1
        on_side = {"south": abs(y - die[1]) < 0.2, "north": abs(y - die[3]) < 0.2, "west": abs(x - die[0]) < 0.2}[side]
        if not on_side:
            wrong.append(f"{name} is not on the {side} edge")
    report("pin sides", not wrong, f"{counts['south']} south, {counts['north']} north, {counts['west']} west"
           + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    disordered = [port for port, lane_x in lanes.items()
                  if len(lane_x) != 8 or not all(max(lane_x[lane]) < min(lane_x[lane + 1]) for lane in range(7))]
    report("lane order", len(lanes) == 4 and not disordered,
           "eight lanes under each partition, lane 0 west" if not disordered and len(lanes) == 4
           else f"ports {', '.join(str(port) for port in sorted(disordered))} out of order, {len(lanes)} ports with lanes")

    clock = design["pins"].get("core_clk")
    middle = (die[0] + die[2]) / 2
    report("core clock pin", bool(clock) and clock[1] is not None and abs(clock[1] - middle) <= 1.0,
           f"core_clk at x {clock[1]:.3f} um, middle of the north edge {middle:.3f} um" if clock and clock[1] is not None else "core_clk not placed")


def check_supplies(design):
    supply = design["supply_pins"]
    layers = {net: sorted({pin[0] for pin in pins if pin[0]}) for net, pins in supply.items()}
    ok = set(supply) >= {"VDD", "VSS"} and all(layers[net] == ["M9"] for net in ("VDD", "VSS") if net in layers)
    report("supply pins", ok, ", ".join(f"{net} on {'/'.join(layers[net])}" for net in sorted(layers)) or "no supply pins")
    report("supply layers", set(TOP_SUPPLY_LAYERS) <= design["special_layers"], f"grid on {', '.join(sorted(design['special_layers'], key=lambda name: int(name[1:])))}")


def check_top_chains(design, lef, pins_of_net, stage):
    """Hold the scan flops and, once stitched, the chains between the scan ports."""
    components = design["components"]
    flops = [name for name, component in components.items() if component[0].startswith(("SDF", "DFF"))]
    plain_flops = [name for name in flops if not components[name][0].startswith("SDF")]
    report("scan flops", flops and not plain_flops, f"{len(flops)} flops, {len(plain_flops)} without scan" + (f", first {plain_flops[0]}" if plain_flops else ""))

    enables = {}
    for name in flops:
        net = pins_of_net.get((name, "SE"))
        source = source_through_buffers(design, lef, net, pins_of_net) if net else None
        key = "scan_en" if source == ("PIN", "scan_en") else "other"
        enables[key] = enables.get(key, 0) + 1
    report("scan enable", enables.get("other", 0) == 0, f"{enables.get('scan_en', 0)} SE pins on scan_en, {enables.get('other', 0)} elsewhere")

    ports = [f"scan_{kind}[{index}]" for kind in ("in", "out") for index in range(8)]
    missing = [name for name in ports if name not in design["pins"]]
    report("scan ports", not missing, "scan_in and scan_out, eight each" if not missing else f"{', '.join(missing)} missing")

    tied = 0
    for name in flops:
        net = pins_of_net.get((name, "SI"))
        driver = driver_of(design, lef, net) if net else None
        if driver is None or components.get(driver[0], ("",))[0].startswith("TIE"):
            tied += 1
    if stage != "routed":
        skip("chains", f"the flow stitches the chains before the clock tree, so in this {stage} database {tied} of {len(flops)} "
             "SI pins are tied; the routed database holds them")
        return
    outputs = [name for name in ports[8:] if driver_of(design, lef, pins_of_net.get(("PIN", name), "")) is None]
    report("chains", tied == 0 and not outputs,
           f"{len(flops) - tied} SI pins on chains, {tied} tied, {8 - len(outputs)} of 8 scan_out pins driven")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def free_spans(span, blockers):
    """Subtract blocked intervals from an interval and return what is left."""
    spans = [span]
    for low, high in blockers:
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] - piece[0] > 0.001]
    return spans


def widest_channel(boxes, die):
    # A gap counts only where two hard objects face each other with nothing
    # hard between them. The logic band between the macro row and the north
    # edge is no channel, but the gap under the partition row is, because
    # the partitions stand on the south edge.
    widest = 0.0
    for first in boxes:
        for second in boxes:
            if first is second:
                continue
            if second[0] >= first[2] and min(first[3], second[3]) > max(first[1], second[1]):
                gap = (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
                width = second[0] - first[2]
            elif second[1] >= first[3] and min(first[2], second[2]) > max(first[0], second[0]):
                gap = (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1])
                width = second[1] - first[3]
            else:
                continue
            if width > 0 and not any(overlaps(gap, other) for other in boxes if other is not first and other is not second):
                widest = max(widest, width)
    lowest = min((box[1] for box in boxes), default=die[1])
    return max(widest, lowest - die[1])


def widest_gap(boxes, edges):
    """Return the widest free gap between two facing hard objects, and where it lies."""
    # Two objects face each other along the stretch where no third object
    # stands between them. A free stretch shorter than the distance between
    # the two is a channel that runs between other objects, and its width
    # is the stretch. The die's edges never face each other.
    widest, where = 0.0, ""
    objects = boxes + edges
    for first in objects:
        for second in objects:
            if first is second or (first in edges and second in edges):
                continue
            if second[0] >= first[2] and min(first[3], second[3]) > max(first[1], second[1]):
                distance = second[0] - first[2]
                span = (max(first[1], second[1]), min(first[3], second[3]))
                blockers = [(other[1], other[3]) for other in objects
                            if other is not first and other is not second and other[0] < second[0] and other[2] > first[2]]
                place = f"x {first[2]:.3f} to {second[0]:.3f} um"
            elif second[1] >= first[3] and min(first[2], second[2]) > max(first[0], second[0]):
                distance = second[1] - first[3]
                span = (max(first[0], second[0]), min(first[2], second[2]))
                blockers = [(other[0], other[2]) for other in objects
                            if other is not first and other is not second and other[1] < second[1] and other[3] > first[3]]
                place = f"y {first[3]:.3f} to {second[1]:.3f} um"
            else:
                continue
            for start, end in free_spans(span, blockers):
                width = min(distance, end - start)
                if width > widest:
                    widest = width
                    where = f" ({place}, free from {start:.3f} to {end:.3f} um)"
    return widest, where


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--level", choices=("port", "top"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed", "routed"), default="placed",
                        help="the flow stage that wrote the DEF")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} level, {args.stage} DEF {args.def_file}")
    try:
        settings = read_settings(args.config)
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: FAIL inputs: {error}")
        return 1
    try:
        if args.level == "port":
            check_partition(design, settings, lef["sizes"])
        else:
            check_top(design, settings, lef, args.stage)
    except (KeyError, ValueError, TypeError, ZeroDivisionError) as error:
        report("run", False, f"a check could not run: {error!r}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
