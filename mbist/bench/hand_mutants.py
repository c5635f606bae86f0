#!/usr/bin/env python3
# ============================================================================
# hand_mutants.py
# Hand-planted mutants of the memory test logic
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# Name, file of the patched sources, text, its replacement, what it breaks
MUTANTS = [
    ("M1", "rtl/oxi_mbist_sequencer.sv", "16'd40973;", "16'd40972;",
     "LAST_SLOT one less, so DONE rises at L + 40,973"),
    ("M2", "rtl/oxi_mbist_sequencer.sv", "register_write_data[0] & ~busy_q;", "register_write_data[0];",
     "a START restarts a running test"),
    ("M3", "rtl/oxi_mbist_sequencer.sv", "descending ? ~word_q : word_q", "word_q",
     "elements 4 and 5 run in ascending order"),
    ("M4", "rtl/oxi_mbist_sequencer.sv", "passed_q <= ~|fail_q;", "passed_q <= 1'b1;",
     "PASS set whatever fails"),
    ("M5", "rtl/oxi_mbist_sequencer.sv", "localparam logic [15:0] FIRST_RESULT = 16'd6;",
     "localparam logic [15:0] FIRST_RESULT = 16'd5;",
     "results taken one edge before the collars' cleared flags return"),
    ("M6", "rtl/oxi_mbist_collar_1p.sv", "default: pattern[bit_index] = data ^ word_parity ^ bit_index[2];",
     "default: pattern[bit_index] = data ^ word_parity ^ bit_index[1];",
     "pass 3 of the band SRAMs repeats the background of pass 2"),
    ("M7", "rtl/oxi_mbist_collar_2p.sv", "bist_b_write         <= write & pass[1];",
     "bist_b_write         <= write & ~pass[1];", "line store writes on port B in passes 0 and 1"),
    ("M8", "rtl/oxi_mbist_collar_2p.sv",
     "assign failing = {mismatch & expected_2[11], mismatch & ~expected_2[11]};",
     "assign failing = {mismatch & ~expected_2[11], mismatch & expected_2[11]};",
     "line store fail bits of ports A and B swapped"),
    ("M9", "rtl/oxi_mbist_gather.sv", "lowest_address = address_in[10*index +: 10];",
     "lowest_address = address_in[9:0];", "result stages pass their first input's address"),
    ("M10", "rtl/oxi_apb.sv", "| (apb_paddr[11:4] == 8'h01)", "| (apb_paddr[11:4] == 8'h02)",
     "0x010 to 0x01C outside the APB map"),
    ("M11", "rtl/oxi_egress.sv", "m_ov_tlast  <= framing_2[0] & ~hold;", "m_ov_tlast  <= framing_2[0];",
     "m_ov_tlast not held off during the test"),
    ("M12", "rtl/oxi_mbist_collar_1p.sv", "fail <= 1'b0;\n    end else if (mismatch)",
     "fail <= fail;\n    end else if (mismatch)", "band collar fail flags not cleared by a new test"),
    ("M13", "rtl/oxi_mbist_collar_1p.sv", "fail <= 1'b1;", "fail <= 1'b0;",
     "band collar fail flags never set"),
    ("M14", "rtl/oxi_mbist_collar_2p.sv",
     "if (failing[port] & ~fail[port]) begin", "if (1'b1) begin",
     "line store collar takes every read's address, as sign-off's survivor 1"),
]

# Expected to survive: the first failing address travels with its fail
# flag, and MBIST_FIRST is taken when the first flag arrives, so no output
# changes. One of these that is caught shows the reasoning wrong.
EQUIVALENT = {"M14"}


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def plant(source, work, name, path, old, new):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder, ignore=shutil.ignore_patterns("cases", "cases_8ns", "obj"))
    if path:
        with open(os.path.join(folder, path)) as handle:
            text = handle.read()
        if text.count(old) != 1:
            sys.exit(f"hand_mutants: {name}: the text to change occurs {text.count(old)} times in {path}")
        with open(os.path.join(folder, path), "w") as handle:
            handle.write(text.replace(old, new))
    return folder


def local(folder, files, source):
    """The design's files, relocated into the mutant's copy."""
    prefix = os.path.relpath(source, os.getcwd()) + "/"
    return [os.path.join(folder, f[len(prefix):] if f.startswith(prefix) else f) for f in files]


def main_bench(args, folder):
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    binary = os.path.join(folder, "bench_obj", "Vdarling_oxi_tb")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "darling_oxi_tb", "--timescale", "1ns/1ps", "--build-jobs", str(args.jobs),
        "--Mdir", os.path.dirname(binary)] + local(folder, design["files"], args.source) \
        + local(folder, design["bench"]["files"], args.source) + args.kit_models
    if run(command, os.path.join(folder, "bench_build.log"), os.getcwd()):
        return ["build"]

    def one(plusargs):
        name = plusargs.split()[0].lstrip("+").replace("=", "_")
        log = os.path.join(folder, f"bench_{name}.log")
        run([binary] + plusargs.split() + [f"+period_ns={args.period}"], log, os.getcwd())
        with open(log) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
        return plusargs.split()[0].lstrip("+"), verdicts[-1] if verdicts else "no verdict"

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(one, design["bench"]["plusargs"]))
    return [name for name, verdict in verdicts if verdict != "BENCH PASS"]


def fault_bench(args, folder):
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    binary = os.path.join(folder, "fault_obj", "Vmbist_fault_tb")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "mbist_fault_tb", "--timescale", "1ns/1ps", "--build-jobs", str(args.jobs),
        "--Mdir", os.path.dirname(binary)] + local(folder, design["files"], args.source) \
        + [args.cell_models, os.path.join(HERE, "fault_sram.sv"), os.path.join(HERE, "mbist_fault_tb.sv")]
    if run(command, os.path.join(folder, "fault_build.log"), os.getcwd()):
        return ["build"]
    log = os.path.join(folder, "faults.log")
    run([sys.executable, os.path.join(HERE, "run_faults.py"), "--simulator", binary, "--logs",
         os.path.join(folder, "fault_logs"), "--period", args.period, "--jobs", str(args.jobs)], log, os.getcwd())
    with open(log) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].endswith(" failed"):
        return ["no summary"]
    return [line.split()[0] for line in lines if line.rstrip().endswith("FAIL")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched sources with their case sets")
    parser.add_argument("--work", required=True, help="folder for the mutants' copies, outside the repository")
    parser.add_argument("--verilate", required=True, help="two-state simulator build command")
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--period", default="8.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    # The unchanged copy must pass everything first
    rows = []
    for name, path, old, new, what in [("none", "", "", "", "no mutant")] + MUTANTS:
        if args.only and name not in args.only and name != "none":
            continue
        folder = plant(args.source, args.work, name, path, old, new)
        bench = main_bench(args, folder)
        faults = fault_bench(args, folder)
        caught = bool(bench or faults)
        rows.append((name, path, what, bench, faults, caught))
        verdict = ("FAILS" if caught else "passes") if name == "none" else ("caught" if caught else "survived")
        print(f"{name:5s} {os.path.basename(path) or '-':28s} {verdict:8s} "
              f"main bench: {', '.join(bench) or 'pass'}; fault bench: "
              f"{', '.join(faults[:4]) + (' and more' if len(faults) > 4 else '') if faults else 'pass'}",
              flush=True)
        print(f"      {what}", flush=True)

    clean = rows[0][5] is False
    planted = [row for row in rows[1:]]
    caught = sum(row[5] for row in planted)
    unexpected = [row[0] for row in planted if row[5] == (row[0] in EQUIVALENT)]
    print(f"unchanged copy: {'passes' if clean else 'FAILS'}; {caught} of {len(planted)} mutants caught; "
          f"expected to survive: {', '.join(sorted(EQUIVALENT)) or 'none'}; "
          f"unexpected: {', '.join(unexpected) or 'none'}")
    return 0 if clean and not unexpected else 1


if __name__ == "__main__":
    sys.exit(main())
