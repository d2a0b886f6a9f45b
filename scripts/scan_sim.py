#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_sim.py    Scan shift bench on the layout netlist
# ------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import SpareListError, read_used_spares  # noqa: E402

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

STAGES = ["6_final", "5_route", "4_groute", "3_cts", "2_place"]
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
FLAVOURS = ["L", "SL"]
PERIOD_NS = 10
EXTRA_CYCLES = 256
SNAPSHOTS = 32
REPORT_LIMIT = 8
PASS_LINE = "scan shift: pass"

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
LATCH = re.compile(r"(DLL|DHL)")


class CannotRun(Exception):
    pass


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if low <= high else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(Path(path).read_text(), top)

    def read(self, text, top):
        text = strip_comments(text)
        start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not start:
            raise CannotRun(f"{self.path}: no module {top}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end if end >= 0 else len(text)]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("("):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for name in match.group(4).split(","):
                    self.ports[net_name(name)] = (word, width)
            elif word in ("wire", "supply0", "supply1"):
                continue
            elif word == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
            else:
                self.read_instance(statement)

    def read_instance(self, statement):
        match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"{self.path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)", body):
            pins[pin.group(1)] = net_name(pin.group(2))
        self.instances[name.lstrip("\\")] = (master, pins)

    def port_bits(self, direction):
        bits = []
        for name, (kind, width) in self.ports.items():
            if kind == direction:
                bits += bus_bits(name, width)
        return bits


def read_models(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            parts = re.split(r"\b(input|output|inout)\b", match.group(2))
            pins = set()
            for direction, declaration in zip(parts[1::2], parts[2::2]):
                if direction == "output":
                    declaration = re.split(r"[;)]", declaration)[0]
                    declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", declaration)
                    pins.update(re.findall(r"\w+", declaration))
            outputs[match.group(1)] = pins
    return outputs


def read_chain_file(path):
    """Chains in file order as lists of (instance, kind, clock)."""
    chains = {}
    odd = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) < 4 or not fields[0].isdigit() or fields[-2] not in ("flop", "lockup"):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        if len(fields) != 5 and odd is None:
            odd = number
        chains.setdefault(int(fields[0]), []).append((fields[-3].lstrip("\\"), fields[-2], fields[-1]))
    if odd:
        print(f"scan shift: note: {path}:{odd} has no single position column, the order of the lines is taken")
    return chains


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------


class Tracer:
    def __init__(self, netlist, outputs, scan_in, scan_out):
        self.netlist = netlist
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        for name in netlist.port_bits("input"):
            self.drivers[name] = ("port", name)
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            if master not in outputs:
                if pins:
                    unknown.add(master)
                continue
            for pin, net in pins.items():
                if pin in outputs[master] and net:
                    self.drivers[net] = (name, pin)
        if unknown:
            raise CannotRun("no model for cells " + ", ".join(sorted(unknown)))

    def scan_elements(self):
        """Scan flops and latches, with their data input pin."""
        elements = {}
        for name, (master, pins) in self.netlist.instances.items():
            if "SI" in pins and "SE" in pins:
                elements[name] = "SI"
            elif LATCH.match(base_name(master)):
                elements[name] = "D"
        return elements

    def back(self, net):
        """First scan element or port behind a net, through buffers and inverters."""
        inversions = 0
        for _ in range(256):
            net = self.netlist.aliases.get(net, net)
            source = self.drivers.get(net)
            if source is None:
                return None, None, inversions, f"net {net or '(none)'} is undriven"
            name, pin = source
            if name == "port":
                return "port", pin, inversions, None
            master, pins = self.netlist.instances[name]
            cell = base_name(master)
            if BUFFER.match(cell) and "A" in pins:
                net = pins["A"]
            elif INVERTER.match(cell) and "A" in pins:
                inversions ^= 1
                net = pins["A"]
            else:
                return name, pin, inversions, None
        return None, None, inversions, f"no scan element within 256 cells of {net}"

    def trace(self, chains):
        """Chains from the netlist, walked back from each scan output."""
        elements = self.scan_elements()
        traced, faults = {}, []
        for chain in chains:
            path = []
            name, pin, inversions, fault = self.back(f"{self.scan_out}[{chain}]")
            tail = inversions
            seen = set()
            while fault is None and name != "port":
                if name not in elements:
                    master = self.netlist.instances[name][0]
                    fault = f"{master} {name}/{pin} drives the shift path"
                    break
                if name in seen:
                    fault = f"loop at {name}"
                    break
                seen.add(name)
                path.append(name)
                name, pin, inversions, fault = self.back(self.netlist.instances[name][1].get(elements[name], ""))
            if fault is None and pin != f"{self.scan_in}[{chain}]":
                fault = f"the path starts at port {pin}"
            if fault:
                faults.append(f"chain {chain}: broken, {fault}")
            traced[chain] = (list(reversed(path)), tail)
        return traced, faults, elements


# ------------------------------------------------------------------
# Expectations
# ------------------------------------------------------------------


def chain_expectations(listed, tracer, elements, tail):
    """Shift length, scan output polarity and the state parity of each flop.

    Order comes from the chain file. Every inversion comes from the
    netlist: the inverters in front of each element's data input, the
    output pin that the path leaves by, and those in front of scan_out.
    """
    parity = 0
    flops = []
    for name, kind, _ in listed:
        master, pins = tracer.netlist.instances[name]
        _, _, inversions, _ = tracer.back(pins.get(elements.get(name, ""), ""))
        parity ^= inversions
        output = "QN" if "QN" in pins else "Q"
        parity ^= output == "QN"
        if kind == "flop":
            flops.append((name, output, parity))
    return len(flops), parity ^ tail, flops


def used_spare_faults(used, netlist, traced, elements):
    """Each used spare must be the listed cell, and a used flop must shift at
    the chain and position that the ECO lists."""
    places = {name: (chain, position) for chain, (path, _) in traced.items()
              for position, name in enumerate(path, 1)}
    faults = []
    for name, entry in sorted(used.items()):
        if name not in netlist.instances:
            faults.append(f"used spare {name} is not in the netlist")
            continue
        master = netlist.instances[name][0]
        if master != entry["master"]:
            faults.append(f"used spare {name} is {master}, listed as {entry['master']}")
        if elements.get(name) != "SI":
            if "chain" in entry:
                faults.append(f"used spare {name} has no scan input but is listed at chain {entry['chain']}")
            continue
        if "chain" not in entry:
            faults.append(f"used spare {name} has no chain and position in the list")
            continue
        where = places.get(name)
        if where != (entry["chain"], entry["position"]):
            found = f"at chain {where[0]} position {where[1]}" if where else "on no chain"
            faults.append(f"used spare {name} {found}, listed at chain {entry['chain']} position {entry['position']}")
        else:
            print(f"scan shift: used spare {name} on chain {where[0]} at position {where[1]}, as listed")
    return faults


def compare_chain(chain, listed, path):
    names = [name for name, _, _ in listed]
    if names == path:
        return []
    faults = []
    if len(names) != len(path):
        faults.append(f"chain {chain}: {len(names)} cells listed, {len(path)} in the netlist")
    for position, (listed_name, traced_name) in enumerate(zip(names, path), 1):
        if listed_name != traced_name:
            faults.append(f"chain {chain} position {position}: listed {listed_name}, netlist has {traced_name}")
            break
    return faults


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_bench(path, netlist, args, chains, patterns, cycles):
    count = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int REPORT_LIMIT = {REPORT_LIMIT};",
        f"  localparam int SNAPSHOTS = {SNAPSHOTS};",
        "",
    ]
    lengths = ", ".join(str(chains[chain][0]) for chain in sorted(chains))
    polarity = "".join(str(chains[chain][1]) for chain in sorted(chains, reverse=True))
    lines += [f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
              f"  localparam bit [CHAINS-1:0] INVERTED = {count}'b{polarity};",
              "  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{"]
    rows = []
    for chain in sorted(chains):
        value = int("".join(str(bit) for bit in reversed(patterns[chain])), 2)
        rows.append(f"    {cycles}'h{value:x}")
    lines += [",\n".join(rows), "  };", ""]

    # Ports
    held = dict(item.split("=") for item in args.hold)
    lines += ["  logic clock = 1'b0;", f"  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;", ""]
    connections = []
    for name, (kind, width) in netlist.ports.items():
        if name == args.scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == args.scan_out:
            connections.append(f".{name}(scan_out)")
        elif name in args.clock:
            connections.append(f".{name}(clock)")
        elif kind == "input":
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            value = int(held.get(name, "0"))
            connections.append(f".{name}({bits}'d{value})")
        else:
            connections.append(f".{name}()")
    lines += [f"  {args.top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

    # Checks
    lines += [
        "  int failures = 0;",
        "  int shown = 0;",
        "",
        "  function automatic void fault(string text);",
        "    failures++;",
        "    if (shown < REPORT_LIMIT * CHAINS) begin",
        "      shown++;",
        "      $display(\"scan shift: %s\", text);",
        "    end",
        "  endfunction",
        "",
        "  task automatic check_outputs(int shifted);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (shifted >= LENGTH[chain]) begin",
        "        automatic logic expected = PATTERN[chain][shifted - LENGTH[chain]] ^ INVERTED[chain];",
        "        if (scan_out[chain] !== expected)",
        "          fault($sformatf(\"chain %0d after %0d shifts: scan_out %b, expected %b\",",
        "                          chain, shifted, scan_out[chain], expected));",
        "      end",
        "    end",
        "  endtask",
        "",
        "  function automatic void check_flop(int shifted, int chain, int position, string name, logic value,",
        "                                      bit inverted);",
        "    automatic logic expected = PATTERN[chain][shifted - position] ^ inverted;",
        "    if (value !== expected)",
        "      fault($sformatf(\"chain %0d flop %0d %s after %0d shifts: holds %b, expected %b\",",
        "                      chain, position, name, shifted, value, expected));",
        "  endfunction",
        "",
        "  task automatic check_flops(int shifted);",
    ]
    for chain in sorted(chains):
        _, _, flops = chains[chain]
        for position, (name, output, parity) in enumerate(flops, 1):
            text = name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"    check_flop(shifted, {chain}, {position}, \"{text}\", dut.{verilog_name(name)}.{output}, 1'b{parity});")
    lines += [
        "  endtask",
        "",
        "  // Shift",
        "  // Scan inputs change with the falling edge, and outputs are sampled just",
        "  // ahead of the rising edge, after the lockup latches have passed. Every",
        "  // flop is compared over the last shifts, so that a flop out of its listed",
        "  // place cannot pass by chance.",
        "  initial begin",
        "    for (int shifted = 0; shifted <= CYCLES; shifted++) begin",
        f"      #{PERIOD_NS // 2 - 1};",
        "      check_outputs(shifted);",
        "      if (shifted > CYCLES - SNAPSHOTS) check_flops(shifted);",
        "      if (shifted == CYCLES) break;",
        "      #1 clock = 1'b1;",
        f"      #{PERIOD_NS // 2} clock = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = (shifted + 1 < CYCLES) ? PATTERN[chain][shifted + 1] : 1'b0;",
        "    end",
        "    if (failures != 0)",
        "      $error(\"scan shift: fail, %0d mismatches\", failures);",
        "    else",
        f"      $display(\"{PASS_LINE}, %0d chains, {sum(c[0] for c in chains.values())} flops, %0d shifts\", CHAINS, CYCLES);",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][0];",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_models(folder, kit, macros):
    """Kit models, with renamed copies for the flavours that the kit lacks."""
    files = [Path(kit) / name for name in KIT_MODELS]
    missing = [str(path) for path in files + [Path(macro) for macro in macros] if not path.is_file()]
    if missing:
        raise CannotRun("missing models " + ", ".join(missing))
    copies = []
    for flavour in FLAVOURS:
        text = []
        for path in files:
            content = path.read_text()
            # The shared primitives stay with the original
            content = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", content, flags=re.S)
            text.append(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", content))
        copy = Path(folder) / f"cells_{flavour.lower()}vt.v"
        copy.write_text("\n".join(text))
        copies.append(copy)
    return files + copies


# ------------------------------------------------------------------
# Layout inputs
# ------------------------------------------------------------------


def latest_stage(pnr_dir):
    found = [(stage, Path(pnr_dir) / f"{stage}.odb") for stage in STAGES if (Path(pnr_dir) / f"{stage}.odb").is_file()]
    if not found:
        raise CannotRun(f"no layout database with scan chains in {pnr_dir}")
    # Dates say nothing here: a stage whose inputs kept their content is not
    # rewritten, while an earlier one may be. Make brings the final stage up
    # to date before this step runs.
    return found[0]


def chain_file(pnr_dir, stage):
    """The clock tree stage orders the chains anew and writes the final file."""
    names = ["scan_chains.txt"] if stage != "2_place" else ["scan_chains_place.txt", "scan_chains.txt"]
    for name in names:
        path = Path(pnr_dir) / name
        if path.is_file():
            return path
    raise CannotRun(f"no chain file for {stage} in {pnr_dir}")


def write_netlist(command, odb, netlist, log):
    env = dict(os.environ, ODB=str(odb), NETLIST=str(netlist))
    Path(netlist).unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(command), env=env, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CannotRun(f"netlist writer: {error}")
    if result.returncode != 0 or not Path(netlist).is_file():
        raise CannotRun(f"netlist not written from {odb}, see {log}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def run(args):
    prefix, used = args.spare_prefix, {}
    if args.used_spares:
        try:
            listed_prefix, used = read_used_spares(args.used_spares)
        except SpareListError as error:
            raise CannotRun(error)
        if prefix and prefix != listed_prefix:
            raise CannotRun(f"{args.used_spares} lists spares named {listed_prefix}*, not {prefix}*")
        prefix = listed_prefix

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.pnr_dir:
        stage, odb = latest_stage(args.pnr_dir)
        args.chains = args.chains or str(chain_file(args.pnr_dir, stage))
        args.netlist = str(out / f"{args.top}.v")
        print(f"scan shift: netlist of {odb}, chains from {args.chains}")
        write_netlist(args.write_netlist, odb, args.netlist, out / "netlist.log")
        if args.netlist_only:
            return 0
    if not args.netlist or not args.chains:
        raise CannotRun("give --pnr-dir, or --netlist and --chains")

    if not Path(args.netlist).is_file():
        raise CannotRun(f"no netlist {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    models = write_models(out, args.models, args.macros)
    outputs = read_models(models + [Path(macro) for macro in args.macros])
    # Physical cells without a model
    stubs = sorted({master for master, pins in netlist.instances.values() if master not in outputs and not pins})
    if stubs:
        models.append(out / "stubs.v")
        models[-1].write_text("".join(f"module {master};\nendmodule\n" for master in stubs))
        outputs.update({master: set() for master in stubs})
    if not Path(args.chains).is_file():
        raise CannotRun(f"no chain file {args.chains}")
    listed = read_chain_file(args.chains)
    if Path(args.chains).resolve() != (out / "chains.txt").resolve():
        (out / "chains.txt").write_text(Path(args.chains).read_text())
    if sorted(listed) != list(range(args.count)):
        raise CannotRun(f"{args.chains}: chains {sorted(listed)}, expected 0 to {args.count - 1}")

    # Structure
    tracer = Tracer(netlist, outputs, args.scan_in, args.scan_out)
    traced, faults, elements = tracer.trace(range(args.count))
    for chain in range(args.count):
        faults += compare_chain(chain, listed[chain], traced[chain][0])
    on_chains = {name for path, _ in traced.values() for name in path}
    loose = sorted(name for name, pin in elements.items() if pin == "SI" and name not in on_chains)
    # Spare flops stand off the chains by design, and one on a chain is a
    # fault, unless the ECO's list places it there.
    spares = [name for name in loose if prefix and name.startswith(prefix) and name not in used]
    loose = [name for name in loose if name not in spares and name not in used]
    chained_spares = sorted(name for name in on_chains if prefix and name.startswith(prefix) and name not in used)
    faults += used_spare_faults(used, netlist, traced, elements)
    if spares:
        print(f"scan shift: {len(spares)} spare scan flops on no chain, as designed, first {spares[0]}")
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops on a chain, first {chained_spares[0]}")
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    missing = [name for chain in listed.values() for name, _, _ in chain if name not in netlist.instances]
    if missing:
        raise CannotRun(f"{len(missing)} listed cells are not in the netlist, first {missing[0]}")
    for fault in faults[:REPORT_LIMIT * 4]:
        print(f"scan shift: {fault}")

    # Bench
    chains = {}
    for chain in range(args.count):
        chains[chain] = chain_expectations(listed[chain], tracer, elements, traced[chain][1])
    cycles = max(length for length, _, _ in chains.values()) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in range(args.count)}
    bench = out / "scan_tb.sv"
    write_bench(bench, netlist, args, chains, patterns, cycles)
    file_list = out / "files.f"
    entries = [str(bench), str(Path(args.netlist).resolve())] + [str(Path(m).resolve()) for m in args.macros]
    entries += [f"-v {path.resolve()}" for path in models]
    file_list.write_text("\n".join(entries) + "\n")
    flops = sum(length for length, _, _ in chains.values())
    print(f"scan shift: {args.count} chains, {flops} flops, lengths "
          f"{min(c[0] for c in chains.values())} to {max(c[0] for c in chains.values())}, "
          f"inverted chains {sum(c[1] for c in chains.values())}, {cycles} shifts")
    for chain in sorted(chains):
        length, inverted, _ = chains[chain]
        print(f"scan chain {chain}: {length} flops, scan_out {'inverted' if inverted else 'true'}")

    # Simulation
    log = out / "sim.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.simulate) + [str(file_list)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except OSError as error:
            raise CannotRun(f"simulator: {error}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("scan shift:") or "scan shift: fail" in line:
            print(line.strip())
    print(f"scan shift: simulation {time.monotonic() - started:.0f} s, exit {result.returncode}, log {log}")
    passed = result.returncode == 0 and any(line.startswith(PASS_LINE) for line in text.splitlines())
    if not passed and "scan shift: fail" not in text:
        raise CannotRun(f"the simulation did not finish, see {log}")
    if faults:
        print(f"scan shift: fail, {len(faults)} faults in the chain structure")
    return 0 if passed and not faults else 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--pnr-dir", help="layout folder: the latest stage's database and chain file")
    parser.add_argument("--write-netlist", help="command that writes $NETLIST from the database $ODB")
    parser.add_argument("--netlist", help="netlist, instead of --pnr-dir")
    parser.add_argument("--chains", help="chain file, instead of the one in --pnr-dir")
    parser.add_argument("--top", default="pimc")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist of --pnr-dir and stop")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulate", help="simulator command, followed by the file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which stand off the chains")
    parser.add_argument("--used-spares", help="JSON list of the spares that a metal-only ECO uses, "
                        "whose flops shift at their listed chain and position")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_fabric"])
    parser.add_argument("--hold", nargs="*", default=["test_mode=1", "scan_en=1", "rst_core_n=1", "rst_fabric_n=1"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.pnr_dir and not args.write_netlist:
        parser.error("--pnr-dir needs --write-netlist")
    if args.netlist_only and not args.pnr_dir:
        parser.error("--netlist-only needs --pnr-dir")
    if not args.netlist_only and not (args.models and args.simulate):
        parser.error("the simulation needs --models and --simulate")
    try:
        return run(args)
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"scan shift: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
