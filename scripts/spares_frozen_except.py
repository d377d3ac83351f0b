#!/usr/bin/env python3
# ============================================================================
# spares_frozen_except.py : the [frozen] except list of release 1.3
# ============================================================================

# Sign-off's [frozen] clock_tree counts every cell with a clock pin as a
# sink, so each spare flip-flop, its clock tied low, shows as an added sink.

import re
import sys

BEGIN = "    # begin: written by scripts/spares_frozen_except.py"
END = "    # end: written by scripts/spares_frozen_except.py"
FLOP = re.compile(r"^SDF")


def fail(message):
    print("spares_frozen_except: %s" % message, file=sys.stderr)
    sys.exit(1)


def spare_flops(path):
    flops = []
    count = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[0].startswith("spare_g"):
                fail("%s: unparsed line: %s" % (path, line.strip()))
            count += 1
            if FLOP.match(fields[1]):
                flops.append((fields[0], fields[1]))
    if count == 0 or not flops:
        fail("%s lists no spare flip-flop" % path)
    return sorted(flops, key=lambda flop: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", flop[0])])


def block(flops):
    lines = [BEGIN,
             "    # Spare flip-flops: CLK tied low through the group's TIELO, on no",
             "    # chain; each counts as a new clock sink."]
    for name, master in flops:
        lines.append('    "%s",  # %s, CLK tied low' % (name, master))
    lines.append(END)
    return lines


def main(argv):
    write = "--write" in argv
    paths = [word for word in argv[1:] if word != "--write"]
    if len(paths) != 2:
        fail("usage: spares_frozen_except.py SPARE_CELLS CONFIG [--write]")
    cells_path, config_path = paths
    wanted = block(spare_flops(cells_path))
    with open(config_path) as stream:
        lines = stream.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail("%s: the marker lines are missing or repeated" % config_path)
    first = lines.index(BEGIN)
    last = lines.index(END)
    if last < first:
        fail("%s: the end marker stands before the begin marker" % config_path)
    present = lines[first:last + 1]
    if write:
        lines[first:last + 1] = wanted
        with open(config_path, "w") as stream:
            stream.write("\n".join(lines))
        print("spares_frozen_except: %d spare flip-flops written to %s" % (len(wanted) - 4, config_path))
        return 0
    if present != wanted:
        missing = sorted(set(wanted) - set(present))
        extra = sorted(set(present) - set(wanted))
        for line in missing[:5]:
            print("missing: " + line.strip())
        for line in extra[:5]:
            print("extra:   " + line.strip())
        fail("%s: the except list differs from the spare list (%d missing, %d extra)"
             % (config_path, len(missing), len(extra)))
    print("spares_frozen_except: PASS: %d spare flip-flops listed in %s" % (len(wanted) - 4, config_path))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
