#!/usr/bin/env python3
# ============================================================================
# hand_mutants.py
# Hand-planted mutants of the reset and row 0 repairs
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

# Name, file of the patched sources, text, its replacement, what it breaks
MUTANTS = [
    ("A1", "rtl/oxi_apb.sv", "assign core_known = core_seen_q[1];", "assign core_known = 1'b1;",
     "no hold after the APB reset, as in release 1.6"),
    ("A2", "rtl/oxi_apb.sv", "assign core_known = core_seen_q[1];", "assign core_known = core_seen_q[0];",
     "hold ends one pclk edge early"),
    ("A3", "rtl/oxi_apb.sv", "      core_seen_q <= 2'b00;", "      core_seen_q <= core_seen_q;",
     "hold not restarted by an APB reset"),
    ("A4", "rtl/oxi_apb.sv", "(~mapped | (core_known & ~core_ready))", "(~mapped | ~core_ready)",
     "core access failed during the hold"),
    ("A5", "rtl/oxi_apb.sv", "new_access & mapped & core_known & core_ready", "new_access & mapped & core_ready",
     "core access taken during the hold"),
    ("B1", "rtl/oxi_ingress.sv", "nb_length_error | wl_length_error | row0_charge};",
     "nb_length_error | wl_length_error};", "row 0 error never charged to the new field"),
    ("B2", "rtl/oxi_ingress.sv", "(row0_error_age_q <= 7'(WINDOW))", "(row0_error_age_q < 7'(WINDOW))",
     "row 0 that began 64 cycles before the start not charged"),
    ("B3", "rtl/oxi_ingress.sv", "| (wl_row_q == 10'd0))", "| 1'b0)",
     "row 0 of more than one beat not recognised"),
    ("B4", "rtl/oxi_ingress.sv", "((wl_first & wl_last_2) | (wl_row_q == 10'd0))", "(wl_row_q == 10'd0)",
     "single-beat row 0 recognised only while the row count is 0"),
    ("B5", "rtl/oxi_ingress.sv", "(wl_first & wl_last_2) ? 7'd0 : wl_age_q;", "wl_age_q;",
     "single-beat row 0 aged from the previous tuser"),
    ("B6", "rtl/oxi_ingress.sv", "row0_error_age_q <= row0_line_age + 7'd1;",
     "row0_error_age_q <= row0_line_age + 7'd2;", "row 0 age one cycle too old"),
]

# Expected to survive: while the hold lasts, the copy of the core reset
# still holds its reset value (ready), so the failure branch cannot fire.
# One of these that is caught shows the reasoning wrong.
EQUIVALENT = {"A4"}

# The repair's files, which the row "1.6" takes from release 1.6's copy
REPAIRED = ["rtl/oxi_apb.sv", "rtl/oxi_ingress.sv"]

# Kit cell and SRAM models of the local bench builds
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
KIT_MODELS = ["tb/kit_cell_models.sv"] + [os.path.join(SRAM_MODELS, name) for name in (
    "RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]


def verilate_command():
    """The simulator's build command, as the project's tool settings give it."""
    with open("tools/tools.mk") as handle:
        for line in handle:
            found = re.match(r"VERILATE\s*=\s*(.+)$", line.strip())
            if found:
                return found.group(1).strip()
    sys.exit("hand_mutants: tools/tools.mk sets no VERILATE")


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def plant(args, name, path, old, new):
    folder = os.path.join(args.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.source, folder, ignore=shutil.ignore_patterns("cases", "cases_8ns", "obj", "__pycache__"))
    if name == "1.6":
        for repaired in REPAIRED:
            shutil.copy(os.path.join(args.before, repaired), os.path.join(folder, repaired))
    elif path:
        with open(os.path.join(folder, path)) as handle:
            text = handle.read()
        if text.count(old) != 1:
            sys.exit(f"hand_mutants: {name}: the text to change occurs {text.count(old)} times in {path}")
        with open(os.path.join(folder, path), "w") as handle:
            handle.write(text.replace(old, new))
    return folder


def local(folder, files, source):
    """The design's files, relocated into the mutant's copy."""
    root = os.path.abspath(source)
    moved = []
    for name in files:
        path = os.path.abspath(name)
        moved.append(os.path.join(folder, os.path.relpath(path, root)) if path.startswith(root + os.sep) else name)
    return moved


# Full-field runs, which the design file leaves to make repair-bench-long
FULL_FIELD_RUNS = ["row0_field"]


def chosen_runs(design, runs):
    """The plusargs of the named runs, the design file's and the full-field
    runs with the design file's case set, in that order."""
    plusargs = list(design["bench"]["plusargs"])
    cases = [arg for entry in plusargs for arg in entry.split() if arg.startswith("+cases=")]
    plusargs += [f"+test={name} {cases[0]}" for name in FULL_FIELD_RUNS if cases]
    chosen = [p for p in plusargs if p.split()[0] in [f"+test={name}" for name in runs]]
    if len(chosen) != len(runs):
        sys.exit(f"hand_mutants: the design file has {len(chosen)} of the runs {', '.join(runs)}")
    return chosen


def bench(args, folder, jobs):
    """Names of the chosen runs that fail, each with its first error."""
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    binary = os.path.join(folder, "bench_obj", "Vdarling_oxi_tb")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
        "--top-module", "darling_oxi_tb", "--timescale", "1ns/1ps", "--build-jobs", str(jobs),
        "--Mdir", os.path.dirname(binary)] + local(folder, design["files"], args.source) \
        + local(folder, design["bench"]["files"], args.source) + args.kit_models
    if run(command, os.path.join(folder, "bench_build.log"), os.getcwd()):
        return {"build": "the bench did not build"}
    chosen = chosen_runs(design, args.runs)

    def one(plusargs):
        name = plusargs.split()[0].lstrip("+").split("=")[1]
        log = os.path.join(folder, f"bench_{name}.log")
        run([binary] + plusargs.split() + [f"+period_ns={args.period}"], log, os.getcwd())
        with open(log) as handle:
            lines = [line.strip() for line in handle]
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        return name, verdict

    with concurrent.futures.ThreadPoolExecutor(len(chosen)) as pool:
        verdicts = list(pool.map(one, chosen))
    return {name: verdict for name, verdict in verdicts if verdict != "BENCH PASS"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched sources of release 1.6.1 with their case sets")
    parser.add_argument("--before", help="patched sources of release 1.6, for the row 1.6")
    parser.add_argument("--work", required=True, help="folder for the mutants' copies, outside the repository")
    parser.add_argument("--verilate", help="two-state simulator build command (default: tools/tools.mk)")
    parser.add_argument("--kit-models", nargs="+", default=KIT_MODELS)
    parser.add_argument("--period", default="8.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", nargs="+", default=["reset_order", "row0_cut", "row0_field"])
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    args.verilate = args.verilate or verilate_command()
    with open(os.path.join(args.source, "design.json")) as handle:
        chosen_runs(json.load(handle), args.runs)

    # The unchanged copy must pass, and release 1.6's RTL must fail
    rows = [("none", "", "", "", "no mutant")]
    if args.before:
        rows.append(("1.6", "", "", "", "release 1.6's APB slave and input checks"))
    rows += [m for m in MUTANTS if not args.only or m[0] in args.only]
    folders = [plant(args, name, path, old, new) for name, path, old, new, _ in rows]

    # Each mutant's runs go in parallel, two mutants at a time with four jobs
    width = max(1, args.jobs // len(args.runs))
    per = max(1, args.jobs // width)
    with concurrent.futures.ThreadPoolExecutor(width) as pool:
        results = list(pool.map(lambda folder: bench(args, folder, per), folders))

    unexpected = []
    caught = 0
    for (name, path, _, _, what), failed in zip(rows, results):
        if "build" in failed:
            verdict = "BUILD"
            bad = True
        elif name == "none":
            verdict = "FAILS" if failed else "passes"
            bad = bool(failed)
        elif name == "1.6":
            verdict = "fails" if len(failed) == len(args.runs) else "PASSES"
            bad = len(failed) != len(args.runs)
        else:
            verdict = "caught" if failed else "survived"
            caught += bool(failed)
            bad = bool(failed) == (name in EQUIVALENT)
        if bad:
            unexpected.append(name)
        print(f"{name:5s} {os.path.basename(path) or '-':16s} {verdict:8s} "
              + ("; ".join(f"{run_name}: {verdict_line}" for run_name, verdict_line in failed.items())
                 or "every run passes"), flush=True)
        print(f"      {what}", flush=True)

    planted = len([row for row in rows if row[0] not in ("none", "1.6")])
    print(f"{caught} of {planted} mutants caught by {', '.join(args.runs)}; "
          f"expected to survive: {', '.join(sorted(EQUIVALENT)) or 'none'}; "
          f"unexpected: {', '.join(unexpected) or 'none'}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
