#!/usr/bin/env python3
# ============================================================================
# lockstep_prefix.py
# Copies release RTL with every module name prefixed
# ============================================================================

import argparse
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with their module names prefixed, so that "
                                     "two releases of one design can be compiled side by side.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        with open(path) as handle:
            texts[path] = handle.read()

    # Modules defined here are renamed wherever their names stand as words.
    # Kit cells and macros keep their names, so both copies share one model.
    names = sorted({name for text in texts.values() for name in MODULE.findall(text)}, key=len, reverse=True)
    if not names:
        sys.exit("lockstep_prefix: no module found")
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")

    os.makedirs(args.out, exist_ok=True)
    for path, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(renamed)
    print(f"lockstep_prefix: {len(names)} modules in {len(texts)} files prefixed with {args.prefix} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
