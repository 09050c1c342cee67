#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : scan shift simulation of a gate netlist
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TB_MODELS = [
    os.path.join(ROOT, "tb/models/ICGx1_ASAP7_75t_R.sv"),
    os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv"),
]
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_STORAGE = re.compile(r"^(DFF|ASYNC_DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")


class ScanError(Exception):
    pass


# ============================================================================
# Verilog netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(token):
    # Escaped names end at white space, which the tokenizer has dropped.
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port name -> (direction, width)
        self.instances = []  # (cell, instance, {pin: [nets, msb first]})
        self.assigns = []    # (lhs net, rhs net)


def read_expression(toks, position):
    """One connection: a net, a bit, a constant or a concatenation."""
    nets = []
    if toks[position] == "{":
        position += 1
        while toks[position] != "}":
            if toks[position] == ",":
                position += 1
                continue
            more, position = read_expression(toks, position)
            nets.extend(more)
        return nets, position + 1
    name = net_name(toks[position])
    position += 1
    if position < len(toks) and toks[position] == "[":
        name += "[" + toks[position + 1] + "]"
        position += 3
    nets.append(name)
    return nets, position


def read_netlist(path):
    with open(path) as handle:
        toks = tokens_of(handle.read())
    modules = {}
    module = None
    position = 0
    while position < len(toks):
        word = toks[position]
        if word == "module":
            module = Module(net_name(toks[position + 1]))
            modules[module.name] = module
            position = toks.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout"):
            end = toks.index(";", position)
            width = 1
            names = toks[position + 1:end]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.ports[net_name(name)] = (word, width)
            position = end + 1
        elif word in ("wire", "supply0", "supply1", "tri"):
            position = toks.index(";", position) + 1
        elif word == "assign":
            lhs, position = read_expression(toks, position + 1)
            rhs, position = read_expression(toks, position + 1)
            for left, right in zip(lhs, rhs):
                module.assigns.append((left, right))
            position += 1
        elif module is not None:
            cell = word
            instance = net_name(toks[position + 1])
            position += 2
            if toks[position] != "(":
                raise ScanError(f"{path}: cannot read statement at {cell} {instance}")
            position += 1
            pins = {}
            bits = {}
            while toks[position] != ")":
                if toks[position] == ",":
                    position += 1
                    continue
                if toks[position] != ".":
                    raise ScanError(f"{path}: positional connection in {instance}")
                pin = net_name(toks[position + 1])
                position += 3
                if toks[position] == ")":
                    nets = []
                else:
                    nets, position = read_expression(toks, position)
                position += 1
                # A macro pin can come one bit at a time, as in .\dft_si[2] (net).
                bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bit:
                    bits.setdefault(bit.group(1), {})[int(bit.group(2))] = nets[0] if nets else None
                else:
                    pins[pin] = nets
            for pin, by_index in bits.items():
                pins[pin] = [by_index.get(index) for index in range(max(by_index), -1, -1)]
            module.instances.append((cell, instance, pins))
            position += 2
        else:
            position += 1
    return modules


# ============================================================================
# Cell models
# ============================================================================

def model_outputs(paths):
    """Output pin names of every module in the model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)\n]",
                                           match.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            ports = re.match(r"\s*\(([^)]*)\)", match.group(2))
            port_list = [p.strip() for p in ports.group(1).split(",")] if ports else []
            outputs[match.group(1)] = (names, port_list)
    return outputs


def copy_kit_models(kit_files, replaced, work):
    """Copy the kit model files without the modules that tb/models replaces."""
    copies = []
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        for name in replaced:
            text = re.sub(r"\bmodule\s+" + name + r"\b.*?\bendmodule\b", "", text, flags=re.S)
        copy = os.path.join(work, "kit_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def join_bit_pins(path, cells, work):
    """Rewrite macro pins given one bit at a time as buses, which Icarus needs."""
    with open(path) as handle:
        text = handle.read()
    statement = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+(\S+)\s*\((.*?)\);", flags=re.S | re.M)
    bit_pin = re.compile(r"\.\\(\w+)\[(\d+)\]\s*\(([^()]*)\)\s*,?")

    def rewrite(match):
        bits = {}
        for pin, index, net in bit_pin.findall(match.group(3)):
            bits.setdefault(pin, {})[int(index)] = net.strip()
        if not bits:
            return match.group(0)
        rest = bit_pin.sub("", match.group(3)).strip().rstrip(",")
        joined = []
        for pin, by_index in bits.items():
            if sorted(by_index) != list(range(max(by_index) + 1)):
                raise ScanError(f"{path}: {match.group(2)} pin {pin} has bits missing")
            nets = [by_index[index] + " " for index in range(max(by_index), -1, -1)]
            joined.append(f".{pin}({{{', '.join(nets)}}})")
        connections = ", ".join(([rest] if rest else []) + joined)
        return f" {match.group(1)} {match.group(2)} ({connections});"

    changed = statement.sub(rewrite, text) if cells else text
    if changed == text:
        return path
    copy = os.path.join(work, "joined_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


def write_cell_aliases(cells, library, path):
    """Wrap each non-RVT cell around its RVT model, which the kit has alone."""
    lines = []
    for cell in sorted(cells):
        if cell in library:
            continue
        match = re.match(r"^(.*_ASAP7_75t_)(L|SL)$", cell)
        twin = match.group(1) + "R" if match else None
        if twin not in library:
            raise ScanError(f"no simulation model for cell {cell}")
        outputs, ports = library[twin]
        if not ports:
            lines.append(f"module {cell};\nendmodule\n")
            continue
        inputs = [p for p in ports if p not in outputs]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines.append(f"  output {', '.join(p for p in ports if p in outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  {twin} model ({', '.join(f'.{p}({p})' for p in ports)});")
        lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Chain trace
# ============================================================================

def bit_names(module, port):
    direction, width = module.ports[port]
    if width == 1 and not port.endswith("]"):
        return [port]
    return [f"{port}[{index}]" for index in range(width)]


def trace_chains(module, modules, library, chains_of):
    """Follow every dft_so back to its dft_si. Returns [(length, inversions)]."""
    drivers = {}

    def drive(net, source):
        if net in drivers:
            raise ScanError(f"{module.name}: net {net} has two drivers")
        drivers[net] = source

    for port, (direction, width) in module.ports.items():
        if direction == "input":
            for bit in bit_names(module, port):
                drive(bit, ("port", bit))
    for left, right in module.assigns:
        drive(left, ("assign", right))

    scan_flops = set()
    for cell, instance, pins in module.instances:
        if cell in modules:
            outputs = {p for p, (d, w) in modules[cell].ports.items() if d == "output"}
        elif cell in library:
            outputs = library[cell][0]
        else:
            twin = re.sub(r"_(L|SL)$", "_R", cell)
            if twin not in library:
                raise ScanError(f"{module.name}: no model for cell {cell} ({instance})")
            outputs = library[twin][0]
        if SCAN_FLOP.match(cell):
            scan_flops.add(instance)
        if PLAIN_STORAGE.match(cell):
            raise ScanError(f"{module.name}: {cell} {instance} is a flop or latch outside the chains")
        for pin, nets in pins.items():
            if pin in outputs:
                for index, net in enumerate(reversed(nets)):
                    if net is not None and not re.match(r"^\d+'", net):
                        drive(net, ("cell", cell, instance, pins, pin, index))

    inputs = bit_names(module, "dft_si")
    outputs = bit_names(module, "dft_so")
    on_chain = {}
    used_sub_chains = set()
    results = []
    for chain, (start, end) in enumerate(zip(inputs, outputs)):
        length = 0
        inversions = 0
        net = end
        visited = set()
        while True:
            if net in visited:
                raise ScanError(f"{module.name} chain {chain}: loop at net {net}")
            visited.add(net)
            source = drivers.get(net)
            if source is None:
                raise ScanError(f"{module.name} chain {chain}: net {net} has no driver")
            if source[0] == "port":
                if net != start:
                    raise ScanError(f"{module.name} chain {chain}: reaches input {net}, not {start}")
                break
            if source[0] == "assign":
                net = source[1]
                continue
            cell, instance, pins, pin, index = source[1:]
            if SCAN_FLOP.match(cell) and pin == "QN":
                if instance in on_chain:
                    raise ScanError(f"{module.name}: flop {instance} on chains {on_chain[instance]} and {chain}")
                on_chain[instance] = chain
                length += 1
                inversions += 1
                net = pins["SI"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif cell in chains_of and pin == "dft_so":
                key = (instance, index)
                if key in used_sub_chains:
                    raise ScanError(f"{module.name}: chain {index} of {instance} used twice")
                used_sub_chains.add(key)
                sub_length, sub_inversions = chains_of[cell][index]
                length += sub_length
                inversions += sub_inversions
                net = list(reversed(pins["dft_si"]))[index]
            else:
                raise ScanError(f"{module.name} chain {chain}: net {net} is driven by "
                                f"{cell} {instance} pin {pin}, not by a scan path cell")
        if length == 0:
            raise ScanError(f"{module.name} chain {chain}: no scan flop between {start} and {end}")
        results.append((length, inversions))

    missing = sorted(scan_flops - set(on_chain))
    if missing:
        raise ScanError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    for cell, instance, pins in module.instances:
        if cell in chains_of:
            for index in range(len(chains_of[cell])):
                if (instance, index) not in used_sub_chains:
                    raise ScanError(f"{module.name}: chain {index} of {instance} is on no top chain")
    return results


# ============================================================================
# Testbench
# ============================================================================

def write_testbench(path, module, chains, window, seed):
    total = max(length for length, _ in chains) + window
    count = len(chains)
    lengths = "\n".join(f"    length[{chain}] = {length};" for chain, (length, _) in enumerate(chains))
    inverted = "".join(str(inversions % 2) for _, inversions in reversed(chains))
    connections = []
    declarations = []
    for port, (direction, width) in sorted(module.ports.items()):
        declarations.append(f"  logic [{width - 1}:0] {port};" if width > 1 else f"  logic {port};")
        connections.append(f"    .{port} ({port})")

    text = f"""\
// ============================================================================
// scan_tb.sv : generated shift-mode testbench for {module.name}
// ============================================================================
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {total};
  localparam int WINDOW = {window};
  localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};

{chr(10).join(declarations)}

  int                length   [CHAINS];
  logic [CHAINS-1:0] sent     [CYCLES];
  int                errors   [CHAINS];
  int                unknown  [CHAINS];
  int                compared [CHAINS];
  int                first_bad[CHAINS];
  logic [63:0]       state;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  // 100 MHz shift clock
  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    state = 64'd{seed} | 64'd1;
{lengths}
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]    = 0;
      unknown[chain]   = 0;
      compared[chain]  = 0;
      first_bad[chain] = -1;
    end
"""
    for port, (direction, width) in sorted(module.ports.items()):
        if direction != "input" or port in ("clk", "dft_si"):
            continue
        value = {"dft_se": "'1", "dft_tm": "'1", "rst_n": "'1"}.get(port, "'0")
        text += f"    {port} = {value};\n"
    text += """\
    dft_si = '0;
    @(posedge clk);
    #1;

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        sent[cycle][chain] = state[32];
      end
      dft_si = sent[cycle];
      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(dft_so[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (dft_so[chain] !== (sent[cycle - length[chain]][chain] ^ INVERTED[chain])) begin
            errors[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      if (cycle % 500 == 499) $display("cycle %0d of %0d", cycle + 1, CYCLES);
      @(posedge clk);
      #1;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatched %0d unknown %0d first_bad %0d",
               chain, length[chain], INVERTED[chain], compared[chain], errors[chain], unknown[chain],
               first_bad[chain]);
    end
    $display("DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Broken copy for the failure test
# ============================================================================

def break_netlist(source, target, how):
    """Swap the SI nets of two flops, or tie one flop's SE low."""
    with open(source) as handle:
        text = handle.read()
    matches = list(re.finditer(r"(SDFHx\d+_ASAP7_75t_\w+\s+\S+\s*\(.*?\);)", text, flags=re.S))
    if len(matches) < 2:
        raise ScanError(f"{source}: fewer than two scan flops")
    middle = len(matches) // 2
    first = matches[middle].group(1)
    if how == "swap":
        # The second flop is the one fed by the first, so the pair is on one chain.
        first_qn = re.search(r"\.QN\(([^)]*)\)", first).group(1)
        for candidate in matches:
            second = candidate.group(1)
            if re.search(r"\.SI\(" + re.escape(first_qn) + r"\)", second):
                break
        else:
            raise ScanError(f"{source}: no flop follows the chosen one")
        first_si = re.search(r"\.SI\(([^)]*)\)", first).group(1)
        new_first = first.replace(f".SI({first_si})", f".SI({first_qn})")
        new_second = second.replace(f".SI({first_qn})", f".SI({first_si})")
        text = text.replace(first, new_first).replace(second, new_second)
        print(f"broken copy: SI of two neighbouring flops swapped, at {first.split()[1]}")
    else:
        se = re.search(r"\.SE\(([^)]*)\)", first).group(1)
        text = text.replace(first, first.replace(f".SE({se})", ".SE(1'b0)"))
        print(f"broken copy: SE tied low at {first.split()[1]}")
    with open(target, "w") as handle:
        handle.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, nargs="+", help="netlist files, top first")
    parser.add_argument("--work", required=True, help="work folder under build/")
    parser.add_argument("--window", type=int, default=256, help="bits compared per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--break", dest="breakage", choices=["swap", "enable"],
                        help="simulate a broken copy of the top netlist instead")
    args = parser.parse_args()

    started = time.time()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kit_files = [os.path.join(kit, name) for name in KIT_FILES]
    for path in kit_files + TB_MODELS + args.netlist:
        if not os.path.isfile(path):
            raise ScanError(f"missing file {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} not found")
    os.makedirs(args.work, exist_ok=True)

    netlists = list(args.netlist)
    if args.breakage:
        broken = os.path.join(args.work, "broken_" + os.path.basename(netlists[0]))
        break_netlist(netlists[0], broken, args.breakage)
        netlists[0] = broken

    # Chains, innermost level first
    library = model_outputs(kit_files + TB_MODELS)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if args.top not in modules:
        raise ScanError(f"{args.top} not found in {netlists}")
    chains_of = {}
    order = [name for name in modules if name != args.top] + [args.top]
    for name in order:
        chains_of[name] = trace_chains(modules[name], modules, library, chains_of)
        flops = sum(1 for cell, _, _ in modules[name].instances if SCAN_FLOP.match(cell))
        print(f"{name}: {flops} scan flops, chain lengths "
              f"{', '.join(str(length) for length, _ in chains_of[name])}")
    chains = chains_of[args.top]

    # Models and testbench
    cells = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    aliases = os.path.join(args.work, "cell_aliases.v")
    write_cell_aliases(cells, library, aliases)
    testbench = os.path.join(args.work, "scan_tb.sv")
    write_testbench(testbench, modules[args.top], chains, args.window, args.seed)

    # Build and run
    netlists = [join_bit_pins(path, [name for name in modules if name != args.top], args.work)
                for path in netlists]
    binary = os.path.join(args.work, "scan_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, testbench, aliases] + TB_MODELS + netlists
    replaced = list(model_outputs(TB_MODELS))
    for path in copy_kit_models(kit_files, replaced, args.work):
        command += ["-l", path]
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0 or not os.path.isfile(binary):
        print((build.stdout + build.stderr)[-3000:])
        raise ScanError("iverilog failed")

    # The kit's specify blocks with ifnone edge paths are skipped, which only
    # drops timing. Any other unsupported construct stops the check.
    unsupported = [line for line in (build.stdout + build.stderr).splitlines()
                   if re.search(r": (sorry|error)", line) and "ifnone with an edge-sensitive path" not in line]
    if unsupported:
        print("\n".join(unsupported[:20]))
        raise ScanError("unsupported construct in the netlist or models")
    run_log = os.path.join(args.work, "run.log")
    with open(run_log, "w") as handle:
        run = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT,
                             timeout=args.timeout)
    with open(run_log) as handle:
        run.stdout = handle.read()
    run.stderr = ""

    # Verdict
    lines = [line for line in run.stdout.splitlines() if line.startswith("CHAIN ")]
    if run.returncode != 0 or "DONE" not in run.stdout or len(lines) != len(chains):
        print(run.stdout[-3000:] + run.stderr[-3000:])
        raise ScanError("simulation did not finish")
    failed = 0
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'compared':>8}  {'mismatched':>10}  {'unknown':>7}  result")
    for line in lines:
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        good = values["mismatched"] == "0" and values["unknown"] == "0" and int(values["compared"]) >= args.window
        failed += not good
        print(f"{fields[1]:>5}  {values['length']:>6}  {values['inverted']:>8}  {values['compared']:>8}  "
              f"{values['mismatched']:>10}  {values['unknown']:>7}  {'pass' if good else 'FAIL'}"
              + ("" if good else f" (first bad cycle {values['first_bad']})"))
    seconds = time.time() - started
    if failed:
        print(f"FAIL scan-sim {args.top}: {failed} of {len(chains)} chains wrong ({seconds:.0f} s)")
        return 1
    print(f"PASS scan-sim {args.top}: {len(chains)} chains, {sum(l for l, _ in chains)} flops ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, subprocess.TimeoutExpired, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan-sim: {error}")
        sys.exit(1)
