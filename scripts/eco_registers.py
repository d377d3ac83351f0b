# =============================================================================
# eco_registers.py : registers whose next state a functional ECO changes
# =============================================================================
#
#   python3 scripts/eco_registers.py OLD_SYNTH_DIR NEW_SYNTH_DIR OUT_FILE
#       [--expect FILE] [--work DIR] [--threads N] [--sat-timeout S]
#
# Compares two synthesized netlists of the design (tenaya_npu.v and
# registers.tsv in each folder): release 1.1's and the ECO's. A register
# is listed when
#   1. it is new (in the new netlist only), or gone (in the old one only);
#   2. its next state differs: the function of its D input, taken with the
#      enables of the clock gates on its clock path (a gated register keeps
#      its value while a gate is shut), in terms of register outputs, input
#      ports, macro outputs and outputs of the kit cells that the RTL
#      instantiates by name; or
#   3. its clock comes from another port.
# Structurally equal cones (same cells in the same order, names aside) are
# equal. Each register whose cone differs in structure is compared
# functionally: a miter of the two cones, with the kit's Liberty functions,
# proved by Yosys's SAT solver. A proof that finds a difference lists the
# register as "differs"; one that ends without an answer lists it as
# "undecided", which counts as a difference. A proof that cannot run fails
# the script.
#
# OUT_FILE gets one line a listed register: its instance name in the new
# netlist (the old one for a gone register), its source name, its clock
# port, and the verdict (new, gone, differs, undecided, clock).
# With --expect, the list is held against the registers that the ECO is
# meant to change (one line a pattern: verdict, name with * as the only
# wildcard, count): a listed register that no pattern takes, or a pattern
# whose count is not met, fails the check. The exit code is 0 when the
# list was written and met its expectation; 1 on any error or miss.

import argparse
import concurrent.futures
import gzip
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
LEF_DIR = os.path.join(PLATFORM_DIR, "lef")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_MASTERS = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32", "fakeram7_64x256"]

# Liberty files whose cell functions the proof uses: every combinational
# cell that synthesis maps to, in both Vt flavours
PROOF_LIBS = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
]

GENERATOR = "scripts/eco_registers.py"


class EcoError(Exception):
    """An input that cannot be read or compared as expected."""


# =============================================================================
# Cell views
# =============================================================================

def read_pin_directions():
    """{master: {pin: INPUT|OUTPUT|INOUT}} from the kit's cell and SRAM LEFs."""
    directions = {}
    files = [os.path.join(LEF_DIR, name) for name in CELL_LEFS]
    files += [os.path.join(LEF_DIR, master + ".lef") for master in SRAM_MASTERS]
    for path in files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    if not directions:
        raise EcoError("no cell read from the kit's LEFs")
    return directions


def is_register_master(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_gate_master(master):
    return master.startswith("ICG")


def is_tie_master(master):
    return master.startswith("TIE")


def function_class(master):
    """A master's name without drive and Vt: cells of one class compute the
    same function of the same pins."""
    return re.sub(r"x\d*p?\d*f?_ASAP7_75t_\w+$", "", master)


# =============================================================================
# Netlist
# =============================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CELL_HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.*);")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def plain(name):
    """A Verilog name without the escape and its closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat gate-level netlist as gatesyn writes it."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self._read()
        self._index()

    def _read(self):
        opener = gzip.open if str(self.path).endswith(".gz") else open
        cell = None
        with opener(self.path, "rt") as text:
            for line in text:
                if cell is not None:
                    if line.strip() == ");":
                        cell = None
                        continue
                    match = PIN_LINE.match(line)
                    if not match:
                        raise EcoError(f"{self.path}: unread pin line in {cell.name}: {line.strip()[:80]}")
                    self._connect(cell, match.group(1), match.group(2))
                    continue
                match = CELL_HEAD.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    cell = Cell(plain(match.group(2)), match.group(1))
                    if cell.name in self.cells:
                        raise EcoError(f"{self.path}: cell {cell.name} twice")
                    self.cells[cell.name] = cell
                    continue
                match = PORT_DECL.match(line)
                if match:
                    kind, high, low, names = match.groups()
                    for name in names.split(","):
                        name = plain(name)
                        if high is None:
                            bits = [name]
                        else:
                            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                if line.strip().startswith("assign"):
                    raise EcoError(f"{self.path}: assign statements are not read")

    def _connect(self, cell, pin, text):
        text = text.strip()
        if not text:
            return
        if text.startswith("{"):
            # A bus pin of a macro, most significant bit first
            nets = [plain(token) for token in NET_TOKEN.findall(text[1:-1])]
            width = len(nets)
            for index, net in enumerate(nets):
                cell.pins[f"{pin}[{width - 1 - index}]"] = net
        else:
            cell.pins[pin] = plain(text)

    def _index(self):
        for cell in self.cells.values():
            pins = self.directions.get(cell.master)
            if pins is None:
                raise EcoError(f"{self.path}: no LEF view of {cell.master} ({cell.name})")
            for pin, net in cell.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise EcoError(f"{self.path}: {cell.master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append((cell.name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def input_pins(self, cell):
        pins = self.directions[cell.master]
        return sorted(pin for pin in cell.pins if pins.get(pin) == "INPUT")

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if is_register_master(cell.master)}


def read_register_table(path):
    """{instance: (source, polarity)} of the kept registers of registers.tsv."""
    table = {}
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# generated-by"):
            raise EcoError(f"{path}: no generated-by line")
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["# source", "fate", "instance", "pin", "polarity"]:
            raise EcoError(f"{path}: unexpected columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise EcoError(f"{path}: unread line {line.strip()[:80]}")
            source, fate, instance, pin, polarity = fields[:5]
            if fate == "kept":
                table[instance] = (source, f"{pin} {polarity}")
    return table


# =============================================================================
# Cones
# =============================================================================

GENERATED = re.compile(r"(^|\.)_\d+_$|\$")


class ConeView:
    """Next-state cones of one netlist, with leaves named alike in both
    netlists: ports, register outputs, macro outputs and kit cells."""

    def __init__(self, netlist, kit_cells):
        self.netlist = netlist
        self.kit_cells = kit_cells
        self.hashes = {}

    def leaf(self, net):
        """The leaf name of a net, or None if its driver is logic to follow."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        cell_name, pin = driver
        if cell_name == "":
            return f"port:{pin}"
        cell = self.netlist.cells[cell_name]
        if is_register_master(cell.master):
            return f"reg:{cell_name}/{pin}"
        if self.netlist.directions[cell.master].get("clk") or cell.master.startswith("fakeram"):
            return f"macro:{cell_name}/{pin}"
        if cell_name in self.kit_cells:
            return f"kit:{cell_name}/{pin}"
        if is_gate_master(cell.master):
            return f"gclk:{cell_name}"
        if is_tie_master(cell.master):
            return "const:1" if pin == "H" else "const:0"
        return None

    def net_hash(self, net):
        """Structural hash of the logic that drives a net."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            top, expanded = stack.pop()
            if top in self.hashes:
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.hashes[top] = leaf
                continue
            cell_name, pin = self.netlist.driver[top]
            cell = self.netlist.cells[cell_name]
            inputs = [cell.pins[p] for p in self.netlist.input_pins(cell)]
            if not expanded:
                if top in visiting:
                    raise EcoError(f"combinational loop through {top}")
                visiting.add(top)
                stack.append((top, True))
                stack.extend((n, False) for n in inputs if n not in self.hashes)
                continue
            visiting.discard(top)
            text = function_class(cell.master) + "." + pin + "(" + ",".join(self.hashes[n] for n in inputs) + ")"
            self.hashes[top] = hashlib.sha1(text.encode()).hexdigest()[:20]
        return self.hashes[net]

    def clock_path(self, register):
        """The clock port and the gates (ICG cells) on a register's clock."""
        net = register.pins.get("CLK")
        gates = []
        for _depth in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, gates
            cell_name, pin = driver
            if cell_name == "":
                return pin, gates
            cell = self.netlist.cells[cell_name]
            if is_gate_master(cell.master):
                gates.append(cell)
                net = cell.pins["CLK"]
            elif function_class(cell.master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = cell.pins["A"]
            else:
                return None, gates
        return None, gates

    def signature(self, register):
        """(clock port, structural hash of the next state) of a register."""
        port, gates = self.clock_path(register)
        parts = [self.net_hash(register.pins["D"])]
        for gate in gates:
            parts.append("en(" + self.net_hash(gate.pins["ENA"]) + "," + self.net_hash(gate.pins["SE"]) + ")")
        return port, "|".join(parts)

    def cone_cells(self, nets):
        """Cells between the nets and their leaves."""
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            cell_name, _pin = self.netlist.driver[net]
            if cell_name in seen:
                continue
            seen.add(cell_name)
            cell = self.netlist.cells[cell_name]
            cells.append(cell)
            stack.extend(cell.pins[p] for p in self.netlist.input_pins(cell))
        return cells


def kit_cell_names(old, new):
    """Cells that the RTL instantiates by name: in both netlists, with a name
    that synthesis did not generate, and neither a register nor a gate
    that synthesis inferred."""
    names = set()
    for name, cell in new.cells.items():
        if name not in old.cells or GENERATED.search(name):
            continue
        if is_register_master(cell.master):
            continue
        names.add(name)
    return names


# =============================================================================
# Functional proof
# =============================================================================

def verilog_id(name):
    return "\\" + name + " "


class ProofModule:
    """One netlist's next-state function of a register, as a Verilog module
    whose inputs are the cone's leaves."""

    def __init__(self, view, register, module_name):
        self.view = view
        self.register = register
        self.module_name = module_name

    def leaves_and_cells(self):
        view = self.view
        _port, gates = view.clock_path(self.register)
        roots = [self.register.pins["D"]]
        for gate in gates:
            roots += [gate.pins["ENA"], gate.pins["SE"]]
        cells = view.cone_cells(roots)
        leaves = {}
        for net in roots:
            if view.leaf(net) is not None:
                leaves[net] = view.leaf(net)
        for cell in cells:
            for pin in view.netlist.input_pins(cell):
                net = cell.pins[pin]
                if view.leaf(net) is not None:
                    leaves[net] = view.leaf(net)
        return gates, cells, leaves

    def text(self, leaf_ports):
        gates, cells, leaves = self.leaves_and_cells()
        own = f"reg:{self.register.name}/QN"
        lines = [f"module {self.module_name} ("]
        lines.append("  " + ",\n  ".join(f"input {leaf_ports[leaf]}" for leaf in sorted(leaf_ports)) + ",")
        lines.append("  output next_state);")
        wires = set()
        for cell in cells:
            wires.update(cell.pins.values())
        net_of_leaf = {}
        for net, leaf in leaves.items():
            net_of_leaf.setdefault(leaf, []).append(net)
        for net in sorted(wires | set(leaves)):
            lines.append(f"  wire {verilog_id('n.' + net)};")
        for leaf, nets in net_of_leaf.items():
            for net in nets:
                if leaf.startswith("const:"):
                    lines.append(f"  assign {verilog_id('n.' + net)} = 1'b{leaf[-1]};")
                else:
                    lines.append(f"  assign {verilog_id('n.' + net)} = {leaf_ports[leaf]};")
        for index, cell in enumerate(cells):
            connections = ", ".join(f".{pin}({verilog_id('n.' + net)})" for pin, net in sorted(cell.pins.items()))
            lines.append(f"  {cell.master} c{index} ({connections});")
        # Stored value: the register holds D and shows it inverted on QN.
        enable = " & ".join(f"({verilog_id('n.' + g.pins['ENA'])} | {verilog_id('n.' + g.pins['SE'])})"
                            for g in gates) or "1'b1"
        held = f"~{leaf_ports[own]}"
        lines.append(f"  assign next_state = ({enable}) ? {verilog_id('n.' + self.register.pins['D'])} : {held};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", set(leaves.values()) | {own}


def proof_libs():
    return [os.path.join(LIB_DIR, pattern.format(vt=vt)) for vt in ("LVT", "SLVT") for pattern in PROOF_LIBS]


def proof_modules(name, old_view, new_view, index):
    """Verilog of the two next-state modules of one register, on shared leaves."""
    old_module = ProofModule(old_view, old_view.netlist.cells[name], f"old_{index}")
    new_module = ProofModule(new_view, new_view.netlist.cells[name], f"new_{index}")
    leaves = {f"reg:{name}/QN"}
    for module in (old_module, new_module):
        leaves |= set(module.leaves_and_cells()[2].values())
    leaves = {leaf for leaf in leaves if not leaf.startswith("const:")}
    ports = {leaf: f"l{number}" for number, leaf in enumerate(sorted(leaves))}
    return old_module.text(ports)[0] + new_module.text(ports)[0]


def prove_batch(names, old_view, new_view, work, sat_timeout):
    """{register: equal|differs|undecided} for registers in both netlists,
    in one Yosys run: a miter of the two next-state modules of each, and a
    SAT proof that no input sets it."""
    folder = pathlib.Path(tempfile.mkdtemp(prefix="proof_", dir=work))
    with open(folder / "cones.v", "w") as verilog:
        for index, name in enumerate(names):
            verilog.write(proof_modules(name, old_view, new_view, index))
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in proof_libs()]
    script += ["read_verilog cones.v", "hierarchy"]
    for index, name in enumerate(names):
        script += [
            f"log PROOF {index}",
            f"miter -equiv -flatten -make_outputs old_{index} new_{index} miter_{index}",
            f"sat -prove trigger 0 -timeout {sat_timeout} miter_{index}",
        ]
    script.append("log PROOF end")
    (folder / "proof.ys").write_text("\n".join(script) + "\n")
    (folder / "registers.txt").write_text("\n".join(names) + "\n")
    result = subprocess.run(["yosys", "-l", "proof.log", "-s", "proof.ys"], cwd=folder,
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    log = (folder / "proof.log").read_text() if (folder / "proof.log").exists() else ""
    if result.returncode != 0 or "PROOF end" not in log:
        raise EcoError(f"proof run {folder} failed (yosys exit {result.returncode}); see its proof.log")
    parts = re.split(r"^PROOF (\d+|end)$", log, flags=re.M)
    verdicts = {}
    for label, text in zip(parts[1::2], parts[2::2]):
        if label == "end":
            continue
        name = names[int(label)]
        if "SAT proof finished - no model found: SUCCESS" in text:
            verdicts[name] = "equal"
        elif "SAT proof finished - model found: FAIL" in text:
            verdicts[name] = "differs"
        elif "Interrupted SAT solver" in text or "TIMEOUT" in text.upper():
            verdicts[name] = "undecided"
        else:
            raise EcoError(f"proof of {name} in {folder} ended without a verdict")
    if len(verdicts) != len(names):
        raise EcoError(f"proof run {folder} gave {len(verdicts)} verdicts for {len(names)} registers")
    return verdicts, folder


# =============================================================================
# Comparison
# =============================================================================

def compare(old_dir, new_dir, work, threads, sat_timeout, log):
    directions = read_pin_directions()
    old = Netlist(old_dir / "tenaya_npu.v", directions)
    new = Netlist(new_dir / "tenaya_npu.v", directions)
    old_table = read_register_table(old_dir / "registers.tsv")
    new_table = read_register_table(new_dir / "registers.tsv")
    log(f"read {old.path}: {len(old.cells)} cells, {len(old.registers())} registers")
    log(f"read {new.path}: {len(new.cells)} cells, {len(new.registers())} registers")

    for netlist, table in ((old, old_table), (new, new_table)):
        registers = set(netlist.registers())
        if registers != set(table):
            extra = sorted(registers ^ set(table))[:5]
            raise EcoError(f"{netlist.path}: registers differ from registers.tsv, such as {extra}")

    kit = kit_cell_names(old, new)
    log(f"kit cells named alike in both netlists: {len(kit)}")
    old_view = ConeView(old, kit)
    new_view = ConeView(new, kit)

    listed = []
    for name in sorted(set(new.registers()) - set(old.registers())):
        port, _ = new_view.clock_path(new.cells[name])
        listed.append((name, new_table[name][0], port or "-", "new"))
    for name in sorted(set(old.registers()) - set(new.registers())):
        port, _ = old_view.clock_path(old.cells[name])
        listed.append((name, old_table[name][0], port or "-", "gone"))

    shortlist = []
    common = sorted(set(old.registers()) & set(new.registers()))
    for name in common:
        if old_table[name][1] != new_table[name][1]:
            raise EcoError(f"{name}: output polarity {old_table[name][1]} against {new_table[name][1]}")
        old_port, old_hash = old_view.signature(old.cells[name])
        new_port, new_hash = new_view.signature(new.cells[name])
        if old_port is None or new_port is None:
            raise EcoError(f"{name}: clock path does not end at a port")
        if old_port != new_port:
            listed.append((name, new_table[name][0], new_port, "clock"))
        elif old_hash != new_hash:
            shortlist.append(name)
    log(f"registers in both netlists: {len(common)}; structurally equal: {len(common) - len(shortlist)}; "
        f"shortlisted for a proof: {len(shortlist)}")

    verdicts = {}
    batch_size = 100
    batches = [shortlist[first:first + batch_size] for first in range(0, len(shortlist), batch_size)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(prove_batch, batch, old_view, new_view, work, sat_timeout) for batch in batches]
        for future in concurrent.futures.as_completed(futures):
            batch_verdicts, folder = future.result()
            verdicts.update(batch_verdicts)
            counts = {}
            for verdict in batch_verdicts.values():
                counts[verdict] = counts.get(verdict, 0) + 1
            log(f"proofs in {folder}: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    for name in shortlist:
        if verdicts[name] != "equal":
            port, _ = new_view.clock_path(new.cells[name])
            listed.append((name, new_table[name][0], port, verdicts[name]))
    counts = {}
    for name in shortlist:
        counts[verdicts[name]] = counts.get(verdicts[name], 0) + 1
    return listed, len(common), len(shortlist), counts


def read_expected(path):
    """[(verdict, regex, count, text)] of an expectation file."""
    expected = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[2].isdigit():
                raise EcoError(f"{path}: unread line {line.strip()[:80]}")
            verdict, pattern, count = fields
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            expected.append((verdict, regex, int(count), pattern))
    if not expected:
        raise EcoError(f"{path}: no expectation")
    return expected


def check_expected(listed, expected):
    """Findings: listed registers that no expectation takes, and counts not met."""
    findings = []
    matched = [0] * len(expected)
    for name, _source, _port, verdict in listed:
        for index, (want, regex, _count, _text) in enumerate(expected):
            if want == verdict and regex.match(name):
                matched[index] += 1
                break
        else:
            findings.append(f"unexpected: {name} ({verdict})")
    for index, (want, _regex, count, text) in enumerate(expected):
        if matched[index] != count:
            findings.append(f"expected {count} registers {want} as {text}, found {matched[index]}")
    return findings


def main(argv):
    parser = argparse.ArgumentParser(description="Registers whose next state an ECO changes")
    parser.add_argument("old_dir", type=pathlib.Path)
    parser.add_argument("new_dir", type=pathlib.Path)
    parser.add_argument("out_file", type=pathlib.Path)
    parser.add_argument("--expect", type=pathlib.Path, default=None, help="registers the ECO should change")
    parser.add_argument("--work", type=pathlib.Path, default=None, help="folder for the proofs")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--sat-timeout", type=int, default=600, help="seconds a proof")
    args = parser.parse_args(argv[1:])

    work = args.work or args.out_file.parent / "register_proofs"
    work.mkdir(parents=True, exist_ok=True)
    for old_proof in work.glob("proof_*"):
        for item in old_proof.iterdir():
            item.unlink()
        old_proof.rmdir()

    def log(message):
        print(message, flush=True)

    try:
        expected = read_expected(args.expect) if args.expect else None
        listed, common, shortlisted, counts = compare(args.old_dir, args.new_dir, work, args.threads,
                                                      args.sat_timeout, log)
    except (EcoError, OSError) as error:
        print(f"eco_registers: {error}", file=sys.stderr)
        args.out_file.unlink(missing_ok=True)
        return 1

    lines = [
        f"# generated-by: {GENERATOR}",
        f"# old: {args.old_dir}/tenaya_npu.v",
        f"# new: {args.new_dir}/tenaya_npu.v",
        f"# registers in both: {common}; shortlisted by structure: {shortlisted}; "
        + "proof verdicts: " + (", ".join(f"{k} {v}" for k, v in sorted(counts.items())) or "none"),
        "# instance\tsource\tclock\tverdict",
    ]
    for name, source, port, verdict in sorted(listed, key=lambda entry: (entry[3], entry[0])):
        lines.append(f"{name}\t{source}\t{port}\t{verdict}")
    findings = check_expected(listed, expected) if expected is not None else []
    if expected is not None:
        lines.insert(4, f"# expectation {args.expect}: " + ("met" if not findings else f"FAILED, {len(findings)} findings"))
        lines[5:5] = [f"# finding: {finding}" for finding in findings]
    args.out_file.write_text("\n".join(lines) + "\n")
    summary = {}
    for entry in listed:
        summary[entry[3]] = summary.get(entry[3], 0) + 1
    log(f"listed {len(listed)} registers: " + ", ".join(f"{k} {v}" for k, v in sorted(summary.items())))
    log(f"wrote {args.out_file}")
    for finding in findings:
        log(f"eco_registers: {finding}")
    if findings:
        log(f"eco_registers: the list does not meet {args.expect}: FAIL")
        return 1
    if expected is not None:
        log(f"eco_registers: the list meets {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
