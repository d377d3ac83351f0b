# =============================================================================
# change_list.py : reading a metal-only revision's change list
# =============================================================================

import re

# Everything from the first '#' of a line is a comment, as the layout
# stage reads it (flow/eco_metal/common.tcl)
COMMENT = "#"

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")


class ChangeListError(Exception):
    """A change list that cannot be read."""


def plain_name(name):
    """A name without its escapes: 'a\\[0\\]' and 'a[0]' are the same name."""
    return name.replace("\\", "")


class Connect:
    def __init__(self, number, instance, pin, net):
        self.number = number
        self.instance = plain_name(instance)
        self.pin = pin
        self.net = plain_name(net)


class ChangeList:
    """The statements of one change list, in file order.

    new_nets   names declared by 'net NAME'
    connects   one Connect for each 'connect INSTANCE PIN NET'
    """

    def __init__(self, path, release=""):
        self.path = path
        self.release = release
        self.new_nets = []
        self.connects = []
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise ChangeListError("cannot read change list %s: %s" % (self.path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                self.take(line.split(COMMENT, 1)[0].split(), number, line.strip())
        if not self.connects:
            raise ChangeListError("%s holds no connect statement" % self.path)

    def take(self, words, number, line):
        where = "%s line %d" % (self.path, number)
        if not words:
            return
        if words[0] == "net" and len(words) == 2:
            name = plain_name(words[1])
            if name in self.new_nets:
                raise ChangeListError("%s declares net %s a second time" % (where, name))
            self.new_nets.append(name)
        elif words[0] == "connect" and len(words) == 4:
            connect = Connect(number, *words[1:])
            for earlier in self.connects:
                if (earlier.instance, earlier.pin) == (connect.instance, connect.pin):
                    raise ChangeListError("%s names %s/%s again (first on line %d)"
                                          % (where, connect.instance, connect.pin, earlier.number))
            self.connects.append(connect)
        else:
            raise ChangeListError("%s is not a statement: %s" % (where, line))

    def used_spares(self):
        """Spares with a pin named in a connect statement."""
        return sorted({connect.instance for connect in self.connects
                       if SPARE_NAME.match(connect.instance)})

    def named_tie_nets(self):
        """Tie nets that a connect statement puts a pin on."""
        return sorted({connect.net for connect in self.connects if TIE_NET.match(connect.net)})

    def pin_nets(self):
        """{(instance, pin): net} of every connect statement."""
        return {(connect.instance, connect.pin): connect.net for connect in self.connects}


def spare_group(name):
    """The group number of a spare or a tie net, or None."""
    match = SPARE_NAME.match(name) or TIE_NET.match(name)
    return int(match.group(1)) if match else None


def read_with_release(argument):
    """A change list from 'PATH:RELEASE' (release after the last colon)."""
    path, colon, release = argument.rpartition(":")
    if not colon or not path or not release:
        raise ChangeListError("'%s' is not PATH:RELEASE" % argument)
    return ChangeList(path, release)
