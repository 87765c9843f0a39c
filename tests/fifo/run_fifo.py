#!/usr/bin/env python3
"""Gray FIFO test runner."""

import argparse
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
SOURCES = [
    "rtl/davangere_pkg.sv",
    "tests/fifo/synchronizer_model.sv",
    "tests/fifo/icg_model.sv",
    "rtl/clock_gate.sv",
    "rtl/gray_fifo.sv",
    "tests/fifo/fifo_harness.sv",
    "tests/fifo/fifo_tb.sv",
]

# Inputs that the test must reject: the write end reset without the read end, and a
# capture window wide enough for pointer steps to mix as a multi-bit code would
FAULTS = {
    "write end reset alone": ["+fault_no_cross_reset"],
    "pointer bits taken apart": ["+capture_window_ns=20"],
}


def build(folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "fifo_tb", "--Mdir", str(folder / "obj")] + SOURCES
    print("building the FIFO test", flush=True)
    log = folder / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print(f"FAIL build, see {log}")
        return None
    return folder / "obj" / "Vfifo_tb"


def run(binary, folder, name, arguments):
    log = folder / f"{name.replace(' ', '_')}.log"
    with open(log, "w") as output:
        result = subprocess.run([str(binary)] + arguments, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT,
                                timeout=600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    passed = result.returncode == 0 and "FIFO TEST PASS" in lines and "FIFO TEST FAIL" not in text
    shown = 0
    for line in lines:
        if line.startswith("depth "):
            print(f"  {line}")
        elif line.startswith("ERROR") and shown < 5:
            print(f"  {line}")
            shown += 1
    return passed, log


def main(arguments=None):
    parser = argparse.ArgumentParser(description="run the Gray FIFO test at every allowed depth")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "fifo", help="build folder")
    parser.add_argument("--seeds", type=int, default=3, help="random seeds to run")
    parser.add_argument("--fault", action="store_true",
                        help="run the bad inputs instead and pass only if the test rejects each")
    options = parser.parse_args(arguments)

    binary = build(options.out)
    if binary is None:
        return 1
    passed = 0
    failed = 0
    if options.fault:
        for name, extra in FAULTS.items():
            print(f"bad input: {name}", flush=True)
            clean, log = run(binary, options.out, f"fault {name}", ["+verilator+seed+1"] + extra)
            if clean:
                print(f"FAIL the test accepted the bad input ({name}), see {log}")
                failed += 1
            else:
                print(f"PASS the test rejected the bad input ({name})")
                passed += 1
    else:
        for seed in range(1, options.seeds + 1):
            print(f"seed {seed}", flush=True)
            clean, log = run(binary, options.out, f"seed {seed}", [f"+verilator+seed+{seed}"])
            if clean:
                print(f"PASS seed {seed}")
                passed += 1
            else:
                print(f"FAIL seed {seed}, see {log}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
