#!/usr/bin/env python3
import json
import os
import shlex
import subprocess
import sys
import time

MODELS = ["sim/fakeregfile_128x64.v", "sim/ICGx1_ASAP7_75t_R.v"]


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else "simulator"
    folder = os.path.join("build", "bench", mode)
    os.makedirs(folder, exist_ok=True)
    design = json.load(open("design.json"))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = MODELS + design["files"] + bench["files"]
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")

    if mode == "verilator":
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", bench["top"], "-f", listing, "--Mdir", os.path.join(folder, "obj"),
                 "-o", "bench", "-j", "4"]
        with open(os.path.join(folder, "build.log"), "w") as log:
            if subprocess.call(build, stdout=log, stderr=subprocess.STDOUT):
                print(f"FAIL build, see {folder}/build.log")
                return 1
        command = [os.path.join(folder, "obj", "bench")]
    elif mode == "simulator":
        simulator = os.environ.get("SIMULATOR")
        if not simulator:
            print("FAIL no simulator command in SIMULATOR")
            return 1
        command = shlex.split(simulator) + ["-f", listing, "--top", bench["top"]]
    else:
        print(f"FAIL unknown mode {mode}")
        return 1

    failures = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
        log_path = os.path.join(folder, name + ".log")
        start = time.time()
        with open(log_path, "w") as log:
            status = subprocess.call(command + shlex.split(plusargs) + [f"+period_ns={period}"],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=120)
        lines = [line.strip() for line in open(log_path) if line.strip().startswith("BENCH ")]
        verdict = lines[-1] if lines else "no verdict"
        good = status == 0 and verdict == "BENCH PASS" and "BENCH FAIL" not in lines
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} {plusargs:28s} {verdict:12s} {time.time() - start:6.2f} s")
    print(f"{len(bench['plusargs']) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
