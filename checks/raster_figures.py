#!/usr/bin/env python3
"""Judge a workload log by its verdict and its FIGURE lines."""
import argparse
import re
import sys

FIGURES = ("underruns", "input_stalls", "output_lines", "axi_read_use_pct", "axi_write_use_pct",
           "measured_cycles", "read_latency_ns", "reads_outstanding_peak", "read_ids_used",
           "longest_issue_wait", "cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frame-lines", type=int, required=True,
                        help="FRAME_LINES of the run; a whole output frame has four times as many lines")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"raster: FAIL: missing file {args.log} ({error.strerror})")
        return 1

    problems = []
    figures = {}
    verdicts = []
    for number, line in enumerate(lines, 1):
        if line.startswith("FIGURE "):
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line)
            if not match:
                problems.append(f"cannot parse line {number}: {line}")
                continue
            figures[match.group(1)] = float(match.group(2))
            print(line)
        elif line.startswith("BENCH FAIL"):
            problems.append(f"line {number}: {line}")
        if line.startswith("BENCH "):
            verdicts.append(line)

    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append("the run does not end in BENCH PASS")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        problems.append("missing FIGURE " + ", ".join(missing))

    # The specification allows no underrun and no input stall at full rate
    if figures.get("underruns", 0) != 0:
        problems.append(f"{figures['underruns']:.0f} underruns")
    if figures.get("input_stalls", 0) != 0:
        problems.append(f"{figures['input_stalls']:.0f} input stalls")
    whole_frame = 4 * args.frame_lines
    if "output_lines" in figures and figures["output_lines"] < whole_frame:
        problems.append(f"{figures['output_lines']:.0f} whole output lines checked, a frame has {whole_frame}")

    for problem in problems:
        print(f"raster: FAIL: {problem}")
    if problems:
        return 1
    print(f"raster: pass, {whole_frame} lines a frame")
    return 0


if __name__ == "__main__":
    sys.exit(main())
