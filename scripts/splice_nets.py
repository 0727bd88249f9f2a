#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed changed nets into the patched DEF
# ============================================================================

import argparse
import sys


def net_statements(path):
    """Statements of the NETS section by net name, with their text."""
    statements = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if current is None and line.lstrip().startswith("- "):
                current = [line]
            elif current is not None:
                current.append(line)
            if current is not None and line.rstrip().endswith(";"):
                statements[current[0].split()[1]] = "".join(current)
                current = None
    if not inside:
        raise SystemExit(f"splice nets: {path} has no NETS section")
    return statements


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("--patched", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets are routed")
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    routed = {name: text for name, text in net_statements(arguments.routed).items()
              if name in changed}
    missing = changed - set(routed)
    if missing:
        raise SystemExit(f"splice nets: {len(missing)} changed nets not in {arguments.routed}, "
                         f"such as {sorted(missing)[0]}")
    unrouted = [name for name, text in routed.items()
                if "+ ROUTED" not in text and text.count("(") > 2]
    if unrouted:
        raise SystemExit(f"splice nets: {len(unrouted)} changed nets without wires, "
                         f"such as {unrouted[0]}")

    spliced = 0
    inside = False
    current = None
    with open(arguments.patched) as source, open(arguments.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside or (current is None and not line.lstrip().startswith("- ")):
                out.write(line)
                continue
            if current is None:
                current = [line]
            else:
                current.append(line)
            if line.rstrip().endswith(";"):
                name = current[0].split()[1]
                if name in routed:
                    out.write(routed[name])
                    spliced += 1
                else:
                    out.write("".join(current))
                current = None
    if spliced != len(changed):
        raise SystemExit(f"splice nets: {spliced} of {len(changed)} changed nets spliced")
    print(f"splice nets: {spliced} routed nets spliced into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
