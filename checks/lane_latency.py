#!/usr/bin/env python3
# Per-lane latency from the sustained workload run

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)\s*$")
LANES = 4
BLOCK_BITS = 65
CLIENT_RATE_GBPS = 122.88 * BLOCK_BITS / 1000.0
LANE_FIGURES = ["content_register_bits", "content_register_min_bits", "content_register_max_bits",
                "latency_mean_ns", "latency_spread_ns", "latency_spread_blocks"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the log of the testbench's workload run")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"lane_latency: FAIL: cannot read {args.log}: {error}")
        return 1
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("FIGURE"):
            print(f"lane_latency: FAIL: unparsed line in {args.log}: {line[:120]}")
            return 1
    print(f"lane_latency: read {args.log}, {len(lines)} lines, {len(figures)} figures")

    failures = []
    if "BENCH PASS" not in (line.strip() for line in lines) or any("BENCH FAIL" in line for line in lines):
        failures.append("the run did not end in BENCH PASS, so its figures are not taken")
    if "depth_bits" not in figures:
        failures.append("no depth_bits figure")
    depth = figures.get("depth_bits", 0.0)

    # Report the content held at the frame pulses and the spread of single blocks
    print(f"lane_latency: programmed depth {depth:.0f} bits ({depth / BLOCK_BITS:.1f} blocks, "
          f"{depth / CLIENT_RATE_GBPS:.1f} ns at {CLIENT_RATE_GBPS:.3f} Gb/s)")
    print(f"lane_latency: {'lane':<5} {'held bits':>10} {'min':>6} {'max':>6} {'held ns':>8} {'block ns':>9} "
          f"{'spread ns':>10} {'spread blocks':>14}")
    for lane in range(LANES):
        names = [f"lane{lane}_{name}" for name in LANE_FIGURES]
        missing = [name for name in names if name not in figures]
        if missing:
            failures.append(f"lane {lane}: no figure {', '.join(missing)}")
            continue
        held, low, high, mean_ns, spread_ns, spread_blocks = (figures[name] for name in names)
        print(f"lane_latency: {lane:<5} {held:10.1f} {low:6.0f} {high:6.0f} {held / CLIENT_RATE_GBPS:8.1f} "
              f"{mean_ns:9.2f} {spread_ns:10.2f} {spread_blocks:14.2f}")
        if depth and (low < depth - BLOCK_BITS or high > depth + BLOCK_BITS):
            failures.append(f"lane {lane}: held content {low:.0f} to {high:.0f} bits strays over one block "
                            f"from the depth of {depth:.0f} bits")
    for failure in failures:
        print(f"lane_latency: FAIL: {failure}")
    if failures:
        return 1
    print("lane_latency: PASS: every lane holds its content within one block of the depth")
    return 0


if __name__ == "__main__":
    sys.exit(main())
