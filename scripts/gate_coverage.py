# Clock-gate coverage of the free-running registers in the workload run

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

CELLS = Path(__file__).resolve().parent / "gate_coverage_cells.sv"
PORT_CLOCKS = {"clk": ("clk", "rst_n"), "clk_reg": ("clk_reg", "rst_reg_n")}


def fail(message):
    print(f"gate-coverage: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def read_netlist(path):
    text = Path(path).read_text()
    cells = []
    for cell_type, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\n(.*?)\n\s*\);", text, re.M | re.S):
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*,?\s*$", body, re.M)}
        cells.append((cell_type, net_name(name), pins))
    aliases = {net_name(left): net_name(right) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)}
    return cells, aliases


def run(argv, log, cwd=None, timeout=None, what=""):
    try:
        with open(log, "w") as out:
            done = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s; see {log}")
    except FileNotFoundError:
        fail(f"{what}: {argv[0]} is not installed")
    if done.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"{what} failed (exit {done.returncode}); see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--run", default="+test=workload")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")

    # Netlist: flops, clock gates and the clock of each flop
    cells, aliases = read_netlist(args.netlist)
    drivers = {}
    for cell_type, name, pins in cells:
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell_type, name, pins)
    gates = {name: pins for cell_type, name, pins in cells if cell_type.startswith("ICG")}
    flops = [(cell_type, name, pins) for cell_type, name, pins in cells if re.match(r"(DFF|SDF|DHL|DLL)", cell_type)]
    if not flops:
        fail(f"no flops in {args.netlist}")

    def source_of(net):
        for _ in range(64):
            net = aliases.get(net, net)
            if net in PORT_CLOCKS:
                return net, None
            driver = drivers.get(net)
            if driver is None:
                return None, None
            cell_type, name, pins = driver
            if cell_type.startswith("ICG") and pins.get("GCLK") == net:
                root, _ = source_of(pins["CLK"])
                return root, name
            if not cell_type.startswith("BUF"):
                return None, None
            net = pins["A"]
        return None, None

    # RTL as Yosys reads it, for widths, memories and source lines
    rtl_json = build / "rtl.json"
    script = [f"read_liberty -lib {lib}" for lib in args.liberty]
    slang = ["-D", "SYNTHESIS", "--top", design["top"], "--ignore-assertions"]
    slang += [f"-I{folder}" for folder in design.get("inc") or []]
    slang += [f"-D{define}" for define in design.get("defines") or []]
    for macro in design.get("macros") or []:
        slang += ["--blackboxed-module", macro]
    script += [
        "read_slang " + " ".join(slang + design["files"]),
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "opt -nodffe -nosdff",
        "fsm_detect",
        f"write_json {rtl_json}",
    ]
    (build / "rtl.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(build / "rtl.ys")], build / "rtl.log", timeout=900, what="Yosys read of the RTL")
    module = json.loads(rtl_json.read_text())["modules"][design["top"]]
    netnames = {name: value for name, value in module["netnames"].items() if not value.get("hide_name")}
    memories = module.get("memories", {})

    bit_names = collections.defaultdict(list)
    for name, value in netnames.items():
        for position, bit in enumerate(value["bits"]):
            if isinstance(bit, int):
                bit_names[bit].append((name, position))

    def first_line(attributes):
        match = re.match(r"([^|:]+:\d+)", attributes.get("src", ""))
        return match[1] if match else ""

    register_lines = {}
    q_of_d = collections.defaultdict(list)
    for cell in module["cells"].values():
        line = first_line(cell.get("attributes", {}))
        if "dff" in cell["type"] or "dlatch" in cell["type"]:
            for d_bit, q_bit in zip(cell["connections"]["D"], cell["connections"]["Q"]):
                q_of_d[d_bit].append(q_bit)
                for name, _ in bit_names.get(q_bit, []) if line else []:
                    register_lines.setdefault(name, line)
        elif cell["type"].startswith("$memwr") and line:
            register_lines.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), line)
    for name, memory in memories.items():
        register_lines.setdefault(name, first_line(memory["attributes"]))

    # Each named flop to an RTL element and bit
    def locate(register):
        dot = register.rfind(".")
        head, last = register[: dot + 1], register[dot + 1 :]
        match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*)", last)
        if not match:
            return None
        base = head + match[1]
        indices = [int(index) for index in re.findall(r"\d+", match[2])]
        if base in netnames:
            net = netnames[base]
            width = len(net["bits"])
            # Synthesis recodes a state machine, so its flops stand for the whole register.
            if net["attributes"].get("fsm_encoding", "none") != "none":
                return base, [(base, width, set(range(width)))]
            if len(indices) > 1 or (not indices and width != 1):
                return None
            index = indices[0] if indices else net.get("offset", 0)
            bit = index - net.get("offset", 0)
            if net.get("upto"):
                bit = width - 1 - bit
            if not 0 <= bit < width:
                return None
            return base, [(base, width, {bit})]
        # Synthesis widens and trims memories before it maps them to flops, so the indices in a
        # memory flop's name are not the RTL word and bit. Such a flop stands for the whole memory.
        if base in memories and indices:
            memory = memories[base]
            words = range(memory["start_offset"], memory["start_offset"] + memory["size"])
            return base, [(f"{base}[{word}]", memory["width"], set(range(memory["width"]))) for word in words]
        return None

    elements = {}
    banks = collections.defaultdict(lambda: {"flops": [], "clock": set(), "samples": set()})
    gated_banks = collections.defaultdict(lambda: {"flops": [], "clock": set(), "samples": set()})
    unmatched = []
    unnamed = []
    named_bits = set()
    for cell_type, name, pins in flops:
        clock, gate = source_of(pins.get("CLK", ""))
        if clock is None:
            fail(f"flop {name} has a clock ({pins.get('CLK')}) that leads to neither clk, clk_reg nor a clock gate")
        if not name.endswith("_reg"):
            unnamed.append((name, clock, gate, pins.get("D", "")))
            continue
        found = locate(name[:-4])
        if found is None:
            unmatched.append(name)
            continue
        base, pieces = found
        bank = gated_banks[re.sub(r"\[\d+\]", "[*]", base)] if gate else banks[base]
        bank["flops"].append(gate)
        bank["clock"].add(clock)
        for expression, width, bits in pieces:
            element = elements.setdefault(expression, {"width": width, "bits": set(), "clock": clock})
            if element["clock"] != clock:
                fail(f"{expression} has flops on both {element['clock']} and {clock}")
            element["bits"] |= bits
            named_bits |= {(expression, bit) for bit in bits}
            if not gate:
                bank["samples"] |= {(expression, bit) for bit in bits}
    if unmatched:
        fail(f"{len(unmatched)} netlist flops match no RTL register, for example " + ", ".join(unmatched[:5]))

    # A flop that Yosys left without a name is tied to the RTL register whose D net it shares.
    resolved = []
    unresolved = []
    for name, clock, gate, d_net in unnamed:
        while d_net in drivers and drivers[d_net][0].startswith("BUF"):
            d_net = drivers[d_net][2]["A"]
        candidates = []
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", d_net)
        if not anonymous(d_net) and match[1] in netnames:
            net = netnames[match[1]]
            position = int(match[2]) - net.get("offset", 0) if match[2] else 0
            if 0 <= position < len(net["bits"]):
                for q_bit in q_of_d.get(net["bits"][position], []):
                    candidates += [(q_name, q_position) for q_name, q_position in bit_names.get(q_bit, [])
                                   if (q_name, q_position) not in named_bits]
        if candidates and not gate:
            base, bit = sorted(candidates, key=lambda pair: (-pair[0].count("."), pair[0]))[0]
            named_bits.add((base, bit))
            element = elements.setdefault(base, {"width": len(netnames[base]["bits"]), "bits": set(), "clock": clock})
            element["bits"].add(bit)
            banks[base]["flops"].append(None)
            banks[base]["clock"].add(clock)
            banks[base]["samples"].add((base, bit))
            resolved.append((name, d_net, base, bit))
        else:
            unresolved.append((name, clock, gate, d_net))

    # Probe around the bench
    free_banks = sorted(banks)
    for base in free_banks:
        if len(banks[base]["clock"]) != 1:
            fail(f"{base} has flops on more than one clock")
    probed = sorted({expression for base in free_banks for expression, _ in banks[base]["samples"]})
    number_of = {expression: number for number, expression in enumerate(probed)}
    gate_names = sorted(gates)
    probe = ["// Generated by scripts/gate_coverage.py", "module gate_coverage_top;", "", "  smiltene_tlb_tb tb ();", ""]
    for domain in range(len(PORT_CLOCKS)):
        probe += [f"  longint unsigned cycles{domain} = 0;", f"  bit started{domain} = 1'b0;"]
    for number, expression in enumerate(probed):
        width = elements[expression]["width"]
        probe += [f"  logic [{width - 1}:0] now{number}, last{number};", f"  int unsigned changes{number} [{width}];"]
    for number in range(len(free_banks)):
        probe.append(f"  int unsigned any{number} = 0;")
    for number in range(len(gate_names)):
        probe += [f"  int unsigned pulses{number} = 0;", f"  int unsigned open{number} = 0;"]
    probe.append("")
    for domain, (clock, reset) in enumerate(PORT_CLOCKS.values()):
        members = [(number, expression) for number, expression in enumerate(probed) if elements[expression]["clock"] == clock]
        bank_members = [(number, base) for number, base in enumerate(free_banks) if clock in banks[base]["clock"]]
        gated = [(number, gate) for number, gate in enumerate(gate_names) if source_of(gates[gate]["CLK"])[0] == clock]
        probe += [f"  always @(negedge tb.{clock}) begin", f"    if (!tb.{reset}) begin", f"      started{domain} = 1'b0;",
                  "    end else begin"]
        probe += [f"      now{number} = tb.dut.{expression};" for number, expression in members]
        probe += [f"      if (started{domain}) begin", f"        cycles{domain}++;"]
        for number, expression in members:
            width = elements[expression]["width"]
            probe.append(f"        if (now{number} != last{number}) for (int i = 0; i < {width}; i++) "
                         f"changes{number}[i] += 32'(now{number}[i] ^ last{number}[i]);")
        for number, base in bank_members:
            parts = sorted({number_of[expression] for expression, _ in banks[base]["samples"]})
            test = " || ".join(f"now{part} != last{part}" for part in parts)
            probe.append(f"        if ({test}) any{number}++;")
        for number, gate in gated:
            probe.append(f"        open{number} += 32'(tb.dut.{gate}.pulses != pulses{number});")
        probe.append("      end")
        probe += [f"      last{number} = now{number};" for number, _ in members]
        probe += [f"      pulses{number} = tb.dut.{gate}.pulses;" for number, gate in gated]
        probe += [f"      started{domain} = 1'b1;", "    end", "  end", ""]
    probe.append("  final begin")
    for domain, clock in enumerate(PORT_CLOCKS):
        probe.append(f'    $display("GATE_COVERAGE cycles {clock} %0d", cycles{domain});')
    for number, expression in enumerate(probed):
        for bit in sorted(elements[expression]["bits"]):
            probe.append(f'    $display("GATE_COVERAGE bit {number} {bit} %0d", changes{number}[{bit}]);')
    for number in range(len(free_banks)):
        probe.append(f'    $display("GATE_COVERAGE any {number} %0d", any{number});')
    for number in range(len(gate_names)):
        probe.append(f'    $display("GATE_COVERAGE gate {number} %0d", open{number});')
    probe += ["  end", "", "endmodule", ""]
    (build / "probe.sv").write_text("\n".join(probe))

    # Macro models, with the kit's OR of each write into the old word taken out
    models = ["`timescale 1ns/1ps"]
    for path in args.macro_models:
        text = Path(path).read_text(errors="replace")
        models.append(re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text))
    (build / "models.sv").write_text("\n".join(models) + "\n")

    # Build and run
    bench = design["bench"]
    folders = list(dict.fromkeys([*(bench.get("inc") or []), *(design.get("inc") or []),
                                  *(str(Path(file).parent) for file in design["files"])]))
    sources = [*design["files"], str(CELLS), str(build / "models.sv"), *bench["files"], str(build / "probe.sv")]
    verilator = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                 "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "gate_coverage_top",
                 "--Mdir", str(build / "obj"), "-o", "bench", "-j", str(args.jobs),
                 "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
                 *(f"-D{define}" for define in bench.get("defines") or []),
                 *(f"-I{folder}" for folder in folders), *sources]
    run(verilator, build / "build.log", timeout=1800, what="Verilator build of the bench")

    period = design["clocks"][0]["period_ns"]
    run_log = build / "run.log"
    run([str(build / "obj" / "bench"), *args.run.split(), f"+period_ns={period}"], run_log, timeout=600,
        what=f"bench run {args.run}")
    lines = run_log.read_text(errors="replace").splitlines()
    if any(line.startswith("BENCH FAIL") or line.startswith("%Error") for line in lines):
        fail(f"the bench failed in {args.run}; see {run_log}")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail(f"the bench did not report BENCH PASS for {args.run}; see {run_log}")

    # Counts
    cycles = {}
    any_changes = {}
    bit_changes = {}
    gate_open = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "GATE_COVERAGE":
            continue
        if fields[1] == "cycles":
            cycles[fields[2]] = int(fields[3])
        elif fields[1] == "any":
            any_changes[free_banks[int(fields[2])]] = int(fields[3])
        elif fields[1] == "bit":
            bit_changes[(probed[int(fields[2])], int(fields[3]))] = int(fields[4])
        elif fields[1] == "gate":
            gate_open[gate_names[int(fields[2])]] = int(fields[3])
    if len(any_changes) != len(free_banks) or len(bit_changes) != sum(len(elements[expression]["bits"]) for expression in probed) or len(gate_open) != len(gate_names) or set(cycles) != set(PORT_CLOCKS):
        fail(f"the run printed no counts for some registers or gates; see {run_log}")
    if cycles["clk"] == 0:
        fail("the run counted no core clock cycles out of reset")
    figure = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]

    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    core_period = periods["clk"]

    def unit_of(base):
        line = register_lines.get(base, "")
        return (Path(line.split(":")[0]).stem if line else "?"), line

    # Free banks
    rows = []
    for base in free_banks:
        bank = banks[base]
        clock = next(iter(bank["clock"]))
        total = cycles[clock]
        bits = len(bank["flops"])
        any_cycles = any_changes[base]
        samples = bank["samples"]
        per_bit = sum(bit_changes[sample] for sample in samples) / (len(samples) * total)
        any_fraction = any_cycles / total
        wasted = bits * (1 - any_fraction) * core_period / periods[clock]
        unit, line = unit_of(base)
        rows.append((wasted, base, unit, clock, bits, any_cycles, any_fraction, per_bit, line))
    rows.sort(key=lambda row: (-row[0], row[1]))

    # Gated banks, by gate group
    gate_groups = collections.defaultdict(lambda: {"gates": set(), "bits": 0, "registers": set(), "duty": []})
    for base, bank in gated_banks.items():
        for gate in bank["flops"]:
            if gate:
                group = gate_groups[re.sub(r"\[\d+\]", "[*]", gate.rsplit(".", 1)[0])]
                group["gates"].add(gate)
                group["bits"] += 1
                group["registers"].add(base.rsplit(".", 1)[-1])
    for gate in gate_names:
        group = gate_groups[re.sub(r"\[\d+\]", "[*]", gate.rsplit(".", 1)[0])]
        group["gates"].add(gate)
        clock = source_of(gates[gate]["CLK"])[0]
        group["duty"].append(gate_open[gate] / cycles[clock])
        group["clock"] = clock

    # Report
    whole = set(memories) | {name for name, net in netnames.items() if net["attributes"].get("fsm_encoding", "none") != "none"}
    free_flops = sum(row[4] for row in rows) + len(unresolved)
    gated_flops = sum(group["bits"] for group in gate_groups.values())
    out = []
    out.append(f"Clock-gate coverage of {design['top']} in the run {args.run}")
    out.append("")
    out.append(f"Netlist {args.netlist}: {len(flops)} flops, {len(gates)} clock gates, "
               f"{gated_flops} flops behind a gate, {free_flops} free-running")
    out.append(f"Run from reset release to the end: {cycles['clk']} clk cycles, {cycles['clk_reg']} clk_reg cycles"
               + (f" (the bench counted {figure[-1]} cycles in all)" if figure else ""))
    out.append("")
    out.append("any: cycles in which some bit of the bank took a new value. bit: the mean share of cycles in which one")
    out.append("bit changed. wasted: bits x (1 - any), scaled to core cycles, the clock edges per core cycle that a")
    out.append("gate opened only on a change would remove.")
    out.append("")
    out.append("Free-running banks, by wasted clock edges")
    header = f"{'bank':44} {'unit':20} {'clock':7} {'bits':>5} {'any cycles':>10} {'any %':>7} {'bit %':>7} {'wasted':>8}  source"
    out.append(header)
    out.append("-" * len(header))
    for wasted, base, unit, clock, bits, any_cycles, any_fraction, per_bit, line in rows:
        out.append(f"{base + (' *' if base in whole else ''):44} {unit:20} {clock:7} {bits:5d} {any_cycles:10d} {100 * any_fraction:7.2f} "
                   f"{100 * per_bit:7.2f} {wasted:8.2f}  {line}")
    out.append("-" * len(header))
    total_wasted = sum(row[0] for row in rows)
    if any(row[1] in whole for row in rows):
        out.append("* an RTL array or a recoded state machine: its flops are matched to it by name, and its")
        out.append("  activity is that of every bit of the RTL register")
    out.append(f"{len(rows)} banks, {sum(row[4] for row in rows)} flops, {total_wasted:.1f} wasted edges per core cycle; "
               f"the top {args.top} hold {sum(row[0] for row in rows[:args.top]):.1f}")
    if resolved:
        out.append("")
        out.append("Flops without a name in the netlist, tied to a register by their D net:")
        for name, d_net, base, bit in resolved:
            out.append(f"  {name}: D {d_net}, {base}[{bit}]")
    if unresolved:
        out.append("")
        out.append("Flops without a name in the netlist whose register could not be found (left out of the banks):")
        for name, clock, gate, d_net in unresolved:
            out.append(f"  {name}: clock {clock}" + (f" through {gate}" if gate else "") + f", D {d_net}")
    out.append("")
    out.append("Gated banks, by gate group (enable duty: cycles in which the gate let an edge through)")
    header = f"{'gate group':44} {'clock':7} {'gates':>5} {'flops':>6} {'duty min %':>10} {'mean %':>7} {'max %':>7}  registers"
    out.append(header)
    out.append("-" * len(header))
    for name, group in sorted(gate_groups.items()):
        duty = group["duty"]
        out.append(f"{name:44} {group['clock']:7} {len(group['gates']):5d} {group['bits']:6d} {100 * min(duty):10.2f} "
                   f"{100 * sum(duty) / len(duty):7.2f} {100 * max(duty):7.2f}  {' '.join(sorted(group['registers']))}")
    out.append("-" * len(header))
    out.append(f"{len(gates)} gates over {gated_flops} flops")

    text = "\n".join(out) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
