#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import pathlib
import re
import sys

from scan_shift import BUILD, CELLS, PRIMITIVES, ROOT, SRAM_MODEL, CheckError, delayed_netlists, first_existing, run

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BENCH = ["tb/bf_axi_bfm.sv", "tb/bf_sample_source.sv", "tb/bf_pixel_sink.sv", "tb/bf_tb.sv", "tb/bist_fail_monitor.sv"]
PERIOD = "+period_ns=8.333"


def verilator_cells(path):
    """The kit's cell models with every timing check's delayed net driven by its pin.

    Verilator never drives the delayed nets of $setuphold and $recrem, so the flops would never leave
    reset. Icarus makes the same substitution on its own. The specify blocks go, since they only hold
    zero delays and the checks.
    """
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", CELLS.read_text(), flags=re.M | re.S)
    declarations = 0

    def drive(match):
        nonlocal declarations
        declarations += 1
        names = [name.strip() for name in match.group(1).split(",")]
        return "wire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", drive, text)
    if declarations == 0 or re.search(r"\$(setuphold|recrem)", text):
        raise CheckError("the kit cell models no longer have the expected timing checks")
    path.write_text(text)
    return path


def macros(top_netlist, part_netlist):
    """Instance path and BIST_FAIL bit of each macro: 4 p + bank in partition p, 16 + bank for pixels."""
    def instances(netlist):
        names = re.findall(rf"^\s*{SRAM_MASTER}\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
        return [name.lstrip("\\") for name in names]

    found = []
    for name in instances(part_netlist):
        bank = re.search(r"sample_bank\W*(\d+)", name)
        if not bank:
            raise CheckError(f"no bank number in {name}")
        for partition in range(4):
            found.append((f"bf_tb.dut.u_part{partition}.{name}", 4 * partition + int(bank.group(1))))
    for name in instances(top_netlist):
        bank = re.search(r"pixel_sram\W*(\d+)", name)
        if not bank:
            raise CheckError(f"no bank number in {name}")
        found.append((f"bf_tb.dut.{name}", 16 + int(bank.group(1))))
    if sorted(bit for _, bit in found) != list(range(20)):
        raise CheckError(f"macros do not map one to one onto BIST_FAIL bits 0 to 19: {found}")
    return sorted(found, key=lambda entry: entry[1])


def build(top_netlist, part_netlist, folder):
    """Verilate the bench with the netlists; a build whose inputs have not changed is kept."""
    sources = delayed_netlists([top_netlist, part_netlist], folder / "netlists")
    sources.append(verilator_cells(folder / "netlists/cells_verilator.v"))
    sources += [SRAM_MODEL, PRIMITIVES] + [ROOT / name for name in BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "4", "--top-module", "bf_tb", "-Mdir", str(folder / "obj"),
               *map(str, sources)]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    key = folder / "obj/key"
    binary = folder / "obj/Vbf_tb"
    if binary.is_file() and key.is_file() and key.read_text() == digest.hexdigest():
        return binary, None
    key.unlink(missing_ok=True)
    _, seconds = run(command, folder / "build.log", 3600)
    key.write_text(digest.hexdigest())
    return binary, seconds


def bench_run(binary, plusargs, log):
    output, seconds = run([str(binary), "+test=bist_mode", *plusargs, PERIOD], log, 1800)
    reads = re.findall(r"^MONITOR BIST_FAIL 0x([0-9a-fA-FxXzZ]+) response (\d+) bist_done (\S+) bist_fail (\S+)",
                       output, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL).*$", output, re.M)
    return {
        "seconds": seconds,
        "read": reads[0] if reads else None,
        "done": re.search(r"^MONITOR bist_done rose in cycle (\d+), bist_fail (\S+)", output, re.M),
        "verdict": verdict.group(0) if verdict else None,
        "errors": re.findall(r"^ERROR .*$", output, re.M),
    }


def fail_bits(result):
    """BIST_FAIL as an integer, or None if it was not read or holds unknown bits."""
    if result["read"] is None or re.search(r"[xXzZ]", result["read"][0]):
        return None
    return int(result["read"][0], 16)


def main():
    parser = argparse.ArgumentParser(description="BIST result of every macro on the final netlist")
    parser.add_argument("--part-netlist", type=pathlib.Path, help="default final.v, else 1_synth.v of bf_part")
    parser.add_argument("--top-netlist", type=pathlib.Path, help="default final.v, else 1_synth.v of bf_top")
    parser.add_argument("--fault", default="u_part2", help="scope of the stuck-at-1 bit of the fault run")
    parser.add_argument("--fault-low", default="pixel_sram[1]", help="scope of the stuck-at-0 bit of the fault run")
    parser.add_argument("--clean-plusarg", action="append", default=[],
                        help="added to the clean run, for example +sram_fault=u_part0 to see the check fail")
    parser.add_argument("--full", action="store_true", help="run the clean bist_mode run to the bench's verdict")
    parser.add_argument("--out", type=pathlib.Path, default=BUILD / "verif/bist_macros")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    report = arguments.out / "report.txt"

    try:
        part = arguments.part_netlist or first_existing([BUILD / "bf_part/final.v", BUILD / "bf_part/1_synth.v"])
        top = arguments.top_netlist or first_existing([BUILD / "bf_top/final.v", BUILD / "bf_top/1_synth.v"])
        macro_list = macros(top, part)
        binary, build_seconds = build(top, part, arguments.out)

        # both runs stop at the first BIST_FAIL read unless --full, because on a netlist with its clock tree
        # the frame that bist_mode runs next takes Verilator most of an hour
        stop = [] if arguments.full else ["+bist_stop"]
        fault_plusargs = [f"+sram_fault={arguments.fault}", f"+sram_fault_low={arguments.fault_low}", "+bist_stop"]
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            clean_job = pool.submit(bench_run, binary, arguments.clean_plusarg + stop, arguments.out / "clean.log")
            fault_job = pool.submit(bench_run, binary, fault_plusargs, arguments.out / "fault.log")
            clean, fault = clean_job.result(), fault_job.result()
    except CheckError as error:
        report.write_text(f"BIST MACROS FAIL: {error}\n")
        print(report.read_text().rstrip())
        return 1

    expected_fault = 0
    for path, bit in macro_list:
        if arguments.fault in path or arguments.fault_low in path:
            expected_fault |= 1 << bit
    clean_bits = fail_bits(clean)
    fault_bits = fail_bits(fault)

    def state(bits, bit):
        return "no read" if bits is None else ("fail" if bits >> bit & 1 else "pass")

    width = max(len(path) for path, _ in macro_list)
    lines = [f"netlists: {top} + {part}",
             ("earlier build kept" if build_seconds is None else f"build {build_seconds:.0f} s")
             + f", clean run {clean['seconds']:.0f} s, fault run {fault['seconds']:.0f} s",
             f"fault run: +sram_fault={arguments.fault} +sram_fault_low={arguments.fault_low}", "",
             f"{'macro':<{width}}  bit  clean  fault expected  fault observed"]
    for path, bit in macro_list:
        expected = "fail" if expected_fault >> bit & 1 else "pass"
        lines.append(f"{path:<{width}}  {bit:>3}  {state(clean_bits, bit):<5}  {expected:<14}  {state(fault_bits, bit)}")
    lines.append("")

    problems = []
    for name, result, bits, expected_bits, expected_flag in [("clean", clean, clean_bits, 0, "0"),
                                                              ("fault", fault, fault_bits, expected_fault, "1")]:
        done = result["done"]
        read = result["read"]
        lines.append(f"{name} run: bist_done " + (f"in cycle {done.group(1)}, bist_fail {done.group(2)}" if done
                                                 else "never rose")
                     + (f", BIST_FAIL 0x{read[0]}, response {read[1]}" if read else ", BIST_FAIL never read"))
        if done is None or done.group(2) != expected_flag:
            problems.append(f"{name} run: bist_fail is not {expected_flag} when bist_done rises")
        if bits != expected_bits:
            problems.append(f"{name} run: BIST_FAIL is {'unread' if bits is None else hex(bits)}, expected {expected_bits:#x}")
    if expected_fault == 0:
        problems.append(f"fault run: no macro path contains {arguments.fault} or {arguments.fault_low}")
    if clean["errors"]:
        problems.append(f"clean run: {len(clean['errors'])} bench errors, first {clean['errors'][0]}")
    if arguments.full:
        lines.append(f"clean run: {clean['verdict'] or 'no bench verdict'}")
        if clean["verdict"] is None or not clean["verdict"].startswith("BENCH PASS"):
            problems.append("clean run: the bench did not pass")
    else:
        lines.append(f"clean run: stopped at the BIST_FAIL read with {len(clean['errors'])} bench errors")

    lines += problems
    lines.append("BIST MACROS " + ("FAIL" if problems else "PASS"))
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
