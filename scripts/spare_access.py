# ============================================================================
# spare_access.py : spare cells whose pins the router can reach
# ============================================================================

# Runs inside OpenROAD's Python (openroad -python). A metal fix may not move
# the wires of unchanged nets, so a spare is only of use where every signal
# pin has a free track of the access layer above it. Each line: the spare,
# and 'own' where input pins side by side can each take a track of their own,
# else 'shared'.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_wiring import distinct_tracks, free_tracks, read_design, track_grid, track_index  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="list the spares whose pins are reachable")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--pattern", required=True, help="regular expression of spare names")
    parser.add_argument("--side-gap", type=float, default=0.05,
                        help="um between pins below which each needs a track of its own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    _, block = read_design(arguments.lef, arguments.def_file)
    tracks = track_index(block, "M2")
    grid = track_grid(block, "M2")
    clearance = block.getTech().findLayer("M2").getPitch() * 2
    gap = round(arguments.side_gap * block.getDbUnitsPerMicron())
    pattern = re.compile(arguments.pattern)
    reachable = []
    shut = shared = 0
    for inst in block.getInsts():
        if not pattern.match(inst.getName()):
            continue
        pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        # Each signal pin needs a free track. Input pins side by side that
        # share their only free track end face to face on it, which breaks
        # the end-of-line rules: such a spare is marked 'shared', and the
        # fix takes it only where it gains much by it.
        # Output pins are wide and reached from their far side.
        if not all(free_tracks(iterm, tracks, grid, clearance) for iterm in pins):
            shut += 1
            continue
        inputs = [iterm for iterm in pins if iterm.getIoType() == "INPUT"]
        own = distinct_tracks(inputs, [free_tracks(iterm, tracks, grid, clearance) for iterm in inputs], gap)
        reachable.append(f"{inst.getName()}\t{'own' if own else 'shared'}")
        shared += 0 if own else 1
    if not reachable:
        sys.exit("spare access: no spare can be reached")
    pathlib.Path(arguments.out).write_text("".join(f"{name}\n" for name in sorted(reachable)))
    print(f"spare access: {len(reachable)} spares reachable, {shared} of them with inputs side by side "
          f"on a shared track, {shut} shut in by held wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
