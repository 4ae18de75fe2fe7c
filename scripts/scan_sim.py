#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_sim_reset  # noqa: E402

CHAINS = 16
EXTRA_SHIFT = 64
SEED = 7

# capture cycle: both resets pulsed from the pins in scan_mode, shift disabled
CAPTURE_PINS = {"core_rst_n": 0, "cfg_rst_n": 0, "scan_mode": 1, "scan_en": 0}

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_VTS = ("LVT", "SLVT", "RVT")
MODEL_FILES = {
    "ICGx1_ASAP7_75t_L": "tests/models/icg_model.sv",
    "fakeram7_64x256": "tb/models/fakeram7_64x256.sv",
    "fakeram_256x64": "tb/models/fakeram_256x64.sv",
}
BENCH = "tests/scan/scan_tb.sv"
RTL_READER = "scripts/scan_sim_rtl.tcl"


class CheckFailed(Exception):

    def __init__(self, test, message):
        super().__init__(message)
        self.test = test


def count(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def elapsed(start):
    return f"{time.monotonic() - start:.1f} s"


# netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


# comments are cut out before the text is split at semicolons. An escaped name runs to the next white
# space and a string to its closing quote, and either may hold // or /* without starting a comment.
LEXEME = re.compile(r'\\\S*|"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/|/\*', re.S)


def strip_comments(text, path):
    def replace(match):
        lexeme = match.group()
        if lexeme == "/*":
            line = text.count("\n", 0, match.start()) + 1
            raise ValueError(f"the comment opened on line {line} of {path} is not closed")
        if lexeme.startswith("//"):
            return ""
        if lexeme.startswith("/*"):
            return " " + "\n" * lexeme.count("\n")
        return lexeme
    return LEXEME.sub(replace, text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            self.statements = strip_comments(handle.read(), path).split(";")
        self.instances = []
        self.ports = {}
        self.parent = {}
        modules = 0
        for number, statement in enumerate(self.statements):
            stripped = statement.strip()
            keyword = stripped.split(None, 1)[0] if stripped else ""
            if keyword == "module":
                modules += 1
                continue
            if keyword in ("", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(statement)
                continue
            if keyword == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError(f"cannot read the statement '{stripped[:80]}'")
                self.join(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"cannot read the statement '{stripped[:80]}'")
            pins = {}
            raw = {}
            body = match.group(3)
            for pin, net in PIN.findall(body):
                pins[pin] = None if net.strip().startswith("{") else net_name(net)
                raw[pin] = net
            if PIN.sub("", body).replace(",", "").strip():
                raise ValueError(f"cannot read the connections of {match.group(2)}")
            self.instances.append({"master": match.group(1), "name": match.group(2).lstrip("\\"),
                                   "pins": pins, "raw": raw, "statement": number})
        if modules != 1:
            raise ValueError(f"{modules} modules in {path}, one flat module expected")
        self.by_name = {instance["name"]: instance for instance in self.instances}

    def declare(self, statement):
        match = DECLARATION.match(statement)
        kind, high, low, names = match.groups()
        if kind == "wire":
            return
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = kind
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{index}]"] = kind

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def write(self, path, drop_masters=()):
        dropped = {instance["statement"] for instance in self.instances if instance["master"] in drop_masters}
        with open(path, "w") as handle:
            handle.write(";".join(text for number, text in enumerate(self.statements) if number not in dropped))

    def reconnect(self, instance, pin, net):
        statement = self.statements[instance["statement"]]
        pattern = re.compile(rf"\.{pin}\s*\([^()]*\)")
        if len(pattern.findall(statement)) != 1:
            raise ValueError(f"{instance['name']} has no single pin {pin}")
        self.statements[instance["statement"]] = pattern.sub(lambda _: f".{pin}({net})", statement)
        instance["pins"][pin] = net_name(net)
        instance["raw"][pin] = net


# chains

def role(master):
    if master.startswith("SDFH"):
        return "flop", "SI", "QN", 1
    if master.startswith("DLL"):
        return "latch", "D", "Q", 0
    if master.startswith(("BUF", "HB")):
        return "buffer", "A", "Y", 0
    if master.startswith("INV"):
        return "inverter", "A", "Y", 1
    return None, None, None, 0


class Chains:

    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = {}
        for instance in netlist.instances:
            for pin, net in instance["pins"].items():
                if net is not None:
                    self.sinks.setdefault(netlist.find(net), []).append((instance, pin))
        self.outputs = {}
        for port, kind in netlist.ports.items():
            if kind == "output":
                self.outputs.setdefault(netlist.find(port), []).append(port)
        self.errors = []
        self.chains = []

    # every scan input, latch input or scan_out reached from a net through buffers and inverters
    def links(self, net):
        found = []
        pending = [(self.netlist.find(net), 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions, path))
            for instance, pin in self.sinks.get(net, []):
                kind, input_pin, output_pin, inverting = role(instance["master"])
                if pin != input_pin:
                    continue
                if kind in ("flop", "latch"):
                    found.append((kind, instance, inversions, path))
                elif kind in ("buffer", "inverter"):
                    output = instance["pins"].get(output_pin)
                    if output is not None:
                        pending.append((self.netlist.find(output), inversions ^ inverting, path + [instance]))
        return found

    def describe(self, link):
        return link[1] if link[0] == "port" else link[1]["name"]

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if self.netlist.ports.get(start) != "input":
            self.errors.append(f"no input port {start}")
            return None
        flops = []
        latches = []
        buffers = 0
        inversions = 0
        net = start
        previous = start
        visited = set()
        while True:
            found = self.links(net)
            if not found:
                self.errors.append(f"chain {chain} is broken after {previous}: its output reaches no scan input "
                                   f"and no scan_out")
                return None
            if len(found) > 1:
                names = ", ".join(sorted(self.describe(link) for link in found)[:4])
                self.errors.append(f"chain {chain} branches after {previous} to {names}")
                return None
            kind, target, parity, path = found[0]
            inversions ^= parity
            buffers += len(path)
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    self.errors.append(f"scan_in[{chain}] reaches {target}")
                    return None
                break
            if target["name"] in visited:
                self.errors.append(f"chain {chain} has a loop through {target['name']}")
                return None
            visited.add(target["name"])
            _, _, output_pin, inverting = role(target["master"])
            if kind == "flop":
                flops.append({"name": target["name"], "master": target["master"], "inversions": inversions})
            else:
                latches.append(target["name"])
            inversions ^= inverting
            previous = target["name"]
            net = target["pins"].get(output_pin)
            if net is None:
                self.errors.append(f"chain {chain} is broken after {previous}: {output_pin} is not connected")
                return None
        return {"index": chain, "flops": flops, "latches": latches, "buffers": buffers, "parity": inversions}

    def trace_all(self):
        for chain in range(CHAINS):
            self.chains.append(self.trace(chain))
        for port in self.netlist.ports:
            match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
            if match and int(match.group(2)) >= CHAINS:
                self.errors.append(f"port {port} beyond the {CHAINS} chains")
        if self.errors:
            return

        # every scan flop on exactly one chain
        owner = {}
        for chain in self.chains:
            for flop in chain["flops"]:
                if flop["name"] in owner:
                    self.errors.append(f"{flop['name']} is on chains {owner[flop['name']]} and {chain['index']}")
                owner[flop["name"]] = chain["index"]
        stray = [instance for instance in self.netlist.instances
                 if role(instance["master"])[0] == "flop" and instance["name"] not in owner]
        if stray:
            self.errors.append(f"{len(stray)} scan flops are on no chain, for example {stray[0]['name']}")
            loop = self.find_loop(stray)
            if loop:
                self.errors.append(f"a loop of {len(loop)} scan flops through {loop[0]}")

    def find_loop(self, stray):
        names = {instance["name"] for instance in stray}
        for instance in stray:
            walk = []
            current = instance
            while current is not None and current["name"] in names and current["name"] not in walk:
                walk.append(current["name"])
                output = current["pins"].get(role(current["master"])[2])
                found = self.links(output) if output else []
                current = found[0][1] if len(found) == 1 and found[0][0] != "port" else None
            if current is not None and current["name"] in walk:
                return walk[walk.index(current["name"]):]
        return None


# stimulus and expected responses

def vector(scan_en, reset_n, bits):
    word = 0
    for chain, bit in enumerate(bits):
        word |= bit << chain
    return (scan_en << 18) | (reset_n << 17) | (reset_n << 16) | word


# bits to shift in so that every flop of the chain holds value
def load_stream(chain, value, length):
    flops = chain["flops"]
    stream = [0] * length
    for position, flop in enumerate(flops):
        stream[length - 1 - position] = value ^ flop["inversions"]
    return stream


class Plan:

    def __init__(self, chains):
        self.chains = chains
        self.longest = max(len(chain["flops"]) for chain in chains)
        generator = random.Random(SEED)
        self.vectors = []

        # shift test
        self.shift_start = 0
        self.shift_length = self.longest + EXTRA_SHIFT
        self.shift_bits = [[generator.getrandbits(1) for _ in range(self.shift_length)] for _ in chains]
        for cycle in range(self.shift_length):
            self.vectors.append(vector(1, 1, [bits[cycle] for bits in self.shift_bits]))

        # capture rounds: load all ones, capture, unload while all zeros go in, capture, unload
        self.captures = []
        for value in (1, 0):
            streams = [load_stream(chain, value, self.longest) for chain in chains]
            for cycle in range(self.longest):
                self.vectors.append(vector(1, 1, [stream[cycle] for stream in streams]))
            self.captures.append((value, len(self.vectors)))
            self.vectors.append(vector(0, 0, [0] * len(chains)))
        for cycle in range(self.longest):
            self.vectors.append(vector(1, 1, [0] * len(chains)))

    def write(self, path):
        with open(path, "w") as handle:
            for word in self.vectors:
                handle.write(f"{word:05x}\n")

    def shift_errors(self, samples):
        errors = []
        for chain in self.chains:
            length = len(chain["flops"])
            bits = self.shift_bits[chain["index"]]
            wrong = 0
            first = None
            for cycle in range(length, self.shift_length):
                expected = bits[cycle - length] ^ chain["parity"]
                seen = samples[self.shift_start + cycle][chain["index"]]
                if seen != expected:
                    wrong += 1
                    first = cycle if first is None else first
            if wrong:
                errors.append(f"chain {chain['index']}: {wrong} of {self.shift_length - length} bits wrong, "
                              f"first in cycle {first}")
        return errors, sum(self.shift_length - len(chain["flops"]) for chain in self.chains)

    # value each flop held after a capture, read back during the unload that follows it
    def captured(self, samples, capture):
        values = {}
        for chain in self.chains:
            flops = chain["flops"]
            for position, flop in enumerate(flops):
                cycle = capture + 1 + len(flops) - 1 - position
                seen = samples[cycle][chain["index"]]
                values[flop["name"]] = None if seen is None else seen ^ chain["parity"] ^ flop["inversions"]
        return values


def read_samples(path, expected):
    samples = []
    finished = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("done"):
                finished = True
                break
            bits = []
            for position in range(CHAINS):
                digit = line[len(line) - 1 - position // 4]
                bits.append(int(digit, 16) >> (position % 4) & 1 if digit in "0123456789abcdef" else None)
            samples.append(bits)
    if not finished or len(samples) != expected:
        raise CheckFailed("shift", f"the bench wrote {len(samples)} of {expected} samples")
    return samples


# simulation build

def run(command, log, what, test="shift", **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckFailed(test, f"{what} failed (code {result.returncode}), see {log}")


def library_files():
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBRARY_GROUPS:
        for vt in LIBRARY_VTS:
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise CheckFailed("shift", f"no {group} {vt} Liberty file in {library}")
            files.append(found[-1])
    return files


def write_cell_models(masters, build):
    path = os.path.join(build, "cells.v")
    commands = [f"read_liberty -ignore_miss_func {library}" for library in library_files()]
    commands.append("select -none")
    for master in sorted(masters):
        commands.append(f"select -add {master}")
    commands.append(f"write_verilog -noattr -selected {path}")
    script = os.path.join(build, "cells.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"), "the Liberty read")
    with open(path) as handle:
        written = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    missing = sorted(set(masters) - written)
    if missing:
        raise CheckFailed("shift", f"no Liberty function for {', '.join(missing[:5])}")
    return path


def build_simulation(netlist, build, cache, threads):
    used = {instance["master"] for instance in netlist.instances}
    physical = {instance["master"] for instance in netlist.instances if not instance["pins"]}
    physical -= {instance["master"] for instance in netlist.instances if instance["pins"]}
    modelled = used & set(MODEL_FILES)
    for master in modelled:
        if not os.path.isfile(MODEL_FILES[master]):
            raise CheckFailed("shift", f"missing model {MODEL_FILES[master]}")
    if not os.path.isfile(BENCH):
        raise CheckFailed("shift", f"missing bench {BENCH}")

    # the physical-only cells (taps, fillers) have nothing to simulate and are left out
    netlist_copy = os.path.join(build, "netlist.v")
    netlist.write(netlist_copy, drop_masters=physical)
    sources = [write_cell_models(used - modelled - physical, build)]
    sources += [MODEL_FILES[master] for master in sorted(modelled)]
    sources += [netlist_copy, BENCH]

    # two-state and zero delay. Verilator's own optimization stays on, because a build without it had not
    # finished after 30 minutes, and the C++ is compiled at -O0, which builds several times faster than
    # -O1 for a run of a few seconds.
    options = ["--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--x-assign", "fast",
               "--x-initial", "fast", "--build-jobs", str(threads), "--verilate-jobs", str(threads),
               "-CFLAGS", "-O0"]

    # builds are kept by the digest of their sources, so a rerun on the same netlist reuses its model
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    objects = os.path.join(cache, digest.hexdigest()[:16])
    binary = os.path.join(objects, "Vscan_tb")
    if os.path.isfile(binary):
        os.utime(objects)
        return binary, True
    shutil.rmtree(objects, ignore_errors=True)
    os.makedirs(objects)
    run(["verilator", "-Mdir", objects] + options + sources, os.path.join(build, "verilator.log"),
        "the Verilator build")
    kept = sorted(glob.glob(os.path.join(cache, "*")), key=os.path.getmtime, reverse=True)
    for old in kept[3:]:
        shutil.rmtree(old, ignore_errors=True)
    return binary, False


# bad cases

# breaks the netlist as the case says, and gives the number of the reset value to change, if any
def apply_case(case, chains, netlist):
    def flop_at(entry):
        chain = chains[entry["chain"]]
        if entry["position"] >= len(chain["flops"]):
            raise ValueError(f"chain {entry['chain']} has only {len(chain['flops'])} flops")
        return netlist.by_name[chain["flops"][entry["position"]]["name"]]

    unknown = set(case) - {"cut", "swap", "scan_enable_low", "reset_value"}
    if unknown:
        raise ValueError(f"unknown edits {', '.join(sorted(unknown))}")
    if "cut" in case:
        flop = flop_at(case["cut"])
        netlist.reconnect(flop, "SI", "1'b0")
    if "swap" in case:
        first, second = (flop_at(entry) for entry in case["swap"])
        first_net, second_net = first["raw"]["SI"], second["raw"]["SI"]
        netlist.reconnect(first, "SI", second_net)
        netlist.reconnect(second, "SI", first_net)
    if "scan_enable_low" in case:
        netlist.reconnect(flop_at(case["scan_enable_low"]), "SE", "1'b0")
    return case.get("reset_value")


# checks

def check_trace(netlist, quiet=False):
    start = time.monotonic()
    chains = Chains(netlist)
    chains.trace_all()
    if chains.errors:
        for error in chains.errors[:10]:
            print(f"  {error}")
        raise CheckFailed("trace", "; ".join(chains.errors[:3]))
    if quiet:
        return chains.chains
    lengths = [len(chain["flops"]) for chain in chains.chains]
    latches = sum(len(chain["latches"]) for chain in chains.chains)
    buffers = sum(chain["buffers"] for chain in chains.chains)
    for chain in chains.chains:
        chain_latches = count(len(chain["latches"]), "latch", "latches")
        print(f"  chain {chain['index']:2}: {len(chain['flops'])} flops, {chain_latches}, "
              f"{count(chain['buffers'], 'buffer')}, {'inverting' if chain['parity'] else 'not inverting'}, "
              f"{chain['flops'][0]['name']} to {chain['flops'][-1]['name']}")
    # spare cells are counted by name, and their flops are plain flops that no chain may reach
    on_chains = {flop["name"] for chain in chains.chains for flop in chain["flops"]}
    on_chains.update(latch for chain in chains.chains for latch in chain["latches"])
    spares = [instance for instance in netlist.instances if instance["name"].startswith("spare")]
    spare_flops = [instance for instance in spares if instance["master"].startswith(("DFF", "SDF"))]
    print(f"  spare cells (names starting spare): {len(spares)}, {len(spare_flops)} of them flops, "
          f"{sum(instance['name'] in on_chains for instance in spares)} on a chain")
    print(f"SCAN-SIM PASS trace: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} scan "
          f"flops, {count(latches, 'lockup latch', 'lockup latches')}, {buffers} buffers and inverters on links "
          f"({elapsed(start)})")
    return chains.chains


def reset_expectations(build, rtl_files):
    json_path = os.path.join(build, "rtl.json")
    models = [MODEL_FILES[name] for name in sorted(MODEL_FILES)]
    environment = dict(os.environ, SCAN_RTL=" ".join(rtl_files), SCAN_MODELS=" ".join(models),
                       SCAN_RTL_JSON=json_path)
    for path in rtl_files + models + [RTL_READER]:
        if not os.path.isfile(path):
            raise CheckFailed("capture", f"missing {path}")
    run(["yosys", "-q", "-c", RTL_READER], os.path.join(build, "rtl.log"), "the RTL read", test="capture",
        env=environment)

    # the cone walk recurses along the logic, deeper than Python's default stack allows
    result = {}

    def evaluate():
        try:
            result["value"] = scan_sim_reset.reset_values(json_path, CAPTURE_PINS)
        except Exception as error:  # reported below
            result["error"] = error

    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=evaluate)
    worker.start()
    worker.join()
    if "error" in result:
        raise CheckFailed("capture", f"the RTL reset values could not be found: {result['error']}")
    return result["value"]


def judge_capture(chains, plan, samples, rtl, netlist, changed):
    registers, memories, reset_bits = rtl
    flops = [flop for chain in chains for flop in chain["flops"]]
    expected = {}
    unknown = []
    for flop in flops:
        try:
            expected[flop["name"]] = scan_sim_reset.classify(flop["name"], registers, memories)
        except KeyError:
            unknown.append(flop["name"])
    if changed is not None:
        checked = [name for name, value in expected.items() if value is not None]
        if changed >= len(checked):
            raise CheckFailed("capture", f"no reset flop number {changed} to change")
        name = sorted(checked)[changed]
        expected[name] ^= 1
        print(f"  reset value of {name} changed to {expected[name]}")

    checked = sorted(name for name, value in expected.items() if value is not None)
    without = len(expected) - len(checked)
    failures = []
    for value, capture in plan.captures:
        seen = plan.captured(samples, capture)
        for name in checked:
            if seen[name] != expected[name]:
                failures.append(f"{name} held {seen[name]} after loading {value}s, reset value {expected[name]}")

    # RTL reset bits not on a chain: the plain synchronizer flops by design, others merged or removed
    present = {instance["name"] for instance in netlist.instances}
    on_chains = 0
    off_chain = []
    absent = []
    for names in reset_bits:
        if any(name in expected for name in names):
            on_chains += 1
        elif any(name in present for name in names):
            off_chain.append(next(name for name in names if name in present))
        else:
            absent.append(names[0] if names else "an unnamed bit")

    matched = len(expected) / len(flops)
    print(f"  {len(flops)} chain flops: {len(checked)} checked against their RTL reset value, {without} without "
          f"reset, {len(unknown)} with no register of their name in the RTL")
    print(f"  RTL reset bits: {len(reset_bits)} in all, {on_chains} on chains, {len(off_chain)} on flops off the "
          f"chains, {len(absent)} with no flop of their name")
    for name in off_chain[:5]:
        print(f"  off the chains: {name}")
    for name in absent[:5]:
        print(f"  no flop: {name}")
    for name in unknown[:5]:
        print(f"  no RTL register for {name}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        raise CheckFailed("capture", f"{len(failures)} reset values wrong after capture, first {failures[0]}")
    if not checked:
        raise CheckFailed("capture", "no chain flop has a reset value to check")
    if matched < 0.9:
        raise CheckFailed("capture", f"only {100 * matched:.1f}% of the chain flops are judged from the RTL")
    found = on_chains / max(1, len(reset_bits) - len(off_chain))
    if found < 0.9:
        raise CheckFailed("capture", f"only {100 * found:.1f}% of the RTL reset bits are on the chains")
    return len(checked), without


def main():
    parser = argparse.ArgumentParser(description="scan shift and capture simulation of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--cache", help="folder of kept simulation builds, the build folder's own by default")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case", help="bad case: a JSON file that breaks the netlist or the expected values")
    arguments = parser.parse_args()
    start = time.monotonic()
    tests = ["trace", "shift", "capture"]
    test = "trace"
    try:
        os.makedirs(arguments.build, exist_ok=True)
        if not os.path.isfile(arguments.netlist):
            raise CheckFailed("trace", f"no netlist {arguments.netlist}")
        try:
            netlist = Netlist(arguments.netlist)
        except ValueError as error:
            raise CheckFailed("trace", str(error))
        print(f"read {arguments.netlist}: {len(netlist.instances)} instances ({elapsed(start)})")

        changed = None
        if arguments.case:
            with open(arguments.case) as handle:
                case = json.load(handle)
            try:
                changed = apply_case(case, check_trace(netlist, quiet=True), netlist)
            except (KeyError, ValueError) as error:
                raise CheckFailed("trace", f"cannot apply {arguments.case}: {error}")
            broken = os.path.join(arguments.build, "broken.v")
            netlist.write(broken)
            netlist = Netlist(broken)
            print(f"applied {arguments.case}, broken netlist {broken}")
        chains = check_trace(netlist)

        test = "shift"
        step = time.monotonic()
        binary, reused = build_simulation(netlist, arguments.build, arguments.cache or
                                          os.path.join(arguments.build, "cache"), arguments.threads)
        print(f"{'reused' if reused else 'built'} the simulation ({elapsed(step)})")

        plan = Plan(chains)
        vectors = os.path.join(arguments.build, "vectors.hex")
        results = os.path.join(arguments.build, "scan_out.hex")
        plan.write(vectors)
        step = time.monotonic()
        if os.path.exists(results):
            os.remove(results)
        try:
            run([binary, f"+vectors={vectors}", f"+results={results}", f"+cycles={len(plan.vectors)}"],
                os.path.join(arguments.build, "sim.log"), "the simulation", timeout=600)
        except subprocess.TimeoutExpired:
            raise CheckFailed("shift", "the simulation took more than 600 s")
        samples = read_samples(results, len(plan.vectors))
        print(f"simulated {len(plan.vectors)} tester cycles ({elapsed(step)})")

        errors, compared = plan.shift_errors(samples)
        for error in errors[:CHAINS]:
            print(f"  {error}")
        if errors:
            raise CheckFailed("shift", "; ".join(errors[:2]))
        print(f"SCAN-SIM PASS shift: {plan.shift_length} cycles of random bits, {compared} scan_out bits "
              f"compared on {CHAINS} chains ({elapsed(start)})")

        test = "capture"
        step = time.monotonic()
        with open(arguments.design) as handle:
            rtl_files = json.load(handle)["files"]
        rtl = reset_expectations(arguments.build, rtl_files)
        print(f"read the RTL reset values ({elapsed(step)})")
        checked, without = judge_capture(chains, plan, samples, rtl, netlist, changed)
        print(f"SCAN-SIM PASS capture: {checked} flops show their reset value after a pin reset in capture, "
              f"with all ones and all zeros loaded, {without} flops without reset not judged "
              f"({elapsed(step)}, {elapsed(start)} in all)")
    except CheckFailed as failure:
        failed = failure.test
        print(f"SCAN-SIM FAIL {failed}: {failure} ({elapsed(start)})")
    except Exception as error:
        failed = test
        print(f"SCAN-SIM FAIL {failed}: {type(error).__name__}: {error} ({elapsed(start)})")
    else:
        return 0
    for later in tests[tests.index(failed) + 1:]:
        print(f"SCAN-SIM FAIL {later}: not run after the {failed} failure")
    return 1


if __name__ == "__main__":
    sys.exit(main())
