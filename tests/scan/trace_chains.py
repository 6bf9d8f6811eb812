import json
import re
import sys

SCAN_PORTS = 40
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
LOCKUP = re.compile(r"sg13g2_dll\w*")


class ChainError(Exception):
    pass


def load(path, top):
    design = json.load(open(path))
    module = design["modules"].get(top)
    if module is None:
        raise ChainError(f"{path} has no module {top}")
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[(name, index)] = (port["direction"], bit)
    sinks = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((name, pin))
    outputs = {}
    for (name, index), (direction, bit) in ports.items():
        if direction == "output" and isinstance(bit, int):
            outputs.setdefault(bit, []).append((name, index))
    return module["cells"], ports, sinks, outputs


def output_bit(cell, pin):
    bits = cell["connections"].get(pin, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def next_elements(bit, cells, sinks, outputs, seen):
    """Chain elements reached from a net through buffers and inverters: (kind, name, inverted)."""
    found = []
    pending = [(bit, False)]
    while pending:
        net, inverted = pending.pop()
        for port in outputs.get(net, []):
            if port[0] == "scan_out_o":
                found.append(("port", port[1], inverted))
        for name, pin in sinks.get(net, []):
            kind = cells[name]["type"]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUP.fullmatch(kind) and pin == "D":
                found.append(("latch", name, inverted))
            elif (BUFFER.fullmatch(kind) or INVERTER.fullmatch(kind)) and pin == "A" and name not in seen:
                seen.add(name)
                driven = output_bit(cells[name], "X" if BUFFER.fullmatch(kind) else "Y")
                if driven is not None:
                    pending.append((driven, inverted ^ bool(INVERTER.fullmatch(kind))))
    return found


def trace(index, cells, ports, sinks, outputs, used):
    direction, bit = ports[("scan_in_i", index)]
    if not isinstance(bit, int):
        raise ChainError(f"scan_in_i[{index}] is tied to {bit}")
    flops = latches = 0
    inverted = False
    while True:
        found = next_elements(bit, cells, sinks, outputs, set())
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
            raise ChainError(f"chain {index} reaches {names} after {flops} flops")
        kind, name, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            if name != index:
                raise ChainError(f"chain {index} ends on scan_out_o[{name}] after {flops} flops")
            return flops, latches, inverted
        if name in used:
            raise ChainError(f"chain {index} meets {name} a second time")
        used.add(name)
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        bit = output_bit(cells[name], "Q")
        if bit is None:
            raise ChainError(f"chain {index} stops at {name}, whose Q is unconnected")


def main():
    if len(sys.argv) != 4:
        raise ChainError("usage: trace_chains.py NETLIST.json TOP LENGTHS.hex")
    netlist, top, lengths_path = sys.argv[1:4]
    cells, ports, sinks, outputs = load(netlist, top)
    width = sum(1 for name, _ in ports if name == "scan_in_i")
    if width == 0:
        raise ChainError(f"{top} has no scan_in_i")
    used = set()
    lengths = [0] * SCAN_PORTS
    failed = 0
    for index in range(width):
        try:
            flops, latches, inverted = trace(index, cells, ports, sinks, outputs, used)
        except ChainError as error:
            print(f"scan chain {index}: FAIL {error}")
            failed += 1
            continue
        lengths[index] = flops
        note = f", {latches} lockup latch" if latches else ""
        note += ", inverting" if inverted else ""
        print(f"scan chain {index}: {flops} flops{note}")
    scan_flops = {name for name, cell in cells.items() if "SCD" in cell["connections"]}
    print(f"scan flops: {len(used & scan_flops)} of {len(scan_flops)} on chains")
    with open(lengths_path, "w") as out:
        out.write("".join(f"{length:04x}\n" for length in lengths))
    if failed:
        raise ChainError(f"{failed} of {width} chains could not be traced")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan trace: FAIL {error}")
        sys.exit(1)
    print("scan trace: PASS")
