#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build"))
KIT_VERILOG = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELLS = KIT_VERILOG / "sg13g2_stdcell.v"
PRIMITIVES = KIT_VERILOG / "sg13g2_udp.v"
SRAM_MODEL = ROOT / "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
CHAIN_HEADER = ["chain", "position", "instance", "clock"]
Q_DELAY_NS = 0.1
TOP_CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "aclk"}


class CheckError(Exception):
    pass


def first_existing(paths):
    for path in paths:
        if path.is_file():
            return path
    raise CheckError("none of these netlists exists: " + ", ".join(str(path) for path in paths))


def sequential_cells():
    """Port lists of the kit's flops and latches, keyed by cell name."""
    if not CELLS.is_file() or not PRIMITIVES.is_file():
        raise CheckError(f"kit cell models not found under {KIT_VERILOG}")
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", CELLS.read_text(), re.M | re.S):
        name, ports, body = match.groups()
        # the clock gates' latches are left alone, since a delay there would skew the gated clocks
        if "lgcp" in name or not re.search(r"\bihp_(dff|latch)", body):
            continue
        outputs = re.search(r"^\s*output\s+([^;]+);", body, re.M)
        if not outputs:
            raise CheckError(f"no output declaration in the kit model of {name}")
        cells[name] = ([port.strip() for port in ports.split(",")], [port.strip() for port in outputs.group(1).split(",")])
    if not cells:
        raise CheckError("no flop found in the kit cell models")
    return cells


def delayed_netlists(netlists, folder):
    """Copies of the netlists whose flops and latches drive their outputs 0.1 ns after the edge.

    The kit's flops update Q in zero time, so a flop behind a clock buffer or gate, which sees the edge a
    few delta cycles later, would take the new value of its neighbour. Each sequential cell is swapped
    for a wrapper around the unchanged kit cell that delays its outputs.
    """
    folder.mkdir(parents=True, exist_ok=True)
    cells = sequential_cells()
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(cells, key=len, reverse=True)) + r")(?=\s)", re.M)
    used = set()
    copies = []
    for index, netlist in enumerate(netlists):
        text = netlist.read_text()
        used.update(cell for _, cell in pattern.findall(text))
        copy = folder / f"{index}_{netlist.name}"
        copy.write_text(pattern.sub(r"\1delayed_\2", text))
        copies.append(copy)

    lines = ["`timescale 1ns / 1ps", ""]
    for name in sorted(used):
        ports, outputs = cells[name]
        inputs = [port for port in ports if port not in outputs]
        lines.append(f"module delayed_{name} ({', '.join(ports)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(output + '_cell' for output in outputs)};")
        connections = [f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports]
        lines.append(f"  {name} u_cell ({', '.join(connections)});")
        for output in outputs:
            lines.append(f"  assign #{Q_DELAY_NS} {output} = {output}_cell;")
        lines.extend(["endmodule", ""])
    wrappers = folder / "delayed_cells.v"
    wrappers.write_text("\n".join(lines))
    return copies + [wrappers]


def run(command, log, timeout, cwd=ROOT):
    """Run a tool, keep its output in log and return it; a time-out or a non-zero exit is a failure."""
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout, time.monotonic() - start


def chain_lengths(path, expected_chains):
    """Flops per chain from a scan chain file, with every position present exactly once."""
    if not path.is_file():
        raise CheckError(f"no scan chain file {path}")
    positions = {}
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != CHAIN_HEADER:
        raise CheckError(f"{path}: header is not {','.join(CHAIN_HEADER)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit() or not row[2]:
            raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
        chain, position = int(row[0]), int(row[1])
        if chain not in expected_chains:
            raise CheckError(f"{path}:{number}: chain {chain} is not one of {sorted(expected_chains)}")
        if expected_chains[chain] != row[3]:
            raise CheckError(f"{path}:{number}: chain {chain} is on {row[3]}, expected {expected_chains[chain]}")
        if position in positions.setdefault(chain, set()):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain} appears twice")
        positions[chain].add(position)
    lengths = {}
    for chain in expected_chains:
        count = len(positions.get(chain, ()))
        if count == 0 or positions[chain] != set(range(count)):
            raise CheckError(f"{path}: chain {chain} has positions {sorted(positions.get(chain, []))[:5]}..., not 0 to n-1")
        lengths[chain] = count
    return lengths


def parse_chains(text):
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


def shift(level, part_netlist, top_netlist, part_chains, top_chains, selected, folder):
    lengths = chain_lengths(part_chains, {chain: "clk" for chain in range(4)})
    netlists = [part_netlist]
    if level == "bf_top":
        top_lengths = chain_lengths(top_chains, TOP_CHAINS)
        lengths = {chain: lengths[chain % 4] for chain in range(16)} | top_lengths
        netlists.insert(0, top_netlist)
    if selected is not None:
        lengths = {chain: length for chain, length in lengths.items() if chain in selected}
        if not lengths:
            raise CheckError(f"none of the chains asked for is at {level}")

    folder.mkdir(parents=True, exist_ok=True)
    sources = delayed_netlists(netlists, folder / "netlists")
    binary = folder / "scan_shift.vvp"
    defines = ["-DSRAM_MODEL_NO_RESET_CHECK"] + (["-DSCAN_TOP"] if level == "bf_top" else [])
    _, compile_seconds = run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", str(binary),
                              str(ROOT / "tb/scan_shift_tb.sv"), *map(str, sources), str(SRAM_MODEL), str(CELLS),
                              str(PRIMITIVES)], folder / "compile.log", 1200)
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    output, run_seconds = run(["vvp", "-n", str(binary), *plusargs], folder / "run.log", 1800)

    # every chain asked for must report, and the bench must give its verdict
    results = {}
    for match in re.finditer(r"^chain (\d+): (.*)$", output, re.M):
        results[int(match.group(1))] = match.group(2)
    verdict = re.search(r"^SCAN SHIFT (PASS|FAIL).*$", output, re.M)
    failures = [chain for chain in lengths if not results.get(chain, "").endswith(", pass")]
    lines = [f"{level}: {' + '.join(str(netlist) for netlist in netlists)}",
             f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s"]
    lines += [f"chain {chain}: {results.get(chain, 'no result')}" for chain in sorted(lengths)]
    lines.append(verdict.group(0) if verdict else "SCAN SHIFT FAIL: no verdict from the testbench")
    passed = verdict is not None and verdict.group(1) == "PASS" and not failures
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the final netlists")
    parser.add_argument("--level", choices=["bf_part", "bf_top", "both"], default="both")
    parser.add_argument("--part-netlist", type=pathlib.Path, help="default final.v, else scan.v of bf_part")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="default final.v, else scan.v of bf_top")
    parser.add_argument("--part-chains", type=pathlib.Path, default=BUILD / "bf_part/scan_chains.csv")
    parser.add_argument("--top-chains", type=pathlib.Path, default=BUILD / "bf_top/scan_chains.csv")
    parser.add_argument("--chains", type=parse_chains, help="chains to check, for example 0-15 (default all)")
    parser.add_argument("--out", type=pathlib.Path, default=BUILD / "verif/scan_shift")
    arguments = parser.parse_args()
    if arguments.chains is not None and not arguments.chains <= set(range(20)):
        parser.error("chains are numbered 0 to 19")

    levels = ["bf_part", "bf_top"] if arguments.level == "both" else [arguments.level]
    report = []
    passed = True
    for level in levels:
        try:
            part = arguments.part_netlist or first_existing([BUILD / "bf_part/final.v", BUILD / "bf_part/scan.v"])
            top = None
            if level == "bf_top":
                top = arguments.top_netlist or first_existing([BUILD / "bf_top/final.v", BUILD / "bf_top/scan.v"])
            level_passed, lines = shift(level, part, top, arguments.part_chains, arguments.top_chains,
                                        arguments.chains, arguments.out / level)
        except CheckError as error:
            level_passed, lines = False, [f"{level}: SCAN SHIFT FAIL: {error}"]
        passed &= level_passed
        report += lines + [""]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "report.txt").write_text("\n".join(report))
    print("\n".join(report).rstrip())
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
