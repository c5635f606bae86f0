#!/usr/bin/env python3
# ============================================================================
# lockstep_run.py
# Runs the lock-step and gate checks over the locked benches
# ============================================================================

import argparse
import concurrent.futures
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------


def problems_of(result, lines, ending, lockstep, gates):
    """Reasons that a run failed, empty when it passed."""
    problems = [line for line in lines if line.startswith(("LOCKSTEP FAIL", "GATE CHECK FAIL"))]
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if ending not in lines:
        problems.append(f"no line '{ending}'")
    problems += [line for line in lines if "%Error" in line][:1]
    if lockstep and not any(line.startswith("LOCKSTEP PASS") for line in lines):
        problems.append("no LOCKSTEP PASS line")
    if gates and "GATE CHECKS PASS" not in lines:
        problems.append("no GATE CHECKS PASS line")
    return problems


def run_one(command, log_path):
    began = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result, result.stdout.splitlines(), time.time() - began


def judged_checks(lines):
    """Cycles in which each gate check had something to judge."""
    judged = {}
    for line in lines:
        match = re.match(r"GATE CHECK (.*) judged in (\d+) cycles$", line)
        if match:
            judged[match.group(1)] = judged.get(match.group(1), 0) + int(match.group(2))
    return judged


def duties(lines):
    table = []
    for line in lines:
        words = line.split()
        if len(words) == 7 and words[0] == "GATE" and words[2] == "open":
            table.append((words[1], int(words[3]), int(words[5])))
    return table

# ----------------------------------------------------------------------------
# Runs of the locked testbench
# ----------------------------------------------------------------------------


def bench_runs(design, long_runs_from, long):
    with open(design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if long:
        spec = importlib.util.spec_from_file_location("run_bench", long_runs_from)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        cases = [word for word in runs[0].split() if word.startswith("+cases=")]
        runs = runs + [f"{plusargs} {' '.join(cases)}" for plusargs in module.LONG_RUNS]
    return runs


def bench(args):
    runs = bench_runs(args.design, args.long_runs_from, args.long)
    selected = []
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split() if not word.startswith("+cases="))
        if not args.only or any(part == name.split(",")[0].split("=", 1)[-1] for part in args.only):
            selected.append((name, plusargs))
    if args.seeds:
        selected = [(re.sub(r"verilator\+seed\+\d+", f"verilator+seed+{seed}", name),
                     re.sub(r"\+verilator\+seed\+\d+", f"+verilator+seed+{seed}", plusargs))
                    for name, plusargs in selected if "+verilator+seed+" in plusargs for seed in args.seeds]
    if not selected:
        print("lockstep_run: no run selected" + (" that takes a seed" if args.seeds else ""))
        return 1
    os.makedirs(args.logs, exist_ok=True)

    def run(entry):
        name, plusargs = entry
        command = [os.path.abspath(args.binary)] + plusargs.split() + [f"+period_ns={args.period}"]
        result, lines, seconds = run_one(command, os.path.join(args.logs, name + ".log"))
        return result, lines, seconds, problems_of(result, lines, "BENCH PASS", args.lockstep, args.gates)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run, selected))

    failed = 0
    judged = {}
    for (name, _), (result, lines, seconds, problems) in zip(selected, outcomes):
        failed += bool(problems)
        verdict = "failed: " + problems[0] if problems else "passed"
        compared = [line for line in lines if line.startswith("LOCKSTEP PASS")]
        print(f"{name[:64]:64s} {seconds:7.1f} s  {verdict}")
        for line in compared:
            print("    " + line)
        for check, cycles in judged_checks(lines).items():
            judged[check] = judged.get(check, 0) + cycles
        if args.duty_run and name.split(",")[0] == f"test={args.duty_run}":
            print_duties(duties(lines), name)

    # A gate check that never had a stretch to judge has not been run
    unjudged = []
    if args.gates and args.checks_from and not args.expect_fail:
        print("gate checks, cycles judged over the runs:")
        for check in sorted(judged):
            print(f"    {check:56s} {judged[check]:10d}")
        with open(args.checks_from) as handle:
            required = sorted(set(re.findall(r'judge\("([^"]+)"', handle.read())))
        unjudged = [check for check in required if judged.get(check, 0) == 0]
        for check in unjudged:
            print(f"    {check:56s} never judged")

    passed = len(selected) - failed
    print(f"{passed} passed, {failed + len(unjudged)} failed")
    if args.expect_fail:
        # A seed sweep is one check, which fails when any of its seeds does
        seen = failed > 0 if args.seeds else failed == len(selected)
        print("expected to fail: " + ("seen failing" if seen else "NOT SEEN FAILING"))
        return 0 if seen else 1
    return 1 if failed or unjudged else 0


def print_duties(table, name):
    print(f"gate duty in {name}:")
    for gate, opened, cycles in table:
        print(f"    {gate:48s} {opened:8d} of {cycles:8d} cycles  {100.0 * opened / max(cycles, 1):6.2f}%")

# ----------------------------------------------------------------------------
# Fault bench cases
# ----------------------------------------------------------------------------


def faults(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(args.runner)))
    import run_faults

    simulator = [os.path.abspath(args.binary)]
    extra = [f"+period_ns={args.period}"]
    os.makedirs(args.logs, exist_ok=True)

    # Both copies list their SRAMs. A fault names its SRAM by the part of
    # the path below the design, which both copies share, so it is armed in
    # release 1.6 and revision 1.7 alike.
    listing = subprocess.run(simulator + ["+fault_list"] + extra, cwd=ROOT, capture_output=True, text=True)
    full = [line.split(None, 1)[1] for line in listing.stdout.splitlines() if line.startswith("SRAM ")]
    revised = [path for path in full if ".u_lockstep." not in path]
    below = {path.split(".dut.", 1)[1]: run_faults.memory_of(path) for path in revised}
    every = {path: run_faults.memory_of(path) for path in full}
    if len(revised) != 12 or len(full) != 24 or sorted(below.values()) != list(range(12)):
        print(f"lockstep_run: expected 12 SRAMs in each copy, found {len(revised)} of {len(full)}")
        return 1

    cases = [case for case in run_faults.read_cases(args.cases) if not args.only or case[0] in args.only]

    def run(case):
        name, settings = case
        plusargs, found = run_faults.faults_of(settings, below)
        want = run_faults.expect(found)
        for key in ("probe", "restart", "pclk_ps"):
            if key in settings:
                plusargs.append(f"+{key}={settings[key]}")
        if want["first_operation"] is not None:
            plusargs += [f"+poll_from={want['first_operation'] - run_faults.POLL_BEFORE}",
                         f"+poll_to={want['first_operation'] + run_faults.POLL_AFTER}"]
        result, lines, seconds = run_one(simulator + plusargs + extra, os.path.join(args.logs, name + ".log"))
        problems = problems_of(result, lines, "FAULT BENCH END errors 0", True, False)
        problems += run_faults.judge(lines, want, settings, every)
        return seconds, problems

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(run, cases))

    failed = 0
    for (name, _), (seconds, problems) in zip(cases, outcomes):
        failed += bool(problems)
        print(f"{name:36s} {seconds:6.1f} s  {'failed: ' + problems[0] if problems else 'passed'}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Unit comparison of the memory test blocks
# ----------------------------------------------------------------------------


def unit(args):
    os.makedirs(args.logs, exist_ok=True)
    failed = 0
    for seed in args.seeds:
        command = [os.path.abspath(args.binary), f"+verilator+seed+{seed}"]
        result, lines, seconds = run_one(command, os.path.join(args.logs, f"seed_{seed}.log"))
        problems = [line for line in lines if line.startswith("UNIT FAIL")]
        if result.returncode != 0:
            problems.append(f"exit code {result.returncode}")
        verdict = [line for line in lines if line.startswith("UNIT PASS")]
        if not verdict and not problems:
            problems.append("no UNIT PASS line")
        failed += bool(problems)
        print(f"seed {seed:<4d} {seconds:6.1f} s  {'failed: ' + problems[0] if problems else verdict[0]}")
    print(f"{len(args.seeds) - failed} passed, {failed} failed")
    if args.expect_fail:
        print("expected to fail: " + ("seen failing" if failed == len(args.seeds) else "NOT SEEN FAILING"))
        return 0 if failed == len(args.seeds) else 1
    return 1 if failed else 0

# ----------------------------------------------------------------------------
# Broken copies for the self-test
# ----------------------------------------------------------------------------


def mutate(args):
    """Copies an RTL folder with one text replaced exactly once."""
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)
    path = os.path.join(args.out, args.file)
    with open(path) as handle:
        text = handle.read()
    if text.count(args.old) != 1:
        print(f"lockstep_run: '{args.old}' stands {text.count(args.old)} times in {args.file}, not once")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(args.old, args.new))
    print(f"{args.out}: {args.file}: '{args.old}' -> '{args.new}'")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("bench", help="the locked testbench's runs")
    runs.add_argument("--binary", required=True)
    runs.add_argument("--logs", required=True)
    runs.add_argument("--design", required=True, help="design.json whose bench runs are taken")
    runs.add_argument("--long-runs-from", help="run_bench.py of the patched copy, for its full-field runs")
    runs.add_argument("--long", action="store_true", help="add the full-field runs")
    runs.add_argument("--period", default="8.0")
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--only", nargs="*", help="test names")
    runs.add_argument("--lockstep", action="store_true", help="require the lock-step verdict")
    runs.add_argument("--gates", action="store_true", help="require the gate checks' verdict")
    runs.add_argument("--checks-from", help="gate check file whose every check must judge a cycle")
    runs.add_argument("--duty-run", help="test whose gate duties are printed")
    runs.add_argument("--seeds", nargs="+", type=int,
                      help="seeds of the random initial values, each a run of its own, for runs that take one")
    runs.add_argument("--expect-fail", action="store_true",
                      help="every selected run must fail, or with --seeds at least one seed")

    cases = commands.add_parser("faults", help="the fault bench's cases")
    cases.add_argument("--binary", required=True)
    cases.add_argument("--logs", required=True)
    cases.add_argument("--runner", required=True, help="the fault bench's run_faults.py")
    cases.add_argument("--cases", required=True)
    cases.add_argument("--period", default="8.0")
    cases.add_argument("--jobs", type=int, default=4)
    cases.add_argument("--only", nargs="*")

    blocks = commands.add_parser("unit", help="the memory test blocks' unit comparison")
    blocks.add_argument("--binary", required=True)
    blocks.add_argument("--logs", required=True)
    blocks.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    blocks.add_argument("--expect-fail", action="store_true", help="every seed must fail")

    copy = commands.add_parser("mutate", help="a broken copy of an RTL folder")
    copy.add_argument("--source", required=True)
    copy.add_argument("--out", required=True)
    copy.add_argument("--file", required=True)
    copy.add_argument("--old", required=True)
    copy.add_argument("--new", required=True)

    args = parser.parse_args()
    return {"bench": bench, "faults": faults, "unit": unit, "mutate": mutate}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
