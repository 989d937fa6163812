#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

from gate_models import CELLS, ROOT, SRAMS, cell_models, fail, sram_models

UNITS = ["g_lane[0]", "g_lane[1]", "u_sample_in", "u_carrier", "u_dump_queue", "u_backend",
         "u_stream_out", "u_regs", "u_trace_pipe"]
DOMAINS = {"clk": "rst_n", "cfg_clk": "cfg_rst_n"}
GATE = "pgc_clock_gate"
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
NETLIST_FLOP = re.compile(r"^\s*(sg13g2_s?df\w*)\s+(\\\S+|\w+)", re.M)
THREADS = 4


def log(message):
    print(message, file=sys.stderr, flush=True)


def call(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        tail = open(log_path).read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return open(log_path).read()


def read_design(root=ROOT):
    return json.load(open(os.path.join(root, "design.json")))


# blackbox stubs of the kit cells and macros, ports taken from the kit's models
def port_stub(path, name):
    text = open(path).read()
    match = re.search(rf"^\s*module\s+{name}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {name} is not in {path}")
    ports = [port.strip() for port in match.group(1).split(",") if port.strip()]
    declared = {}
    for found in re.finditer(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?([^;]*);", match.group(2), re.M):
        for port in found.group(3).split(","):
            declared.setdefault(port.strip(), f"{found.group(1)} {found.group(2) or ''}".strip())
    missing = [port for port in ports if port not in declared]
    if missing:
        fail(f"{name} in {path}: no direction for {', '.join(missing)}")
    lines = [f"(* blackbox *) module {name} ({', '.join(ports)});"]
    lines += [f"  {declared[port]} {port};" for port in ports]
    return "\n".join(lines + ["endmodule", ""])


def write_stubs(rtl_files, macros, path):
    text = "\n".join(open(file).read() for file in rtl_files)
    cells = sorted(set(re.findall(r"\b(sg13g2_\w+)\s+\w+\s*\(", text)))
    stubs = [port_stub(os.path.join(CELLS, "sg13g2_stdcell.v"), cell) for cell in cells]
    stubs += [port_stub(os.path.join(SRAMS, macro + ".v"), macro) for macro in macros]
    with open(path, "w") as handle:
        handle.write("\n".join(stubs))


def base_name(module_type):
    return module_type.split("$")[0]


def join_path(path, name):
    return f"{path}.{name}" if path else name


def net_bit_names(netnames):
    names = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append(name if width == 1 else f"{name}[{index}]")
    return names


class Registers:
    # registers of every module instance, from Yosys without flattening
    def __init__(self, rtl_files, top, macros, folder, label):
        os.makedirs(folder, exist_ok=True)
        stubs = os.path.join(folder, f"{label}_stubs.v")
        netlist = os.path.join(folder, f"{label}_rtl.json")
        write_stubs(rtl_files, macros, stubs)
        script = (f"read_slang --keep-hierarchy {stubs} {' '.join(rtl_files)} --top {top}; "
                  f"proc; memory_collect; write_json {netlist}")
        call(["yosys", "-q", "-p", script], os.path.join(folder, f"{label}_yosys.log"), 600)
        self.modules = json.load(open(netlist))["modules"]
        self.top = top
        self.instances = {}
        self.parents = {}
        self.walk(top, "")
        self.names = {path: net_bit_names(self.modules[module]["netnames"]) for path, module in self.instances.items()}
        self.drivers = {path: self.bit_drivers(module) for path, module in self.instances.items()}
        self.groups = []
        self.unread = []
        for path in self.instances:
            self.groups += self.instance_groups(path)
        if not self.groups:
            fail(f"Yosys found no register in {top}")

    def walk(self, module, path):
        self.instances[path] = module
        for name, cell in self.modules[module]["cells"].items():
            child = cell["type"]
            if child in self.modules and not self.is_blackbox(child):
                child_path = join_path(path, name)
                self.parents[child_path] = (path, name)
                self.walk(child, child_path)

    def is_blackbox(self, module):
        attributes = self.modules[module].get("attributes", {})
        return "blackbox" in attributes or base_name(module) == GATE

    def bit_drivers(self, module):
        drivers = {}
        for name, cell in self.modules[module]["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        drivers[bit] = (name, port, position)
        return drivers

    def input_port(self, path, bit):
        for name, port in self.modules[self.instances[path]]["ports"].items():
            if port["direction"] == "input" and bit in port["bits"]:
                return name, port["bits"].index(bit)
        return None

    def bit_text(self, path, bit):
        names = self.names[path].get(bit)
        if not names:
            fail(f"{path or self.top}: net {bit} has no name")
        port = self.input_port(path, bit)
        return port[0] if port and port[0] in names else names[0]

    # chain of (instance, bit) from a register clock to a top port, and the gates on it
    def trace(self, path, bit):
        chain = []
        gates = []
        for _ in range(1000):
            if isinstance(bit, str):
                fail(f"{path or self.top}: clock is the constant {bit}")
            chain.append((path, bit))
            port = self.input_port(path, bit)
            if port:
                if not path:
                    return port[0], gates, chain
                parent, cell = self.parents[path]
                bit = self.modules[self.instances[parent]]["cells"][cell]["connections"][port[0]][port[1]]
                path = parent
                continue
            if bit not in self.drivers[path]:
                fail(f"{path or self.top}: clock net {self.bit_text(path, bit)} has no driver")
            cell_name, output, position = self.drivers[path][bit]
            cell = self.modules[self.instances[path]]["cells"][cell_name]
            if base_name(cell["type"]) == GATE:
                gates.append((len(chain), join_path(path, cell_name)))
                bit = cell["connections"]["clk"][0]
            elif cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][position]
            elif join_path(path, cell_name) in self.instances:
                path = join_path(path, cell_name)
                bit = self.modules[self.instances[path]]["ports"][output]["bits"][position]
            else:
                fail(f"{path or self.top}: clock net {self.bit_text(path, bit)} comes from a {cell['type']} cell")
        fail(f"{path or self.top}: clock trace does not end")

    def clock_of(self, path, bit):
        clock, gates, chain = self.trace(path, bit)
        own = max(index for index, (where, _) in enumerate(chain) if where == path)
        if any(index > own for index, _ in gates):
            fail(f"{path or self.top}: a clock gate outside the instance drives {self.bit_text(path, bit)}")
        return clock, [gate for _, gate in gates], self.bit_text(path, chain[own][1])

    def readers(self, module):
        bits = set()
        for cell in module["cells"].values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    bits.update(cell["connections"][port])
        for port in module["ports"].values():
            if port["direction"] == "output":
                bits.update(port["bits"])
        return bits

    # A static variable of a function called in a clocked block comes out as a
    # flop that nothing reads. Such flops are left out, because synthesis
    # removes them and a bind cannot reach a function's variable.
    def instance_groups(self, path):
        module = self.modules[self.instances[path]]
        readers = self.readers(module)
        found = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in LATCHES:
                fail(f"{join_path(path, name)}: latch {kind} in the RTL")
            if kind in FLOPS and not set(cell["connections"]["Q"]) & readers:
                self.unread.append(join_path(path, name))
                continue
            if kind in FLOPS:
                register = self.register_name(path, name, cell["connections"]["Q"])
                bits = len(cell["connections"]["Q"])
                clock_bit = cell["connections"]["CLK"][0]
                parts = [register]
                declared = len(module["netnames"][register]["bits"])
            elif kind == "$mem_v2":
                parameters = {key: int(value, 2) for key, value in cell["parameters"].items()
                              if key in ("WIDTH", "SIZE", "OFFSET", "WR_PORTS")}
                if parameters["WR_PORTS"] != 1:
                    fail(f"{join_path(path, name)}: memory with {parameters['WR_PORTS']} write ports")
                register = name
                bits = parameters["WIDTH"] * parameters["SIZE"]
                clock_bit = cell["connections"]["WR_CLK"][0]
                words = range(parameters["OFFSET"] + parameters["SIZE"] - 1, parameters["OFFSET"] - 1, -1)
                parts = [f"{name}[{word}]" for word in words]
                declared = bits
            else:
                continue
            clock, gates, local = self.clock_of(path, clock_bit)
            group = found.setdefault(register, {
                "instance": path, "register": register, "module": base_name(self.instances[path]),
                "bits": 0, "declared": declared, "parts": parts, "clock": clock, "gates": gates,
                "local_clock": local})
            if (group["clock"], group["gates"]) != (clock, gates):
                fail(f"{join_path(path, register)}: bits on different clocks")
            group["bits"] += bits
        return list(found.values())

    def register_name(self, path, cell_name, q_bits):
        module = self.modules[self.instances[path]]
        if cell_name.startswith("$driver$"):
            name = re.sub(r"\$\d+$", "", cell_name[len("$driver$"):])
            if name in module["netnames"] and set(q_bits) <= set(module["netnames"][name]["bits"]):
                return name
        for name, net in module["netnames"].items():
            if not net.get("hide_name") and set(q_bits) <= set(net["bits"]):
                return name
        fail(f"{path or self.top}: flop {cell_name} drives no named register")


def value_text(group, scope=None):
    if scope is not None:
        scope = join_path(scope, group["instance"])
    parts = [join_path(scope, part) if scope else part for part in group["parts"]]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def definitions(groups):
    # registers of each module definition, the same in all its instances
    merged = {}
    for group in groups:
        key = (group["module"], group["register"])
        entry = (group["declared"], value_text(group), group["local_clock"])
        if merged.setdefault(key, entry) != entry:
            fail(f"{group['module']}.{group['register']} differs between instances")
    return merged


def counter_source(groups, top):
    domains = list(DOMAINS.items())
    lines = ["package pgc_load_flags;", f"  bit on [{len(domains)}];", "endpackage", ""]

    # the window opens at the first edge of a domain that sees its reset port released
    ports = ", ".join(f"input logic clock_{index}, input logic reset_{index}" for index in range(len(domains)))
    lines += [f"module pgc_load_window ({ports});",
              f"  bit low [{len(domains)}];",
              f"  longint unsigned edges [{len(domains)}];",
              f"  longint unsigned first [{len(domains)}];"]
    for index, (clock, _) in enumerate(domains):
        lines += [f"  always @(posedge clock_{index}) begin",
                  f"    if (!reset_{index})",
                  f"      low[{index}] = 1'b1;",
                  f"    else if (low[{index}] && !pgc_load_flags::on[{index}]) begin",
                  f"      pgc_load_flags::on[{index}] = 1'b1;",
                  f"      first[{index}] = edges[{index}];",
                  "    end",
                  f"    edges[{index}]++;",
                  "  end",
                  f'  final $display("WINDOW\\t%m\\t{clock}\\t%0d\\t%0d\\t%0d", pgc_load_flags::on[{index}], '
                  f"first[{index}], edges[{index}]);"]
    lines += ["endmodule", ""]

    # A register is sampled half a cycle after the edge of its free clock. Each
    # counter keeps the windows of both domains, because one module (the reset
    # synchronizer) has instances in both, and the script takes its own.
    counts = ", ".join(f"loads[{index}], cycles[{index}]" for index in range(len(domains)))
    formats = "\\t".join("%0d\\t%0d" for _ in domains)
    lines += ["module pgc_load_counter #(parameter string NAME = \"\", parameter int WIDTH = 1) "
              "(input logic clock, input logic [WIDTH-1:0] value);",
              "  logic [WIDTH-1:0] previous;",
              f"  longint unsigned loads [{len(domains)}];",
              f"  longint unsigned cycles [{len(domains)}];",
              "  always @(negedge clock) begin",
              f"    for (int domain = 0; domain < {len(domains)}; domain++)",
              "      if (pgc_load_flags::on[domain]) begin",
              "        cycles[domain]++;",
              "        if (value != previous)",
              "          loads[domain]++;",
              "      end",
              "    previous = value;",
              "  end",
              f'  final $display("LOADS\\t%m\\t%s\\t{formats}", NAME, {counts});',
              "endmodule", ""]

    connections = ", ".join(f".clock_{index}({clock}), .reset_{index}({reset})"
                            for index, (clock, reset) in enumerate(domains))
    lines.append(f"bind {top} pgc_load_window load_window ({connections});")
    for index, ((module, register), (declared, value, local)) in enumerate(sorted(definitions(groups).items())):
        lines.append(f'bind {module} pgc_load_counter #(.NAME("{register}"), .WIDTH({declared})) '
                     f"load_{index} (.clock({local}), .value({value}));")
    return "\n".join(lines) + "\n"


def build_bench(folder, sources, design, defines=()):
    models = cell_models(folder) + sram_models()
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--top-module", bench["top"], "-o", "bench", "-j", str(THREADS),
               "--Mdir", os.path.join(folder, "obj")]
    command += [f"-D{define}" for define in defines] + models + sources
    command += [os.path.join(ROOT, file) for file in bench["files"]]
    call(command, os.path.join(folder, "build.log"), 3600)
    return os.path.join(folder, "obj", "bench")


def run_bench(image, run, log_path, timeout=1800):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run([image, f"+test={run}", "+period_ns=10"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None, open(log_path).read() + f"\ntimed out after {timeout} s\n"
    return result.returncode, open(log_path).read()


def bench_figures(text):
    figures = {}
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    words = re.search(r"^words (\d+) matched, (\d+) dropped", text, re.M)
    if cycles:
        figures["cycles"] = int(cycles.group(1))
    if words:
        figures["words"] = int(words.group(1))
        figures["dropped"] = int(words.group(2))
    figures["pass"] = re.search(r"^BENCH PASS$", text, re.M) is not None
    return figures


def read_counts(text, groups):
    windows = {}
    top_scopes = set()
    for scope, clock, opened, first, edges in re.findall(r"^WINDOW\t(\S+)\t(\S+)\t(\d+)\t(\d+)\t(\d+)$",
                                                         text, re.M):
        top_scopes.add(scope.rsplit(".", 1)[0])
        windows[clock] = {"open": int(opened), "first": int(first), "edges": int(edges)}
    if len(top_scopes) != 1:
        fail("the bench printed no count window, or more than one")
    top = top_scopes.pop()
    loads = {}
    for line in text.splitlines():
        if not line.startswith("LOADS\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 + 2 * len(DOMAINS):
            fail(f"unparsed counter line: {line}")
        scope = fields[1].rsplit(".", 1)[0]
        numbers = [int(field) for field in fields[3:]]
        loads[(scope, fields[2])] = {clock: (numbers[2 * index], numbers[2 * index + 1])
                                     for index, clock in enumerate(DOMAINS)}
    for group in groups:
        scope = join_path(top, group["instance"])
        if (scope, group["register"]) not in loads:
            fail(f"no counter for {join_path(group['instance'], group['register'])}")
        group["loads"], group["cycles"] = loads.pop((scope, group["register"]))[group["clock"]]
    if loads:
        fail(f"counters for registers Yosys did not list: {sorted(loads)[:5]}")
    return windows


def case_words(run, name):
    words = [int(line.split("//")[0], 16) for line in open(os.path.join(ROOT, "tests", "cases", run, name))
             if line.split("//")[0].strip()]
    return words[1:words[0] + 1]


def stimulus_writes(run):
    words = case_words(run, "stim.hex")
    writes = []
    position = 0
    while position < len(words):
        operation = words[position] >> 60
        argument = words[position] & 0xFFFFFFFF
        if operation == 2:
            data = words[position + 1] & 0xFFFFFFFF
            writes.append({"address": argument & 0xFF, "data": data, "strobes": (argument >> 8) & 0xF,
                           "response": (argument >> 12) & 0x3})
        position += 2 if operation in (2, 3) else 1
    return writes


def changes(values):
    previous = 0
    count = 0
    for value in values:
        count += value != previous
        previous = value
    return count


# checks of the counters against counts that the stimulus and the expected words give
def cross_checks(groups, figures, windows, run):
    rows = []
    by_name = {join_path(group["instance"], group["register"]): group for group in groups}

    # an accepted write of a carrier table entry loads it, and the entries start at zero
    entries = {}
    for write in stimulus_writes(run):
        address = write["address"]
        if address & 0x80 and address & 0x3 == 0 and write["response"] == 0 and write["strobes"] == 0xF:
            entries.setdefault((address >> 2) & 0x1F, []).append(write["data"] & 0xFFFF)
    table = [(f"u_regs.g_table[{entry}].value_q", changes(entries.get(entry, []))) for entry in range(32)]
    table = [(name, by_name[name]["loads"], expected) for name, expected in table if name in by_name]
    if table:
        rows.append((f"u_regs.g_table[*].value_q ({len(table)} entries)", sum(row[1] for row in table),
                     sum(row[2] for row in table), "table writes of the stimulus"))
        rows += [row + ("table writes of the stimulus",) for row in table if row[1] != row[2]]

    # with every word delivered, the word registers step through the expected words in order
    words = case_words(run, "expect.hex")
    if figures.get("dropped") == 0 and not any(word >> 38 & 1 for word in words):
        bins = [word >> 26 & 0x7FF for word in words]
        payloads = [(word >> 25 & 1) << 36 | (word >> 24 & 1) << 35 | (word & 0xFFFFFF) << 11 | (word >> 26 & 0x7FF)
                    for word in words]
        for name, values in (("u_backend.word_bin_q", bins), ("u_stream_out.out_data_q", payloads)):
            if name in by_name:
                rows.append((name, by_name[name]["loads"], changes(values), "expected words"))

    # every group counts the window's edges less the one that opened it and the last one
    for clock, window in windows.items():
        members = [group for group in groups if group["clock"] == clock]
        expected = window["edges"] - window["first"] - 1
        rows.append((f"cycles of the {len(members)} {clock} groups", min(group["cycles"] for group in members),
                     expected, f"{clock} edges {window['first']} to {window['edges'] - 2}"))
        rows += [(join_path(group["instance"], group["register"]), group["cycles"], expected, f"{clock} window")
                 for group in members if group["cycles"] != expected]
    return rows


def synthesized_bits(groups, netlist):
    text = open(netlist).read()
    names = {join_path(group["instance"], group["register"]): group for group in groups}
    for group in groups:
        group["synthesized"] = 0
    total = 0
    unmatched = []
    for _, instance in NETLIST_FLOP.findall(text):
        total += 1
        name = instance.lstrip("\\").split("$")[0]
        for _ in range(3):
            if name in names:
                names[name]["synthesized"] += 1
                break
            stripped = re.sub(r"\[\d+\]$", "", name)
            if stripped == name:
                unmatched.append(instance)
                break
            name = stripped
        else:
            unmatched.append(instance)
    return total, unmatched


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head in UNITS else "others"


def fraction(loads, cycles):
    return loads / cycles if cycles else 0.0


def table_rows(groups, with_netlist):
    header = ["instance", "register", "width", "clock", "gated by", "cycles loaded", "cycles", "fraction"]
    if with_netlist:
        header.append("synthesized bits")
    rows = [header]
    order = {unit: index for index, unit in enumerate(UNITS + ["others"])}
    for group in sorted(groups, key=lambda g: (order[unit_of(g["instance"])], g["instance"], g["register"])):
        row = [group["instance"], group["register"], str(group["bits"]), group["clock"],
               "+".join(group["gates"]) or "-", str(group["loads"]), str(group["cycles"]),
               f"{fraction(group['loads'], group['cycles']):.6f}"]
        if with_netlist:
            row.append(str(group["synthesized"]))
        rows.append(row)
    return rows


def summary_rows(groups, flop_total, with_netlist):
    header = ["unit", "groups", "flop bits"]
    if with_netlist:
        header.append("synthesized bits")
    header += ["share", "gated bits", "free bits", "gated fraction", "free fraction"]
    rows = [header]
    key = "synthesized" if with_netlist else "bits"
    for unit in UNITS + ["others", "total"]:
        members = [group for group in groups if unit == "total" or unit_of(group["instance"]) == unit]
        bits = sum(group["bits"] for group in members)
        gated = [group for group in members if group["gates"]]
        free = [group for group in members if not group["gates"]]

        def weighted(part):
            weight = sum(group["bits"] for group in part)
            if not weight:
                return "-"
            return f"{sum(group['bits'] * fraction(group['loads'], group['cycles']) for group in part) / weight:.4f}"

        row = [unit, str(len(members)), str(bits)]
        if with_netlist:
            row.append(str(sum(group["synthesized"] for group in members)))
        row += [f"{sum(group[key] for group in members) / flop_total:.4f}",
                str(sum(group["bits"] for group in gated)), str(sum(group["bits"] for group in free)),
                weighted(gated), weighted(free)]
        rows.append(row)
    return rows


def write_table(rows, path):
    text = "\n".join("\t".join(row) for row in rows) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", default="workload")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "registers"))
    parser.add_argument("--netlist", help="synthesized netlist whose flops are counted per group")
    parser.add_argument("--output", help="register table, stdout if left out")
    parser.add_argument("--summary", help="unit summary, stdout if left out")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    design = read_design()
    rtl = [os.path.join(ROOT, file) for file in design["files"]]

    log(f"registers: Yosys on {len(rtl)} RTL files")
    registers = Registers(rtl, design["top"], design["macros"], work, "new")
    groups = registers.groups
    log(f"registers: {len(groups)} groups, {sum(group['bits'] for group in groups)} flop bits")
    for name in registers.unread:
        log(f"registers: {name} is read by nothing and left out")

    source = os.path.join(work, "register_loads.sv")
    with open(source, "w") as handle:
        handle.write(counter_source(groups, design["top"]))
    log("bench: building with Verilator")
    image = build_bench(work, rtl + [source], design)
    log(f"bench: run {args.run}")
    code, text = run_bench(image, args.run, os.path.join(work, f"run_{args.run}.log"))
    figures = bench_figures(text)
    if code != 0 or not figures["pass"]:
        fail(f"bench run {args.run} did not pass, see {os.path.join(work, f'run_{args.run}.log')}")
    windows = read_counts(text, groups)
    for clock in DOMAINS:
        if clock not in windows or not windows[clock]["open"]:
            fail(f"the count window of {clock} never opened")
        log(f"window {clock}: from edge {windows[clock]['first']} of {windows[clock]['edges']}")
    log(f"bench: {figures.get('cycles')} cycles, {figures.get('words')} words")

    failed = False
    for name, measured, expected, source_name in cross_checks(groups, figures, windows, args.run):
        verdict = "ok" if measured == expected else "MISMATCH"
        failed |= measured != expected
        log(f"check {name}: {measured} counted, {expected} from {source_name}: {verdict}")

    flop_total = sum(group["bits"] for group in groups)
    if args.netlist:
        flop_total, unmatched = synthesized_bits(groups, args.netlist)
        log(f"netlist: {flop_total} flops, {len(unmatched)} not matched to a register group")
        for instance in unmatched[:20]:
            log(f"  unmatched {instance}")
    write_table(table_rows(groups, bool(args.netlist)), args.output)
    if not args.output and not args.summary:
        sys.stdout.write("\n")
    write_table(summary_rows(groups, flop_total, bool(args.netlist)), args.summary)
    if failed:
        fail("the counters disagree with the cross-checks")


if __name__ == "__main__":
    main()
