#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import sys
import tempfile

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The SRAM Liberty files declare picofarads but give their output pins'
# max_capacitance in farads (6.4e-14), which stops the resizer with RSZ-0169.
# The run-time copy states 64 fF in picofarads, the top of the pins' own
# load tables.
FARAD_LIMIT = re.compile(rb'(max_capacitance\s*:\s*)"?([0-9.]+e-1[0-9])"?')


def correct_liberty(data):
    def to_picofarad(match):
        return match.group(1) + b"%g" % (float(match.group(2)) * 1e12)
    return FARAD_LIMIT.subn(to_picofarad, data)


def is_text(data):
    return b"\0" not in data[:65536]


def build(source, target, withdrawn):
    parent = os.path.dirname(os.path.abspath(target))
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".platform.", dir=parent)
    name = withdrawn.encode()
    removed = []
    edited = []
    corrected = []
    copied = 0
    digest = hashlib.sha256()

    for root, dirs, files in os.walk(source):
        dirs.sort()
        relative_root = os.path.relpath(root, source)
        os.makedirs(os.path.join(staging, relative_root), exist_ok=True)
        for file_name in sorted(files):
            path = os.path.join(root, file_name)
            relative = os.path.normpath(os.path.join(relative_root, file_name))

            # Whole views of the macro
            if withdrawn in file_name:
                removed.append(relative)
                continue

            with open(path, "rb") as handle:
                data = handle.read()
            digest.update(relative.encode() + b"\0" + data)

            # Lists and configuration lines that name it
            if name in data:
                if not is_text(data):
                    raise SystemExit(f"{relative} names {withdrawn} in binary data and cannot be edited")
                lines = data.splitlines(keepends=True)
                kept = [line for line in lines if name not in line]
                edited.append({"file": relative, "lines_removed": len(lines) - len(kept)})
                data = b"".join(kept)

            # SRAM capacitance limits
            if file_name.startswith("RM_IHPSG13") and file_name.endswith(".lib"):
                data, count = correct_liberty(data)
                if count:
                    corrected.append({"file": relative, "max_capacitance_pins": count})

            destination = os.path.join(staging, relative)
            with open(destination, "wb") as handle:
                handle.write(data)
            shutil.copymode(path, destination)
            copied += 1

    # Nothing of the macro may be left
    for root, _, files in os.walk(staging):
        for file_name in files:
            path = os.path.join(root, file_name)
            with open(path, "rb") as handle:
                if withdrawn in file_name or name in handle.read():
                    shutil.rmtree(staging)
                    raise SystemExit(f"{os.path.relpath(path, staging)} still names {withdrawn}")

    if not removed:
        shutil.rmtree(staging)
        raise SystemExit(f"no view of {withdrawn} found under {source}; wrong platform folder?")

    if os.path.exists(target):
        shutil.rmtree(target)
    os.rename(staging, target)

    return {
        "withdrawn": withdrawn,
        "source": os.path.abspath(source),
        "platform": os.path.abspath(target),
        "source_sha256": digest.hexdigest(),
        "files_copied": copied,
        "removed": removed,
        "edited": edited,
        "corrected": corrected,
        "built": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Copy the ihp-sg13g2 platform for the flow, without any view of the withdrawn SRAM.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--source", default=os.path.join(flow_home, "platforms", "ihp-sg13g2"))
    parser.add_argument("--target", default="build/platform/ihp-sg13g2")
    parser.add_argument("--stamp", default="build/platform/ihp-sg13g2.stamp")
    parser.add_argument("--withdrawn", default=WITHDRAWN)
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.source):
        raise SystemExit(f"platform folder {arguments.source} not found")

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    record = build(arguments.source, arguments.target, arguments.withdrawn)

    with open(arguments.stamp, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")

    print(f"platform {record['platform']}: {record['files_copied']} files, "
          f"{len(record['removed'])} views of {arguments.withdrawn} removed, "
          f"{len(record['edited'])} files edited, "
          f"{len(record['corrected'])} Liberty files corrected")
    for entry in record["removed"]:
        print(f"  removed {entry}")
    for entry in record["edited"]:
        print(f"  edited  {entry['file']} ({entry['lines_removed']} lines)")
    for entry in record["corrected"]:
        print(f"  corrected {entry['file']} ({entry['max_capacitance_pins']} max_capacitance in farads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
