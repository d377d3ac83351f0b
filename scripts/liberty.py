# =============================================================================
# liberty.py : Liberty groups, attributes and table look-up
# =============================================================================

import bisect
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    """A Liberty file that cannot be read as expected."""


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if not text[position:].strip():
                return
            raise LibertyError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        comment, string, mark, _continuation, word = match.groups()
        if comment or (string is None and mark is None and word is None):
            continue
        if string is not None:
            yield ("value", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("value", word)


def parse(text):
    """The top group of a Liberty text."""
    stream = list(tokens(text))
    top, position = _statement(stream, 0)
    if not isinstance(top, Group):
        raise LibertyError("the file does not start with a group")
    return top


def _expect(stream, position, mark):
    if position >= len(stream) or stream[position] != ("mark", mark):
        found = stream[position] if position < len(stream) else "the end"
        raise LibertyError("'%s' expected, %s found" % (mark, found))
    return position + 1


def _statement(stream, position):
    """One attribute or group from position; returns it and the next position."""
    kind, name = stream[position]
    if kind != "value":
        raise LibertyError("a name expected, '%s' found" % name)
    position += 1
    if stream[position] == ("mark", ":"):
        value, position = stream[position + 1][1], position + 2
        if position < len(stream) and stream[position] == ("mark", ";"):
            position += 1
        return (name, value), position
    position = _expect(stream, position, "(")
    args = []
    while stream[position] != ("mark", ")"):
        if stream[position] != ("mark", ","):
            args.append(stream[position][1])
        position += 1
    position += 1
    if position < len(stream) and stream[position] == ("mark", "{"):
        group = Group(name, args)
        position += 1
        while stream[position] != ("mark", "}"):
            item, position = _statement(stream, position)
            if isinstance(item, Group):
                group.groups.append(item)
            elif isinstance(item[1], list):
                group.complex[item[0]] = item[1]
            else:
                group.attributes[item[0]] = item[1]
        return group, position + 1
    if position < len(stream) and stream[position] == ("mark", ";"):
        position += 1
    return (name, args), position


def read(path):
    with open(path) as handle:
        return parse(handle.read())


# =============================================================================
# Tables
# =============================================================================

def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def _interpolate(axis, point):
    """Index below the point and its weight, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def look_up(table, templates, point):
    """A table's value at point, a dict of template variables to values."""
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    for number in ("1", "2"):
        name = template.attributes.get("variable_" + number) if template else None
        index = table.complex.get("index_" + number) or (template.complex.get("index_" + number) if template else None)
        if name is not None and index is not None:
            variables.append((name, numbers(index[0])))
    rows = [numbers(row) for row in table.complex["values"]]
    if not variables:
        return rows[0][0]
    for name, _ in variables:
        if name not in point:
            raise LibertyError("no reference value for the table variable %s" % name)
    first_index, first_weight = _interpolate(variables[0][1], point[variables[0][0]])
    if len(variables) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[first_index] + first_weight * (line[first_index + 1] - line[first_index]) if len(line) > 1 else line[0]
    second_index, second_weight = _interpolate(variables[1][1], point[variables[1][0]])

    def row_value(row):
        if len(row) == 1:
            return row[0]
        return row[second_index] + second_weight * (row[second_index + 1] - row[second_index])

    low = row_value(rows[first_index])
    high = row_value(rows[first_index + 1]) if len(rows) > 1 else low
    return low + first_weight * (high - low)
