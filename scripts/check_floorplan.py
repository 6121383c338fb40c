"""Floorplan and scan targets of the tile and the top, on their placed databases"""

import argparse
import os
import re
import sys

import odb

TILE_MASTER = "recombiner_tile"
SRAM_MASTERS = ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets
TILE_UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_MAX_UM = 12.0
MACRO_HALO_UM = 2.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
POWER_ONLY_LAYERS = ("M8", "M9")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def checked(name):
    """Run one check; an exception inside it is a failure, never a pass."""
    def wrap(function):
        def run(*args):
            try:
                function(*args)
            except Exception as error:  # noqa: BLE001
                report(name, False, f"could not run ({error})")
        run.check_name = name
        return run
    return wrap


# Reading

def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_database(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") \
        or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def edge_of(block, box):
    """The die edge that a pin shape touches, or None."""
    die = block.getDieArea()
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return None


def layer_above(name, limit):
    return name in LAYER_ORDER and LAYER_ORDER.index(name) > LAYER_ORDER.index(limit)


# Scan tracing

def clock_port(inst):
    """The port behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


def chain_steps(net):
    """Scan inputs that a net reaches directly or through repeaters, and whether it reaches a port."""
    steps = []
    ports = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                steps.append(("flop", inst, inst.findITerm("QN").getNet()))
            elif master.getName() == TILE_MASTER and pin.startswith("scan_in["):
                index = pin[len("scan_in["):-1]
                steps.append(("tile", inst, inst.findITerm(f"scan_out[{index}]").getNet()))
            elif is_repeater(master):
                nets += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return steps, ports


def trace_chain(block, in_port, out_port):
    """Flops on the chain from in_port to out_port, through repeaters and tile chains."""
    flops = []
    tiles = []
    net = block.findBTerm(in_port).getNet()
    while len(flops) < 100000:
        if net is None:
            raise RuntimeError(f"chain from {in_port} ends on an open pin")
        steps, ports = chain_steps(net)
        if out_port in ports and not steps:
            return flops, tiles
        if len(steps) != 1:
            names = ", ".join(step[1].getName() for step in steps) or "nothing"
            raise RuntimeError(f"chain from {in_port} goes on to {names} after net {net.getName()}")
        kind, inst, net = steps[0]
        (flops if kind == "flop" else tiles).append(inst)
    raise RuntimeError(f"chain from {in_port} does not end")


def check_scan(block, chains, level):
    """chains: list of (in_port, out_port, clock, tile name or None)."""
    on_chain = set()
    for in_port, out_port, clock, tile in chains:
        flops, tiles = trace_chain(block, in_port, out_port)
        clocks = {clock_port(flop) for flop in flops}
        tile_names = [inst.getName() for inst in tiles]
        problems = []
        if clocks != {clock}:
            problems.append(f"clocks {sorted(str(c) for c in clocks)}")
        expected_tiles = [tile, tile] if tile else []
        if tile_names != expected_tiles:
            problems.append(f"passes {tile_names or 'no tile'}")
        report(f"{level} scan chain {in_port}", not problems,
               f"{len(flops)} flops on {clock}" + (f", then {tile}'s two chains" if tile else "")
               + (f"; {'; '.join(problems)}" if problems else ""))
        on_chain.update(flop.getName() for flop in flops)

    missing = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        if inst.getName() in on_chain:
            continue
        if "reset_sync/" in inst.getName():
            continue
        missing.append(inst.getName())
    report(f"{level} scan coverage", not missing,
           f"{len(on_chain)} flops on {len(chains)} chains, reset synchronizers excluded"
           + (f"; off every chain: {', '.join(missing[:5])}"
              + (f" and {len(missing) - 5} more" if len(missing) > 5 else "") if missing else ""))


# Tile

def check_tile(args, config):
    db = read_database(args.database, args.lef)
    block = db.getChip().getBlock()

    @checked("tile starting utilization")
    def utilization():
        start = read_database(args.floorplan, args.lef).getChip().getBlock()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts()
                   if not is_physical(inst.getMaster()))
        core = start.getCoreArea()
        percent = 100.0 * area / (core.dx() * core.dy())
        scale = block.getDbUnitsPerMicron()
        core_setting = [float(value) for value in config["CORE_AREA"].split()]
        core_db = [value for value in box_um(block, block.getCoreArea())]
        consistent = all(abs(a - b) < 0.002 for a, b in zip(core_setting, core_db))
        passed = abs(percent - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT and consistent
        report("tile starting utilization", passed,
               f"{percent:.1f}% of the core ({area / scale / scale:.0f} um2 of cells), "
               f"target {TILE_UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%"
               + ("" if consistent else f"; CORE_AREA {core_setting} differs from the core {core_db}"))

    @checked("tile pin sides")
    def pin_sides():
        wrong = []
        for bterm in signal_bterms(block):
            for bpin in bterm.getBPins():
                edge = edge_of(block, bpin.getBBox())
                if edge != "south":
                    wrong.append(f"{bterm.getName()} on {edge or 'no'} edge")
        report("tile pin sides", not wrong,
               "every signal pin on the south edge, which faces the spine"
               if not wrong else "; ".join(wrong[:8]))

    @checked("tile routing layers")
    def layers():
        problems = []
        if config.get("MAX_ROUTING_LAYER") != TILE_TOP_LAYER:
            problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if layer_above(box.getTechLayer().getName(), TILE_TOP_LAYER):
                        problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        for net in block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and layer_above(box.getTechLayer().getName(), TILE_TOP_LAYER):
                        problems.append(f"{net.getName()} on {box.getTechLayer().getName()}")
                        break
        report("tile routing layers", not problems,
               f"M1 to {TILE_TOP_LAYER}" if not problems else "; ".join(problems[:8]))

    @checked("tile scan")
    def scan():
        check_scan(block, [("scan_in[0]", "scan_out[0]", "clk", None),
                           ("scan_in[1]", "scan_out[1]", "clk", None)], "tile")

    for check in (utilization, pin_sides, layers, scan):
        if not args.only or check.check_name in args.only:
            check()


# Top

def check_top(args, config):
    db = read_database(args.database, args.lef)
    block = db.getChip().getBlock()
    insts = block.getInsts()
    tiles = {inst.getName(): inst for inst in insts if inst.getMaster().getName() == TILE_MASTER}
    srams = {name: sorted((inst for inst in insts if inst.getMaster().getName() == name),
                          key=lambda inst: inst.getName()) for name in SRAM_MASTERS}
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    @checked("top macro orientation")
    def orientation():
        problems = []
        if sorted(tiles) != [f"u_tile_{k}" for k in range(8)]:
            raise RuntimeError(f"tile instances are {sorted(tiles)}")
        spine_low = max(box_um(block, tiles[f"u_tile_{k}"].getBBox())[3] for k in range(4, 8))
        spine_high = min(box_um(block, tiles[f"u_tile_{k}"].getBBox())[1] for k in range(4))
        for k in range(8):
            tile = tiles[f"u_tile_{k}"]
            x0, y0, x1, y1 = box_um(block, tile.getBBox())
            want = "R0" if k < 4 else "MX"
            if tile.getOrient() != want:
                problems.append(f"u_tile_{k} is {tile.getOrient()}, not {want}")
            if (k < 4) != (y0 >= spine_high - 1e-3):
                problems.append(f"u_tile_{k} is in the wrong row")
        for row in (range(4), range(4, 8)):
            order = sorted(row, key=lambda k: tiles[f"u_tile_{k}"].getBBox().xMin())
            if order != list(row):
                problems.append(f"tile columns run {order} from west to east")

        deskew = sorted(srams["fakeram7_256x32"], key=lambda inst: inst.getBBox().xMin())
        if len(deskew) != 4:
            raise RuntimeError(f"{len(deskew)} deskew SRAMs")
        for inst, want in zip(deskew, ("MY", "MY", "R0", "R0")):
            if inst.getOrient() != want:
                problems.append(f"deskew {inst.getName()} is {inst.getOrient()}, not {want}")
        west_pin_edge = max(box_um(block, inst.getBBox())[2] for inst in deskew[:2])
        east_pin_edge = min(box_um(block, inst.getBBox())[0] for inst in deskew[2:])
        gap = east_pin_edge - west_pin_edge
        if not 4.0 <= gap <= 6.0:
            problems.append(f"deskew pin channel {gap:.2f} um")
        for inst in srams["fakeram_256x64"] + srams["fakeram_256x128"]:
            if inst.getOrient() != "R0":
                problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0")
        outputs = sorted(srams["fakeram_256x64"], key=lambda inst: inst.getBBox().yMin())
        if len(outputs) != 2 or outputs[0].getBBox().xMin() != outputs[1].getBBox().xMin():
            problems.append("output SRAMs are not one stack")
        for inst in macros:
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            if inst.getMaster().getName() != TILE_MASTER and not (spine_low <= y0 and y1 <= spine_high):
                problems.append(f"{inst.getName()} is outside the spine")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        report("top macro orientation", not problems,
               "tiles north R0 and south MX in band order, deskew MY MY R0 R0 around a "
               f"{gap:.2f} um pin channel, coefficient and output SRAMs R0 in the spine"
               if not problems else "; ".join(problems))

    @checked("top channel widths")
    def channels():
        widths = []
        for row in (range(4), range(4, 8)):
            boxes = sorted(box_um(block, tiles[f"u_tile_{k}"].getBBox()) for k in row)
            widths += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        passed = all(0.0 < width <= CHANNEL_MAX_UM for width in widths)
        report("top channel widths", passed,
               f"{min(widths):.3f} to {max(widths):.3f} um, at most {CHANNEL_MAX_UM:.0f}")

    @checked("top keep-outs")
    def keepouts():
        scale = block.getDbUnitsPerMicron()
        halo = int(round((MACRO_HALO_UM - 0.001) * scale))
        spine_low = max(tiles[f"u_tile_{k}"].getBBox().yMax() for k in range(4, 8))
        spine_high = min(tiles[f"u_tile_{k}"].getBBox().yMin() for k in range(4))
        zones = [(inst.getName(), inst.getBBox()) for inst in macros]
        problems = []

        def near(box, zone):
            return (box.xMax() > zone.xMin() - halo and box.xMin() < zone.xMax() + halo
                    and box.yMax() > zone.yMin() - halo and box.yMin() < zone.yMax() + halo)

        # Global placement leaves cells off the rows, so until they are
        # legalized only the rows, which bound the legalizer, are judged.
        row_origins = {row.getOrigin()[1] for row in block.getRows()}
        cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()]
        legalized = all(inst.getLocation()[1] in row_origins for inst in cells)
        for inst in cells if legalized else []:
            box = inst.getBBox()
            if box.yMin() < spine_low or box.yMax() > spine_high:
                problems.append(f"{inst.getName()} outside the spine")
                continue
            problems += [f"{inst.getName()} within {MACRO_HALO_UM} um of {name}"
                         for name, zone in zones if near(box, zone)][:1]
        for row in block.getRows():
            box = row.getBBox()
            if box.yMin() < spine_low or box.yMax() > spine_high:
                problems.append(f"row {row.getName()} outside the spine")
            problems += [f"row {row.getName()} within {MACRO_HALO_UM} um of {name}"
                         for name, zone in zones if near(box, zone)][:1]
        judged = "standard cells and rows" if legalized else "rows (cells not yet legalized)"
        report("top keep-outs", not problems,
               f"{judged} only in the spine, {MACRO_HALO_UM} um clear of every macro"
               if not problems else "; ".join(problems[:8])
               + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))

    @checked("top pin sides")
    def pin_sides():
        problems = []
        south_row = sorted(box_um(block, tiles[f"u_tile_{k}"].getBBox()) for k in range(4, 8))
        for bterm in signal_bterms(block):
            name = bterm.getName()
            want = "west" if name.startswith("mem_") else "east" if name.startswith("up_") else "south"
            for bpin in bterm.getBPins():
                edge = edge_of(block, bpin.getBBox())
                if edge != want:
                    problems.append(f"{name} on {edge or 'no'} edge, not {want}")
                elif want == "south":
                    x0, _, x1, _ = box_um(block, bpin.getBBox())
                    if any(x1 > tile[0] and x0 < tile[2] for tile in south_row):
                        problems.append(f"{name} under a tile")
        for name, tile in tiles.items():
            x0, y0, x1, y1 = box_um(block, tile.getBBox())
            spine_edge = y0 if tile.getOrient() == "R0" else y1
            for iterm in tile.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                _, pin_low, _, pin_high = box_um(block, iterm.getBBox())
                if not pin_low - 1e-3 <= spine_edge <= pin_high + 1e-3:
                    problems.append(f"{name}/{iterm.getMTerm().getName()} not on the spine edge")
                    break
        report("top pin sides", not problems,
               "memory port west, upconverter east, AHB-Lite, clocks, resets and scan south "
               "between the tiles, tile pins on the spine edge"
               if not problems else "; ".join(problems[:8]))

    @checked("top routing layers")
    def layers():
        problems = []
        if config.get("MAX_ROUTING_LAYER") != TOP_TOP_LAYER:
            problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
        for bterm in block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer().getName()
                    if bterm.getSigType() not in ("POWER", "GROUND") and layer_above(layer, TOP_TOP_LAYER):
                        problems.append(f"pin {bterm.getName()} on {layer}")
        found = {layer: False for layer in POWER_ONLY_LAYERS}
        for net in block.getNets():
            power = net.getSigType() in ("POWER", "GROUND")
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer in found and power:
                        found[layer] = True
                    elif not power and layer_above(layer, TOP_TOP_LAYER):
                        problems.append(f"{net.getName()} on {layer}")
        problems += [f"no supply mesh on {layer}" for layer, seen in found.items() if not seen]
        report("top routing layers", not problems,
               f"signals M1 to {TOP_TOP_LAYER}, supply mesh on {' and '.join(POWER_ONLY_LAYERS)}"
               if not problems else "; ".join(problems[:8]))

    @checked("top scan")
    def scan():
        chains = [(f"scan_in[{k}]", f"scan_out[{k}]", "clk", f"u_tile_{k}") for k in range(8)]
        chains.append(("scan_in[8]", "scan_out[8]", "hclk", None))
        check_scan(block, chains, "top")

    for check in (orientation, channels, keepouts, pin_sides, layers, scan):
        if not args.only or check.check_name in args.only:
            check()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--results", help="the level's results folder")
    parser.add_argument("--database", help="placed database (.odb, or .def with --lef)")
    parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a .def, technology first")
    parser.add_argument("--only", action="append", default=[], help="run only the named checks")
    args = parser.parse_args(sys.argv[1:])

    if args.results:
        placed = [os.path.join(args.results, name) for name in ("3_place.odb", "3_3_place_gp.odb")]
        args.database = args.database or next((path for path in placed if os.path.exists(path)), placed[-1])
        args.floorplan = args.floorplan or os.path.join(args.results, "2_1_floorplan.odb")
    if not args.database:
        parser.error("give --results or --database")

    try:
        config = read_config(args.config)
        (check_tile if args.level == "tile" else check_top)(args, config)
    except Exception as error:  # noqa: BLE001
        report(f"{args.level} floorplan", False, f"could not run ({error})")
    if not results:
        report(f"{args.level} floorplan", False, "no check ran")
    failed = results.count(False)
    print(f"{args.level}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
