#!/usr/bin/env python3
# ============================================================================
# run_faults.py
# Fault cases of the memory test against the March C- model
# ============================================================================

import argparse
import concurrent.futures
import copy
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import march                                                    # noqa: E402

NAMES = {"NB0": 0, "NB1": 1, "NB2": 2, "G0": 3, "G1": 4, "G2": 5, "G3": 6,
         "R0": 7, "R1": 8, "R2": 9, "R3": 10, "LS": 11}
GROUPS = (("u_nb_band", 0), ("u_green_band", 3), ("u_ratio_band", 7))

BUSY, DONE, PASS, HOLD = 1, 2, 4, 8
TEST_CYCLES = 40974

# A failing read of operation k falls at edge L + k to L + k + 14, the 14
# edges of the test beyond its 40,960 operations, and shows in the
# registers within 16 edges of it. A read that samples at edge S returns
# the value held after edge S - 1.
HIDDEN_UNTIL = 1
SHOWN_FROM   = 14 + 17
POLL_BEFORE  = 40
POLL_AFTER   = 60

# ----------------------------------------------------------------------------
# Instances and cases
# ----------------------------------------------------------------------------


def memory_of(path):
    if "u_line_store" in path:
        return 11
    for group, base in GROUPS:
        if group in path:
            index = re.search(r"g_sram\[(\d+)\]", path)
            if index:
                return base + int(index.group(1))
    return None


def discover(simulator, extra):
    result = subprocess.run(simulator + ["+fault_list"] + extra, capture_output=True, text=True)
    paths = [line.split(None, 1)[1] for line in result.stdout.splitlines() if line.startswith("SRAM ")]
    found = {path: memory_of(path) for path in paths}
    if sorted(m for m in found.values() if m is not None) != list(range(march.MEMORIES)) \
            or None in found.values():
        sys.exit(f"run_faults: the SRAM instances do not map to memories 0 to 11: {found}")
    return found


def read_cases(path):
    cases = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, *settings = line.split()
        cases.append((name, dict(setting.split("=", 1) for setting in settings)))
    return cases


def cell(text):
    address, bit = text.split(".")
    return int(address), int(bit)


def faults_of(settings, paths):
    """Plusargs of the case and its faults as (memories, march.Fault)."""
    plusargs = []
    faults = []
    for suffix, prefix in (("", "fault"), ("2", "fault2")):
        kind = settings.get("fault" + suffix)
        if kind is None:
            continue
        if "pattern" + suffix in settings:
            pattern = settings["pattern" + suffix]
        else:
            memory = NAMES[settings["memory" + suffix]]
            pattern = [path for path, m in paths.items() if m == memory][0]
        taken = set()
        for earlier, _ in faults:
            taken |= earlier
        memories = {m for path, m in paths.items() if pattern in path} - taken
        address, bit = cell(settings.get("at" + suffix, "0.0"))
        address2, bit2 = cell(settings.get("to" + suffix, "0.0"))
        port = settings.get("port" + suffix, "any")
        coupling = settings.get("coupling" + suffix)
        faults.append((memories, march.Fault(kind, address, bit, address2, bit2, port, coupling)))
        plusargs += [f"+{prefix}={kind}", f"+{prefix}_memory={pattern}", f"+{prefix}_address={address}",
                     f"+{prefix}_bit={bit}", f"+{prefix}_address2={address2}", f"+{prefix}_bit2={bit2}",
                     f"+{prefix}_port={port}"]
        if coupling:
            plusargs.append(f"+{prefix}_coupling={coupling}")
    return plusargs, faults


def expect(faults):
    """MBIST_FAIL, MBIST_FIRST and the first failing operation of the test."""
    failures = []
    for memories, fault in faults:
        for memory in memories:
            failures += [(index, bit, address, memory) for index, bit, address in march.run(memory, fault)]
    failures.sort()
    fail = 0
    for _, bit, _, _ in failures:
        fail |= 1 << bit
    if not failures:
        return {"fail": 0, "first": 0, "first_operation": None, "first_bit": None, "end": TEST_CYCLES,
                "armed": set().union(*[m for m, _ in faults]) if faults else set()}
    index, bit, address, memory = failures[0]
    first = (1 << 31) | (memory << 16) | ((1 if bit == 12 else 0) << 12) | address
    return {"fail": fail, "first": first, "first_operation": index, "first_bit": bit, "end": TEST_CYCLES,
            "armed": set().union(*[m for m, _ in faults])}

# ----------------------------------------------------------------------------
# Judging a run's lines
# ----------------------------------------------------------------------------


def final_status(want):
    return DONE | HOLD | (PASS if want["fail"] == 0 else 0)


def judge(lines, want, settings, paths, outcome_check=True):
    problems = []
    k = want["first_operation"]
    end = want["end"]

    # The case states whether the fault is found or escapes, and the model
    # must agree before the run is judged against it
    outcome = settings.get("expect", "found" if settings.get("fault") else "pass")
    if outcome_check and outcome == "found" and k is None:
        problems.append("the model lets this fault escape, but the case expects it found")
    if outcome_check and outcome in ("escape", "pass") and k is not None:
        problems.append(f"the model finds this fault at operation {k}, but the case expects {outcome}")

    armed = set()
    for line in lines:
        if line.startswith("FAULT armed"):
            armed.add(paths.get(line.split(" in ", 1)[1].strip()))
    if armed != want["armed"]:
        problems.append(f"faults armed in memories {sorted(armed)}, expected {sorted(want['armed'])}")
    if not any(line == "FAULT BENCH END errors 0" for line in lines):
        problems.append("the bench did not end cleanly")
    problems += [line for line in lines if line.startswith("FAULT BENCH ERROR")]

    def before_failure(label, offset, address, value, origin_shift=0):
        """A FAIL or FIRST read sampled at offset from a test's start."""
        if k is None:
            if value != 0:
                problems.append(f"{label} {address} at L + {offset} is {value:08x} with no failure")
            return
        if offset <= k + HIDDEN_UNTIL and value != 0:
            problems.append(f"{label} {address} at L + {offset} is {value:08x} before the failing read "
                            f"of operation {k}")
        if address == "018":
            if value & ~want["fail"]:
                problems.append(f"{label} FAIL at L + {offset} is {value:08x}, outside {want['fail']:08x}")
            if offset >= k + SHOWN_FROM and not value >> want["first_bit"] & 1:
                problems.append(f"{label} FAIL at L + {offset} is {value:08x}, without bit "
                                f"{want['first_bit']} of operation {k}")
        if address == "01c":
            if value not in (0, want["first"]):
                problems.append(f"{label} FIRST at L + {offset} is {value:08x}, expected 0 or "
                                f"{want['first']:08x}")
            if offset >= k + SHOWN_FROM and value != want["first"]:
                problems.append(f"{label} FIRST at L + {offset} is {value:08x}, expected {want['first']:08x}")

    seen = {"018": 0, "01c": 0}
    restart = None
    results = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("EARLY", "POLL", "AGAIN"):
            offset, address, value = int(words[1]), words[2], int(words[3], 16)
            if words[0] == "AGAIN" and restart <= end:
                stale = {"014": final_status(want), "018": want["fail"], "01c": want["first"]}[address]
                if value != stale:
                    problems.append(f"after a START at the end edge, {address} is {value:08x}, "
                                    f"expected {stale:08x}")
                continue
            if address == "014":
                if value != BUSY | HOLD:
                    problems.append(f"{words[0]} MBIST_STATUS at L + {offset} is {value:08x}, expected 00000009")
                continue
            before_failure(words[0], offset, address, value)
            if words[0] == "POLL":
                if value & seen[address] != seen[address]:
                    problems.append(f"{address} at L + {offset} lost bits: {value:08x} after {seen[address]:08x}")
                seen[address] = value
        elif words[0] == "PROBE":
            offset, value = int(words[1]), int(words[3], 16)
            wanted = BUSY | HOLD if offset <= end else final_status(want)
            if offset != int(settings.get("probe", 0)):
                problems.append(f"MBIST_STATUS probed at L + {offset}, not at L + {settings.get('probe')}")
            if value != wanted:
                problems.append(f"MBIST_STATUS at L + {offset} is {value:08x}, expected {wanted:08x}")
        elif words[0] == "RESTART":
            restart = int(words[1])
        elif words[0] == "RESULT":
            results.append([int(word, 16) for word in words[1:4]])

    if settings.get("probe") and not any(line.startswith("PROBE ") for line in lines):
        problems.append("no probe read")
    if settings.get("restart") and restart != int(settings["restart"]):
        problems.append(f"START placed at L + {restart}, not at L + {settings['restart']}")
    if k is not None and not any(line.startswith("POLL ") for line in lines):
        problems.append("no reads around the first failure")
    if len(results) != 1:
        problems.append(f"{len(results)} result lines")
    else:
        status, fail, first = results[0]
        if (status, fail, first) != (final_status(want), want["fail"], want["first"]):
            problems.append(f"result STATUS {status:08x} FAIL {fail:08x} FIRST {first:08x}, expected "
                            f"{final_status(want):08x} {want['fail']:08x} {want['first']:08x}")
    return problems

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def run_case(simulator, extra, logs, name, settings, paths, coverage=None):
    plusargs, faults = faults_of(settings, paths)
    if coverage:
        plusargs.append(f"+verilator+coverage+file+{os.path.join(coverage, name + '.dat')}")
    want = expect(faults)
    if "probe" in settings:
        plusargs.append(f"+probe={settings['probe']}")
    if "restart" in settings:
        plusargs.append(f"+restart={settings['restart']}")
    if "pclk_ps" in settings:
        plusargs.append(f"+pclk_ps={settings['pclk_ps']}")
    if want["first_operation"] is not None:
        plusargs += [f"+poll_from={want['first_operation'] - POLL_BEFORE}",
                     f"+poll_to={want['first_operation'] + POLL_AFTER}"]
    command = simulator + plusargs + extra
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(logs, name + ".log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    problems = judge(lines, want, settings, paths)
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    return want, lines, problems


def observed(lines):
    for line in lines:
        if line.startswith("RESULT "):
            return line.split()[2:4]
    return ["-", "-"]


def selftest(cases, outcomes, paths):
    """Each check, shown to fail on a wrong expectation of a real run."""
    by_name = {name: (settings, outcome) for (name, settings), outcome in zip(cases, outcomes)}

    def wrong(case, label, change, settings_change=None):
        settings, (want, lines, _) = by_name[case]
        bad = copy.deepcopy(want)
        change(bad)
        bad_settings = dict(settings, **(settings_change or {}))
        problems = judge(lines, bad, bad_settings, paths, outcome_check=False)
        print(f"selftest {label:40s} on {case:28s} {'caught: ' + problems[0] if problems else 'MISSED'}")
        return bool(problems)

    def relabelled(case, label, outcome):
        settings, (want, lines, _) = by_name[case]
        problems = judge(lines, want, dict(settings, expect=outcome), paths)
        print(f"selftest {label:40s} on {case:28s} {'caught: ' + problems[0] if problems else 'MISSED'}")
        return bool(problems)

    def shift_address(w):
        w["first"] += 1

    def shift_memory(w):
        w["first"] ^= 1 << 16

    def extra_bit(w):
        w["fail"] |= 1 << 12

    def later(w):
        w["first_operation"] += POLL_BEFORE

    def earlier(w):
        w["first_operation"] -= POLL_AFTER

    def armed(w):
        w["armed"] = {0, 1}

    def passing(w):
        w.update(fail=0, first=0, first_operation=None)

    def failing(w):
        w.update(fail=1, first=(1 << 31), first_operation=5000, first_bit=0)

    checks = [
        wrong("stuck0_nb0", "wrong FIRST address", shift_address),
        wrong("transition_up_line_store_b", "wrong FIRST memory and port", shift_memory),
        wrong("alias_g0", "wrong FAIL bits", extra_bit),
        wrong("neighbour_up1_g1", "failing read expected 40 operations later", later),
        wrong("neighbour_up1_g1", "failing read expected 60 operations earlier", earlier),
        wrong("word_up1_r0", "fault armed elsewhere", armed),
        wrong("second_write_r3", "pass expected of a failing test", passing),
        wrong("fault_free_done", "failure expected of a passing test", failing),
        wrong("fault_free_busy", "test expected to end an edge earlier", lambda w: w.update(end=TEST_CYCLES - 1)),
        wrong("fault_free_done", "test expected to end an edge later", lambda w: w.update(end=TEST_CYCLES + 1)),
        wrong("restart_at_end", "START at the end edge expected to restart", lambda w: w.update(end=TEST_CYCLES - 1)),
        wrong("restart_after_end", "START after the end expected to be ignored",
              lambda w: w.update(end=TEST_CYCLES + 1)),
        relabelled("escape_word_up1_g0", "escape listed as found", "found"),
        relabelled("neighbour_invert_up_r0", "found fault listed as an escape", "escape"),
    ]
    return len(checks), sum(not caught for caught in checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command that runs the bench, to which the plusargs are added")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "faults.tsv"))
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period", default="8.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--selftest", action="store_true", help="also show each check failing on a wrong expectation")
    parser.add_argument("--coverage", help="folder for each case's coverage counts")
    args = parser.parse_args()

    simulator = shlex.split(args.simulator)
    extra = [f"+period_ns={args.period}"]
    os.makedirs(args.logs, exist_ok=True)
    paths = discover(simulator, extra + ([f"+verilator+coverage+file+{os.path.join(args.coverage, 'list.dat')}"]
                                         if args.coverage else []))
    cases = [case for case in read_cases(args.cases) if not args.only or case[0] in args.only]

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda case: run_case(simulator, extra, args.logs, case[0], case[1], paths,
                                                        args.coverage), cases))

    failed = 0
    print(f"{'case':36s} {'outcome':8s} {'expected FAIL':>13s} {'FIRST':>8s} {'operation':>9s}   "
          f"{'observed FAIL':>13s} {'FIRST':>8s}")
    tally = {}
    for (name, settings), (want, lines, problems) in zip(cases, outcomes):
        fail, first = observed(lines)
        operation = "-" if want["first_operation"] is None else str(want["first_operation"])
        outcome = settings.get("expect", "found" if settings.get("fault") else "pass")
        print(f"{name:36s} {outcome:8s} {want['fail']:13x} {want['first']:08x} {operation:>9s}   "
              f"{fail:>13s} {first:>8s}  {'pass' if not problems else 'FAIL'}")
        for problem in problems[:6]:
            print("    " + problem)
        failed += bool(problems)
        key = (outcome, "pass" if not problems else "FAIL")
        tally[key] = tally.get(key, 0) + 1

    print("cases: " + ", ".join(f"{outcome} {verdict} {count}" for (outcome, verdict), count in sorted(tally.items())))

    passed = len(cases) - failed
    if args.selftest:
        checks, missed = selftest(cases, outcomes, paths)
        passed += checks - missed
        failed += missed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
