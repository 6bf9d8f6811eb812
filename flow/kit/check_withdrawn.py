#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Binary databases are searched as raw bytes. A standard cell name must be
# readable in them too, or a packed or compressed format would pass unseen.
BINARY = (".odb", ".gds", ".gds2", ".gdsii")
CELL_PREFIX = b"sg13g2_"


def read(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def check_stamp(stamp, withdrawn):
    if not os.path.isfile(stamp):
        return [f"kit stamp {stamp} is missing: the kit script has not run"]
    try:
        with open(stamp) as handle:
            record = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"kit stamp {stamp} cannot be read: {error}"]
    if record.get("withdrawn") != withdrawn or not record.get("removed"):
        return [f"kit stamp {stamp} records no removal of {withdrawn}"]
    platform = record.get("platform", "")
    for relative in record["removed"]:
        if os.path.exists(os.path.join(platform, relative)):
            return [f"{relative} is back in {platform}"]
    return []


def check_file(path, withdrawn):
    if not os.path.isfile(path):
        return [f"{path} is missing"]
    data = read(path)
    if not data:
        return [f"{path} is empty"]
    if withdrawn.encode() in data:
        lines = [number + 1 for number, line in enumerate(data.splitlines()) if withdrawn.encode() in line]
        where = f" (line {lines[0]})" if not path.endswith(BINARY) else ""
        return [f"{path} holds the withdrawn macro {withdrawn}{where}"]
    if path.endswith(BINARY) and CELL_PREFIX not in data:
        return [f"{path} shows no cell names, so it cannot be searched as bytes"]
    return []


def main():
    parser = argparse.ArgumentParser(
        description="Fail if a netlist, DEF, ODB or GDS names the withdrawn SRAM, or if the kit script has not run.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--stamp", default="build/platform/ihp-sg13g2.stamp")
    parser.add_argument("--withdrawn", default=WITHDRAWN)
    arguments = parser.parse_args()

    faults = check_stamp(arguments.stamp, arguments.withdrawn)
    for path in arguments.files:
        faults += check_file(path, arguments.withdrawn)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"withdrawn check: {len(faults)} faults in {len(arguments.files)} files")
        return 1
    print(f"withdrawn check: {len(arguments.files)} files clean of {arguments.withdrawn}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
