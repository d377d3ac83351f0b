# =============================================================================
# cones.py : the ECO's patch, as Tcl commands for the eco_patch stage
# =============================================================================
#
#   python3 flow/eco_glare_count/cones.py REGISTERS_TXT OLD_SYNTH_DIR NEW_SYNTH_DIR PATCH_TCL
#
# For each register of REGISTERS_TXT (written by scripts/eco_registers.py),
# takes the fan-in cone of its D pin in the ECO's synthesized netlist back
# to its boundary: an output of a register, of a macro, of a kit cell that
# the RTL instantiates by name (present in both netlists), or an input
# port. Tie cells inside a cone are copied with it.
#
# PATCH_TCL gets one command a line, which flow/eco_glare_count/patch.tcl
# defines and runs:
#   eco_register NAME MASTER CLOCK_PORT GATE
#                                         a new register, synthesized name;
#                                         GATE is the patch's name of the new
#                                         clock gate it sits behind, or -
#   eco_gate NAME MASTER CLOCK_PORT       a clock gate that synthesis inferred
#                                         for new registers alone
#   eco_cell NAME MASTER                  a new cone cell
#   eco_net NAME                          a new net
#   eco_boundary NET KIND INST PIN        NET stands for the start database's
#                                         net on INST/PIN (KIND reg, macro or
#                                         kit) or on port PIN (KIND port)
#   eco_connect INST PIN NET              a pin of a new cell or register
#   eco_redirect INST PIN NET             a changed register's D pin
# Cells and nets take the prefix eco_glare_ and their name in the ECO's
# netlist, so that each added cell can be traced to its origin.
#
# Fails (exit 1) where a changed register's clock gate is not the same,
# with the same enable logic, in both netlists; where a new register sits
# behind a gate that the start netlist also has, or behind two gates; or
# on a verdict it does not know.

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import eco_registers as er  # noqa: E402

PREFIX = "eco_glare_"
GENERATOR = "flow/eco_glare_count/cones.py"


def read_listed(path):
    """(instance, verdict) of each register that the list names."""
    listed = []
    with open(path) as handle:
        first = handle.readline()
        if "eco_registers.py" not in first:
            raise er.EcoError(f"{path}: not written by scripts/eco_registers.py")
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise er.EcoError(f"{path}: unread line {line.strip()[:80]}")
            listed.append((fields[0], fields[3]))
    return listed


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    def __init__(self, old, new, kit):
        self.old = old
        self.new = new
        self.view = er.ConeView(new, kit)
        self.lines = []
        self.cells = {}
        self.nets = {}
        self.boundaries = {}

    def net_name(self, net):
        if net not in self.nets:
            self.nets[net] = PREFIX + net
            self.lines.append(f"eco_net {tcl_word(self.nets[net])}")
        return self.nets[net]

    def boundary(self, net):
        """The patch's name of a boundary net, declared once."""
        if net in self.boundaries:
            return self.boundaries[net]
        leaf = self.view.leaf(net)
        kind, _, where = leaf.partition(":")
        name = PREFIX + "boundary." + net
        if kind == "port":
            self.lines.append(f"eco_boundary {tcl_word(name)} port {{}} {tcl_word(where)}")
        elif kind in ("reg", "macro", "kit"):
            inst, pin = where.rsplit("/", 1)
            self.lines.append(f"eco_boundary {tcl_word(name)} {kind} {tcl_word(inst)} {pin}")
        else:
            raise er.EcoError(f"net {net}: boundary of kind {kind} cannot be patched")
        self.boundaries[net] = name
        return name

    def patch_net(self, net, new_registers):
        """The patch's name for a net of the ECO's netlist."""
        driver = self.new.driver.get(net)
        if driver is not None and driver[0] in new_registers:
            return self.net_name(net)
        leaf = self.view.leaf(net)
        if leaf is None or leaf.startswith("const:"):
            return self.net_name(net)
        if leaf.startswith("reg:") and leaf[4:].rsplit("/", 1)[0] in new_registers:
            return self.net_name(net)
        return self.boundary(net)

    def cone(self, roots):
        """Cells of the cones of the roots, ties included, each after the
        cells that drive its inputs (so that the patch stage can reuse a
        start cell for a cell whose inputs it already has)."""
        order = []
        placed = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                leaf = self.view.leaf(net)
                if leaf is not None and not leaf.startswith("const:"):
                    continue
                cell_name, _pin = self.new.driver[net]
                if cell_name in placed:
                    continue
                cell = self.new.cells[cell_name]
                if expanded:
                    placed.add(cell_name)
                    order.append(cell)
                    continue
                stack.append((net, True))
                for pin in reversed(self.new.input_pins(cell)):
                    stack.append((cell.pins[pin], False))
        return order

    def build(self, listed):
        new_registers = {name for name, verdict in listed if verdict == "new"}
        changed = [name for name, verdict in listed if verdict in ("differs", "undecided")]
        unknown = [(name, verdict) for name, verdict in listed if verdict not in ("new", "differs", "undecided")]
        if unknown:
            raise er.EcoError(f"verdicts that the patch does not handle: {unknown[:5]}")

        # New registers: their clock comes straight from a port, or through
        # one clock gate that synthesis inferred for new registers alone.
        # Such a gate is added with them; its test enable is left to the
        # patch stage, which ties it to scan_en as flow/scan_swap.tcl does.
        gates = {}
        gated = {}
        for name in sorted(new_registers):
            register = self.new.cells[name]
            port, path_gates = self.view.clock_path(register)
            if len(path_gates) > 1:
                raise er.EcoError(f"new register {name} sits behind {len(path_gates)} clock gates")
            if path_gates:
                gate = path_gates[0]
                if gate.name in self.old.cells:
                    raise er.EcoError(f"new register {name} sits behind {gate.name}, a gate of the start netlist")
                gates[gate.name] = (gate, port)
                gated[name] = gate
        for gate_name, (gate, port) in sorted(gates.items()):
            self.lines.append(f"eco_gate {tcl_word(PREFIX + gate_name)} {gate.master} {port}")
        for name in sorted(new_registers):
            register = self.new.cells[name]
            port, _ = self.view.clock_path(register)
            gate_word = tcl_word(PREFIX + gated[name].name) if name in gated else "-"
            self.lines.append(f"eco_register {tcl_word(name)} {register.master} {port} {gate_word}")
        for gate_name, (gate, _port) in sorted(gates.items()):
            for register_name in self.new.loads.get(gate.pins["GCLK"], []):
                if register_name[0] not in new_registers:
                    raise er.EcoError(f"new gate {gate_name} also clocks {register_name[0]}")

        # Changed registers keep their clock gate: it must be the same
        # gate, with the same enable logic, in both netlists.
        old_view = er.ConeView(self.old, self.view.kit_cells)
        for name in changed:
            _port, new_gates = self.view.clock_path(self.new.cells[name])
            _port, old_gates = old_view.clock_path(self.old.cells[name])
            new_names = [gate.name for gate in new_gates]
            old_names = [gate.name for gate in old_gates]
            if new_names != old_names:
                raise er.EcoError(f"{name}: clock gates {new_names} in the ECO against {old_names}")
            for new_gate, old_gate in zip(new_gates, old_gates):
                for pin in ("ENA", "SE"):
                    if self.view.net_hash(new_gate.pins[pin]) != old_view.net_hash(old_gate.pins[pin]):
                        raise er.EcoError(f"{name}: the {pin} logic of {new_gate.name} differs")

        roots = [self.new.cells[name].pins["D"] for name in sorted(new_registers) + changed]
        roots += [gate.pins["ENA"] for gate, _port in gates.values()]
        cells = self.cone(roots)
        for cell in cells:
            self.lines.append(f"eco_cell {tcl_word(PREFIX + cell.name)} {cell.master}")
        for cell in cells:
            for pin, net in sorted(cell.pins.items()):
                self.lines.append(f"eco_connect {tcl_word(PREFIX + cell.name)} {pin} "
                                  f"{tcl_word(self.patch_net(net, new_registers))}")
        for gate_name, (gate, _port) in sorted(gates.items()):
            self.lines.append(f"eco_connect {tcl_word(PREFIX + gate_name)} ENA "
                              f"{tcl_word(self.patch_net(gate.pins['ENA'], new_registers))}")
            self.lines.append(f"eco_connect {tcl_word(PREFIX + gate_name)} GCLK "
                              f"{tcl_word(self.net_name(gate.pins['GCLK']))}")
        for name in sorted(gated):
            self.lines.append(f"eco_connect {tcl_word(name)} CLK {tcl_word(self.net_name(gated[name].pins['GCLK']))}")
        for name in sorted(new_registers):
            register = self.new.cells[name]
            for pin in ("D", "QN"):
                self.lines.append(f"eco_connect {tcl_word(name)} {pin} "
                                  f"{tcl_word(self.patch_net(register.pins[pin], new_registers))}")
        for name in changed:
            net = self.new.cells[name].pins["D"]
            self.lines.append(f"eco_redirect {tcl_word(name)} D {tcl_word(self.patch_net(net, new_registers))}")
        self.gates = gates
        return cells


def main(argv):
    if len(argv) != 5:
        print("usage: cones.py REGISTERS_TXT OLD_SYNTH_DIR NEW_SYNTH_DIR PATCH_TCL", file=sys.stderr)
        return 1
    registers_txt, old_dir, new_dir, patch_tcl = argv[1], pathlib.Path(argv[2]), pathlib.Path(argv[3]), argv[4]
    try:
        listed = read_listed(registers_txt)
        directions = er.read_pin_directions()
        old = er.Netlist(old_dir / "tenaya_npu.v", directions)
        new = er.Netlist(new_dir / "tenaya_npu.v", directions)
        kit = er.kit_cell_names(old, new)
        patch = Patch(old, new, kit)
        cells = patch.build(listed)
    except (er.EcoError, OSError, KeyError) as error:
        print(f"cones: {error}", file=sys.stderr)
        return 1

    kinds = {}
    for cell in cells:
        kind = er.function_class(cell.master)
        kinds[kind] = kinds.get(kind, 0) + 1
    header = [
        f"# generated-by: {GENERATOR}",
        f"# registers: {registers_txt}; netlist: {new_dir}/tenaya_npu.v",
        f"# new registers {sum(1 for _n, v in listed if v == 'new')}, changed registers "
        f"{sum(1 for _n, v in listed if v != 'new')}, cone cells {len(cells)}, "
        f"new clock gates {len(patch.gates)}, new nets {len(patch.nets)}, boundary nets {len(patch.boundaries)}",
        "# cone cells by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())),
    ]
    pathlib.Path(patch_tcl).write_text("\n".join(header + patch.lines) + "\n")
    print("\n".join(header))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
