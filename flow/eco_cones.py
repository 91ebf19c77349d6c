# ==============================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ==============================================================
# python3 flow/eco_cones.py --base B.v --patched P.v --routed R.v
#     --lef LEF... --liberty LIB... > PATCH.tcl
#
# Every net of both synthesized netlists gets a structural key, built
# from its gate's function (drive and Vt aside) and the keys of its
# inputs, down to registers, macros and ports, which keep their names
# in both. Synthesis of the whole block restructures logic that the
# change does not touch, so inputs whose keys differ are also compared
# by ABC on a miter of both cones. A register, macro or output port
# whose input is not proved equal takes a copy of its new cone. Within
# the copy, a net whose key a base net has, and which the routed
# database still holds from the same driver with the same simulated
# values, is used as it is.

import argparse
import gzip
import re
import subprocess
import zlib
from collections import Counter, defaultdict

import numpy

LEAF_MASTER  = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
SCAN_FLOP    = re.compile(r"^DFFHQN(x[1-3]_ASAP7_75t_S?L)$")
CLOCK_PINS   = {"CLK", "clk"}
SCAN_PORTS   = re.compile(r"^scan_(out|in|en)\b")


def function(master):
    return re.sub(r"x(p?\d+)f?_ASAP7_75t_(L|SL|R)$", "", master)


def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_functions(liberty_files):
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    for cell in list(functions):
        for pin, text in functions[cell].items():
            inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = Function(compile(text, cell, "eval"), inputs)
    return functions


class Function:
    def __init__(self, code, inputs):
        self.code = code
        self.inputs = inputs

    def rows(self):
        """Input rows, as strings of 0 and 1, for which the output is 1."""
        result = []
        for row in range(1 << len(self.inputs)):
            values = {name: -((row >> index) & 1) for index, name in enumerate(self.inputs)}
            if eval(self.code, {}, values) & 1:
                result.append("".join(str((row >> index) & 1) for index in range(len(self.inputs))))
        return result


SIMULATION_WORDS = 64


def leaf_values(name):
    """Random words of a leaf, each word drawn at a bias of its own.

    Rare conditions are mostly wide ANDs of registers at one value, so
    a leaf's words are drawn at ones densities from 1/64 to 63/64, which
    reaches them far more often than even draws do.
    """
    generator = numpy.random.default_rng(zlib.crc32(name.encode()))
    draws = generator.integers(0, 2**64, (6, SIMULATION_WORDS), dtype=numpy.uint64, endpoint=False)
    depth = generator.integers(1, 7, SIMULATION_WORDS)
    low = generator.integers(0, 2, SIMULATION_WORDS).astype(bool)
    words = draws[0].copy()
    for level in range(1, 6):
        deeper = depth > level
        words[deeper] &= draws[level][deeper]
    words[low] = ~words[low]
    return words


def simulate(netlist, outputs, functions, nets):
    """Values of the given nets on random leaf values, 64 patterns a word."""
    values = {}
    ones = numpy.full(SIMULATION_WORDS, numpy.uint64(2**64 - 1))
    zeros = numpy.zeros(SIMULATION_WORDS, dtype=numpy.uint64)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = zeros
                stack.pop()
                continue
            cell, pin = source
            if cell == "" or netlist.is_leaf(cell):
                values[current] = leaf_values(f"{cell}/{pin}")
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            if master.startswith("TIELO"):
                values[current] = zeros
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                values[current] = ones
                stack.pop()
                continue
            inputs = {name: net for name, net in pins.items() if name not in outputs[master]}
            missing = [net for net in inputs.values() if net not in values]
            if missing:
                stack.extend(missing)
                continue
            code = functions[master].get(pin)
            if code is None:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            values[current] = eval(code.code, {}, {name: values[net] for name, net in inputs.items()})
            stack.pop()
        return values[net]

    return {net: value(net).tobytes() for net in nets}


def write_cones(blif, netlist, outputs, functions, tag, nets, leaves):
    """Gates of the cones of the given nets, as BLIF, names prefixed by tag."""
    done = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        source = netlist.driver.get(net)
        if source is None:
            blif.write(f".names {tag}{net}\n")
            continue
        cell, pin = source
        if cell == "" or netlist.is_leaf(cell):
            leaf = f"leaf:{cell}/{pin}"
            leaves.add(leaf)
            blif.write(f".names {leaf} {tag}{net}\n1 1\n")
            continue
        master, pins = netlist.cells[cell]
        if master.startswith("TIELO"):
            blif.write(f".names {tag}{net}\n")
            continue
        if master.startswith("TIEHI"):
            blif.write(f".names {tag}{net}\n1\n")
            continue
        function = functions[master][pin]
        inputs = [pins[name] for name in function.inputs]
        blif.write(f".names {' '.join(tag + value for value in inputs)} {tag}{net}\n")
        for row in function.rows():
            blif.write(f"{row} 1\n")
        stack.extend(inputs)


def prove_equal(base, patched, outputs, functions, pairs, folder):
    """Indices of the pairs of nets whose functions ABC proves equal."""
    path = f"{folder}/miter.blif"
    leaves = set()
    with open(path + ".body", "w") as body:
        write_cones(body, base, outputs, functions, "b:", [pair[0] for pair in pairs], leaves)
        write_cones(body, patched, outputs, functions, "p:", [pair[1] for pair in pairs], leaves)
        for index, (left, right) in enumerate(pairs):
            body.write(f".names b:{left} p:{right} miter{index}\n10 1\n01 1\n")
    with open(path, "w") as blif:
        blif.write(".model miter\n.inputs " + " ".join(sorted(leaves)) + "\n")
        blif.write(".outputs " + " ".join(f"miter{index}" for index in range(len(pairs))) + "\n")
        with open(path + ".body") as body:
            for line in body:
                blif.write(line)
        blif.write(".end\n")
    script = (f"read_blif {path}; strash; &get; &fraig -x -C 1000; &sat -a -C 100000; "
              f"&w {folder}/rest.aig")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: ABC failed: {result.stdout[-400:]}{result.stderr[-400:]}")
    with open(f"{folder}/rest.aig", "rb") as aig:
        header = aig.readline().split()
        inputs, latches, count = int(header[2]), int(header[3]), int(header[4])
        if header[0] != b"aig" or latches or count != len(pairs):
            raise SystemExit(f"eco_cones: unexpected AIGER header {header}")
        literals = [int(aig.readline()) for _ in range(count)]
    return {index for index, literal in enumerate(literals) if literal == 0}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in match.group(5).split(","):
                    name = plain(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).update(bits)
                continue
            if words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"eco_cones: {path}: assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: {path}: unread statement: {statement[:80]}")
            master, name = match.group(1), plain(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs[master] or pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def is_leaf(self, cell):
        return bool(LEAF_MASTER.match(self.cells[cell][0]))


class Keys:
    """Structural keys shared by several netlists."""

    def __init__(self, outputs):
        self.table = {}
        self.outputs = outputs

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def of_netlist(self, netlist):
        keys = {}

        def key(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in keys:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None:
                    keys[current] = self.intern(("undriven", current))
                    stack.pop()
                    continue
                cell, pin = source
                if cell == "" or netlist.is_leaf(cell):
                    keys[current] = self.intern(("leaf", cell, pin))
                    stack.pop()
                    continue
                master, pins = netlist.cells[cell]
                inputs = sorted((name, value) for name, value in pins.items()
                                if name not in self.outputs[master])
                missing = [value for _, value in inputs if value not in keys]
                if missing:
                    if len(stack) > 200000:
                        raise SystemExit(f"eco_cones: loop through {current}")
                    stack.extend(missing)
                    continue
                if function(master) == "BUF":
                    keys[current] = keys[inputs[0][1]]
                else:
                    keys[current] = self.intern((function(master), pin,
                                                 tuple((name, keys[value]) for name, value in inputs)))
                stack.pop()
            return keys[net]

        return key


def endpoints(netlist, outputs):
    result = {}
    for cell, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf(cell):
            continue
        for pin, net in pins.items():
            if pin not in CLOCK_PINS and pin not in outputs[master]:
                result[(cell, pin)] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            result[("", port)] = port
    return result


def quote(word):
    word = str(word)
    if re.search(r"[{}\\\s]", word):
        raise SystemExit(f"eco_cones: name not fit for a Tcl list: {word}")
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    base_path, patched_path, routed_path = arguments.base, arguments.patched, arguments.routed
    outputs = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    base = Netlist(base_path, outputs)
    patched = Netlist(patched_path, outputs)
    routed = Netlist(routed_path, outputs)

    keys = Keys(outputs)
    base_key = keys.of_netlist(base)
    patched_key = keys.of_netlist(patched)

    # Base nets that the routed database still holds, by key. A net
    # behind hold padding is left out: the copy reads the register
    # directly and gets padding only where its own paths need it.
    padded = {}

    def is_padded(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in padded:
                stack.pop()
                continue
            source = routed.driver.get(current)
            if source is None or source[0] == "" or routed.is_leaf(source[0]):
                padded[current] = False
                stack.pop()
                continue
            master, pins = routed.cells[source[0]]
            if source[0].startswith("hold"):
                padded[current] = True
                stack.pop()
                continue
            inputs = [value for name, value in pins.items() if name not in outputs[master]]
            missing = [value for value in inputs if value not in padded]
            if missing:
                stack.extend(missing)
                continue
            padded[current] = any(padded[value] for value in inputs)
            stack.pop()
        return padded[net]

    # Layout repair keeps net names but may put inverters on the way
    # (a rebuffer inverts a net and its loads), so a held net must also
    # simulate as in the base, which catches any change of polarity.
    candidates = [net for net, source in base.driver.items()
                  if source[0] != "" and not base.is_leaf(source[0])
                  and routed.driver.get(net) == source and not is_padded(net)]
    base_values = simulate(base, outputs, functions, candidates)
    routed_values = simulate(routed, outputs, functions, candidates)
    held = {}
    for net in candidates:
        if base_values[net] == routed_values[net]:
            held.setdefault(base_key(net), net)

    base_ends = endpoints(base, outputs)
    patched_ends = endpoints(patched, outputs)
    differing = [end for end, net in patched_ends.items()
                 if end not in base_ends or base_key(base_ends[end]) != patched_key(net)]
    common = [end for end in differing if end in base_ends]
    proved = prove_equal(base, patched, outputs, functions,
                         [(base_ends[end], patched_ends[end]) for end in common], arguments.work)
    proved_equal = {end for index, end in enumerate(common) if index in proved}
    changed = sorted(end for end in differing if end not in proved_equal)

    base_registers = {cell for cell in base.cells if base.is_leaf(cell)}
    patched_registers = {cell for cell in patched.cells if patched.is_leaf(cell)}
    new_registers = sorted(patched_registers - base_registers)
    removed_registers = sorted(cell for cell in base_registers - patched_registers if cell in routed.cells)
    for cell in new_registers:
        if not SCAN_FLOP.match(patched.cells[cell][0]):
            raise SystemExit(f"eco_cones: new register {cell} is a {patched.cells[cell][0]}, which has no scan twin here")

    # input ports are read behind their layout buffers where they have one
    def port_net(port):
        for cell, pin in routed.loads.get(port, []):
            master = routed.cells[cell][0]
            if function(master) == "BUF" and cell not in base.cells:
                return ("net", routed.cells[cell][1]["Y"])
        return ("port", port)

    cells = []
    copies = {}
    counter = Counter()
    built = {}

    def build(net):
        if net in built:
            return built[net]
        cell, pin = patched.driver[net]
        key = patched_key(net)
        if cell == "":
            ref = port_net(pin)
        elif patched.is_leaf(cell):
            ref = ("pin", cell, pin) if cell in routed.cells else ("new", f"eco_{cell}_{pin}")
        elif key in held:
            ref = ("net", held[key])
            counter["reused"] += 1
        else:
            master, pins = patched.cells[cell]
            if function(master) == "BUF":
                ref = build(pins["A"])
            else:
                if cell not in copies:
                    name = f"eco_cell_{len(copies)}"
                    copies[cell] = name
                    connections = []
                    for other, value in sorted(pins.items()):
                        if other in outputs[master]:
                            connections.append((other, ("new", f"{name}_{other}")))
                        else:
                            connections.append((other, build(value)))
                    cells.append((name, master, connections, cell))
                ref = ("new", f"{copies[cell]}_{pin}")
        built[net] = ref
        return ref

    rewires = []
    for cell, pin in changed:
        ref = build(patched_ends[(cell, pin)])
        if cell == "":
            driver = routed.driver.get(pin)
            if driver and function(routed.cells[driver[0]][0]) == "BUF" and driver[0] not in base.cells:
                rewires.append((("pin", driver[0], "A"), ref))
            else:
                rewires.append((("port", pin), ref))
        elif cell in routed.cells:
            rewires.append((("pin", cell, pin), ref))
            # copies that layout made of a clock gate share its enable
            for copy in sorted(name for name in routed.cells if name.startswith(f"{cell}_copy_")):
                rewires.append((("pin", copy, pin), ref))

    flops = []
    for cell in new_registers:
        master, pins = patched.cells[cell]
        siblings = sorted(other for other, _ in patched.loads[pins["CLK"]]
                          if other in routed.cells and other not in new_registers)
        flops.append((cell, SCAN_FLOP.sub(r"SDFH\1", master), build(pins["D"]),
                      ("new", f"eco_{cell}_QN"), siblings))

    def ref_text(ref):
        return "{" + " ".join(quote(word) for word in ref) + "}"

    print("# generated by flow/eco_cones.py from")
    print(f"#   {base_path}\n#   {patched_path}\n#   {routed_path}")
    kinds = Counter("port" if cell == "" else function(patched.cells[cell][0]) for cell, _ in changed)
    print(f"set eco_summary {{ends {len(patched_ends)} restructured_ends {len(differing)} "
          f"changed_ends {len(changed)} new_registers {len(new_registers)} "
          f"removed_registers {len(removed_registers)} cells {len(cells)} reused_nets {counter['reused']}}}")
    print("set eco_changed_kinds {" + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "}")
    print("set eco_cells {}")
    for name, master, connections, source in cells:
        pins = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in connections)
        print(f"# {name} copies {source}")
        print(f"lappend eco_cells [list {name} {master} {{{pins}}}]")
    print("set eco_flops {}")
    for name, master, data, output, siblings in flops:
        print(f"lappend eco_flops [list {quote(name)} {master} {ref_text(data)} {ref_text(output)} "
              f"{{{' '.join(quote(sibling) for sibling in siblings)}}}]")
    print("set eco_rewires {}")
    for target, ref in rewires:
        print(f"lappend eco_rewires [list {ref_text(target)} {ref_text(ref)}]")
    print("set eco_removed_registers {" + " ".join(quote(cell) for cell in removed_registers) + "}")


if __name__ == "__main__":
    main()
