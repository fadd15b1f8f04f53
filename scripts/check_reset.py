#!/usr/bin/env python3
import argparse
import re
import sys

CONTROL = ["fetch_ready", "retire_ready", "pred_valid", "ring_in_ready", "ring_out_valid"]

# in functional mode a scan output shows the last flop of its chain, which is data and may be unreset
SCAN = [f"scan_out[{chain}]" for chain in range(8)]
TRAFFIC = {"fetches": 2, "predictions": 2, "retires": 2, "ring_reads": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="what was simulated, for the report")
    parser.add_argument("log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    arguments = parser.parse_args()
    label = f"reset_known_{arguments.name}"

    try:
        with open(arguments.log, encoding="utf-8", errors="replace") as log:
            lines = [line.strip() for line in log if line.startswith("RESET ")]
    except OSError as error:
        print(f"FAIL {label:<30} simulation status {arguments.status}, {error}")
        return 1

    outputs = {}
    traffic = None
    done = False
    for line in lines:
        output = re.fullmatch(r"RESET output (\S+) samples (\d+) unknown (\d+)", line)
        moved = re.fullmatch(r"RESET traffic fetches (\d+) predictions (\d+) retires (\d+) ring_reads (\d+) "
                             r"first_unknown_ns (-?\d+)", line)
        if output:
            outputs[output.group(1)] = (int(output.group(2)), int(output.group(3)))
        elif moved:
            traffic = dict(zip(list(TRAFFIC) + ["first_unknown_ns"], map(int, moved.groups())))
        elif line == "RESET done":
            done = True
        else:
            print(f"FAIL {label:<30} unparsed simulation line: {line}")
            return 1
    if arguments.status or not done or traffic is None or sorted(outputs) != sorted(CONTROL + SCAN):
        print(f"FAIL {label:<30} the simulation ended with status {arguments.status}, "
              f"{len(outputs)} of {len(CONTROL + SCAN)} outputs reported, {'with' if done else 'without'} its last line")
        return 1

    short = [f"{kind} {traffic[kind]} of {least}" for kind, least in TRAFFIC.items() if traffic[kind] < least]
    unknown = [f"{name} {count} of {samples}" for name, (samples, count) in outputs.items()
               if name in CONTROL and (count or not samples)]
    scan_unknown = [f"{name} {outputs[name][1]} of {outputs[name][0]}" for name in SCAN if outputs[name][1]]
    ok = not short and not unknown
    detail = f"{len(CONTROL)} control outputs, {outputs['pred_valid'][0]} core and {outputs['ring_in_ready'][0]} ring " \
             f"cycles after reset, traffic " + ", ".join(f"{kind} {traffic[kind]}" for kind in TRAFFIC)
    if unknown:
        detail += f"; unknown in {', '.join(unknown)}, first at {traffic['first_unknown_ns']} ns"
    if scan_unknown:
        detail += f"; not judged, unknown in {', '.join(scan_unknown)}"
    if short:
        detail += f"; too little traffic: {', '.join(short)}"
    print(f"{'PASS' if ok else 'FAIL'} {label:<30} {detail}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
