#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed new nets and branches into the trimmed DEF
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_wiring import (WiringError, net_statements, parse_wiring,  # noqa: E402
                        render_statement, replace_statements, split_statement)


def without_rule(head):
    """The head of a statement without the routing session's spaced rule,
    which draws the default width and is not defined in the layout."""
    words = head.split(" ")
    for position, word in enumerate(words):
        if word == "NONDEFAULTRULE" and position > 0 and words[position - 1] == "+":
            return " ".join(words[:position - 1] + words[position + 2:]).rstrip()
    return head


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("--trimmed", required=True, help="DEF with the new nets unrouted")
    parser.add_argument("--routed", required=True, action="append",
                        help="DEF of a routing session; a later round's wiring of a net replaces an earlier one's")
    parser.add_argument("--changed", required=True, help="nets that the fix changes, one a line")
    parser.add_argument("--joined", required=True, help="NET added|removed INSTANCE PIN lines")
    parser.add_argument("--branches", required=True, help="scratch net and joined net, one pair a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    joined = {line.split("\t")[0] for line in open(arguments.joined) if line.strip()}
    branches = [line.rstrip("\n").split("\t") for line in open(arguments.branches) if line.strip()]
    new_nets = changed - joined

    trimmed = net_statements(arguments.trimmed)
    # A round routes again only the nets that the last check flagged, and
    # holds the others as special wiring, so each net's wiring is taken from
    # the last round that routed it.
    routed = {}
    for path in arguments.routed:
        for name, text in net_statements(path).items():
            if "+ ROUTED" in text:
                routed[name] = text
            else:
                routed.setdefault(name, text)
    replacements = {}

    # New nets whole, as routed
    for name in sorted(new_nets):
        if name not in routed:
            raise SystemExit(f"splice nets: new net {name} not in {' '.join(arguments.routed)}")
        text = routed[name]
        if "+ ROUTED" not in text and text.count("(") > 2:
            raise SystemExit(f"splice nets: new net {name} has no wires")
        head, wiring = split_statement(text)
        replacements[name] = render_statement(without_rule(head), parse_wiring(wiring))

    # Branches added to the wiring that the joined net keeps
    for scratch, name in branches:
        if scratch not in routed or name not in trimmed:
            raise SystemExit(f"splice nets: branch {scratch} of {name} is missing")
        _, branch_text = split_statement(routed[scratch])
        if not branch_text:
            raise SystemExit(f"splice nets: branch {scratch} of {name} has no wires")
        head, kept_text = split_statement(trimmed[name])
        kept = parse_wiring(kept_text)
        # A via that the branch puts where the net already has one is the
        # same via.
        keys = {element.key() for element in kept}
        branch = [element for element in parse_wiring(branch_text) if element.key() not in keys]
        replacements[name] = render_statement(head, kept + branch)

    count = replace_statements(arguments.trimmed, arguments.out, replacements)
    print(f"splice nets: {len(new_nets)} new nets and {len(branches)} branches spliced, "
          f"{count} statements replaced in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WiringError as error:
        sys.exit(f"splice nets: {error}")
