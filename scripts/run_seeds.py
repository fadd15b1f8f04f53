#!/usr/bin/env python3
"""Seed regression of the testbench: every test at a range of seeds and at every shipped core period."""
import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

MODELS = ["sim/fakeregfile_128x64.v", "sim/ICGx1_ASAP7_75t_R.v"]
DESIGNS = ["design.json", "design_1ghz.json"]
# tests beyond the twelve runs of the sign-off bench, which the sign-off configurations list as extra runs
RESET_TESTS = ["reset_ring_ready", "reset_core_ready", "reset_core_clear"]


def seed_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def tests_of(bench):
    names = []
    for plusargs in bench["plusargs"]:
        for word in shlex.split(plusargs):
            if word.startswith("+test="):
                name = word.split("=", 1)[1]
                if name not in names:
                    names.append(name)
    return names


def source_files(design, folder, patch):
    files = MODELS + design["files"] + design["bench"]["files"]
    if not patch:
        return files
    # planted fault: the RTL is copied and patched, the bench is not
    copy = os.path.join(folder, "src")
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(copy, name))
    with open(patch) as handle:
        if subprocess.call(["patch", "-s", "-p1", "-d", copy], stdin=handle):
            raise SystemExit(f"FAIL {patch} does not apply")
    return [os.path.join(copy, name) if name in design["files"] else name for name in files]


def build(mode, design, folder, files):
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    top = design["bench"]["top"]
    if mode == "simulator":
        simulator = os.environ.get("SIMULATOR")
        if not simulator:
            raise SystemExit("FAIL no simulator command in SIMULATOR")
        return shlex.split(simulator) + ["-f", listing, "--top", top]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
               "-f", listing, "--Mdir", os.path.join(folder, "obj"), "-o", "bench", "-j", "4"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            raise SystemExit(f"FAIL build, see {folder}/build.log")
    return [os.path.join(folder, "obj", "bench")]


def run(command, folder, test, seed, period):
    log_path = os.path.join(folder, "runs", f"{test}.seed{seed}.{period}.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command + [f"+test={test}", f"+seed={seed}", f"+period_ns={period}"],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=300)
    except subprocess.TimeoutExpired:
        return test, seed, period, False, "time-out after 300 s"
    lines = [line.strip() for line in open(log_path, errors="replace")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    good = status == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in verdicts
    first_error = next((line for line in lines if line.startswith("ERROR")), verdicts[-1] if verdicts else "no verdict")
    return test, seed, period, good, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["verilator", "simulator"])
    parser.add_argument("--seeds", default="1-40")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--patch", help="RTL patch from tests/cases/ to plant a fault")
    parser.add_argument("--out")
    parser.add_argument("--design", action="append", help="design file in place of design.json and design_1ghz.json")
    parser.add_argument("--bench", help="design file whose bench is run in place of the first design's")
    parser.add_argument("--test", action="append", help="test to run in place of every test of the bench")
    parser.add_argument("--extra", action="append", default=[], help="file compiled after the bench, such as a probe")
    options = parser.parse_args()

    designs = [json.load(open(name)) for name in options.design or DESIGNS]
    periods = sorted({design["clocks"][0]["period_ns"] for design in designs}, reverse=True)
    design = designs[0]
    if options.bench:
        design["bench"] = json.load(open(options.bench))["bench"]
    tests = options.test or tests_of(design["bench"]) + RESET_TESTS
    seeds = seed_range(options.seeds)
    folder = options.out or os.path.join("build", "seeds", options.mode)
    shutil.rmtree(os.path.join(folder, "runs"), ignore_errors=True)
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    command = build(options.mode, design, folder, source_files(design, folder, options.patch) + options.extra)

    start = time.time()
    jobs = [(test, seed, period) for period in periods for test in tests for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(command, folder, *job), jobs))
    failures = [result for result in results if not result[3]]
    for test, seed, period, _, error in failures:
        print(f"FAIL {test} seed {seed} period {period} ns: {error}")
    print(f"{options.mode}: {len(tests)} tests, seeds {seeds[0]} to {seeds[-1]}, periods "
          f"{' and '.join(f'{period} ns' for period in periods)}: {len(results) - len(failures)} passed, "
          f"{len(failures)} failed, {time.time() - start:.0f} s")
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
