#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque


class NetlistError(Exception):
    pass


# CELL CLASSES
CELL_CLASSES = [
    ("buffer", re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd[123]_1)$")),
    ("mux", re.compile(r"sg13g2_mux[24]_\d+$")),
    ("logic", re.compile(
        r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|nand2b?|nand3b?|nand4"
        r"|nor2b?|nor[34]|o21ai|or[234]|xnor2|xor2)_\d+$")),
    ("flop", re.compile(r"sg13g2_s?dfrbpq?_\d+$")),
    ("clock_gate", re.compile(r"sg13g2_s?lgcp_1$")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("physical", re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp|sighold)$")),
    ("sram", re.compile(r"RM_IHPSG13_\w+$")),
]

INPUT_PINS = {
    "buffer": {"A"},
    "mux": {"A0", "A1", "A2", "A3", "S", "S0", "S1"},
    "logic": {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N"},
    "flop": {"D", "CLK", "RESET_B", "SCD", "SCE"},
    "clock_gate": {"GATE", "CLK", "SCE"},
    "tie": set(),
    "physical": {"A", "SH"},
    "assign": {"A"},
}
OUTPUT_PINS = {
    "buffer": {"X", "Y"},
    "mux": {"X"},
    "logic": {"X", "Y"},
    "flop": {"Q", "Q_N"},
    "clock_gate": {"GCLK"},
    "tie": {"L_HI", "L_LO"},
    "physical": set(),
    "assign": {"X"},
}
MUX_DATA_PINS = {"A0", "A1", "A2", "A3"}
POWER_PINS = {"VDD", "VSS"}
SRAM_OUTPUT = re.compile(r"[AB]_DOUT(\[\d+\])?$")

# Synthesis appends the register kind after a dollar sign (stage$_DFF_PP0_).
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage(\[\d+\])?(\$\S*)?$")


def classify(cell):
    for kind, pattern in CELL_CLASSES:
        if pattern.match(cell):
            return kind
    return None


# TOKENS
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)


class Tokens:
    def __init__(self, text):
        self.text = text
        self.stream = TOKEN.finditer(text)
        self.offset = 0
        self.current = None
        self.advance()

    def advance(self):
        for match in self.stream:
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "bad":
                self.offset = match.start()
                self.fail("unexpected character %r" % match.group())
            self.offset = match.start()
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.current = (kind, value)
            return
        self.current = ("end", "")

    def fail(self, message):
        line = self.text.count("\n", 0, self.offset) + 1
        raise NetlistError("line %d: %s" % (line, message))

    def peek(self):
        return self.current

    def take(self, expected=None):
        kind, value = self.current
        if kind == "end":
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail("expected %r, found %r" % (expected, value))
        self.advance()
        return value

    def take_name(self):
        kind, value = self.current
        if kind == "end":
            self.fail("unexpected end of file")
        if kind != "name":
            self.fail("expected a name, found %r" % value)
        self.advance()
        return value

    def take_number(self):
        kind, value = self.current
        if kind == "end":
            self.fail("unexpected end of file")
        if kind != "number" or "'" in value:
            self.fail("expected an integer, found %r" % value)
        self.advance()
        return int(value)

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1


# PARSER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.constants = set()
        self.instances = []
        self.assigns = []


def constant_width(text):
    size = text.split("'")[0].strip()
    return int(size) if size else 1


def parse_range(tokens):
    tokens.take("[")
    msb = tokens.take_number()
    tokens.take(":")
    lsb = tokens.take_number()
    tokens.take("]")
    return msb, lsb


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def parse_expression(tokens, module):
    kind, value = tokens.peek()
    if value == "{":
        tokens.take("{")
        if tokens.peek()[0] == "number" and "'" not in tokens.peek()[1]:
            count = tokens.take_number()
            inner = parse_expression(tokens, module)
            tokens.take("}")
            return inner * count
        bits = parse_expression(tokens, module)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            bits += parse_expression(tokens, module)
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return [None] * constant_width(value)
    name = tokens.take_name()
    if tokens.peek()[1] == "[":
        tokens.take("[")
        msb = tokens.take_number()
        if tokens.peek()[1] == ":":
            tokens.take(":")
            lsb = tokens.take_number()
            tokens.take("]")
            return bit_names(name, msb, lsb)
        tokens.take("]")
        return ["%s[%d]" % (name, msb)]
    if name in module.ranges:
        return bit_names(name, *module.ranges[name])
    return [name]


def parse_declaration(tokens, module, keyword):
    if keyword in ("input", "output", "inout") and tokens.peek()[1] in ("wire", "reg"):
        tokens.take()
    declared = None
    if tokens.peek()[1] == "[":
        declared = parse_range(tokens)
    while True:
        name = tokens.take_name()
        if declared is not None:
            module.ranges[name] = declared
        if keyword in ("input", "output", "inout"):
            module.ports[name] = keyword
        if keyword in ("supply0", "supply1"):
            module.constants.add(name)
        if tokens.peek()[1] != ",":
            break
        tokens.take(",")
    tokens.take(";")


def parse_instance(tokens, module, cell):
    if tokens.peek()[1] == "#":
        tokens.take("#")
        tokens.skip_balanced("(", ")")
    name = tokens.take_name()
    if tokens.peek()[1] == "[":
        tokens.fail("instance arrays are not supported (%s)" % name)
    tokens.take("(")
    connections = []
    while tokens.peek()[1] != ")":
        if tokens.peek()[1] != ".":
            tokens.fail("positional connections on %s" % name)
        tokens.take(".")
        pin = tokens.take_name()
        tokens.take("(")
        bits = []
        if tokens.peek()[1] != ")":
            bits = parse_expression(tokens, module)
        tokens.take(")")
        connections.append((pin, bits))
        if tokens.peek()[1] == ",":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    module.instances.append((cell, name, connections))


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.take_name())
    if tokens.peek()[1] == "#":
        tokens.take("#")
        tokens.skip_balanced("(", ")")
    if tokens.peek()[1] == "(":
        tokens.take("(")
        while tokens.peek()[1] != ")":
            keyword = tokens.peek()[1]
            if keyword in ("input", "output", "inout"):
                tokens.take()
                parse_declaration_list(tokens, module, keyword)
                continue
            tokens.take_name()
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while True:
        kind, value = tokens.peek()
        if value == "endmodule":
            tokens.take()
            return module
        if kind != "name":
            tokens.fail("unexpected %r in module %s" % (value, module.name))
        tokens.take()
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            parse_declaration(tokens, module, value)
        elif value == "assign":
            while True:
                target = parse_expression(tokens, module)
                tokens.take("=")
                source = parse_expression(tokens, module)
                if len(target) != len(source):
                    tokens.fail("assign of %d bits from %d" % (len(target), len(source)))
                module.assigns.extend(zip(target, source))
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif value in ("reg", "always", "initial", "parameter", "localparam", "generate", "function", "task"):
            tokens.fail("%r has no place in a gate-level netlist" % value)
        else:
            parse_instance(tokens, module, value)


def parse_declaration_list(tokens, module, keyword):
    if tokens.peek()[1] in ("wire", "reg"):
        tokens.take()
    declared = None
    if tokens.peek()[1] == "[":
        declared = parse_range(tokens)
    while True:
        name = tokens.take_name()
        module.ports[name] = keyword
        if declared is not None:
            module.ranges[name] = declared
        if tokens.peek()[1] != ",":
            return
        tokens.take(",")
        if tokens.peek()[1] in ("input", "output", "inout"):
            return


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError("cannot read %s: %s" % (path, error.strerror))
    tokens = Tokens(text)
    modules = {}
    while tokens.peek()[0] != "end":
        module = parse_module(tokens)
        modules[module.name] = module
    if not modules:
        raise NetlistError("%s holds no module" % path)
    if top is None:
        if len(modules) != 1:
            raise NetlistError("%d modules and no --top, so the netlist is not flat" % len(modules))
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError("no module %s" % top)
    return modules[top]


# CONNECTIVITY
class Design:
    def __init__(self, module):
        self.module = module
        self.names = []
        self.kinds = []
        self.cells = []
        self.outputs = []
        self.loads = {}
        self.drivers = {}
        self.port_nets = {}

        for port, direction in module.ports.items():
            bits = bit_names(port, *module.ranges[port]) if port in module.ranges else [port]
            self.port_nets[port] = bits
            for net in bits:
                if direction == "input":
                    self.add_driver(net, ("port", port))
                else:
                    self.loads.setdefault(net, []).append((None, port))

        for cell, name, connections in module.instances:
            self.add_instance(cell, name, connections)
        for index, (target, source) in enumerate(module.assigns):
            self.add_instance("assign", "assign#%d" % index, [("X", [target]), ("A", [source])])

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError("net %s has two drivers" % net)
        self.drivers[net] = driver

    def add_instance(self, cell, name, connections):
        kind = "assign" if cell == "assign" else classify(cell)
        if kind is None:
            raise NetlistError("unknown cell type %s (instance %s)" % (cell, name))
        index = len(self.names)
        self.names.append(name)
        self.kinds.append(kind)
        self.cells.append(cell)
        outputs = {}
        for pin, bits in connections:
            if pin in POWER_PINS:
                continue
            for position, net in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                if net is None or net in self.module.constants:
                    continue
                if kind == "sram":
                    is_output = bool(SRAM_OUTPUT.match(bit_pin))
                elif pin in OUTPUT_PINS[kind]:
                    is_output = True
                elif pin in INPUT_PINS[kind]:
                    is_output = False
                else:
                    raise NetlistError("pin %s is not known on %s (instance %s)" % (pin, cell, name))
                if is_output:
                    self.add_driver(net, (index, bit_pin))
                    outputs[bit_pin] = net
                else:
                    self.loads.setdefault(net, []).append((index, bit_pin))
        self.outputs.append(outputs)

    def fanout(self, net):
        return self.loads.get(net, ())

    def output_nets(self, index):
        return self.outputs[index].values()


# RESET SETS
def reset_reach(design, start_nets, through_mux):
    reached = set()
    seen = set(start_nets)
    queue = deque(start_nets)
    while queue:
        net = queue.popleft()
        for index, pin in design.fanout(net):
            if index is None:
                continue
            kind = design.kinds[index]
            if kind == "flop" and pin == "RESET_B":
                reached.add(index)
                continue
            passes = kind in ("buffer", "assign") or (
                through_mux and kind == "mux" and pin in MUX_DATA_PINS)
            if not passes:
                continue
            for output in design.output_nets(index):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return reached


# A clock gate has no reset pin, so it counts as reset only when every
# register below it, through the clock tree and further gates, is reset.
def gates_in_domain(design, reset_flops):
    verdict = {}

    def clocked_sinks(gate):
        sinks = []
        seen = set()
        queue = deque(design.output_nets(gate))
        while queue:
            net = queue.popleft()
            for index, pin in design.fanout(net):
                if index is None:
                    sinks.append(None)
                    continue
                kind = design.kinds[index]
                if kind in ("buffer", "assign"):
                    for output in design.output_nets(index):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
                elif kind == "clock_gate" and pin == "CLK":
                    sinks.append(index)
                elif kind == "flop" and pin == "CLK":
                    sinks.append(index)
                elif kind != "physical":
                    sinks.append(None)
        return sinks

    def judge(gate, path):
        if gate in verdict:
            return verdict[gate]
        if gate in path:
            return False
        path.add(gate)
        sinks = clocked_sinks(gate)
        result = bool(sinks)
        for sink in sinks:
            if sink is None:
                result = False
            elif design.kinds[sink] == "clock_gate":
                result = result and judge(sink, path)
            else:
                result = result and sink in reset_flops
        path.discard(gate)
        verdict[gate] = result
        return result

    return {index for index, kind in enumerate(design.kinds)
            if kind == "clock_gate" and judge(index, set())}


# ENDPOINTS
def sequential_cone(design, flop):
    endpoints = {}
    start = [(net, True) for net in design.output_nets(flop)]
    seen = set(start)
    queue = deque(start)
    while queue:
        net, plain = queue.popleft()
        for index, pin in design.fanout(net):
            if index is None:
                continue
            kind = design.kinds[index]
            if kind in ("buffer", "assign"):
                onward = plain
            elif kind == "mux":
                onward = plain and pin in MUX_DATA_PINS
            elif kind == "logic":
                onward = False
            else:
                if kind == "physical":
                    continue
                if kind == "flop" and pin in ("RESET_B", "SCD", "SCE"):
                    continue
                if kind == "clock_gate" and pin == "SCE":
                    continue
                key = (index, pin)
                endpoints[key] = endpoints.get(key, True) and plain
                continue
            for output in design.output_nets(index):
                state = (output, onward)
                if state not in seen:
                    seen.add(state)
                    queue.append(state)
    return endpoints


# Clock pins and SRAM inputs reached from a cleared flop are never accepted.
def judge_endpoint(design, index, pin, plain, reset_flops, reset_gates):
    kind = design.kinds[index]
    if kind == "flop" and pin == "D":
        if index in reset_flops:
            return "domain"
        if plain and SYNC_FIRST_STAGE.search(design.names[index]):
            return "synchronizer"
        return None
    if kind == "clock_gate" and pin == "GATE":
        return "domain" if index in reset_gates else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", default="rst_sym_n")
    parser.add_argument("--top")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    try:
        design = Design(read_netlist(arguments.netlist, arguments.top))
    except NetlistError as error:
        print("ERROR %s: %s" % (arguments.netlist, error), file=sys.stderr)
        return 1

    port = arguments.port
    if design.module.ports.get(port) != "input":
        print("ERROR %s: no input port %s" % (arguments.netlist, port), file=sys.stderr)
        return 1

    # RESET SETS
    port_nets = design.port_nets[port]
    cleared = reset_reach(design, port_nets, through_mux=False)
    reset_flops = reset_reach(design, port_nets, through_mux=True)
    reset_flops |= cleared
    if not cleared:
        print("ERROR %s: no flop is cleared from %s through buffers and inverters"
              % (arguments.netlist, port), file=sys.stderr)
        return 1
    reset_gates = gates_in_domain(design, reset_flops)

    # CONES OF THE CLEARED FLOPS
    reached = {}
    for flop in sorted(cleared, key=lambda index: design.names[index]):
        if arguments.verbose:
            print("CLEARED %s" % design.names[flop])
        for key, plain in sequential_cone(design, flop).items():
            sources, was_plain = reached.get(key, ([], True))
            sources.append(design.names[flop])
            reached[key] = (sources, was_plain and plain)

    # VERDICTS
    failures = []
    counts = {"domain": 0, "synchronizer": 0}
    for (index, pin), (sources, plain) in sorted(
            reached.items(), key=lambda item: (design.names[item[0][0]], item[0][1])):
        verdict = judge_endpoint(design, index, pin, plain, reset_flops, reset_gates)
        if verdict is None:
            failures.append("FAIL %s reaches %s/%s" % (",".join(sources), design.names[index], pin))
        else:
            counts[verdict] += 1
            if arguments.verbose:
                print("OK %s reaches %s/%s (%s)" % (
                    ",".join(sources), design.names[index], pin,
                    "reset domain" if verdict == "domain" else "synchronizer first stage"))

    domain = "%d flops cleared directly, %d flops and %d clock gates in the reset domain" % (
        len(cleared), len(reset_flops), len(reset_gates))
    if failures:
        for line in failures:
            print(line)
        print("FAIL %s: %d of %d sequential inputs reached are outside the reset domain (%s)" % (
            port, len(failures), len(reached), domain))
        return 1
    print("PASS %s: %s, %d sequential inputs reached (%d in the domain, %d at synchronizer first stages)" % (
        port, domain, len(reached), counts["domain"], counts["synchronizer"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
