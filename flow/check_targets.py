"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -python -no_splash flow/check_targets.py LEVEL DATABASE
"""

import os
import re
import sys
from pathlib import Path

import odb

# TARGETS
# Utilization is the sign-off's: cells, taps and macros over the core.
TARGETS = {
    "nce_part": {
        "utilization_pct": (51.0, 53.0),
        "keep_out_um": (4.8, 40.0),          # beside and above or below each macro
        "macro_orientations": {"RM_IHPSG13_1P_512x64_c2_bm_bist": {"R0", "MX"},
                               "RM_IHPSG13_1P_1024x16_c2_bm_bist": {"R0", "MX"}},
        "pin_edges": [(r".*", "east")],
        "scan_chains": 8,
        "top_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "settings": ["flow/open.tcl", "flow/nce_part/floorplan.tcl"],
    },
}

MICRONS = 1000.0
failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def passed(text):
    print("PASS", text)


def die_edge(box, die):
    """The die edge that a pin shape touches, or None."""
    sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
             "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def check_utilization(block, target):
    core = block.getCoreArea()
    core_area = core.dx() / MICRONS * core.dy() / MICRONS
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("sg13g2_fill"):
            continue
        used += master.getWidth() / MICRONS * master.getHeight() / MICRONS
    percent = 100.0 * used / core_area
    low, high = target
    if low <= percent <= high:
        passed(f"utilization {percent:.1f}% within {low}% to {high}%")
    else:
        fail(f"utilization {percent:.1f}% outside {low}% to {high}%")


def check_macros(block, orientations, keep_out):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for master, allowed in orientations.items():
        found = [inst for inst in macros if inst.getMaster().getName() == master]
        if not found:
            fail(f"no instance of {master}")
        for inst in found:
            orient = inst.getOrient()
            if orient in allowed:
                passed(f"{inst.getName()} stands {orient}")
            else:
                fail(f"{inst.getName()} stands {orient}, allowed {sorted(allowed)}")
    keep_x, keep_y = (int(value * MICRONS) - 1 for value in keep_out)
    for macro in macros:
        box = macro.getBBox()
        near = 0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            gap_x = max(box.xMin() - cell.xMax(), cell.xMin() - box.xMax(), 0)
            gap_y = max(box.yMin() - cell.yMax(), cell.yMin() - box.yMax(), 0)
            if gap_x < keep_x and gap_y < keep_y:
                near += 1
        if near:
            fail(f"{near} cells inside the {keep_out[0]} x {keep_out[1]} um keep-out of {macro.getName()}")
        else:
            passed(f"keep-out of {keep_out[0]} um beside and {keep_out[1]} um above and below {macro.getName()} is clear")


def check_pins(block, edges):
    die = block.getDieArea()
    wrong = []
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next(side for pattern, side in edges if re.fullmatch(pattern, term.getName()))
        for pin in term.getBPins():
            for box in pin.getBoxes():
                count += 1
                side = die_edge(box, die)
                if side != expected:
                    wrong.append(f"{term.getName()} on {side}")
    if count == 0:
        fail("no signal pin shapes")
    elif wrong:
        fail(f"{len(wrong)} pin shapes off their edge, e.g. {', '.join(wrong[:4])}")
    else:
        passed(f"{count} pin shapes on their planned edges")


def next_scan_flops(net, seen):
    """Scan flops whose SCD is reached from a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SCD":
            found.append(inst)
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv")) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found += next_scan_flops(output.getNet(), seen)
    return found


def reaches_port(net, port, seen):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv")) \
                and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None and reaches_port(output.getNet(), port, seen):
                return True
    return False


def check_chains(block, chains):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
    before = len(failures)
    lengths = []
    used = set()
    for chain in range(chains):
        port = block.findBTerm(f"scan_in_i[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"chain {chain} has no scan_in_i[{chain}]")
            continue
        members = next_scan_flops(port.getNet(), set())
        length = 0
        ended = False
        while len(members) == 1 and members[0].getName() not in used:
            flop = members[0]
            used.add(flop.getName())
            length += 1
            output = flop.findITerm("Q").getNet()
            if output is None:
                break
            if reaches_port(output, f"scan_out_o[{chain}]", set()):
                ended = True
                break
            members = next_scan_flops(output, set())
        if not ended:
            fail(f"chain {chain} does not end on scan_out_o[{chain}] after {length} flops")
        lengths.append(length)
    loose = flops - used
    if loose:
        fail(f"{len(loose)} scan flops on no chain, e.g. {sorted(loose)[:3]}")
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 50:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if len(failures) == before:
        passed(f"{chains} chains of {min(lengths)} to {max(lengths)} flops hold all {len(flops)} scan flops")


def check_settings(files, top_layer, level):
    text = "\n".join(Path(name).read_text() for name in files)
    layers = set(re.findall(r"set_routing_layers\s+-signal\s+\S+-(\S+)", text))
    if "$top_routing_layer" in layers:
        # The generic scripts take the level's layer from TOP_ROUTING_LAYER,
        # set in the level's make rules, or else from their own default.
        layers.discard("$top_routing_layer")
        make_rules = "\n".join(path.read_text() for path in Path("mk").glob("*.mk"))
        given = re.findall(rf"{level}\S*\s*:?=.*TOP_ROUTING_LAYER=(\w+)|{level}_TOP_ROUTING_LAYER\s*:?=\s*(\w+)", make_rules)
        default = re.findall(r"TOP_ROUTING_LAYER\)\]\s*\?\s*\S+\s*:\s*\"(\w+)\"", text)
        resolved = [value for pair in given for value in pair if value] or default
        layers.update(resolved or ["an unresolved TOP_ROUTING_LAYER"])
    if layers == {top_layer}:
        passed(f"signal routing ends on {top_layer} in {', '.join(files)}")
    else:
        fail(f"signal routing ends on {sorted(layers) or 'no layer'} in {', '.join(files)}, planned {top_layer}")


def check_supply_pins(block, layer):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
        if layers == {layer}:
            passed(f"supply pins of {net.getName()} on {layer}")
        else:
            fail(f"supply pins of {net.getName()} on {sorted(layers) or 'no layer'}, planned {layer}")


def main():
    level, database = sys.argv[1], sys.argv[2]
    target = TARGETS[level]
    for name in target["settings"]:
        if not Path(name).exists():
            fail(f"settings file {name} is missing")
    if not Path(database).exists():
        fail(f"database {database} is missing")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    check_utilization(block, target["utilization_pct"])
    check_macros(block, target["macro_orientations"], target["keep_out_um"])
    check_pins(block, target["pin_edges"])
    check_chains(block, target["scan_chains"])
    check_settings([name for name in target["settings"] if Path(name).exists()], target["top_layer"], level)
    check_supply_pins(block, target["supply_pin_layer"])


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check could not run: {error!r}")
    print(f"floorplan and scan targets: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.stdout.flush()
    os._exit(1 if failures else 0)
