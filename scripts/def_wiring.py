# ============================================================================
# def_wiring.py : routed wiring of DEF net statements
# ============================================================================

import re

TOKEN = re.compile(r"\(|\)|[^\s()]+")


class WiringError(Exception):
    pass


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
        raise WiringError(f"{path} has no NETS section")
    return statements


def split_statement(text):
    """Head of a statement (name, pins and properties) and its wiring text."""
    at = text.find("+ ROUTED")
    body = text.rstrip()
    if not body.endswith(";"):
        raise WiringError(f"statement without an end: {text[:80]}")
    body = body[:-1]
    if at < 0:
        return body.rstrip(), ""
    return body[:at].rstrip(), body[at + len("+ ROUTED"):]


class Element:
    """One path of a net's routing: a segment, a via or a patch."""

    def __init__(self, kind, layer, points, name=None, rect=None, text=None):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.name = name
        self.rect = rect
        self.text = text

    def key(self):
        return (self.kind, self.layer, tuple(self.points), self.name, self.rect)

    def render(self):
        if self.text is not None:
            return self.text
        (x1, y1) = self.points[0]
        if self.kind == "segment":
            (x2, y2) = self.points[1]
            return f"{self.layer} ( {x1} {y1} ) ( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2} )"
        if self.kind == "via":
            return f"{self.layer} ( {x1} {y1} ) {self.name}"
        return f"{self.layer} ( {x1} {y1} ) RECT ( {' '.join(str(v) for v in self.rect)} )"


def parse_wiring(text):
    """Elements of the wiring text that follows '+ ROUTED'."""
    elements = []
    for chunk in re.split(r"\bNEW\b", text):
        chunk = " ".join(chunk.split())
        if not chunk:
            continue
        tokens = TOKEN.findall(chunk)
        # The fix's spaced rule keeps the default width, so a taper to the
        # default rule draws the same wire.
        if len(tokens) > 1 and tokens[1] == "TAPER":
            del tokens[1]
            chunk = " ".join(token for token in chunk.split() if token != "TAPER")
        if "+" in tokens or "MASK" in tokens or "VIRTUAL" in tokens or "TAPER" in tokens or "STYLE" in tokens:
            raise WiringError(f"unsupported wiring: {chunk}")
        layer = tokens[0]
        position = 1
        points = []
        last = None
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                raise WiringError(f"unparsed point in: {chunk}")
            if len(values) == 3:
                raise WiringError(f"point with an extension in: {chunk}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            last = (x, y)
            position = end + 1
            if position < len(tokens) and tokens[position] == "RECT":
                break
        rest = tokens[position:]
        if len(points) == 2 and not rest:
            if points[0][0] != points[1][0] and points[0][1] != points[1][1]:
                raise WiringError(f"diagonal segment: {chunk}")
            elements.append(Element("segment", layer, points, text=chunk))
        elif len(points) == 1 and len(rest) == 1:
            elements.append(Element("via", layer, points, name=rest[0], text=chunk))
        elif len(points) == 1 and len(rest) == 7 and rest[0] == "RECT" and rest[1] == "(" and rest[6] == ")":
            elements.append(Element("patch", layer, points, rect=tuple(int(v) for v in rest[2:6]), text=chunk))
        else:
            raise WiringError(f"unparsed wiring: {chunk}")
    return elements


def render_statement(head, elements):
    """A statement from its head and its wiring elements."""
    if not elements:
        return f"{head} ;\n"
    lines = [f"{head}\n      + ROUTED {elements[0].render()}"]
    lines += [f"      NEW {element.render()}" for element in elements[1:]]
    return "\n".join(lines) + " ;\n"


def replace_statements(source_path, out_path, replacements):
    """Copies a DEF, putting in the statements of the nets named."""
    done = set()
    inside = False
    current = None
    with open(source_path) as source, open(out_path, "w") as out:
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
                if name in replacements:
                    out.write(replacements[name])
                    done.add(name)
                else:
                    out.write("".join(current))
                current = None
    missing = set(replacements) - done
    if missing:
        raise WiringError(f"{len(missing)} nets not in {source_path}, such as {sorted(missing)[0]}")
    return len(done)
