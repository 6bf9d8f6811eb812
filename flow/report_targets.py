import json
import os
import re
import sys
from pathlib import Path

# BOUNDS
# The requirements' targets that the sign-off does not measure. Clocks,
# uncertainty, port budgets, routing and supply layers, hold at the fast
# corner and each level's own drop are the sign-off's. "Near 1.4:1" is read
# as within 0.05.
UTILIZATION_PCT = (51.0, 53.0)
CHANNEL_UM = 30.0
ASPECT = (1.35, 1.45)
CHAINS = 8
SRAMS = {"nce_part": 3, "nce_top": 6}
IR_DROP_PCT = 3.0
CHANNELS = (3, 5)
NORTH_PINS = r"l1_\w+|fault_\w+|irq_o"
WEST_PINS = r"apb_\w+|pclk_i|presetn_i"
CAPTURE_REACH_UM = 100.0

SRAM = re.compile(r"RM_IHPSG13_\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)\w*")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")
MICRONS = 1000.0


# MEASUREMENT
# Runs inside OpenROAD, one session for each level, and writes its figures.

def tcl(design, command):
    """Evaluate Tcl in the session, raising on a Tcl error, which the session would only print."""
    status = design.evalTclString(f"catch {{{command}}} tcl_result")
    result = design.evalTclString("set tcl_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result


def environment(name):
    if name not in os.environ:
        raise RuntimeError(f"{name} is not set")
    return os.environ[name]


def area_um2(box):
    return box.dx() / MICRONS * box.dy() / MICRONS


def utilization(block):
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or PHYSICAL.fullmatch(master.getName()):
            continue
        used += master.getWidth() / MICRONS * master.getHeight() / MICRONS
    return 100.0 * used / area_um2(block.getCoreArea())


def loads_through_repeaters(net, seen=None):
    """Input pins reached from a net, through buffers and inverters."""
    seen = set() if seen is None else seen
    found = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if REPEATER.fullmatch(inst.getMaster().getName()):
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += loads_through_repeaters(output.getNet(), seen)
        else:
            found.append(iterm)
    return found


def drivers_through_repeaters(net):
    """The first pin that is not a repeater's output, driving a net backwards through repeaters."""
    for _ in range(64):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not REPEATER.fullmatch(inst.getMaster().getName()):
            return driver
        source = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def scan_figures(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not CLOCK_GATE.fullmatch(inst.getMaster().getName())
             and not inst.getMaster().getName().startswith("sg13g2_dl")]
    flop_names = {inst.getName() for inst in flops}
    plain = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCD") is None]
    own = 0
    for index in range(CHAINS):
        port_in = block.findBTerm(f"scan_in_i[{index}]")
        port_out = block.findBTerm(f"scan_out_o[{index}]")
        if port_in is None or port_out is None or port_in.getNet() is None or port_out.getNet() is None:
            continue
        starts = any(load.getMTerm().getName() == "SCD" for load in loads_through_repeaters(port_in.getNet()))
        driver = drivers_through_repeaters(port_out.getNet())
        ends = driver is not None and driver.getInst().getMaster().findMTerm("SCD") is not None
        own += starts and ends
    gated = set()
    gates = [inst for inst in block.getInsts() if CLOCK_GATE.fullmatch(inst.getMaster().getName())]
    for gate in gates:
        output = gate.findITerm("GCLK")
        if output is None or output.getNet() is None:
            continue
        for load in loads_through_repeaters(output.getNet()):
            if load.getMTerm().getName() in ("CLK", "A_CLK"):
                gated.add(load.getInst().getName())
    return {"flops": len(flops), "plain_flops": len(plain), "plain_examples": plain[:3],
            "chains": own, "clock_gates": len(gates),
            "gated_pct": 100.0 * len(gated & flop_names) / max(len(flops), 1)}


def capture_figures(block):
    """Loads of every SRAM output: capture registers alone, each within reach of its pin."""
    count = 0
    farthest = 0.0
    in_front = []
    far = []
    for inst in block.getInsts():
        if not SRAM.fullmatch(inst.getMaster().getName()):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.getMTerm().getName().startswith("A_DOUT") or net is None:
                continue
            pin = iterm.getBBox()
            for load in net.getITerms():
                if load.isOutputSignal() or load.getInst().getName() == inst.getName():
                    continue
                master = load.getInst().getMaster()
                if PHYSICAL.fullmatch(master.getName()):
                    continue
                if not master.isSequential() or load.getMTerm().getName() != "D":
                    in_front.append(f"{net.getName()} at {load.getInst().getName()}")
                    continue
                box = load.getInst().getBBox()
                distance = (abs(box.xMin() + box.xMax() - pin.xMin() - pin.xMax())
                            + abs(box.yMin() + box.yMax() - pin.yMin() - pin.yMax())) / 2 / MICRONS
                farthest = max(farthest, distance)
                if distance > CAPTURE_REACH_UM:
                    far.append(load.getInst().getName())
                count += 1
    return {"captures": count, "capture_farthest_um": farthest, "capture_in_front": sorted(in_front),
            "capture_far": sorted(far)}


def edge_of(box, die):
    sides = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
             "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def pins_off_edge(block, pattern, side):
    die = block.getDieArea()
    wrong = []
    count = 0
    for term in block.getBTerms():
        if not re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", term.getName())):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                count += 1
                if edge_of(box, die) != side:
                    wrong.append(term.getName())
    return count, sorted(set(wrong))


def channel_figures(block):
    """Stacked partition pairs: the width of the gap between them and the cells in it that are not repeaters."""
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "nce_part"),
                        key=lambda inst: inst.getName())
    channels = []
    for first in partitions:
        for second in partitions:
            upper, lower = first.getBBox(), second.getBBox()
            overlap = min(upper.xMax(), lower.xMax()) - max(upper.xMin(), lower.xMin())
            if overlap <= 0 or upper.yMin() < lower.yMax():
                continue
            x_low, x_high = max(upper.xMin(), lower.xMin()), min(upper.xMax(), lower.xMax())
            y_low, y_high = lower.yMax(), upper.yMin()
            logic = 0
            for inst in block.getInsts():
                name = inst.getMaster().getName()
                if inst.getMaster().isBlock() or REPEATER.fullmatch(name) or PHYSICAL.fullmatch(name):
                    continue
                x, y = inst.getLocation()
                if x_low <= x < x_high and y_low <= y < y_high:
                    logic += 1
            channels.append({"between": f"{first.getName()} and {second.getName()}",
                             "width_um": (y_high - y_low) / MICRONS, "logic_cells": logic})
    return partitions, channels


def clock_figures(design):
    """Latency of each clock at the flops' clock pins, at the macros' and at the partitions'."""
    script = """
      set rows {}
      foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
          set arrival [get_property $pin arrival_max_rise]
          if {$arrival ne ""} {
            lappend rows [join [list [get_name $clock] [get_property [get_cells -of_objects $pin] ref_name] $arrival] "|"]
          }
        }
      }
      join $rows "\\n"
    """
    figures = {}
    for line in tcl(design, script).splitlines():
        clock, cell, arrival = line.split("|")
        if SRAM.fullmatch(cell):
            kind = "macros"
        elif cell == "nce_part":
            kind = "partitions"
        elif CLOCK_GATE.fullmatch(cell):
            continue
        else:
            kind = "flops"
        figures.setdefault(clock, {}).setdefault(kind, []).append(float(arrival))
    summary = {}
    for clock, kinds in figures.items():
        for kind, values in kinds.items():
            summary.setdefault(clock, {})[kind] = {"count": len(values), "min_ns": min(values),
                                                   "mean_ns": sum(values) / len(values), "max_ns": max(values)}
    return summary


def measure(level, database, placed, spef, out_path):
    import odb
    import openroad

    for path in (database, placed) if level == "nce_part" else (database,):
        if not Path(path).exists():
            raise RuntimeError(f"no database {path}")
    figures = {"level": level, "database": database, "notes": []}
    platform = Path(environment("PLATFORM_DIR"))
    tech = openroad.Tech()
    design = openroad.Design(tech)

    # TIMING SESSION
    # The slow corner, with the level's SPEF or else placement estimates.
    tcl(design, f"read_liberty {platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    for macro in environment("MACROS").split():
        tcl(design, f"read_liberty {platform}/lib/{macro}_slow_1p08V_125C.lib")
    if level == "nce_top":
        tcl(design, f"read_liberty {environment('PART_VIEWS')}/nce_part_slow.lib")
    tcl(design, f"read_db {database}")
    block = openroad.get_db_block()

    # A bad input for the report is an edit of the database, sourced here.
    edit = os.environ.get("TARGETS_EDIT", "")
    if edit:
        tcl(design, f"source {edit}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc constraints/{level}.func.sdc")
    tcl(design, "set_propagated_clock [all_clocks]")
    if spef and Path(spef).exists():
        tcl(design, f"read_spef {spef}")
        figures["parasitics"] = spef
    else:
        tcl(design, f"source {platform}/setRC.tcl")
        tcl(design, "estimate_parasitics -placement")
        figures["parasitics"] = "placement estimate"
        figures["notes"].append(f"{level}: clock figures rest on placement parasitics, so they are estimates")
    figures["clocks"] = clock_figures(design)

    # DATABASE FIGURES
    figures["utilization_pct"] = utilization(block)
    figures["srams"] = sum(1 for inst in block.getInsts() if SRAM.fullmatch(inst.getMaster().getName()))
    figures.update(scan_figures(block))
    figures.update(capture_figures(block))
    die = block.getDieArea()
    figures["die_um"] = [die.dx() / MICRONS, die.dy() / MICRONS]
    if level == "nce_part":
        placed_db = odb.dbDatabase.create()
        odb.read_db(placed_db, placed)
        figures["placed_utilization_pct"] = utilization(placed_db.getChip().getBlock())
    else:
        partitions, channels = channel_figures(block)
        figures["partitions"] = len(partitions)
        figures["channels"] = channels
        figures["north_pins"] = pins_off_edge(block, NORTH_PINS, "north")
        figures["west_pins"] = pins_off_edge(block, WEST_PINS, "west")
    Path(out_path).write_text(json.dumps(figures, indent=1))


# TABLE
# Runs in plain Python over both levels' figures and the sign-off's reports.

class Table:
    def __init__(self):
        self.rows = []
        self.missed = 0

    def add(self, target, figure, bound, ok):
        verdict = "info" if ok is None else ("PASS" if ok else "FAIL")
        self.missed += ok is False
        self.rows.append((target, figure, bound, verdict))

    def print(self):
        widths = [max(len(str(row[i])) for row in self.rows + [("target", "measured", "bound", "")]) for i in range(4)]
        for row in [("target", "measured", "bound", "")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def level_rows(table, level, figures):
    if figures is None:
        table.add(f"{level} figures", "missing", "measured", False)
        return
    table.add(f"{level} scan chains", figures["chains"], f"{CHAINS}", figures["chains"] == CHAINS)
    table.add(f"{level} full scan, flops without scan", figures["plain_flops"], "0", figures["plain_flops"] == 0)
    table.add(f"{level} clock gating, gated flops", f"{figures['gated_pct']:.1f}% behind {figures['clock_gates']} gates",
              "gates present", figures["clock_gates"] > 0)
    table.add(f"{level} SRAM macros", figures["srams"], f"{SRAMS[level]}", figures["srams"] == SRAMS[level])
    in_front = figures["capture_in_front"]
    table.add(f"{level} SRAM outputs, cells in front of the capture register",
              f"{len(in_front)} of {figures['captures'] + len(in_front)} loads" + (f" ({', '.join(in_front[:2])})" if in_front else ""),
              "0", figures["captures"] > 0 and not in_front)
    table.add(f"{level} SRAM capture registers beyond {CAPTURE_REACH_UM:.0f} um of their pin",
              f"{len(figures['capture_far'])}, farthest {figures['capture_farthest_um']:.1f} um", "-", None)
    if not figures["clocks"]:
        table.add(f"{level} clock insertion", "no register clock pin with an arrival", "measured", False)
    for clock, kinds in sorted(figures["clocks"].items()):
        for kind, values in sorted(kinds.items()):
            table.add(f"{level} {clock} insertion at {kind}",
                      f"{values['mean_ns']:.3f} ns mean, {values['min_ns']:.3f} to {values['max_ns']:.3f}, spread "
                      f"{values['max_ns'] - values['min_ns']:.3f}", "-", None)


def table_main(part_path, top_path, rtl_package):
    table = Table()
    notes = []
    levels = {}
    for level, path in (("nce_part", part_path), ("nce_top", top_path)):
        try:
            levels[level] = json.loads(Path(path).read_text())
            notes += levels[level]["notes"]
        except (OSError, ValueError) as error:
            levels[level] = None
            notes.append(f"{level}: no figures ({error})")

    # PARTITION
    part = levels["nce_part"]
    if part is not None:
        low, high = UTILIZATION_PCT
        table.add("partition core utilization, placed", f"{part['placed_utilization_pct']:.1f}%",
                  f"{low} to {high}%", low <= part["placed_utilization_pct"] <= high)
        table.add("partition core utilization, final", f"{part['utilization_pct']:.1f}%", "-", None)
    level_rows(table, "nce_part", part)

    # TOP
    top = levels["nce_top"]
    if top is not None:
        width, height = top["die_um"]
        low, high = ASPECT
        table.add("top outline aspect", f"{width / height:.3f} ({width:.0f} x {height:.0f} um)", f"{low} to {high}",
                  low <= width / height <= high)
        table.add("top partitions", top["partitions"], "4", top["partitions"] == 4)
        table.add("top stacked channels", len(top["channels"]), "2", len(top["channels"]) == 2)
        for channel in top["channels"]:
            table.add(f"channel between {channel['between']}", f"{channel['width_um']:.2f} um", f"<= {CHANNEL_UM}",
                      channel["width_um"] <= CHANNEL_UM)
            table.add(f"logic in channel between {channel['between']}", channel["logic_cells"], "0",
                      channel["logic_cells"] == 0)
        for name, side in (("north_pins", "north"), ("west_pins", "west")):
            count, wrong = top[name]
            table.add(f"top {('L1 and fault' if side == 'north' else 'APB')} pins off the {side} edge",
                      f"{len(wrong)} ports, {count} shapes checked" + (f" ({', '.join(wrong[:3])})" if wrong else ""),
                      "0, with shapes found", count > 0 and not wrong)
        part_pins = top["clocks"].get("clk_i", {}).get("partitions")
        part_flops = part["clocks"].get("clk_i", {}).get("flops") if part is not None else None
        top_flops = top["clocks"].get("clk_i", {}).get("flops")
        if part_pins and part_flops and top_flops:
            lowest = part_pins["min_ns"] + part_flops["min_ns"]
            highest = part_pins["max_ns"] + part_flops["max_ns"]
            table.add("clk_i insertion at partition flops, through the top",
                      f"{lowest:.3f} to {highest:.3f} ns, top flops {top_flops['min_ns']:.3f} to {top_flops['max_ns']:.3f}",
                      "-", None)
    level_rows(table, "nce_top", top)

    # IR DROP
    # Each level's drop is the sign-off's, and the drops of the two levels add.
    drops = []
    for level in ("nce_part", "nce_top"):
        try:
            drops.append(json.loads(Path(f"build/signoff/{level}/report.json").read_text())["figures"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError):
            drops.append(None)
    if None in drops:
        table.add("static IR drop, partition and top added", "no sign-off figure", f"<= {IR_DROP_PCT}%", False)
    else:
        table.add("static IR drop, partition and top added", f"{drops[0]:.2f} + {drops[1]:.2f} = {sum(drops):.2f}%",
                  f"<= {IR_DROP_PCT}%", sum(drops) <= IR_DROP_PCT)

    # RTL
    match = re.search(r"localparam\s+int\s+CHANNELS\s*=\s*(\d+)", Path(rtl_package).read_text())
    channels = int(match.group(1)) if match else None
    table.add("output channels per partition", channels if match else "not found", f"{CHANNELS[0]} to {CHANNELS[1]}",
              channels is not None and CHANNELS[0] <= channels <= CHANNELS[1])

    table.print()
    for note in notes:
        print(f"note: {note}")
    print(f"targets: {'FAIL' if table.missed else 'PASS'} ({table.missed} missed)")
    return 1 if table.missed else 0


if __name__ == "__main__":
    try:
        if len(sys.argv) == 7 and sys.argv[1] == "measure":
            measure(*sys.argv[2:7])
            status = 0
        elif len(sys.argv) == 5 and sys.argv[1] == "table":
            status = table_main(*sys.argv[2:5])
        else:
            print("usage: report_targets.py measure LEVEL DATABASE PLACED SPEF OUT.json | table PART.json TOP.json PACKAGE")
            status = 1
    except Exception as error:
        print(f"targets: FAIL the report could not run: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
