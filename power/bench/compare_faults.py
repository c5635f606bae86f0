#!/usr/bin/env python3
# ============================================================================
# compare_faults.py
# Fault bench outcomes of revision 1.7 against release 1.6
# ============================================================================

import argparse
import copy
import os
import sys

ROW_OUTCOMES = ("pass", "found", "escape")
ROW_VERDICTS = ("pass", "FAIL")


def read_cases(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line.split()[0])
    return names


def read_table(folder):
    """Each case's row of the runner's table, its closing line and exit code."""
    rows = {}
    closing = None
    path = os.path.join(folder, "table.txt")
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if len(words) == 8 and words[1] in ROW_OUTCOMES and words[-1] in ROW_VERDICTS:
            rows[words[0]] = words[1:]
        elif line.rstrip().endswith(" failed") and " passed, " in line:
            closing = line.strip()
    code_path = os.path.join(folder, "exit_code")
    code = open(code_path).read().strip() if os.path.exists(code_path) else None
    return {"rows": rows, "closing": closing, "exit_code": code}


def read_transcript(path):
    """The plusargs of the run and every line the bench printed. The
    simulator's own closing lines start with a dash and are left out."""
    if not os.path.exists(path):
        return None
    lines = open(path).read().splitlines()
    if not lines:
        return {"plusargs": [], "lines": []}
    plusargs = [word for word in lines[0].split() if word.startswith("+")]
    printed = [line.rstrip() for line in lines[1:] if line.strip() and not line.startswith("- ")]
    return {"plusargs": plusargs, "lines": printed}


def load(folder, names):
    return {"table": read_table(folder),
            "runs": {name: read_transcript(os.path.join(folder, name + ".log")) for name in names}}


def first_difference(ours, theirs):
    for index, (a, b) in enumerate(zip(ours, theirs)):
        if a != b:
            return f"line {index + 1}: release 1.6 '{a}', revision 1.7 '{b}'"
    if len(ours) != len(theirs):
        return f"release 1.6 has {len(ours)} lines, revision 1.7 {len(theirs)}"
    return None


def compare(reference, revision, names):
    """Problems of the whole comparison, and one row for each case."""
    problems = []
    rows = []

    # Release 1.6's run must be its signed-off result: every case passes
    table = reference["table"]
    if table is None:
        problems.append("release 1.6: no runner table")
    else:
        if table["exit_code"] != "0":
            problems.append(f"release 1.6: runner exit code {table['exit_code']}")
        if table["closing"] != f"{len(names)} passed, 0 failed":
            problems.append(f"release 1.6: runner closed with '{table['closing']}'")
    if revision["table"] is None:
        problems.append("revision 1.7: no runner table")

    for name in names:
        ours = reference["runs"][name]
        theirs = revision["runs"][name]
        ours_row = (table or {}).get("rows", {}).get(name)
        theirs_row = (revision["table"] or {}).get("rows", {}).get(name)
        verdicts = (ours_row[-1] if ours_row else "-", theirs_row[-1] if theirs_row else "-")
        reads = 0
        if ours is None or theirs is None:
            outcome = "no log of " + ("release 1.6" if ours is None else "revision 1.7")
        elif not ours["lines"]:
            outcome = "release 1.6 printed nothing"
        elif ours_row is None or theirs_row is None:
            outcome = "no table row of " + ("release 1.6" if ours_row is None else "revision 1.7")
        elif ours_row != theirs_row:
            outcome = f"table row differs: release 1.6 {' '.join(ours_row)}, revision 1.7 {' '.join(theirs_row)}"
        elif ours["plusargs"] != theirs["plusargs"]:
            outcome = "plusargs differ"
        else:
            outcome = first_difference(ours["lines"], theirs["lines"]) or "same"
            reads = sum(line.split()[0] in ("EARLY", "POLL", "PROBE", "AGAIN") for line in ours["lines"])
        if ours and not any(line.startswith("RESULT ") for line in ours["lines"]) and outcome == "same":
            outcome = "no result line"
        rows.append((name, verdicts[0], verdicts[1], reads, outcome))
        if outcome != "same":
            problems.append(f"{name}: {outcome}")

    extra = set((revision["table"] or {}).get("rows", {})) - set(names)
    if extra:
        problems.append("revision 1.7 ran cases outside the case list: " + ", ".join(sorted(extra)))
    return problems, rows


def report(rows, problems):
    lines = [f"{'case':36s} {'1.6':5s} {'1.7':5s} {'reads':>5s}  outcome"]
    for name, ours, theirs, reads, outcome in rows:
        lines.append(f"{name:36s} {ours:5s} {theirs:5s} {reads:5d}  {outcome}")
    same = sum(row[4] == "same" for row in rows)
    lines.append(f"{same} of {len(rows)} cases the same as release 1.6")
    lines += ["problem: " + problem for problem in problems]
    lines.append("FAULT COMPARE " + ("PASS" if not problems else "FAIL"))
    return "\n".join(lines)

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------


def selftest(reference, names):
    """Release 1.6's logs against themselves must compare the same, and
    each altered copy must be caught."""
    problems, _ = compare(reference, reference, names)
    print(f"selftest {'release 1.6 against itself':44s} {'same' if not problems else 'DIFFERS: ' + problems[0]}")
    failures = int(bool(problems))

    def poll_case():
        return next(name for name in names
                    if any(line.startswith("POLL ") for line in reference["runs"][name]["lines"]))

    def changed_value(side):
        run = side["runs"][poll_case()]
        index = next(i for i, line in enumerate(run["lines"]) if line.startswith("POLL "))
        words = run["lines"][index].split()
        words[3] = f"{int(words[3], 16) ^ 1:08x}"
        run["lines"][index] = " ".join(words)

    def later_edge(side):
        run = side["runs"][poll_case()]
        index = next(i for i, line in enumerate(run["lines"]) if line.startswith("POLL "))
        words = run["lines"][index].split()
        words[1] = str(int(words[1]) + 1)
        run["lines"][index] = " ".join(words)

    def lost_result(side):
        run = side["runs"][names[0]]
        run["lines"] = [line for line in run["lines"] if not line.startswith("RESULT ")]

    def missing_log(side):
        side["runs"][names[-1]] = None

    def bench_error(side):
        side["runs"][names[1]]["lines"].insert(-1, "FAULT BENCH ERROR access to 014: pready 0")

    def other_plusargs(side):
        side["runs"][names[2]]["plusargs"][0] += "0"

    def failed_verdict(side):
        row = side["table"]["rows"][names[3]]
        row[-1] = "FAIL"

    def reference_failed(side):
        side["table"]["closing"] = f"{len(names) - 1} passed, 1 failed"
        side["table"]["exit_code"] = "1"

    def missing_table(side):
        side["table"] = None

    alterations = [
        ("revision 1.7 reads another value", changed_value, "revision"),
        ("revision 1.7 reads one edge later", later_edge, "revision"),
        ("revision 1.7 loses its result line", lost_result, "revision"),
        ("revision 1.7 has no log of a case", missing_log, "revision"),
        ("revision 1.7 prints a bench error", bench_error, "revision"),
        ("revision 1.7 runs other plusargs", other_plusargs, "revision"),
        ("revision 1.7 fails a case", failed_verdict, "revision"),
        ("revision 1.7 has no runner table", missing_table, "revision"),
        ("release 1.6 fails a case", reference_failed, "reference"),
    ]
    for label, change, which in alterations:
        altered = copy.deepcopy(reference)
        change(altered)
        pair = (reference, altered) if which == "revision" else (altered, reference)
        problems, _ = compare(pair[0], pair[1], names)
        print(f"selftest {label:44s} {'caught: ' + problems[0] if problems else 'MISSED'}")
        failures += not problems
    print(f"{len(alterations) + 1 - failures} passed, {failures} failed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="logs and table of release 1.6's run")
    parser.add_argument("--revision", required=True, help="logs and table of revision 1.7's run")
    parser.add_argument("--cases", required=True, help="the fault bench's case list")
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true", help="show each check failing on altered logs")
    args = parser.parse_args()

    names = read_cases(args.cases)
    if not names:
        sys.exit("compare_faults: the case list is empty")
    reference = load(args.reference, names)
    if args.selftest:
        return 1 if selftest(reference, names) else 0

    revision = load(args.revision, names)
    problems, rows = compare(reference, revision, names)
    text = report(rows, problems)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
