import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD's own interpreter.
    sys.exit(subprocess.run(["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]]).returncode)

ROOT = Path(__file__).resolve().parent.parent
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_MAX = 0.53
UTILIZATION_MIN = 0.45
SLVT_SHARE_MAX = 0.35
HOLD_BUFFERS_MAX = 3500
PLACED_CELLS_MAX = 82000
CHAINS = 16
ORIENTATIONS = {"R0", "MY", "MX", "R180"}  # N, FN, FS, S
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
SRAM_SUPPLY_LAYERS = {"M5"}
PIN_SIDES = [
    (r"smp_|pt_in_", "west"),
    (r"pt_out_", "east"),
    (r"cfg_|ssb_strobe$|irq$|scan_|clk$|rst_n$", "north"),
]

results = []


def report(item, passed, detail):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def flow_setting(path, pattern):
    """A value that a flow script sets, found by a pattern with one group."""
    found = re.search(pattern, (ROOT / path).read_text())
    if not found:
        raise SystemExit(f"FAIL settings: {path} no longer sets {pattern}")
    return found[1]


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def inside(box, area):
    return area.xMin() <= box.xMin() and box.xMax() <= area.xMax() and area.yMin() <= box.yMin() and box.yMax() <= area.yMax()


def overlap(box, area):
    return box.xMax() > area.xMin() and box.xMin() < area.xMax() and box.yMax() > area.yMin() and box.yMin() < area.yMax()


def check_outline(block):
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = microns(core.dx(), block), microns(core.dy(), block)
    aspect = width / height
    report("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height,
           f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 west to east")


def check_utilization(block, macros, cells):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getArea() for inst in macros + cells)
    share = area / (core.dx() * core.dy())
    report("utilization", UTILIZATION_MIN <= share <= UTILIZATION_MAX,
           f"{100 * share:.1f}% of the core (cells, taps and macros), allowed {100 * UTILIZATION_MIN:.0f} to {100 * UTILIZATION_MAX:.0f}%")


def check_macros(block, macros, cells):
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    rotated = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ORIENTATIONS]
    report("macro orientation", not rotated and macros, f"{len(macros)} macros, N/FN/S/FS only" + (f"; rotated: {rotated}" if rotated else ""))
    off_grid = [inst.getName() for inst in macros
                if (inst.getBBox().xMin() - core.xMin()) % site.getWidth() or (inst.getBBox().yMin() - core.yMin()) % site.getHeight()]
    outside = [inst.getName() for inst in macros if not inside(inst.getBBox(), core)]
    report("macro grid", not off_grid and not outside, "every macro inside the core on the site and row grid"
           + (f"; off the grid: {off_grid}" if off_grid else "") + (f"; outside: {outside}" if outside else ""))
    halo = round(float(flow_setting("flow/common.tcl", r"set macro_halo ([\d.]+)")) * block.getDbUnitsPerMicron())
    keep_outs = [(macro.getName(), odb.Rect(macro.getBBox().xMin() - halo, macro.getBBox().yMin() - halo,
                                            macro.getBBox().xMax() + halo, macro.getBBox().yMax() + halo)) for macro in macros]
    rows = [row.getBBox() for row in block.getRows()]
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    rows_in = [name for name, area in keep_outs if any(overlap(row, area) for row in rows)]
    unguarded = [name for name, area in keep_outs if not any(inside(area, blockage) for blockage in blockages)]
    report("keep-outs", not rows_in and not unguarded, f"no row within {microns(halo, block):g} um of a macro, and a placement blockage over each halo"
           + (f"; rows inside: {rows_in[:3]}" if rows_in else "") + (f"; no blockage: {unguarded[:3]}" if unguarded else ""))
    # A global placement is not legal yet, so cells are held to the keep-outs only once they sit in rows.
    row_ys = {row.yMin() for row in rows}
    legal = all(cell.getBBox().yMin() in row_ys and (cell.getBBox().xMin() - core.xMin()) % site.getWidth() == 0 for cell in cells)
    if not legal:
        print("NOTE cells in keep-outs: not judged, since the cells are not legalized yet")
        return
    intruders = [f"{cell.getName()} near {name}" for cell in cells for name, area in keep_outs if overlap(cell.getBBox(), area)]
    report("cells in keep-outs", not intruders, "no legalized cell inside a keep-out"
           + (f"; {len(intruders)} inside, first {intruders[:3]}" if intruders else ""))


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.yMin() == die.yMin():
        sides.append("south")
    return sides


def check_pins(block, tech):
    wrong, unplaced, unruled, high = [], [], [], []
    rows = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            unruled.append(name)
        elif side_of(block, bterm) != [wanted]:
            wrong.append(f"{name} on {side_of(block, bterm)} (wants {wanted})")
        for box in pins[0].getBoxes():
            if layer_number(tech, box.getTechLayer().getName()) > layer_number(tech, TOP_SIGNAL_LAYER):
                high.append(name)
        rows[name] = bterm.getBBox().yCenter()
    report("pin sides", not (wrong or unplaced or unruled), "west: samples and pass-through in; east: pass-through out; north: the rest"
           + (f"; wrong side: {wrong[:5]}" if wrong else "") + (f"; unplaced: {unplaced[:5]}" if unplaced else "")
           + (f"; no rule: {unruled}" if unruled else ""))
    pairs = [(name, name.replace("pt_in_", "pt_out_")) for name in rows if name.startswith("pt_in_")]
    apart = [a for a, b in pairs if rows.get(b) != rows[a]]
    report("pass-through rows", pairs and not apart, f"{len(pairs)} inputs on the rows of their outputs" + (f"; apart: {apart[:5]}" if apart else ""))
    report("pin layers", not high, f"every pin on {TOP_SIGNAL_LAYER} or below" + (f"; above: {high[:5]}" if high else ""))


def wire_layers(wire, tech):
    """Routing levels that a signal wire uses."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            levels.add(decoder.getLayer().getRoutingLevel())
    return levels


def check_layers(block, tech):
    flow_top = flow_setting("flow/common.tcl", r"set_routing_layers -signal M\d+-(M\d+)")
    limits = {}
    for name in ("signoff/ssbs.limits.toml", "signoff/ssbs.toml"):
        limits |= tomllib.loads((ROOT / name).read_text()).get("routing", {})
    signoff_top = limits.get("top_layer")
    report("routing layers", flow_top == TOP_SIGNAL_LAYER and signoff_top == TOP_SIGNAL_LAYER,
           f"signals up to {flow_top} in the flow and {signoff_top} in the sign-off limits (wanted {TOP_SIGNAL_LAYER})")
    top = layer_number(tech, TOP_SIGNAL_LAYER)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    high_signal, stray_supply = [], set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    # Fill patches belong to the via stacks.
                    if box.isVia() or box.getWireShapeType() == "DRCFILL":
                        continue
                    layer = box.getTechLayer().getName()
                    over_sram = any(overlap(box, rect) for rect in macros)
                    if layer not in SUPPLY_LAYERS and not (layer in SRAM_SUPPLY_LAYERS and over_sram):
                        stray_supply.add(layer)
        elif net.getWire() and max(wire_layers(net.getWire(), tech), default=0) > top:
            high_signal.append(net.getName())
    report("supply layers", not stray_supply, "straps on M1, M2, M8 and M9, and M5 only over the SRAMs"
           + (f"; also on {sorted(stray_supply)}" if stray_supply else ""))
    report("signal wires", not high_signal, f"no signal wire above {TOP_SIGNAL_LAYER}" + (f": {high_signal[:5]}" if high_signal else ""))


def check_vt(cells):
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
    share = slvt / len(logic) if logic else 1.0
    report("SLVT share", logic and share <= SLVT_SHARE_MAX, f"{slvt} of {len(logic)} cells ({100 * share:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%)")


# Hold buffers and the cell count are held to their caps once the block is routed, after the last hold round.
def check_counts(block, cells):
    if not any(net.getWire() for net in block.getNets()):
        print("NOTE hold buffers and placed cells: not judged, since the block is not routed yet")
        return
    hold = sum(inst.getMaster().getName().startswith("HB") for inst in cells)
    report("hold buffers", hold <= HOLD_BUFFERS_MAX, f"{hold} HB delay cells, at most {HOLD_BUFFERS_MAX}")
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
    report("placed cells", len(logic) <= PLACED_CELLS_MAX, f"{len(logic)} cells without taps and fillers, at most {PLACED_CELLS_MAX}")


def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master.getName()) is not None


def next_scan_stops(net, seen):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and lockup latches."""
    stops = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" and is_flop(inst.getMaster()):
            stops.append(inst)
        elif re.match(r"(BUF|INV|HB|DLL|DHL)", master) and inst.getName() not in seen and pin in ("A", "D"):
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    stops += next_scan_stops(out.getNet(), seen)
    stops += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return stops


def check_scan(block, cells):
    flops = [inst for inst in cells if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in flops if inst not in scan]
    # Only flops with an asynchronous set or reset may stay plain, since no scan flop of the kit has one.
    swappable = [inst.getName() for inst in plain if not inst.getMaster().getName().startswith("DFFASRHQN")]
    report("scan flops", flops and not swappable, f"{len(scan)} of {len(flops)} flops are scan flops, "
           f"{len(plain)} have an asynchronous set or reset" + (f"; still plain: {swappable[:5]}" if swappable else ""))
    stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        print(f"NOTE scan chains: not stitched yet (all {len(scan)} scan inputs open), so the chain count is not judged")
        return
    lengths, broken = [], []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            broken.append(f"scan_in[{index}] drives nothing")
            continue
        seen, length, stops = set(), 0, next_scan_stops(bterm.getNet(), set())
        while len(stops) == 1 and not isinstance(stops[0], str):
            flop = stops[0]
            if flop.getName() in seen:
                break
            seen.add(flop.getName())
            length += 1
            stops = next_scan_stops(flop.findITerm("QN").getNet(), set()) if flop.findITerm("QN").getNet() else []
        if stops != [f"scan_out[{index}]"]:
            ends = [stop if isinstance(stop, str) else stop.getName() for stop in stops]
            broken.append(f"chain {index} ends at {ends[:3] or 'nothing'} after {length} flops")
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan chains", not broken and len(lengths) == CHAINS and sum(lengths) == len(scan) and balanced,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {sum(lengths)} of {len(scan)} scan flops"
           + (f"; broken: {broken[:4]}" if broken else ""))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py DATABASE.odb")
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"FAIL database: {sys.argv[1]} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        raise SystemExit(f"FAIL database: cannot read {sys.argv[1]}")
    block, tech = db.getChip().getBlock(), db.getTech()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    # Filler cells are left out of utilization and the cell count, because they only close the rows after routing.
    cells = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("FILLER")]
    check_outline(block)
    check_utilization(block, macros, cells)
    check_macros(block, macros, cells)
    check_pins(block, tech)
    check_layers(block, tech)
    check_vt(cells)
    check_counts(block, cells)
    check_scan(block, cells)
    failed = results.count(False)
    print(f"{'FLOORPLAN CHECK FAILED' if failed else 'FLOORPLAN CHECK PASSED'}: {len(results) - failed} of {len(results)} items hold")
    sys.exit(1 if failed else 0)


main()
