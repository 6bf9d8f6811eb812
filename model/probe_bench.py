import argparse
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Runs that need the bench's probes inside the design, so they stay out of the
# sign-off's run list, which may not reach inside the design.
PROBE_RUNS = ("+test=voter_upset", "+test=apb_reset,apb_reset_payload",
              "+test=core_reset,core_reset_window,core_reset_twice")


def sources(design):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [kit / "sg13g2_sram" / "verilog" / (name + ".v") for name in design["macros"] if name.startswith("RM_")]
    files.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files += [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    files += [ROOT / name for name in design["files"] + design["bench"]["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit("probe bench: FAIL missing " + ", ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "verif" / "probes")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "nce_top.json")
    parser.add_argument("runs", nargs="*", default=PROBE_RUNS)
    arguments = parser.parse_args()
    design = json.loads(arguments.design.read_text())
    arguments.out.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "-DBENCH_PROBES", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", design["bench"]["top"], "--Mdir", str(arguments.out / "obj"), "-o", "bench", "-j", "4"]
    build += sorted({"-I%s" % (ROOT / name).parent for name in design["bench"]["files"]})
    build += [str(path) for path in sources(design)]
    log = arguments.out / "build.log"
    with log.open("w") as out:
        if subprocess.run(build, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            print("probe bench: FAIL the bench does not build, see %s" % log)
            return 1

    failed = 0
    for run in arguments.runs:
        log = arguments.out / ("run.%s.log" % run.lstrip("+").replace(" ", "_"))
        command = [str(arguments.out / "obj" / "bench"), *run.split(), "+period_ns=%s" % period]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "time-out after 120 s"
        log.write_text(output)
        lines = [line for line in output.splitlines() if line.strip()]
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in output and "%Error" not in output
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        print("%s %s%s" % ("PASS" if passed else "FAIL", run, "" if passed else ": " + (failures or lines[-1:])[0]))
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
