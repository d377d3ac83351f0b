# =============================================================================
# def_wiring.py : regular wiring of DEF nets as pieces with shapes
# =============================================================================

# A piece is one path of a net's ROUTED statement (the text between NEW
# keywords): points on a layer, a via at its last point, or a patch. Its
# shapes are the rectangles it draws, in database units, from the layer
# widths and via definitions of the technology LEF.

import re

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
               "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]


class WiringError(Exception):
    """Wiring that this module cannot read."""


class Technology:
    """Routing widths and via shapes of a technology LEF, in DEF units."""

    def __init__(self, lef_path, units=1000):
        self.units = units
        self.width = {}
        self.vias = {}
        self._read(lef_path)

    def _read(self, path):
        layer = None
        via = None
        via_layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer is not None and via is None:
                    self.width.setdefault(layer, round(float(words[1]) * self.units))
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1]
                elif via is not None and words[0] == "RECT":
                    box = [round(float(value) * self.units) for value in words[1:5]]
                    self.vias[via].append((via_layer, tuple(box)))
                elif via is not None and words[0] == "END" and words[1:2] == [via]:
                    via = None

    def via_shapes(self, name, x, y):
        if name not in self.vias or not self.vias[name]:
            raise WiringError("via %s is not defined in the technology LEF" % name)
        return [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in self.vias[name]]

    def via_layers(self, name):
        return [layer for layer, _box in self.vias[name]]


class Piece:
    def __init__(self, text, layer, points, via, patch):
        self.text = text          # the path's own text, without NEW
        self.layer = layer        # the layer it starts on
        self.points = points      # [(x, y, ext or None)]
        self.via = via            # via name at the last point, or None
        self.patch = patch        # (x1, y1, x2, y2) offsets, or None
        self.shapes = []          # [(layer, (x1, y1, x2, y2))]

    def key(self):
        """Normalised content: equal pieces have equal keys."""
        return (self.layer, tuple(self.points), self.via, self.patch)

    def layers(self):
        return {layer for layer, _box in self.shapes}

    def is_patch(self):
        return self.patch is not None and self.via is None and len(self.points) == 1

    def length(self):
        total = 0
        for (x1, y1, _e1), (x2, y2, _e2) in zip(self.points, self.points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
        return total


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def parse_piece(text, technology):
    tokens = TOKEN.findall(text)
    if not tokens:
        raise WiringError("empty path")
    layer = tokens[0]
    index = 1
    points = []
    via = None
    patch = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(points) == 0 and via is None and patch is None or (via is None and patch is None):
                pass
            if via is not None or (patch is not None):
                raise WiringError("point after a via or patch: %s" % text.strip())
            if len(values) not in (2, 3):
                raise WiringError("unreadable point in: %s" % text.strip())
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            points.append((x, y, ext))
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(":
                raise WiringError("unreadable patch in: %s" % text.strip())
            close = tokens.index(")", index)
            patch = tuple(int(value) for value in tokens[index + 2:close])
            if len(patch) != 4:
                raise WiringError("unreadable patch in: %s" % text.strip())
            index = close + 1
        elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            raise WiringError("%s is not handled: %s" % (token, text.strip()))
        else:
            if via is not None:
                raise WiringError("two vias in one path: %s" % text.strip())
            via = token
            index += 1
    if not points:
        raise WiringError("path without a point: %s" % text.strip())
    piece = Piece(text.strip(), layer, points, via, patch)
    piece.shapes = piece_shapes(piece, technology)
    return piece


def piece_shapes(piece, technology):
    shapes = []
    if piece.layer not in technology.width:
        raise WiringError("layer %s has no width in the technology LEF" % piece.layer)
    width = technology.width[piece.layer]
    half = width // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(piece.points, piece.points[1:]):
        if x1 != x2 and y1 != y2:
            raise WiringError("diagonal segment: %s" % piece.text)
        begin = half if e1 is None else e1
        end = half if e2 is None else e2
        if (x1, y1) > (x2, y2):
            (x1, y1, begin), (x2, y2, end) = (x2, y2, end), (x1, y1, begin)
        if y1 == y2:
            shapes.append((piece.layer, (x1 - begin, y1 - half, x2 + end, y2 + half)))
        else:
            shapes.append((piece.layer, (x1 - half, y1 - begin, x2 + half, y2 + end)))
    x, y, _ext = piece.points[-1]
    if piece.via is not None:
        shapes.extend(technology.via_shapes(piece.via, x, y))
    if piece.patch is not None:
        x1, y1, x2, y2 = piece.patch
        shapes.append((piece.layer, (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def touches(box_a, box_b):
    """Rectangles that overlap or abut."""
    return box_a[0] <= box_b[2] and box_b[0] <= box_a[2] and box_a[1] <= box_b[3] and box_b[1] <= box_a[3]


def shapes_touch(shapes_a, shapes_b):
    for layer_a, box_a in shapes_a:
        for layer_b, box_b in shapes_b:
            if layer_a == layer_b and touches(box_a, box_b):
                return True
    return False


# =============================================================================
# DEF NETS section
# =============================================================================

def net_statements(lines):
    """Statements of the NETS section: {name: (first, last) line indices}."""
    statements = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if inside and text == "END NETS":
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = index
        if start is not None and text.endswith(";"):
            name = unescape(lines[start].split()[1])
            statements[name] = (start, index)
            start = None
    return statements


def read_net_names(path, tool):
    """One net name a line; '#' lines are comments. None fails."""
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise SystemExit("%s: FAIL: %s lists no net" % (tool, path))
    return names


def unescape(name):
    return name.replace("\\", "")


def split_statement(text):
    """(head, [piece texts]): the head is all before '+ ROUTED'."""
    body = text.rstrip()
    if body.endswith(";"):
        body = body[:-1]
    match = re.search(r"\+\s*ROUTED\b", body)
    if not match:
        return body, []
    head = body[:match.start()]
    wiring = body[match.end():]
    rest = re.search(r"\s\+\s*(?!ROUTED)[A-Z]", wiring)
    if rest:
        raise WiringError("attributes after the wiring are not handled")
    pieces = [piece.strip() for piece in re.split(r"\bNEW\b", wiring)]
    return head, [piece for piece in pieces if piece]


def read_net(lines, span, technology):
    first, last = span
    head, texts = split_statement("".join(lines[first:last + 1]))
    return head, [parse_piece(text, technology) for text in texts]


def write_net(head, pieces):
    """The statement's text with the given pieces as its wiring."""
    head = head.rstrip()
    if not pieces:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + pieces[0].text]
    for piece in pieces[1:]:
        lines.append("      NEW " + piece.text)
    return "\n".join(lines) + " ;\n"


# =============================================================================
# Coverage
# =============================================================================

def subtract(box, cutter):
    """Parts of box outside cutter, as up to four boxes."""
    x1, y1, x2, y2 = box
    c1, d1, c2, d2 = cutter
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [box]
    parts = []
    if d1 > y1:
        parts.append((x1, y1, x2, d1))
    if d2 < y2:
        parts.append((x1, d2, x2, y2))
    top = min(y2, d2)
    bottom = max(y1, d1)
    if c1 > x1:
        parts.append((x1, bottom, c1, top))
    if c2 < x2:
        parts.append((c2, bottom, x2, top))
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def covered(shapes, cover):
    """True if every shape lies inside the union of the cover's shapes on
    its own layer."""
    by_layer = {}
    for layer, box in cover:
        by_layer.setdefault(layer, []).append(box)
    for layer, box in shapes:
        pending = [box]
        for cutter in by_layer.get(layer, []):
            pending = [part for piece in pending for part in subtract(piece, cutter)]
            if not pending:
                break
        if pending:
            return False
    return True


def uncovered_length(piece, cover):
    """Centre-line length of a piece's segments outside the cover's shapes
    on its layer, in database units."""
    total = 0
    boxes = [box for layer, box in cover if layer == piece.layer]
    for (x1, y1, _e1), (x2, y2, _e2) in zip(piece.points, piece.points[1:]):
        if y1 == y2:
            low, high, fixed, across = min(x1, x2), max(x1, x2), y1, 0
        else:
            low, high, fixed, across = min(y1, y2), max(y1, y2), x1, 1
        spans = [(low, high)]
        for bx1, by1, bx2, by2 in boxes:
            if across == 0 and by1 <= fixed <= by2:
                cut = (bx1, bx2)
            elif across == 1 and bx1 <= fixed <= bx2:
                cut = (by1, by2)
            else:
                continue
            next_spans = []
            for a, b in spans:
                if cut[1] <= a or cut[0] >= b:
                    next_spans.append((a, b))
                    continue
                if cut[0] > a:
                    next_spans.append((a, cut[0]))
                if cut[1] < b:
                    next_spans.append((cut[1], b))
            spans = next_spans
        total += sum(b - a for a, b in spans)
    return total
