# =============================================================================
# layout_db.py : DEF and LEF reading for the flow's reports
# =============================================================================

import os
import re

# Cells that are not logic: taps, fill and decap
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef",
]


class LayoutError(Exception):
    """A layout file that cannot be read as expected."""


# =============================================================================
# DEF
# =============================================================================

def _statements(lines):
    """Yield the ';'-terminated statements of a DEF section."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise LayoutError("statement without ';': " + " ".join(text)[:80])


def _section(lines, name):
    """Lines between 'NAME n ;' and 'END NAME', or None if absent."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s\s+\d+\s*;" % name, line):
            start = index + 1
        elif start is not None and line.startswith("END " + name):
            return lines[start:index]
    if start is not None:
        raise LayoutError("section %s has no END" % name)
    return None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and regions of a DEF file."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    design = {"path": path}
    for line in lines[:200]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            design["dbu"] = int(match.group(1))
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            design["die"] = tuple(int(value) for value in match.groups())
    for key in ("dbu", "die"):
        if key not in design:
            raise LayoutError("%s: no %s" % (path, key.upper()))

    rows = []
    for line in lines:
        match = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if match:
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            rows.append((int(x), int(y), int(count_x) * int(step_x)))
    design["rows"] = rows

    components = _section(lines, "COMPONENTS")
    if components is None:
        raise LayoutError("%s: no COMPONENTS section" % path)
    parts = []
    for statement in _statements(components):
        match = re.match(r"^- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise LayoutError("unparsed component: " + statement[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            parts.append({"name": unescape(name), "master": master, "status": status,
                          "x": int(x), "y": int(y), "orient": orient})
        else:
            parts.append({"name": unescape(name), "master": master, "status": "UNPLACED",
                          "x": None, "y": None, "orient": None})
    design["components"] = parts

    pins = []
    for statement in _statements(_section(lines, "PINS") or []):
        match = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise LayoutError("unparsed pin: " + statement[:80])
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins.append({"name": unescape(match.group(1)), "net": unescape(match.group(2)),
                     "direction": direction.group(1) if direction else None,
                     "layer": layer.group(1) if layer else None,
                     "special": "+ SPECIAL" in statement,
                     "x": int(place.group(2)) if place else None,
                     "y": int(place.group(3)) if place else None})
    design["pins"] = pins

    nets = {}
    for statement in _statements(_section(lines, "NETS") or []):
        match = re.match(r"^- (\S+)(.*);$", statement)
        if not match:
            raise LayoutError("unparsed net: " + statement[:80])
        name, rest = match.groups()
        rest = rest.split(" + ")[0]
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
    design["nets"] = nets

    regions = {}
    for statement in _statements(_section(lines, "REGIONS") or []):
        match = re.match(r"^- (\S+)(.*);$", statement)
        if not match:
            raise LayoutError("unparsed region: " + statement[:80])
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        regions[match.group(1)] = [tuple(int(value) for value in box) for box in boxes]
    design["regions"] = regions
    return design


# =============================================================================
# LEF
# =============================================================================

def read_lef(paths):
    """Size, class and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": None, "height": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def kit_masters():
    return read_lef([os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS])


# =============================================================================
# Names
# =============================================================================

def unit_of(name):
    """The unit an instance belongs to, from its flat name."""
    match = re.match(r"^(g_\w+\[\d+\]\.u_\w+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"^(u_\w+)\.", name)
    if match:
        return match.group(1)
    return "(top)"


def is_physical(master):
    return bool(PHYSICAL_MASTERS.match(master))
