#!/usr/bin/env python3
# ============================================================================
# moved_nets.py : nets whose wiring differs between two DEF files
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from splice_nets import net_statements  # noqa: E402


def wiring(text):
    """The routing of a NETS statement, without its connections."""
    at = text.find("+ ROUTED")
    return " ".join(text[at:].split()) if at >= 0 else ""


def main():
    parser = argparse.ArgumentParser(description="list the nets whose wiring changed")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True, help="nets that the change was to route")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    before = net_statements(arguments.before)
    after = net_statements(arguments.after)
    moved = sorted(name for name in after
                   if name not in changed and wiring(after[name]) != wiring(before.get(name, "")))
    pathlib.Path(arguments.out).write_text("".join(f"{name}\n" for name in moved))
    print(f"moved nets: {len(changed)} changed nets routed, {len(moved)} other nets moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
