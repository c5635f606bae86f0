#!/usr/bin/env python3
# ============================================================================
# equivalence.py
# Netlist against RTL with gatesyn's reference and eqcheck
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# Findings of the reference that can weaken or stop the proof
NOTED_FINDINGS = ("x", "z", "undriven", "full_case", "parallel_case", "latch", "stop")


def fail(name, message):
    print(f"equivalence {name}: {message}", file=sys.stderr)
    sys.exit(1)


def run_logged(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write(f"\n{error}\n")
            return None
    return result.returncode


# ----------------------------------------------------------------------------
# Inputs one folder below the job
# ----------------------------------------------------------------------------

def copy_netlist(name, source, target, scan):
    try:
        text = open(source).read()
    except OSError as error:
        fail(name, f"cannot read the netlist: {error}")

    # The scan outputs come off the netlist as off the reference. Their nets
    # stay as wires, so the chains' last buffers keep a load.
    if scan:
        header, separator, body = text.partition(");")
        header, removed = re.subn(r",\s*scan_out\b", "", header)
        body, declared = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body, count=1)
        if removed != 1 or declared != 1:
            fail(name, f"scan_out not found as a port of {source}")
        text = header + separator + body

    with open(target, "w") as netlist:
        netlist.write(text)


def link_stages(name, source, target):
    if not os.path.isfile(os.path.join(source, "hints.lec")):
        fail(name, f"no synthesis stages in {source}")
    os.makedirs(target)
    for entry in os.listdir(source):
        path = os.path.join(source, entry)
        if os.path.isfile(path):
            try:
                os.link(path, os.path.join(target, entry))
            except OSError:
                shutil.copy(path, os.path.join(target, entry))


def write_job(path, libraries, scan, threads, budget):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/netlist.v', 'ref/ref.v.boxes']",
        "verilog_design1_top: darling_oxi",
        "verilog_design2_top: darling_oxi",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [core_clk, pclk]",
        "control_rule: off",
        "hints: ['stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if scan:
        lines.append("constants: {scan_en: 0}")
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    name = args.name

    for path in args.rtl + args.lib + [args.netlist]:
        if not os.path.isfile(path):
            fail(name, f"missing {path}")

    # eqcheck refuses paths through a symbolic link
    work = os.path.join(os.path.realpath(args.work), name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "ref"))
    os.makedirs(os.path.join(work, "net"))
    started = time.monotonic()

    # Reference
    reference = ["gatesyn", "ref", "--top", "darling_oxi", "-o", "ref/ref.v", "--findings", "ref/ref.findings"]
    reference += [word for library in args.lib for word in ("--lib", os.path.realpath(library))]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    reference += ["--threads", str(args.threads)]
    reference += [os.path.realpath(path) for path in args.rtl]
    if run_logged(reference, os.path.join(work, "ref.log"), work, 600) != 0:
        fail(name, f"no reference, see {work}/ref.log")

    noted = {}
    for line in open(os.path.join(work, "ref", "ref.findings")):
        kind = line.split(" ", 1)[0]
        if kind in NOTED_FINDINGS:
            noted[kind] = noted.get(kind, 0) + 1
    if "stop" in noted:
        fail(name, f"the reference was stopped, see {work}/ref/ref.findings")
    for kind, count in sorted(noted.items()):
        print(f"equivalence {name}: reference finding '{kind}' {count} times (golden_x stays free)")

    # Netlist, stages and job
    copy_netlist(name, args.netlist, os.path.join(work, "net", "netlist.v"), args.scan)
    link_stages(name, os.path.realpath(args.stages), os.path.join(work, "stages"))
    write_job(os.path.join(work, "job.yaml"), [os.path.realpath(library) for library in args.lib],
              args.scan, args.threads, args.budget)

    # Proof. Only exit 0 is a pass: 2 is no answer, which a real fault can give.
    code = run_logged(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), work,
                      args.budget + 300)
    elapsed = time.monotonic() - started
    verdicts = [line.strip() for line in open(os.path.join(work, "eqcheck.out")) if "Verdict:" in line]
    for verdict in verdicts:
        print(f"equivalence {name}: {verdict.split('[eqcheck] ', 1)[-1]}")
    if code != 0 or not verdicts or "Verdict: EQUIVALENT" not in verdicts[-1]:
        fail(name, f"exit {code} after {elapsed:.0f} s, see {work}/eqcheck.out")
    print(f"equivalence {name}: passed in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
