#!/usr/bin/env python3
# ============================================================================
# patch_slack.py
# Slack through the changed nets, 1.5 against 1.4
# ============================================================================

import argparse
import os
import sys


def read(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"patch_slack: cannot read {path}: {error.strerror}")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"patch_slack: {path}: unparsed line {line!r}")
        table[fields[0]] = (fields[1], fields[2])
    return table


def main():
    parser = argparse.ArgumentParser(description="Tabulate the slack through the changed nets")
    parser.add_argument("reports")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="least setup slack in ns that a path through the change may keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = {name: read(os.path.join(args.reports, f"patch_{name}.tsv"))
              for name in ("setup", "hold", "setup_1.4", "hold_1.4")}
    nets = list(tables["setup"])
    lines = ["Worst slack through each changed net at 8.0 ns, ns: setup at the slow corner, hold at the fast,",
             "from sign-off's databases and parasitics of 1.5 and 1.4 in mode func",
             "",
             f"{'net':<44} {'setup 1.5':>10} {'setup 1.4':>10} {'hold 1.5':>10} {'hold 1.4':>10}"]
    worst = {"setup": None, "hold": None}
    for net in nets:
        row = []
        for name in ("setup", "setup_1.4", "hold", "hold_1.4"):
            value = tables[name].get(net, ("absent", "-"))[0]
            row.append(value)
            side = name.split("_")[0]
            if "_" not in name:
                try:
                    slack = float(value)
                except ValueError:
                    continue
                if worst[side] is None or slack < worst[side][0]:
                    worst[side] = (slack, net)
        lines.append(f"{net:<44} " + " ".join(f"{value:>10}" for value in row))
    lines.append("")
    for side, found in worst.items():
        if found is None:
            raise SystemExit(f"patch_slack: no {side} slack through any changed net")
        lines.append(f"worst {side} through the change: {found[0]:+.4f} ns on {found[1]}")
    failed = [side for side, found in worst.items() if found[0] < (args.margin if side == "setup" else 0.0)]
    lines.append(f"bar: setup +{args.margin:.3f} ns (below it a source net takes a group's buffer), hold 0")
    lines.append("FAIL " + ", ".join(failed) if failed else "PASS")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
