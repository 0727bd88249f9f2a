# ============================================================================
# test_eco_wiring.py : checks of the metal fix's wiring on small DEF files
# ============================================================================
# The moved-net check must fail where an unchanged net's wiring differs or a
# joined net loses more than its stubs, the splice must keep a joined net's
# wiring and take each net from the last round that routed it, and the
# blockage step must tell held wires from new ones.

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

HEAD = "VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def design(nets):
    """A DEF with a NETS section of the statements given (name, pins, wiring)."""
    lines = [HEAD, f"NETS {len(nets)} ;"]
    for name, pins, wiring in nets:
        head = f"    - {name} {pins} + USE SIGNAL"
        if wiring:
            first, *rest = wiring
            lines.append(f"{head}\n      + ROUTED {first}")
            lines += [f"      NEW {element}" for element in rest]
            lines[-1] += " ;"
        else:
            lines.append(f"{head} ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


HELD = ("held", "( a Y ) ( b A )", ["M2 ( 100 100 ) ( 500 * )", "M1 ( 100 100 ) VIA12"])
JOINED = ("joined", "( c Y ) ( d A ) ( e A )",
          ["M2 ( 100 300 ) ( 900 * )", "M2 ( 900 300 ) ( 1300 * )", "M1 ( 1300 300 ) VIA12"])
# The stub to e/A is the last segment and its via.
JOINED_TRIMMED = ("joined", "( c Y ) ( d A ) ( s B )", ["M2 ( 100 300 ) ( 900 * )"])
# The branch starts with the router's via onto the joined net's pin, which
# the net's kept wiring has too.
BRANCH = ["M1 ( 100 300 ) VIA12", "M3 ( 900 300 ) ( * 700 )", "M2 ( 900 300 ) VIA23"]
NEW = ("fresh", "( s Y ) ( e A )", ["M2 ( 1300 500 ) ( 1500 * )"])


def write(folder, name, nets):
    path = folder / name
    path.write_text(design(nets))
    return path


def lists(folder):
    (folder / "changed.txt").write_text("joined\nfresh\n")
    (folder / "joined.txt").write_text("joined\tadded\ts\tB\njoined\tremoved\te\tA\n")
    (folder / "branches.txt").write_text("eco_b1_branch_1\tjoined\n")


def moved(folder, after):
    lists(folder)
    before = write(folder, "before.def", [HELD, JOINED, ("fresh", "( s Y ) ( e A )", [])])
    trimmed = write(folder, "trimmed.def", [HELD, JOINED_TRIMMED, ("fresh", "( s Y ) ( e A )", [])])
    after_path = write(folder, "after.def", after)
    return subprocess.run([sys.executable, str(SCRIPTS / "moved_nets.py"), "--before", str(before),
                           "--trimmed", str(trimmed), "--after", str(after_path),
                           "--changed", str(folder / "changed.txt"), "--joined", str(folder / "joined.txt"),
                           "--out", str(folder / "moved.txt"), "--report", str(folder / "wiring.rpt")],
                          capture_output=True, text=True)


def test_moved_nets_passes_on_a_confined_change(tmp_path):
    joined = ("joined", JOINED_TRIMMED[1], JOINED_TRIMMED[2] + BRANCH[1:])
    result = moved(tmp_path, [HELD, joined, NEW])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  0 unchanged nets moved, 0 faults" in (tmp_path / "wiring.rpt").read_text()


def test_moved_nets_fails_where_an_unchanged_net_moves(tmp_path):
    shifted = ("held", HELD[1], ["M2 ( 100 136 ) ( 500 * )", "M1 ( 100 136 ) VIA12"])
    joined = ("joined", JOINED_TRIMMED[1], JOINED_TRIMMED[2] + BRANCH[1:])
    result = moved(tmp_path, [shifted, joined, NEW])
    assert result.returncode == 1
    assert (tmp_path / "moved.txt").read_text().split() == ["held"]


def test_moved_nets_fails_where_a_joined_net_loses_more_than_its_stub(tmp_path):
    rerouted = ("joined", JOINED_TRIMMED[1], ["M2 ( 100 336 ) ( 900 * )"] + BRANCH[1:])
    result = moved(tmp_path, [HELD, rerouted, NEW])
    assert result.returncode == 1
    assert "joined lost 1 wiring elements beyond its stubs" in (tmp_path / "wiring.rpt").read_text()


def splice(folder, rounds):
    lists(folder)
    kept = ("joined", JOINED_TRIMMED[1], JOINED_TRIMMED[2] + ["M1 ( 100 300 ) VIA12"])
    trimmed = write(folder, "trimmed.def", [HELD, kept, ("fresh", "( s Y ) ( e A )", [])])
    arguments = [sys.executable, str(SCRIPTS / "splice_nets.py"), "--trimmed", str(trimmed),
                 "--changed", str(folder / "changed.txt"), "--joined", str(folder / "joined.txt"),
                 "--branches", str(folder / "branches.txt"), "--out", str(folder / "spliced.def")]
    for number, nets in enumerate(rounds, 1):
        arguments += ["--routed", str(write(folder, f"routed_{number}.def", nets))]
    return subprocess.run(arguments, capture_output=True, text=True)


def test_splice_keeps_the_joined_wiring_and_takes_the_last_round(tmp_path):
    first = [("eco_b1_branch_1", "( s B ) ( d A )", BRANCH), ("fresh", NEW[1], ["M2 ( 1300 700 ) ( 1500 * )"])]
    # The second round routes the new net again and holds the branch, which
    # it writes without wiring in its NETS section.
    second = [("eco_b1_branch_1", "( s B ) ( d A )", []), NEW]
    result = splice(tmp_path, [first, second])
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "spliced.def").read_text()
    joined = text[text.index("- joined"):text.index("- fresh")]
    assert "M2 ( 100 300 ) ( 900 * )" in joined
    assert "M3 ( 900 300 ) ( * 700 )" in joined
    # The branch's point on the kept segment is not drawn twice
    assert joined.count("( 900 300 ) ( 900 * )") == 0
    fresh = text[text.index("- fresh"):]
    assert "( 1300 500 )" in fresh and "( 1300 700 )" not in fresh


def test_splice_fails_on_a_new_net_left_unrouted(tmp_path):
    result = splice(tmp_path, [[("eco_b1_branch_1", "( s B ) ( d A )", BRANCH),
                                ("fresh", "( s Y ) ( e A ) ( f A )", [])]])
    assert result.returncode != 0


def marker(kind, nets, box, layer="M2"):
    x1, y1, x2, y2 = box
    sources = " ".join(f"net:{name}" for name in nets)
    return f"violation type: {kind}\n\tsrcs: {sources}\n\tbbox = ( {x1}, {y1} ) - ( {x2}, {y2} ) on Layer {layer}\n"


def blockages(folder, markers, count=None):
    lists(folder)
    (folder / "drc.rpt").write_text("".join(markers))
    (folder / "count.txt").write_text(f"{len(markers) if count is None else count}\n")
    result = subprocess.run([sys.executable, str(SCRIPTS / "eco_blockages.py"), "--count", str(folder / "count.txt"),
                             "--drc", str(folder / "drc.rpt"), "--changed", str(folder / "changed.txt"),
                             "--joined", str(folder / "joined.txt"), "--branches", str(folder / "branches.txt"),
                             "--out", str(folder / "blockages.txt"), "--rip", str(folder / "again.txt")],
                            capture_output=True, text=True)
    return result


def test_blockages_pass_a_clean_layout(tmp_path):
    assert blockages(tmp_path, []).returncode == 0


def test_blockages_move_new_wires_off_held_ones(tmp_path):
    result = blockages(tmp_path, [
        marker("Lef58SpacingEndOfLine", ["held", "fresh"], (1.0, 2.0, 1.02, 2.018)),
        marker("Lef58EolKeepOut", ["joined", "fresh"], (3.0, 4.0, 3.026, 4.018)),
        marker("Overlap", ["joined"], (5.0, 5.0, 5.0, 5.0)),
    ])
    assert result.returncode == 1, result.stdout + result.stderr
    lines = (tmp_path / "blockages.txt").read_text().splitlines()
    # Held wire: a blockage with the margin; two new wires: one at the
    # marker, marked; a branch against its own net: none.
    assert "M2 980 1980 1040 2038" in lines
    assert "M2 2990 3990 3036 4028 pin eco_b1_branch_1" in lines
    assert len(lines) == 2
    # Both new wires of the held marker, one of the pair (the second by name
    # in the first round), and the branch of the joined net are routed again.
    assert (tmp_path / "again.txt").read_text().split() == ["eco_b1_branch_1", "fresh"]


def test_blockages_fail_on_a_violation_between_unchanged_nets(tmp_path):
    result = blockages(tmp_path, [marker("Short", ["held", "other"], (1.0, 1.0, 1.1, 1.1))])
    assert result.returncode == 2
    assert "no new wire takes part in" in result.stdout


def test_blockages_fail_on_a_count_that_the_report_does_not_hold(tmp_path):
    result = blockages(tmp_path, [marker("Short", ["held", "fresh"], (1.0, 1.0, 1.1, 1.1))], count=2)
    assert result.returncode not in (0, 1, 2) or "counted" in result.stderr
    assert result.returncode != 0
