#!/usr/bin/env python3
"""Four-state simulation of a Kingcup-CLU netlist on the top-level testbench."""

import argparse
import sys
import time
from pathlib import Path

from scan_shift import REPO, CheckError, Netlist, cell_models, compile_bench, default_platform, simulate

# reset_mid resets twice during traffic, spacing is the shortest case
TESTS = ["reset_mid", "spacing"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--tests", nargs="+", default=TESTS)
    args = parser.parse_args()
    started = time.monotonic()

    failed = []
    try:
        netlist = Netlist(args.netlist)
        args.build.mkdir(parents=True, exist_ok=True)
        files = cell_models(netlist, args.platform, args.build / "models")
        image = args.build / "four_state.vvp"
        compile_bench(files + [args.netlist, REPO / "tb" / "kingcup_clu_tb.sv"], "kingcup_clu_tb",
                      image, args.build / "four_state_compile.log")
        print(f"compile: {time.monotonic() - started:.0f} s")

        for test in args.tests:
            test_started = time.monotonic()
            log = args.build / f"four_state_{test}.log"
            status, lines = simulate(image, [f"+test={test}"], log)
            for line in lines:
                if line.startswith("BENCH FAIL") or line.startswith("test ") or line.startswith("mismatches"):
                    print(f"  {line}")
            verdict = lines[-1] if lines else "no output"
            print(f"{test}: {verdict}, {time.monotonic() - test_started:.0f} s")
            if status != 0 or verdict != "BENCH PASS":
                failed.append(test)
    except (CheckError, OSError) as error:
        print(f"FOUR-STATE FAIL {error}")
        return 1

    print(f"run time: {time.monotonic() - started:.0f} s")
    if failed:
        print(f"FOUR-STATE FAIL {', '.join(failed)}, see {args.build}")
        return 1
    print("FOUR-STATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
