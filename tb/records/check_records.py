"""Workload records on the IHP reference netlist and the sky130 layout netlist, compared bit for bit."""

import argparse
import hashlib
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb/records/records_tb.sv"
CLOCK_GATES = ROOT / "tb/records/clock_gates.sv"

ADDR_SPIRALS = 0x0020
TIME_BASE = 0x2000
AMPOS_BASE = 0x3000
BANK_STRIDE = 0x0800
LEARNED_BASE = 0x4800


class Failure(Exception):
    pass


def kit_files(kit):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if kit == "ihp":
        sram = pdk / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        return {
            "liberty": flow / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "models": [sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                       sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
                       sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"],
            # Without it the macro models take their pins through the delayed
            # signals of $setuphold checks, which Verilator leaves undriven
            "defines": ["FUNCTIONAL"],
        }
    return {
        "liberty": pdk / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        "models": [ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
                   ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"],
        "defines": [],
    }


def run(command, log, timeout, what):
    # Its own session, so that a time-out also ends the compilers that
    # Verilator starts
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise Failure(f"{what} could not start: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"{what} timed out after {timeout} s, see {log}")
    if returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{what} failed with exit code {returncode}, see {log}\n" + "\n".join(tail))


def digest(files, extra):
    hasher = hashlib.md5(" ".join(extra).encode())
    for name in files:
        hasher.update(Path(name).read_bytes())
    return hasher.hexdigest()


def build(name, kit, netlist, folder, jobs, timeout):
    files = kit_files(kit)
    for path in [netlist, files["liberty"], *files["models"], BENCH, CLOCK_GATES]:
        if not Path(path).is_file():
            raise Failure(f"{name}: {path} is missing")
    folder.mkdir(parents=True, exist_ok=True)

    cells = folder / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {files['liberty']}; write_verilog -noattr {cells}"],
        folder / "cells.log", timeout, f"{name}: cell models from Liberty")

    sources = [cells, CLOCK_GATES, *files["models"], Path(netlist), BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--output-groups", str(3 * jobs),
               "--top-module", "records_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               *[f"+define+{define}" for define in files["defines"]],
               "-Mdir", str(folder / "obj"), "-o", "sim", *[str(source) for source in sources]]

    # A simulator built from the same sources is reused, which saves its
    # build when only the other netlist changed
    stamp = folder / "stamp"
    key = digest(sources, command)
    binary = folder / "obj/sim"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return "reused"
    stamp.unlink(missing_ok=True)
    start = time.time()
    run(command, folder / "build.log", timeout, f"{name}: Verilator build")
    stamp.write_text(key)
    return f"built in {time.time() - start:.0f} s"


def simulate(name, folder, case, seed, timeout):
    dump = folder / "records.txt"
    dump.unlink(missing_ok=True)
    log = folder / "run.log"
    start = time.time()
    run([str(folder / "obj/sim"), f"+case={case}", f"+dump={dump}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        log, timeout, f"{name}: simulation")
    lines = log.read_text(errors="replace").splitlines()
    problems = [line for line in lines if line.startswith(("ERROR", "RECORDS FAIL", "BENCH FAIL", "%Error", "%Warning"))]
    if problems or "RECORDS DONE" not in lines:
        raise Failure(f"{name}: the bench did not finish cleanly, see {log}\n" + "\n".join(problems[:15]))
    if not dump.is_file():
        raise Failure(f"{name}: no dump written")
    return dump.read_text().splitlines(), time.time() - start


# Expected dump from the case files
def hex_words(path):
    return [int(line, 16) for line in Path(path).read_text().split()] if Path(path).is_file() else []


def prefill_word(kind, bank, spiral):
    return 0xE000_0000 | kind << 24 | bank << 16 | spiral


def record_address(kind, bank, spiral):
    return (AMPOS_BASE if kind else TIME_BASE) + bank * BANK_STRIDE + 4 * spiral


def expected_lines(case):
    setup = [(word >> 32, word & 0xFFFF_FFFF) for word in hex_words(case / "setup.hex")]
    spirals = [data for address, data in setup if address == ADDR_SPIRALS][-1] & 0x3FF
    learned = {(address - LEARNED_BASE) // 4: data for address, data in setup
               if LEARNED_BASE <= address < LEARNED_BASE + 0x800}
    records = hex_words(case / "records.hex")
    writes = hex_words(case / "learned.hex")

    memory = {(kind, bank, spiral): prefill_word(kind, bank, spiral)
              for kind in range(2) for bank in range(2) for spiral in range(spirals + 1)}

    def bank_lines(section, bank):
        return [f"{section} {record_address(kind, bank, spiral):04x} {memory[kind, bank, spiral]:08x}"
                for spiral in range(spirals + 1) for kind in range(2)]

    lines = []
    revolutions = 0
    for index in range(0, len(records), 3):
        bank = records[index] >> 12 & 0xF
        spiral = records[index] & 0xFFF
        memory[0, bank, spiral] = records[index + 1]
        memory[1, bank, spiral] = records[index + 2]
        if spiral == spirals - 1:
            revolutions += 1
            lines += bank_lines(f"revolution{revolutions}", bank)
    lines += bank_lines("final", 0) + bank_lines("final", 1)

    for index in range(0, len(writes), 2):
        learned[writes[index]] = writes[index + 1]
    lines += [f"learned {LEARNED_BASE + 4 * spiral:04x} {learned[spiral]:08x}" for spiral in sorted(learned)]
    lines += [f"correction {index:04x} {word:012x}" for index, word in enumerate(hex_words(case / "corrections.hex"))]
    return lines


def differences(left, right, limit=20):
    found = []
    for number in range(max(len(left), len(right))):
        a = left[number] if number < len(left) else "(none)"
        b = right[number] if number < len(right) else "(none)"
        if a != b:
            found.append(f"  line {number + 1}: {a}  |  {b}")
    return found[:limit], len(found)


def written_records(lines):
    found = set()
    for line in lines:
        section, address, data = line.split()
        address = int(address, 16)
        if section.startswith(("final", "revolution")) and TIME_BASE <= address < AMPOS_BASE:
            bank = (address - TIME_BASE) // BANK_STRIDE
            spiral = (address - TIME_BASE) % BANK_STRIDE // 4
            if int(data, 16) != prefill_word(0, bank, spiral):
                found.add((address, data))
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="IHP synthesized netlist")
    parser.add_argument("--layout", required=True, help="sky130 layout netlist")
    parser.add_argument("--layout-name", default="sky130", help="folder of the layout simulation under --work")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="tests/cases/workload")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-records", type=int, default=10)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=300)
    parser.add_argument("--skip-model", action="store_true", help="compare the netlists only")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    case = (ROOT / arguments.case).resolve()
    dumps = {}
    try:
        if not (case / "meta.hex").is_file():
            raise Failure(f"case {case} is missing")
        for name, kit, netlist in (("ihp", "ihp", arguments.reference),
                                   (arguments.layout_name, "sky130", arguments.layout)):
            folder = work / name
            built = build(name, kit, Path(netlist).resolve(), folder, arguments.jobs, arguments.build_timeout)
            dumps[name], seconds = simulate(name, folder, case, arguments.seed, arguments.run_timeout)
            print(f"{name}: {netlist}, simulator {built}, run {seconds:.0f} s, {len(dumps[name])} lines")

        reference, layout = dumps["ihp"], dumps[arguments.layout_name]
        for name, lines in dumps.items():
            records = written_records(lines)
            corrections = sum(line.startswith("correction") for line in lines)
            print(f"{name}: {records} records read back, {corrections} corrections")
            if records < arguments.min_records or corrections < arguments.min_records:
                raise Failure(f"{name}: fewer than {arguments.min_records} records or corrections")

        shown, count = differences(reference, layout)
        if count:
            raise Failure(f"{count} of {len(reference)} lines differ (ihp | {arguments.layout_name}):\n" + "\n".join(shown))
        print(f"ihp and {arguments.layout_name}: {len(reference)} lines identical")

        if not arguments.skip_model:
            expected = expected_lines(case)
            compared = [line for line in reference if not line.startswith("register")]
            shown, count = differences(expected, compared)
            if count:
                raise Failure(f"{count} lines differ from the model's expected records (model | netlists):\n"
                              + "\n".join(shown))
            print(f"model: {len(expected)} lines as expected from {arguments.case}")
    except Failure as failure:
        print(f"RECORDS FAIL: {failure}")
        return 1
    print("RECORDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
