#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from scan_shift import BUILD, CELLS, PRIMITIVES, ROOT, SRAM_MODEL, CheckError, delayed_netlists, first_existing, run


def reset_check(level, part_netlist, top_netlist, folder):
    netlists = [top_netlist, part_netlist] if level == "bf_top" else [part_netlist]
    folder.mkdir(parents=True, exist_ok=True)
    sources = delayed_netlists(netlists, folder / "netlists")
    binary = folder / "reset_x.vvp"
    defines = ["-DSRAM_MODEL_NO_RESET_CHECK"] + (["-DRESET_X_TOP"] if level == "bf_top" else [])
    _, compile_seconds = run(["iverilog", "-g2012", *defines, "-s", "reset_x_tb", "-o", str(binary),
                              str(ROOT / "tb/reset_x_tb.sv"), *map(str, sources), str(SRAM_MODEL), str(CELLS),
                              str(PRIMITIVES)], folder / "compile.log", 1200)
    output, run_seconds = run(["vvp", "-n", str(binary)], folder / "run.log", 1200)

    unknown = re.findall(r"^unknown .*$", output, re.M)
    verdict = re.search(r"^RESET X (PASS|FAIL).*$", output, re.M)
    lines = [f"{level}: {' + '.join(str(netlist) for netlist in netlists)}",
             f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s", *unknown,
             verdict.group(0) if verdict else "RESET X FAIL: no verdict from the testbench"]
    return verdict is not None and verdict.group(1) == "PASS" and not unknown, lines


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the final netlists")
    parser.add_argument("--level", choices=["bf_part", "bf_top", "both"], default="both")
    parser.add_argument("--part-netlist", type=pathlib.Path, help="default final.v, else 1_synth.v of bf_part")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="default final.v, else 1_synth.v of bf_top")
    parser.add_argument("--out", type=pathlib.Path, default=BUILD / "verif/reset_x")
    arguments = parser.parse_args()

    levels = ["bf_part", "bf_top"] if arguments.level == "both" else [arguments.level]
    report = []
    passed = True
    for level in levels:
        try:
            part = arguments.part_netlist or first_existing([BUILD / "bf_part/final.v", BUILD / "bf_part/1_synth.v"])
            top = None
            if level == "bf_top":
                top = arguments.top_netlist or first_existing([BUILD / "bf_top/final.v", BUILD / "bf_top/1_synth.v"])
            level_passed, lines = reset_check(level, part, top, arguments.out / level)
        except CheckError as error:
            level_passed, lines = False, [f"{level}: RESET X FAIL: {error}"]
        passed &= level_passed
        report += lines + [""]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "report.txt").write_text("\n".join(report))
    print("\n".join(report).rstrip())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
