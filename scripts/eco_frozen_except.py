# ============================================================================
# eco_frozen_except.py : the [frozen] except list of an ECO configuration
# ============================================================================
#
#   python3 scripts/eco_frozen_except.py REMOVED CLOCK_SINKS CONFIG [--write]
#
# REMOVED is the patch stage's list of swept cells (cell, master, reason),
# CLOCK_SINKS its list of new clock sinks (register or gate, clock, net,
# driver, ...). The except list of CONFIG's [frozen] table must name each
# removed cell, with its reason as a comment, and each new clock sink. The
# list stands between the marker lines below. Without --write the script
# compares and exits 1 on any difference; with --write it rewrites the
# block.

import sys

BEGIN = "    # begin: written by scripts/eco_frozen_except.py"
END = "    # end: written by scripts/eco_frozen_except.py"


def fail(message):
    print(f"eco_frozen_except: {message}", file=sys.stderr)
    sys.exit(1)


def rows(path, columns):
    found = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                fail(f"{path}: unparsed line: {line.strip()}")
            found.append(fields)
    if not found:
        fail(f"{path} lists nothing")
    return found


def block(removed, sinks):
    lines = [BEGIN,
             "    # Cells swept by the patch stage: no load once the ECO's logic drives",
             "    # their registers."]
    for cell, master, reason in (fields[:3] for fields in removed):
        lines.append(f'    "{cell}",  # {master}: {reason}')
    lines.append("    # New clock sinks: the ECO's registers and clock gates, each on an")
    lines.append("    # ungated leaf of its clock or behind its own new gate.")
    for name, clock, net, driver in (fields[:4] for fields in sinks):
        lines.append(f'    "{name}",  # {clock}, on {net} from {driver}')
    lines.append(END)
    return lines


def main(argv):
    write = "--write" in argv
    paths = [word for word in argv[1:] if word != "--write"]
    if len(paths) != 3:
        fail("usage: eco_frozen_except.py REMOVED CLOCK_SINKS CONFIG [--write]")
    removed_path, sinks_path, config_path = paths
    wanted = block(rows(removed_path, 3), rows(sinks_path, 4))
    with open(config_path) as stream:
        text = stream.read().split("\n")
    if BEGIN not in text or END not in text:
        fail(f"{config_path} has no marker lines for the except list")
    start, stop = text.index(BEGIN), text.index(END)
    if stop < start:
        fail(f"{config_path}: the end marker comes before the begin marker")
    if text[start:stop + 1] == wanted:
        print(f"eco_frozen_except: {config_path} lists {len(wanted) - 6} changes as the patch stage made them")
        return
    if not write:
        fail(f"{config_path}: the except list differs from the patch stage's lists (run with --write)")
    text[start:stop + 1] = wanted
    with open(config_path, "w") as stream:
        stream.write("\n".join(text))
    print(f"eco_frozen_except: {config_path} rewritten")


if __name__ == "__main__":
    main(sys.argv)
