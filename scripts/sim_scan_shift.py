#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOP_DELAY = "0.01"


class Unsupported(Exception):
    pass


# LIBERTY FUNCTIONS
def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    tokens = tokens_of(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise Unsupported("unbalanced function '%s'" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Unsupported("cannot read function '%s'" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise Unsupported("trailing text in function '%s'" % text)
    return node


def verilog_of(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + verilog_of(node[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + verilog_of(node[1]) + operator + verilog_of(node[2]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1], 0)
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    a = evaluate(node[1], values)
    b = evaluate(node[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


# LIBERTY CELLS
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            stack = []
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", stripped)
                if match:
                    name = match.group(1)
                    cell = {"name": name, "pins": {}, "seq": None} if name in wanted and name not in cells else None
                    stack = ["cell"]
                    if cell is not None:
                        cells[name] = cell
                    continue
                if not stack:
                    continue
                opened = stripped.count("{")
                closed = stripped.count("}")
                if cell is not None and opened:
                    group = re.match(r"(pin|ff|latch|statetable|bus)\s*\(([^)]*)\)", stripped)
                    if group and len(stack) == 1:
                        kind = group.group(1)
                        arguments = [a.strip().strip('"') for a in group.group(2).split(",")]
                        if kind == "pin":
                            cell["pins"][arguments[0]] = {}
                            stack.append(("pin", arguments[0]))
                        elif kind == "bus":
                            raise Unsupported("bus pins in %s" % cell["name"])
                        else:
                            cell["seq"] = {"kind": kind, "vars": arguments}
                            stack.append((kind, None))
                        opened -= 1
                elif cell is not None and len(stack) >= 2:
                    attribute = re.match(r"([a-z_0-9]+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if attribute and len(stack) == 2 and isinstance(stack[1], tuple):
                        key, value = attribute.group(1), attribute.group(2).strip()
                        kind, pin = stack[1]
                        if kind == "pin":
                            cell["pins"][pin][key] = value
                        else:
                            cell["seq"][key] = value
                elif cell is not None and len(stack) == 1:
                    attribute = re.match(r"clock_gating_integrated_cell\s*:\s*\"?([a-z_]+)", stripped)
                    if attribute:
                        cell["icg"] = attribute.group(1)
                for _ in range(opened):
                    stack.append("group")
                for _ in range(closed):
                    if stack:
                        stack.pop()
                if not stack:
                    cell = None
    return cells


def signal_pins(cell, direction):
    return [p for p, a in cell["pins"].items() if a.get("direction") == direction]


def edge_of(expression, cell):
    node = parse_function(expression)
    if node[0] == "var":
        return "posedge " + node[1], node[1]
    if node[0] == "not" and node[1][0] == "var":
        return "negedge " + node[1][1], "~" + node[1][1]
    raise Unsupported("edge expression '%s' in %s" % (expression, cell["name"]))


def model_of(cell):
    name = cell["name"]
    inputs = signal_pins(cell, "input")
    outputs = signal_pins(cell, "output")
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)
    seq = cell["seq"]
    if cell.get("icg"):
        clock = [p for p, a in cell["pins"].items() if a.get("clock_gate_clock_pin") == "true"]
        enables = [p for p, a in cell["pins"].items() if a.get("clock_gate_enable_pin") == "true"]
        tests = [p for p, a in cell["pins"].items() if a.get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or len(outputs) != 1 or not cell["icg"].startswith("latch_posedge"):
            raise Unsupported("clock gate %s" % name)
        latched = enables + (tests if "precontrol" in cell["icg"] else [])
        after = tests if "postcontrol" in cell["icg"] else []
        lines.append("  reg enable_latch;")
        lines.append("  always @(*) if (!%s) enable_latch <= %s;" % (clock[0], " | ".join(latched)))
        lines.append("  assign %s = %s & %s;" % (outputs[0], clock[0], "(" + " | ".join(["enable_latch"] + after) + ")"))
    elif seq and seq["kind"] == "ff":
        state, inverse = seq["vars"][:2]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        events = [edge_of(seq["clocked_on"], cell)]
        clear = edge_of(seq["clear"], cell) if "clear" in seq else None
        preset = edge_of(seq["preset"], cell) if "preset" in seq else None
        sensitivity = [e[0] for e in events + [x for x in (clear, preset) if x]]
        next_state = verilog_of(parse_function(seq["next_state"]))
        lines.append("  always @(%s)" % " or ".join(sensitivity))
        branch = "    "
        both = {"L": "1'b0", "H": "1'b1"}.get(seq.get("clear_preset_var1", "X"), "1'bx")
        if clear and preset:
            lines.append("    if (%s && %s) %s <= #%s %s;" % (clear[1], preset[1], state, FLOP_DELAY, both))
            branch = "    else "
        if clear:
            lines.append("%sif (%s) %s <= #%s 1'b0;" % (branch, clear[1], state, FLOP_DELAY))
            branch = "    else "
        if preset:
            lines.append("%sif (%s) %s <= #%s 1'b1;" % (branch, preset[1], state, FLOP_DELAY))
            branch = "    else "
        lines.append("%s%s <= #%s %s;" % (branch if branch.strip() else "    ", state, FLOP_DELAY, next_state))
    elif seq and seq["kind"] == "latch":
        state, inverse = seq["vars"][:2]
        if "clear" in seq or "preset" in seq:
            raise Unsupported("latch with clear or preset in %s" % name)
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (inverse, state))
        lines.append("  always @(*) if (%s) %s <= #%s %s;" % (
            verilog_of(parse_function(seq["enable"])), state, FLOP_DELAY, verilog_of(parse_function(seq["data_in"]))))
    elif seq:
        raise Unsupported("%s group in %s" % (seq["kind"], name))
    for pin in outputs:
        if cell.get("icg"):
            continue
        function = cell["pins"][pin].get("function")
        if function is None:
            raise Unsupported("output %s of %s has no function" % (pin, name))
        lines.append("  assign %s = %s;" % (pin, verilog_of(parse_function(function))))
    lines.append("endmodule")
    return "\n".join(lines)


def element_kind(cell):
    if cell is None:
        return "other", None
    inputs = signal_pins(cell, "input")
    outputs = signal_pins(cell, "output")
    seq = cell["seq"]
    if cell.get("icg"):
        return "icg", None
    if seq and seq["kind"] == "ff":
        if "SI" in inputs and "SE" in inputs:
            inversion = []
            for value in (0, 1):
                state = evaluate(parse_function(seq["next_state"]), {"SE": 1, "SI": value})
                values = {seq["vars"][0]: state, seq["vars"][1]: 1 - state}
                inversion.append(evaluate(parse_function(cell["pins"][outputs[0]]["function"]), values) != value)
            if inversion[0] != inversion[1] or len(outputs) != 1:
                raise Unsupported("scan flop %s does not shift SI to one output" % cell["name"])
            return "scan", int(inversion[0])
        return "flop", None
    if seq and seq["kind"] == "latch":
        data = parse_function(seq["data_in"])
        if data != ("var", "D") or len(outputs) != 1:
            return "other", None
        values = {seq["vars"][0]: 1, seq["vars"][1]: 0}
        inverts = evaluate(parse_function(cell["pins"][outputs[0]]["function"]), values) != 1
        return "latch", int(inverts)
    if len(inputs) == 1 and len(outputs) == 1 and "function" in cell["pins"][outputs[0]]:
        node = parse_function(cell["pins"][outputs[0]]["function"])
        table = [evaluate(node, {inputs[0]: v}) for v in (0, 1)]
        if table == [0, 1]:
            return "buf", 0
        if table == [1, 0]:
            return "buf", 1
    return "other", None


# NETLIST
def netlist_tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]", text)


def clean(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        tokens = netlist_tokens(handle.read())
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = clean(tokens[position + 1])
        position += 2
        module = {"ports": [], "dirs": {}, "widths": {}, "insts": [], "assigns": []}
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            start = position
            while tokens[position] != ";":
                position += 1
            statement = tokens[start:position]
            position += 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for item in rest:
                    if item == ",":
                        continue
                    item = clean(item)
                    if keyword in ("input", "output", "inout"):
                        module["dirs"][item] = keyword
                        module["ports"].append(item)
                    if width:
                        module["widths"][item] = width
            elif keyword == "assign":
                equal = statement.index("=")
                module["assigns"].append((statement[1:equal], statement[equal + 1:]))
            else:
                cell = clean(keyword)
                body = statement[1:]
                if body and body[0] == "#":
                    level = 0
                    for index, token in enumerate(body[1:], 1):
                        level += token == "("
                        level -= token == ")"
                        if level == 0:
                            body = body[index + 1:]
                            break
                inst_name = clean(body[0])
                connections = {}
                index = 2
                while index < len(body) - 1:
                    if body[index] == ".":
                        pin = clean(body[index + 1])
                        level = 0
                        expression = []
                        index += 2
                        while True:
                            token = body[index]
                            if token == "(":
                                level += 1
                                if level == 1:
                                    index += 1
                                    continue
                            if token == ")":
                                level -= 1
                                if level == 0:
                                    break
                            expression.append(token)
                            index += 1
                        connections[pin] = expression
                    index += 1
                module["insts"].append((cell, inst_name, connections))
        modules[name] = module
        position += 1
    return modules


def bits_of(expression, widths):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        level = 0
        part = []
        for token in expression[1:-1]:
            if token == "," and level == 0:
                bits += bits_of(part, widths)
                part = []
                continue
            level += token in "{"
            level -= token in "}"
            part.append(token)
        return bits + bits_of(part, widths)
    token = expression[0]
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return ["<const>"] * width
    name = clean(token)
    if len(expression) >= 4 and expression[1] == "[":
        if expression[3] == ":":
            high, low = int(expression[2]), int(expression[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        return ["%s[%s]" % (name, expression[2])]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
    return [name]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


# CHAIN TRACE
def trace_chains(module, cells, chain_count):
    nets = Nets()
    widths = module["widths"]
    for left, right in module["assigns"]:
        for a, b in zip(bits_of(left, widths), bits_of(right, widths)):
            if b != "<const>":
                nets.join(a, b)
    loads = {}
    outputs_of = {}
    kinds = {}
    for cell_name, inst, connections in module["insts"]:
        cell = cells.get(cell_name)
        kind, inverts = element_kind(cell)
        kinds[inst] = (kind, inverts, cell_name)
        if cell is None:
            continue
        for pin, expression in connections.items():
            bits = bits_of(expression, widths)
            if len(bits) != 1 or bits[0] == "<const>":
                continue
            net = nets.find(bits[0])
            direction = cell["pins"].get(pin, {}).get("direction")
            if direction == "input":
                loads.setdefault(net, []).append((inst, pin))
            elif direction == "output":
                outputs_of.setdefault(inst, []).append(net)
    port_of = {}
    for port in module["ports"]:
        if module["dirs"][port] == "output":
            for bit in bits_of([port], widths):
                port_of.setdefault(nets.find(bit), []).append(bit)

    def reach(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen or len(seen) > 256:
                continue
            seen.add(net)
            for bit in port_of.get(net, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for inst, pin in loads.get(net, []):
                kind, inverts, _ = kinds[inst]
                if kind == "buf":
                    for out in outputs_of.get(inst, []):
                        queue.append((out, parity ^ inverts))
                elif (kind, pin) in (("scan", "SI"), ("latch", "D")):
                    found.append(("inst", inst, parity))
        return found

    chains = []
    used = set()
    for k in range(chain_count):
        start = "scan_in[%d]" % k
        net = nets.find(start)
        flops = []
        parity = 0
        end = None
        while True:
            hits = reach(net)
            if len(hits) != 1:
                end = "fans out to %d scan elements after %d" % (len(hits), len(flops))
                break
            kind, name, path_parity = hits[0]
            parity ^= path_parity
            if kind == "port":
                end = name
                break
            if name in used:
                end = "loops back to %s" % name
                break
            used.add(name)
            element, inverts, _ = kinds[name]
            parity ^= inverts
            if element == "scan":
                flops.append(name)
            outs = outputs_of.get(name, [])
            if len(outs) != 1:
                end = "%s has %d outputs" % (name, len(outs))
                break
            net = outs[0]
        chains.append({"index": k, "flops": flops, "inverts": parity, "end": end})
    # Spare flops for metal-only changes have their clock and scan pins tied
    # and stand outside the chains by name.
    scan_total = sum(1 for inst, (kind, _, _) in kinds.items() if kind == "scan" and not clean(inst).startswith("spare_"))
    return chains, scan_total


# TESTBENCH
def write_testbench(path, module, top, cycles):
    widths = module["widths"]
    lines = ["`timescale 1ns/1ps", "module sim_scan_shift_tb;"]
    for port in module["ports"]:
        width = widths.get(port)
        declaration = "[%d:%d] " % width if width else ""
        kind = "reg" if module["dirs"][port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, declaration, port))
    lines.append("  reg [7:0] pattern [0:%d];" % (cycles - 1))
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (p, p) for p in module["ports"])))
    lines.append("  initial begin")
    for port in module["ports"]:
        if module["dirs"][port] != "input":
            continue
        value = {"scan_en": "1", "test_mode": "1", "core_rst_n": "1", "cfg_rst_n": "1"}.get(port, "0")
        lines.append("    %s = %s;" % (port, value if port not in widths else "'0"))
    lines += [
        '    $readmemb("pattern.txt", pattern);',
        '    log = $fopen("scan_out.txt", "w");',
        "    scan_in = pattern[0];",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      #4.9;",
        '      $fdisplay(log, "%b", scan_out);',
        "      #0.1 core_clk = 1; cfg_clk = 1;",
        "      #5 core_clk = 0; cfg_clk = 0;",
        "      if (cycle + 1 < %d) scan_in = pattern[cycle + 1];" % cycles,
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def plant(netlist, out_dir, chains, fault):
    chain = max(chains, key=lambda c: len(c["flops"]))
    victim = chain["flops"][len(chain["flops"]) // 2]
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\\?%s\s*\((?:[^;]*?))\.SE\(([^)]*)\)" % re.escape(victim), re.S)
    if fault != "se_tied":
        raise Unsupported("unknown fault %s" % fault)
    text, count = pattern.subn(r"\1.SE(1'b0)", text, count=1)
    if count != 1:
        raise Unsupported("could not tie SE of %s" % victim)
    path = os.path.join(out_dir, "fault_" + os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text)
    print("  planted fault %s: SE of %s in chain %d tied low (%s)" % (fault, victim, chain["index"], path))
    return path


def run(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.netlist):
        raise Unsupported("no netlist at %s" % args.netlist)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise Unsupported("no module %s in %s" % (args.top, args.netlist))
    module = modules[args.top]
    used = sorted({cell for cell, _, _ in module["insts"]})
    flavours = sorted({m.group(1) for m in (re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", c) for c in used) if m})
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    libs = []
    for flavour in flavours:
        found = glob.glob(os.path.join(args.kit, "lib/NLDM/asap7sc7p5t_*_%s_%s_nldm_2*.lib*" % (names[flavour], args.corner)))
        if not found:
            raise Unsupported("no %s Liberty at %s" % (names[flavour], args.corner))
        libs += sorted(found)
    started = time.time()
    cells = read_liberty(libs, set(used))
    macro_names = {os.path.splitext(os.path.basename(v))[0] for v in args.views}
    print("  note  liberty        %d of %d cell types from %d files in %.0f s" % (len(cells), len(used), len(libs), time.time() - started))

    # CELL MODELS
    models = []
    for cell in used:
        if cell in cells:
            models.append(model_of(cells[cell]))
        elif cell in macro_names:
            continue
        else:
            connected = [c for n, i, c in module["insts"] if n == cell and c]
            if connected:
                raise Unsupported("no Liberty or view for %s" % cell)
            models.append("module %s;\nendmodule" % cell)
    models_path = os.path.join(args.out, "cell_models.v")
    with open(models_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n\n".join(models) + "\n")

    # EXPECTED CHAINS
    chains, scan_total = trace_chains(module, cells, args.chains)
    broken = [c for c in chains if c["end"] != "scan_out[%d]" % c["index"]]
    for chain in chains:
        print("  note  chain %d        %d flops, %s, ends at %s" % (
            chain["index"], len(chain["flops"]), "inverting" if chain["inverts"] else "non-inverting", chain["end"]))
    failures = []
    if broken:
        failures.append("trace: " + "; ".join("chain %d ends at '%s'" % (c["index"], c["end"]) for c in broken))
    stitched = sum(len(c["flops"]) for c in chains)
    if stitched != scan_total:
        failures.append("trace: %d of %d scan flops are on the chains" % (stitched, scan_total))

    netlist = args.netlist
    if args.fault:
        netlist = plant(args.netlist, args.out, chains, args.fault)

    # PATTERN
    longest = max(len(c["flops"]) for c in chains)
    cycles = longest + args.compare
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(args.out, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[k]) for k in reversed(range(args.chains))) + "\n")
    write_testbench(os.path.join(args.out, "sim_scan_shift_tb.sv"), module, args.top, cycles)

    # SIMULATION
    sources = ["sim_scan_shift_tb.sv", os.path.abspath(models_path), os.path.abspath(netlist)] + [os.path.abspath(v) for v in args.views]
    started = time.time()
    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        if shutil.which("iverilog") is None:
            raise Unsupported("iverilog is not installed")
        steps = [["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "sim_scan_shift_tb"] + sources,
                 ["vvp", "-n", "scan_shift.vvp"]]
        for step in steps:
            remaining = args.timeout - (time.time() - started)
            result = subprocess.run(step, cwd=args.out, stdout=log, stderr=subprocess.STDOUT, timeout=max(remaining, 1))
            if result.returncode != 0:
                raise Unsupported("%s exited with %d, see %s" % (step[0], result.returncode, log_path))
    print("  note  simulation     icarus, %d shift cycles at 10 ns, %.0f s" % (cycles, time.time() - started))

    # COMPARISON
    with open(os.path.join(args.out, "scan_out.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise Unsupported("simulation gave %d samples for %d cycles" % (len(samples), cycles))
    for chain in chains:
        k = chain["index"]
        length = len(chain["flops"])
        observed = [row[len(row) - 1 - k] for row in samples]
        expected = [str(pattern[m - length][k] ^ chain["inverts"]) for m in range(length, cycles)]
        window = observed[length:]
        unknown = sum(1 for v in window if v not in "01")
        mismatches = sum(1 for a, b in zip(window, expected) if a != b)
        status = "PASS" if mismatches == 0 and chain not in broken else "FAIL"
        detail = "%d flops, %d bits compared, %d mismatches, %d unknown" % (length, len(window), mismatches, unknown)
        if mismatches:
            for delay in range(1, cycles - 32):
                for flip in (0, 1):
                    if all(observed[m] == str(pattern[m - delay][k] ^ flip) for m in range(delay, cycles)):
                        detail += ", data arrives after %d cycles%s" % (delay, " inverted" if flip else "")
                        break
                else:
                    continue
                break
            failures.append("chain %d: %s" % (k, detail))
        print("  %s  chain_%d        %s" % (status, k, detail))
    lengths = [len(c["flops"]) for c in chains]
    print("  note  lengths        %s, %d scan flops in the netlist" % (" ".join(map(str, lengths)), scan_total))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a gate netlist.")
    parser.add_argument("--netlist", default="build/dmdn/final.v")
    parser.add_argument("--top", default="dmdn")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--views", nargs="*", default=["sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv"])
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--compare", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--fault", default="")
    args = parser.parse_args()
    print("sim_scan_shift: %s" % args.netlist)
    try:
        failures = run(args)
    except Exception as error:
        failures = ["cannot run: %s" % error]
    for failure in failures:
        print("  FAIL  %s" % failure)
    if failures:
        print("sim_scan_shift: FAIL (%d problems)" % len(failures))
        return 1
    print("sim_scan_shift: PASS (%d chains flushed)" % args.chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
