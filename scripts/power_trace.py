# Power trace of the SRAM macros against sign-off's power check

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER_TOP = "power_trace_top"
BENCH_TOP = "fofb_engine_tb"
STATE_PINS = ("A_MEN", "A_WEN", "A_REN")
READ = (1, 0, 1)
WRITE = (1, 1, 0)


class TraceError(Exception):
    pass


def log(message):
    sys.stdout.write(f"power_trace: {message}\n")
    sys.stdout.flush()


def state_name(state):
    return " & ".join(("" if value else "!") + pin for pin, value in zip(STATE_PINS, state))


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text(errors="replace").replace("\r", "")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    name_pattern = re.compile(r"[A-Za-z_][\w.]*")
    root = Group("root", "")
    stack = [root]
    position = 0
    length = len(text)
    while True:
        while position < length and (text[position].isspace() or text[position] == ";"):
            position += 1
        if position >= length:
            break
        if text[position] == "}":
            stack.pop()
            if not stack:
                raise TraceError(f"{path}: unbalanced braces")
            position += 1
            continue
        match = name_pattern.match(text, position)
        if not match:
            raise TraceError(f"{path}: cannot read at character {position}")
        name = match.group(0)
        position = match.end()
        while position < length and text[position] in " \t":
            position += 1
        if text[position] == ":":
            position += 1
            while text[position] in " \t":
                position += 1
            if text[position] == '"':
                end = text.index('"', position + 1)
                value = text[position + 1:end]
                position = end + 1
            else:
                end = position
                while end < length and text[end] not in ";\n}":
                    end += 1
                value = text[position:end].strip()
                position = end
            stack[-1].attrs[name] = value
        elif text[position] == "(":
            end = position + 1
            quoted = False
            while text[end] != ")" or quoted:
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            args = text[position + 1:end].strip()
            position = end + 1
            while position < length and text[position].isspace():
                position += 1
            if position < length and text[position] == "{":
                group = Group(name, args.strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise TraceError(f"{path}: no value for {name}")
    if len(stack) != 1 or not root.groups:
        raise TraceError(f"{path}: unbalanced braces or no library")
    return root.groups[0]


def expand_names(text):
    names = []
    for part in text.split(","):
        part = part.strip().strip('"')
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", part)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if first > last else 1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        elif part:
            names.append(part)
    return names


def unit_value(text, units):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text.strip('"'))
    if not match or match.group(2) not in units:
        raise TraceError(f"unknown unit '{text}'")
    return float(match.group(1)) * units[match.group(2)]


def scalar(group, path, cell):
    values = group.complex.get("values")
    if not values:
        raise TraceError(f"{path}: {cell} has a {group.kind} table without values")
    numbers = [float(number) for number in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values[0])]
    if len(numbers) != 1:
        raise TraceError(f"{path}: {cell} has a {group.kind} table of {len(numbers)} values, not a scalar")
    return numbers[0]


class MacroView:
    """One SRAM cell of one Liberty file: energies per pin and state, leakage"""

    def __init__(self, path, library, cell):
        self.path = str(path)
        self.cell = cell.args
        self.library = library.args
        cap = library.complex.get("capacitive_load_unit", ["1,pf"])[0].split(",")
        cap_unit = float(cap[0]) * {"pf": 1e-12, "ff": 1e-15}[cap[1].strip().strip('"').lower()]
        volt_unit = unit_value(library.attrs.get("voltage_unit", "1V"), {"V": 1.0, "mV": 1e-3})
        self.energy_unit = cap_unit * volt_unit ** 2
        leak_unit = unit_value(library.attrs.get("leakage_power_unit", "1nW"),
                               {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12})
        if "cell_leakage_power" not in cell.attrs:
            raise TraceError(f"{path}: {self.cell} has no cell_leakage_power")
        self.leakage_w = float(cell.attrs["cell_leakage_power"]) * leak_unit
        self.pins = {}
        for group in cell.groups:
            if group.kind == "pin":
                self._add_pins(expand_names(group.args), group, path)
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    self._add_pins(expand_names(pin.args), pin, path)
        if "A_CLK" not in self.pins or not self.pins["A_CLK"]:
            raise TraceError(f"{path}: {self.cell} has no internal power on A_CLK")
        for state, label in ((READ, "read"), (WRITE, "write")):
            if not self.clock_groups(state):
                raise TraceError(f"{path}: {self.cell} has no {label} energy on A_CLK ({state_name(state)})")

    def _add_pins(self, names, group, path):
        tables = []
        for power in group.children("internal_power"):
            rise = [scalar(table, path, self.cell) for table in power.children("rise_power")]
            fall = [scalar(table, path, self.cell) for table in power.children("fall_power")]
            tables.append((power.attrs.get("when", ""), rise[0] if rise else None, fall[0] if fall else None))
        for name in names:
            self.pins.setdefault(name, []).extend(tables)

    def clock_groups(self, state):
        values = dict(zip(STATE_PINS, state))
        return [table for table in self.pins["A_CLK"] if table[0] and evaluate(table[0], values)]

    def cycle_energy(self, state):
        """Energy of one clock cycle in this state, joules: the rising and the falling edge"""
        energy = 0.0
        for when, rise, fall in self.clock_groups(state):
            energy += (rise or 0.0) + (fall or 0.0)
        return energy * self.energy_unit

    def modelled_power(self, activity):
        """Internal power per pin as a timer weights it: each table by the product of its pins' duties"""
        duties = {pin: duty for pin, (density, duty) in activity.items()}
        power = {}
        for pin, tables in self.pins.items():
            if pin not in activity:
                continue
            density = activity[pin][0]
            total = 0.0
            for when, rise, fall in tables:
                energies = [value for value in (rise, fall) if value is not None]
                if not energies:
                    continue
                weight = probability(when, duties) if when else 1.0
                total += sum(energies) / len(energies) * weight * density
            power[pin] = total * self.energy_unit
        return power


# Boolean conditions of Liberty's when attributes

def tokenize_condition(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()*+']|\S", text)


def evaluate(text, values):
    return probability(text, {pin: float(value) for pin, value in values.items()}) > 0.5


def probability(text, duties):
    """Probability of a condition with every pin independent, as the timer takes it"""
    tokens = tokenize_condition(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    def both():
        value = single()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            value *= single()
        return value

    def single():
        token = take()
        if token == "!":
            value = 1.0 - single()
        elif token == "(":
            value = either()
            if take() != ")":
                raise TraceError(f"unbalanced condition '{text}'")
        elif token in ("0", "1"):
            value = float(token)
        elif token in duties:
            value = duties[token]
        else:
            raise TraceError(f"condition '{text}' names {token}, which has no activity")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    result = either()
    if position != len(tokens):
        raise TraceError(f"cannot read condition '{text}'")
    return result


def macro_views(paths):
    views = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            if not re.search(r"library\s*\(\s*RM_", handle.read(4096)):
                continue
        library = parse_liberty(path)
        for cell in library.children("cell"):
            if cell.args.startswith("RM_IHPSG13"):
                views[cell.args] = MacroView(path, library, cell)
    return views


# Sign-off's run

def tcl_list(text):
    return [item.replace("\\", "") for item in re.findall(r'"([^"]*)"', text)]


def script_list(script, variable, what):
    """The list that a script of the run sets a variable to."""
    if not script.is_file():
        raise TraceError(f"{script} is missing")
    found = re.search(rf"set ::so::{variable} \[list (.*)\]", script.read_text())
    if not found:
        raise TraceError(f"{script} {what}")
    return tcl_list(found.group(1))


class SignoffRun:
    def __init__(self, folder, need_ir):
        self.folder = Path(folder)
        report_path = self.folder / "report.json"
        if not report_path.is_file():
            raise TraceError(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        self.verdict = report.get("verdict", "?")
        self.version = report.get("version", "?")
        self.name = report.get("name", "?")
        # A whole run also names the DEF that its frozen check compares
        # with, so take the one that the run copied into its layout folder
        layouts = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
        copied = self.folder / "layout" / "final.def"
        if len(layouts) > 1 and copied.is_file():
            copied_digest = hashlib.sha256(copied.read_bytes()).hexdigest()
            layouts = [(path, digest) for path, digest in layouts if digest == copied_digest]
        if len(layouts) != 1:
            raise TraceError(f"{report_path} names {len(layouts)} DEF inputs of the run's layout, not one")
        self.layout_input, self.layout_digest = layouts[0]
        checks = report.get("checks", {})
        if "power" not in checks:
            listed = ", listed as not run" if "power" in report.get("not_run", []) else ""
            raise TraceError(f"{report_path} has no power section{listed}")
        power = checks["power"]
        if power.get("status") != "pass":
            raise TraceError(f"sign-off's power check did not pass: {power.get('status')}")
        figures = {name: value["value"] for name, value in power.get("figures", {}).items()}
        for name in ("power_mw", "macro_power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw",
                     "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if name not in figures:
                raise TraceError(f"{report_path}: the power section has no figure {name}")
        self.figures = figures
        total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0]) if total else None
        if not match:
            raise TraceError(f"{report_path}: the power section names no run, mode and corner")
        self.total_text = total[0]
        self.workload, self.mode, self.corner = match.groups()
        self.ir = {}
        if "ir" in checks:
            for item in checks["ir"].get("items", []):
                found = re.match(r"drop/(\w+)", item.get("name", ""))
                value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item.get("text", ""))
                if found and value:
                    self.ir[found.group(1)] = (float(value.group(1)), float(value.group(2)), item["text"])
        if need_ir and len(self.ir) < 2:
            raise TraceError(f"{report_path} has no ir section with a drop on each supply")

        # Liberty files that the check read, as read and as named
        self.libraries = script_list(self.folder / "power" / "power.tcl", "libs", "names no Liberty files")
        for library in self.libraries:
            if not Path(library).is_file():
                raise TraceError(f"Liberty file {library} that the check read is missing")
        named = self.folder / "power" / "clocks.tcl"
        found = re.search(r"set ::so::libs \[list (.*)\]", named.read_text()) if named.is_file() else None
        self.named_libraries = tcl_list(found.group(1)) if found else self.libraries

        # Each instance's power
        table = self.folder / "power" / "instances.tsv"
        if not table.is_file():
            raise TraceError(f"{table} is missing")
        self.instances = {}
        with open(table) as handle:
            header = handle.readline().split()
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise TraceError(f"{table} has an unknown header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                self.instances[fields[0]] = (fields[1], *map(float, fields[2:6]))

        # Activity that the check annotated
        activity = self.folder / "activity" / "activity.tcl"
        if not activity.is_file():
            raise TraceError(f"{activity} is missing")
        self.activity_file = activity
        self.pin_activity = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        with open(activity) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    self.pin_activity[name] = (float(match.group(2)), float(match.group(3)))
        if not self.pin_activity:
            raise TraceError(f"{activity} holds no activity")

    def case_analysis(self):
        """Constant ports of the mode that the check grouped its instances in"""
        sdc = self.folder / "power" / "mode.sdc"
        if not sdc.is_file():
            raise TraceError(f"{sdc} is missing")
        found = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]", sdc.read_text(), re.M)
        return " ".join(f"{port} {value}" for value, port in found)

    def spef(self, corner):
        path = self.folder / "parasitics" / f"{corner}.spef"
        if not path.is_file():
            raise TraceError(f"{path} is missing")
        return path

    def libraries_at(self, corner):
        """The check's Liberty files, named for another corner"""
        files = []
        for library in self.named_libraries:
            name = Path(library).name
            sram = name.startswith("RM_")
            target = corner.replace("m40C", "m55C") if sram else corner
            renamed = Path(library).parent / name.replace(self.corner, target)
            if name == Path(renamed).name and corner != self.corner:
                raise TraceError(f"cannot name {library} for the corner {corner}")
            if not renamed.is_file() and sram:
                renamed = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / renamed.name
            if not renamed.is_file():
                raise TraceError(f"no Liberty {renamed.name} for the corner {corner}")
            files.append(str(renamed))
        return files

    def ohms(self):
        return script_list(self.folder / "ir" / "VDD.tcl", "ohms", "gives no layer resistances")


# Simulation of the workload on the routed netlist

def simulate(args, work, label, plusargs, want):
    work.mkdir(parents=True, exist_ok=True)
    files = work / f"{label}.f"
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    if bench["top"] != BENCH_TOP:
        raise TraceError(f"the bench's top is {bench['top']}, and scripts/power_trace.sv instantiates {BENCH_TOP}")
    bench_files = " ".join(str((ROOT / name).resolve()) for name in bench["files"])
    script = (f"source {ROOT}/scripts/sim_sources.tcl\n"
              f"lassign [sim_sources {ROOT} {args.copy_netlist}] design defines types models\n"
              f"sim_file_list {files} $defines [concat $models $design {{{bench_files}}} {ROOT}/scripts/power_trace.sv]\n")
    environment = dict(os.environ, RTL_DEFINES=" ".join(design.get("defines") or []))
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, env=environment)
    if result.returncode != 0:
        raise TraceError(f"cannot list the simulation's files: {result.stdout.strip()} {result.stderr.strip()}")
    if "SIM_FOUR_STATE" not in os.environ or "{files}" not in os.environ["SIM_FOUR_STATE"]:
        raise TraceError("SIM_FOUR_STATE with {files} and {top} is not set")
    command = os.environ["SIM_FOUR_STATE"].replace("{files}", str(files)).replace("{top}", WRAPPER_TOP).split()
    command += plusargs
    log_path = work / f"{label}.log"
    log(f"simulating {label}, log in {log_path}")
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise TraceError(f"the simulation {label} ran out of {args.timeout} s")
    text = log_path.read_text(errors="replace")
    log(f"simulation {label} took {time.time() - start:.0f} s")
    if status != 0:
        raise TraceError(f"the simulation {label} ended with {status}, see {log_path}")
    if not re.search(want, text, re.M):
        raise TraceError(f"the simulation {label} gave no '{want}', see {log_path}")
    return text


def read_counts(text):
    """Snapshots of the counts: (label, time in ns, {macro: (edges, [states])})"""
    snapshots = []
    for match in re.finditer(r"^power_trace count (\w+) ([\d.]+) (\S+) (\d+)((?: \d+){8})$", text, re.M):
        label, moment, macro, edges = match.group(1), float(match.group(2)), match.group(3), int(match.group(4))
        states = [int(value) for value in match.group(5).split()]
        if not snapshots or snapshots[-1][0] != label or snapshots[-1][1] != moment or macro in snapshots[-1][2]:
            snapshots.append((label, moment, {}))
        snapshots[-1][2][macro] = (edges, states)
    return snapshots


def difference(later, earlier):
    return {macro: (later[macro][0] - earlier[macro][0], [a - b for a, b in zip(later[macro][1], earlier[macro][1])])
            for macro in later}


def state_of(index):
    return ((index >> 2) & 1, (index >> 1) & 1, index & 1)


# Activity of a dumped window

def vcd_activity(path, start_ns, end_ns, output):
    names = {}
    scale_ns = None
    scopes = []
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += " " + handle.readline().decode().strip()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                scale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                fields = line.split()
                width, ident, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                if len(scopes) != 3:
                    continue
                if width == 1:
                    bits = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 6 else None
                    if not match:
                        raise TraceError(f"{path}: cannot read the range of {name}")
                    first, last = int(match.group(1)), int(match.group(2))
                    step = -1 if first > last else 1
                    bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                names[ident.encode()] = bits
            elif line.startswith("$enddefinitions"):
                break
        if scale_ns is None or not names:
            raise TraceError(f"{path} has no timescale or no nets")

        index_of = {}
        bit_names = []
        for ident, bits in names.items():
            index_of[ident] = len(bit_names)
            bit_names += bits
        count = len(bit_names)
        settled = bytearray(b"x" * count)
        latest = bytearray(b"x" * count)
        since = [0.0] * count
        high = [0.0] * count
        toggles = [0] * count
        touched = set()
        now = None
        first_time = None

        def settle(moment, counted):
            for index in touched:
                old, new = settled[index], latest[index]
                if old == new:
                    continue
                if old == 49:
                    high[index] += moment - since[index]
                if new == 49:
                    since[index] = moment
                if counted and old in (48, 49) and new in (48, 49):
                    toggles[index] += 1
                settled[index] = new
            touched.clear()

        widths = {index_of[ident]: len(bits) for ident, bits in names.items()}
        for raw in handle:
            head = raw[0]
            if head in (48, 49, 120, 122, 88, 90):
                index = index_of.get(raw[1:].rstrip())
                if index is not None:
                    latest[index] = 49 if head == 49 else 48 if head == 48 else 120
                    touched.add(index)
            elif head == 35:
                moment = int(raw[1:]) * scale_ns
                if now is not None:
                    settle(now, counted=now > first_time)
                else:
                    first_time = moment
                now = moment
            elif head in (98, 66):
                value, ident = raw[1:].split()
                index = index_of.get(ident)
                if index is None:
                    continue
                width = widths[index]
                value = value.decode().lower()
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                for bit in range(width):
                    character = value[bit]
                    latest[index + bit] = 49 if character == "1" else 48 if character == "0" else 120
                    touched.add(index + bit)
        if now is None:
            raise TraceError(f"{path} holds no value changes")
        settle(now, counted=now > first_time)
    duration = end_ns - start_ns
    for index in range(count):
        if settled[index] == 49:
            high[index] += end_ns - since[index]
    with open(output, "w") as handle:
        handle.write("net\n")
        for index, name in enumerate(bit_names):
            handle.write(f"{name}\t{toggles[index] / duration:.9g}\t{high[index] / duration:.9g}\n")
    return count, first_time


# Power and IR drop sessions

def run_session(args, work, label, environment):
    log_path = work / f"{label}.log"
    command = os.environ.get("POWER_OPENROAD", "openroad -no_init -no_splash -exit -threads 4").split()
    command.append(str(ROOT / "scripts" / "power_trace.tcl"))
    log(f"session {label}, log in {log_path}")
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env=dict(os.environ, POWER_OUT=str(work / label), **environment)).returncode
        except subprocess.TimeoutExpired:
            raise TraceError(f"the session {label} ran out of {args.timeout} s")
    text = log_path.read_text(errors="replace")
    log(f"session {label} took {time.time() - start:.0f} s")
    if status != 0 or "power_trace session finished" not in text:
        error = re.findall(r"^(?:Error|power_trace error).*$", text, re.M)
        raise TraceError(f"the session {label} failed{': ' + error[0] if error else ''}, see {log_path}")
    return text


def start_sessions(args, work, sessions):
    """Run sessions two at a time: [(label, environment)]"""
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(run_session, args, work, label, environment) for label, environment in sessions]
        return [future.result() for future in futures]


def read_power_session(work, label):
    instances = {}
    with open(work / f"{label}.instances.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            instances[fields[0]] = (fields[1], *map(float, fields[2:6]))
    pins = {}
    with open(work / f"{label}.macro_pins.tsv") as handle:
        for line in handle:
            instance, pin, density, duty, origin = line.rstrip("\n").split("\t")
            pins.setdefault(instance, {})[pin] = (float(density), float(duty), origin)
    groups = {}
    with open(work / f"{label}.groups.tsv") as handle:
        for line in handle:
            name, group = line.rstrip("\n").split("\t")
            groups[name] = group
    if set(groups) != set(instances):
        raise TraceError(f"the session {label} grouped {len(groups)} instances of {len(instances)}")
    text = (work / f"{label}.log").read_text()
    annotated = re.search(r"^power_trace annotated (\d+) (\d+)$", text, re.M)
    return instances, pins, groups, (int(annotated.group(1)), int(annotated.group(2)))


def group_power(instances, groups, factor=1.0, replaced=None):
    """Watts by group: dynamic power times the factor, plus leakage"""
    sums = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if replaced and name in replaced:
            sums[groups[name]] += replaced[name]
        else:
            sums[groups[name]] += (internal + switching) * factor + leakage
    return sums


def read_drop(path, net, volts):
    worst, where = None, None
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        column = header.index("Voltage")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            value = float(fields[column])
            drop = volts - value if net == "VDD" else value
            if worst is None or drop > worst:
                worst, where = drop, f"{fields[0]} ({fields[3]}, {fields[4]})"
    if worst is None:
        raise TraceError(f"{path} holds no voltages")
    return worst, where


def corner_volts(corner):
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        raise TraceError(f"no supply voltage in the corner name {corner}")
    return float(f"{match.group(1)}.{match.group(2)}")


# Trace

def macro_activity(pin_activity, instance, per_second):
    found = {}
    prefix = instance + "."
    for name, (density, duty) in pin_activity.items():
        if name.startswith(prefix) and "." not in name[len(prefix):]:
            found[name[len(prefix):]] = (density * per_second, duty)
    return found


def clock_energy(view, states):
    return sum(count * view.cycle_energy(state_of(index)) for index, count in enumerate(states))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rate-khz", type=float, default=0.0)
    parser.add_argument("--samples", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        verdict = trace(args, out, report)
    except TraceError as error:
        report.append(f"\nFAIL {args.key} {error}")
        (out / "power_trace.rpt").write_text("\n".join(report) + "\n")
        print(f"FAIL {args.key} {error}")
        return 1
    (out / "power_trace.rpt").write_text("\n".join(report) + "\n")
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


def trace(args, out, report):
    say = report.append
    run = SignoffRun(args.signoff, need_ir=args.rate_khz > 0)
    config = tomllib.loads(Path(args.config).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    design = json.loads(Path(args.design).read_text())
    period = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    workload = config.get("power", {}).get("workload")
    if not workload or workload != run.workload:
        raise TraceError(f"the configuration's workload '{workload}' is not the run's '{run.workload}'")

    # Copy the run's layout and netlist, and hold them to the DEF it judged
    copies = out / "layout"
    copies.mkdir(exist_ok=True)
    for name in ("final.def", "final.v"):
        source = run.folder / "layout" / name
        if not source.is_file():
            raise TraceError(f"{source} is missing")
        shutil.copyfile(source, copies / name)
    args.copy_def = copies / "final.def"
    args.copy_netlist = copies / "final.v"
    args.layout_def = run.layout_input
    digest = sha256(args.copy_def)
    if digest != run.layout_digest:
        raise TraceError(f"the run's layout/final.def is not the DEF {run.layout_input} that its report names")
    def_text = args.copy_def.read_text()
    layout_macros = sorted(name.replace("\\", "") for name in
                           re.findall(r"^\s*- (\S+) RM_IHPSG13\w+", def_text, re.M))

    say(f"Power trace of {run.name}")
    say("")
    say("Sign-off run")
    say(f"  folder      {run.folder}")
    say(f"  version     {run.version}, verdict {run.verdict}")
    say(f"  power       {run.total_text}")
    say(f"  figures     power {run.figures['power_mw']:.3f} mW, macros {run.figures['macro_power_mw']:.4f} mW, "
        f"clock {run.figures['clock_power_mw']:.3f} mW, sequential {run.figures['sequential_power_mw']:.3f} mW, "
        f"combinational {run.figures['combinational_power_mw']:.3f} mW")
    say(f"  window      {run.figures['workload_ns']:.1f} ns")
    say(f"  corner      {run.corner}")
    for library in run.libraries:
        say(f"  read        {library}")
    say(f"  layout      {run.layout_input}, sha256 {digest[:16]}..., copied from the run")

    # Energies of the Liberty that the check read, and of the other corners
    views = macro_views(run.libraries)
    macros = {name: row for name, row in run.instances.items() if row[0] in views}
    if not macros:
        raise TraceError("sign-off's instances.tsv has no macro rows")
    if sorted(macros) != layout_macros:
        raise TraceError(f"sign-off's instances.tsv has {len(macros)} macro rows, the layout {len(layout_macros)} macros")
    cells = sorted({row[0] for row in macros.values()})
    say("")
    say("Liberty energies per clock edge, pJ, and leakage, uW")
    say(f"  {'cell':34s} {'corner':16s} {'read':>8s} {'write':>8s} {'leakage':>8s}  file")
    corner_views = {run.corner: views}
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        if corner not in corner_views:
            corner_views[corner] = macro_views(run.libraries_at(corner))
    for cell in cells:
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            if cell not in corner_views[corner]:
                raise TraceError(f"no Liberty view of {cell} at {corner}")
            view = corner_views[corner][cell]
            mark = " (read by the check)" if corner == run.corner else ""
            say(f"  {cell:34s} {corner:16s} {view.cycle_energy(READ) * 1e12:8.2f} {view.cycle_energy(WRITE) * 1e12:8.2f} "
                f"{view.leakage_w * 1e6:8.3f}  {view.path}{mark}")

    # Count the workload's accesses on the routed netlist
    plusargs = [f"+{workload}", f"+period_ns={period['clk']:g}"]
    text = simulate(args, out / "sim", "counts", plusargs, r"^BENCH PASS$")
    snapshots = read_counts(text)
    ends = [snapshot for snapshot in snapshots if snapshot[0] == "end"]
    ticks = [snapshot for snapshot in snapshots if snapshot[0] == "tick"]
    if not ends or sorted(ends[-1][2]) != layout_macros:
        raise TraceError("the simulation gave no counts for every macro")
    totals = ends[-1][2]

    window_s = run.figures["workload_ns"] * 1e-9
    say("")
    say(f"Counts on the workload ({run.workload}, clk {period['clk']:g} ns, simulated on the run's layout/final.v, "
        f"{len(ticks)} samples, bench end {ends[-1][1]:.1f} ns)")
    say("  The enables at each macro's pins are counted at every clock edge of the macro.")
    say("  Sign-off's counts are its activity file's duty of A_REN and A_WEN times its A_CLK edges.")
    say(f"  {'macro':42s} {'edges':>8s} {'reads':>7s} {'writes':>7s} {'other':>6s} {'so reads':>9s} {'so writes':>9s}")
    for macro in layout_macros:
        edges, states = totals[macro]
        reads, writes = states[5], states[6]
        other = sum(states) - reads - writes - states[0] - states[4]
        activity = macro_activity(run.pin_activity, macro, 1.0)
        for pin in ("A_CLK",) + STATE_PINS:
            if pin not in activity:
                raise TraceError(f"sign-off's activity has no {macro}.{pin}")
        cycles = activity["A_CLK"][0] * window_s / 2
        signoff_reads = activity["A_REN"][1] * cycles
        signoff_writes = activity["A_WEN"][1] * cycles
        ren_high = sum(count for index, count in enumerate(states) if state_of(index)[2])
        wen_high = sum(count for index, count in enumerate(states) if state_of(index)[1])
        say(f"  {macro:42s} {edges:8d} {reads:7d} {writes:7d} {other:6d} {signoff_reads:9.1f} {signoff_writes:9.1f}")
        for own, theirs, pin in ((ren_high, signoff_reads, "A_REN"), (wen_high, signoff_writes, "A_WEN")):
            if abs(own - theirs) > max(2.0, 0.002 * own):
                raise TraceError(f"{macro}: {own} cycles with {pin} high in the simulation, {theirs:.1f} in sign-off's activity")

    # Trace each macro's figure
    say("")
    say(f"Macros on the workload at {run.corner}, mW over sign-off's window of {run.figures['workload_ns']:.1f} ns")
    say("  own = clock edges by state from the counts, plus the other pins' internal power, switching and leakage")
    say("  as sign-off has them; model = the clock pin weighted by the product of its enables' duties")
    say(f"  {'macro':42s} {'reads':>6s} {'writes':>6s} {'E read':>7s} {'E write':>7s} {'A_CLK own':>9s} "
        f"{'A_CLK mod':>9s} {'other':>7s} {'leak':>7s} {'own':>7s} {'sign-off':>8s} {'ratio':>6s}")
    own_total = 0.0
    signoff_total = 0.0
    for macro in layout_macros:
        cell, internal, switching, leakage, total = macros[macro]
        view = views[cell]
        edges, states = totals[macro]
        activity = macro_activity(run.pin_activity, macro, 1.0)
        modelled = view.modelled_power(activity)
        modelled_internal = sum(modelled.values())
        if abs(modelled_internal - internal) > args.tolerance_pct / 100 * internal:
            raise TraceError(f"{macro}: the duty model gives {modelled_internal * 1e3:.4f} mW of internal power, "
                             f"sign-off {internal * 1e3:.4f} mW")
        clock_own = clock_energy(view, states) / window_s
        other = modelled_internal - modelled["A_CLK"] + switching
        own = clock_own + other + leakage
        own_total += own
        signoff_total += total
        say(f"  {macro:42s} {states[5]:6d} {states[6]:6d} {view.cycle_energy(READ) * 1e12:7.2f} "
            f"{view.cycle_energy(WRITE) * 1e12:7.2f} {clock_own * 1e3:9.4f} {modelled['A_CLK'] * 1e3:9.4f} "
            f"{other * 1e3:7.4f} {leakage * 1e3:7.4f} {own * 1e3:7.4f} {total * 1e3:8.4f} {own / total:6.2f}")
    say(f"  {'all eight':42s} {'':6s} {'':6s} {'':7s} {'':7s} {'':9s} {'':9s} {'':7s} {'':7s} "
        f"{own_total * 1e3:7.4f} {signoff_total * 1e3:8.4f} {own_total / signoff_total:6.2f}")
    say(f"  sign-off's macro figure {run.figures['macro_power_mw']:.4f} mW; its total would be "
        f"{run.figures['power_mw'] - signoff_total * 1e3 + own_total * 1e3:.3f} mW with the own macro figures")
    if abs(signoff_total * 1e3 - run.figures["macro_power_mw"]) > 0.01 * run.figures["macro_power_mw"]:
        raise TraceError(f"the macro rows add up to {signoff_total * 1e3:.4f} mW, sign-off's figure is "
                         f"{run.figures['macro_power_mw']:.4f} mW")

    if args.rate_khz <= 0:
        return f"PASS {args.key} {len(layout_macros)} macros traced at {run.corner}: own {own_total * 1e3:.3f} mW, " \
               f"sign-off {signoff_total * 1e3:.3f} mW"
    return rate_trace(args, out, say, run, limits, period, plusargs, ticks, layout_macros, corner_views, own_total)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rate_trace(args, out, say, run, limits, period, plusargs, ticks, layout_macros, corner_views, workload_own):
    rate_hz = args.rate_khz * 1e3
    if len(ticks) <= args.samples:
        raise TraceError(f"the workload has {len(ticks)} samples, fewer than the window's {args.samples} and one")
    first, last = ticks[0], ticks[args.samples]
    periods = [ticks[index + 1][1] - ticks[index][1] for index in range(args.samples)]
    if max(periods) > 1.05 * min(periods):
        raise TraceError(f"the first {args.samples} samples are not back to back: {min(periods):.1f} to {max(periods):.1f} ns")
    window_ns = last[1] - first[1]
    sample_ns = window_ns / args.samples
    factor = sample_ns * 1e-9 * rate_hz
    counts = difference(last[2], first[2])
    say("")
    say(f"Back-to-back window: samples 1 to {args.samples}, {first[1]:.3f} to {last[1]:.3f} ns, "
        f"{sample_ns:.1f} ns a sample ({1e6 / sample_ns:.2f} kHz)")
    say(f"  At {args.rate_khz:g} kHz a sample takes {1e6 / rate_hz * 1e3:.1f} ns, so the window's energy per sample is taken "
        f"{factor:.4f} times a {sample_ns:.1f} ns window.")
    say("  This is an upper bound, because the window's sample period holds more idle cycles than the rate's.")

    # Dump the window and turn it into net activity
    vcd = out / "sim" / "window.vcd"
    simulate(args, out / "sim", "window", plusargs + [f"+power_vcd={vcd}", f"+power_from_ns={first[1]:.3f}",
                                                     f"+power_to_ns={last[1]:.3f}"], r"^power_trace vcd ")
    window_activity = out / "sim" / "window.activity"
    log("reading the window's dump")
    nets, dumped_from = vcd_activity(vcd, first[1], last[1], window_activity)
    log(f"{nets} nets of activity from {dumped_from:.3f} ns")
    if abs(dumped_from - first[1]) > period["clk"]:
        raise TraceError(f"the dump starts at {dumped_from:.3f} ns, not at {first[1]:.3f} ns")
    vcd.unlink()

    # Sign-off's activity as pins, for the calibration session
    calibration_activity = out / "sim" / "signoff.activity"
    with open(calibration_activity, "w") as handle:
        handle.write("pin\n")
        for name, (density, duty) in run.pin_activity.items():
            handle.write(f"{name}\t{density * 1e-9:.9g}\t{duty:.9g}\n")

    limits_port = [port for port in limits["timing"]["port"] if port.get("name") == ["*"] and "driver" in port]
    if not limits_port:
        raise TraceError(f"{args.limits} gives no driver and load for every port")
    common = {"POWER_DEF": str(args.copy_def), "POWER_DRIVER": limits_port[0]["driver"],
              "POWER_LOAD_PF": str(limits_port[0]["load_ff"] / 1000),
              "POWER_CLOCKS": " ".join(f"{name} {value:g}" for name, value in period.items()),
              "POWER_CASE": run.case_analysis()}
    fast = "fast_1p32V_m40C"
    corners = [run.corner, fast] if run.corner != fast else [run.corner]
    sessions = [("power_calibration", dict(common, POWER_MODE="power", POWER_LIBS=" ".join(run.libraries),
                                           POWER_SPEF=str(run.spef(run.corner)), POWER_ACTIVITY=str(calibration_activity)))]
    for corner in corners:
        libraries = run.libraries if corner == run.corner else run.libraries_at(corner)
        sessions.append((f"power_{corner}", dict(common, POWER_MODE="power", POWER_LIBS=" ".join(libraries),
                                                 POWER_SPEF=str(run.spef(corner)), POWER_ACTIVITY=str(window_activity))))
    work = out / "sessions"
    work.mkdir(exist_ok=True)
    start_sessions(args, work, sessions)

    # Calibration: the session with sign-off's activity must give sign-off's figure
    instances, pins, groups, annotated = read_power_session(work, "power_calibration")
    sums = group_power(instances, groups)
    say("")
    say("Calibration: this trace's power session with sign-off's activity and Liberty, mW")
    say(f"  {'group':14s} {'own':>8s} {'sign-off':>8s}")
    for group in ("clock", "sequential", "combinational", "macro"):
        mine, theirs = sums[group] * 1e3, run.figures[f"{group}_power_mw"]
        say(f"  {group:14s} {mine:8.3f} {theirs:8.3f}")
        if abs(mine - theirs) > args.tolerance_pct / 100 * run.figures["power_mw"]:
            raise TraceError(f"the calibration session gives {mine:.3f} mW of {group} power, sign-off {theirs:.3f} mW")
    calibration_mw = sum(sums.values()) * 1e3
    say(f"  {'total':14s} {calibration_mw:8.3f} {run.figures['power_mw']:8.3f}   "
        f"{annotated[0]} of {annotated[1]} pins annotated")
    if abs(calibration_mw - run.figures["power_mw"]) > args.tolerance_pct / 100 * run.figures["power_mw"]:
        raise TraceError(f"the calibration session gives {calibration_mw:.3f} mW, sign-off {run.figures['power_mw']:.3f} mW")

    # Power at the rate at each corner
    results = {}
    for corner in corners:
        instances, pins, groups, annotated = read_power_session(work, f"power_{corner}")
        if annotated[0] < 0.95 * annotated[1]:
            raise TraceError(f"only {annotated[0]} of {annotated[1]} pins have activity from the window at {corner}")
        views = corner_views[corner]
        per_second = None
        scaled = {}
        macro_rows = {}
        for macro in layout_macros:
            cell, internal, switching, leakage, total = instances[macro]
            activity = {pin: values[:2] for pin, values in pins[macro].items()}
            if per_second is None:
                clock_density = activity["A_CLK"][0]
                ratio = 2 / (period["clk"] * 1e-9) / clock_density if clock_density > 0 else 0
                per_second = 1.0 if 0.99 < ratio < 1.01 else 1e9 if 0.99e9 < ratio < 1.01e9 else None
                if per_second is None:
                    raise TraceError(f"cannot tell the unit of the session's activity ({clock_density} on A_CLK)")
            activity = {pin: (density * per_second, duty) for pin, (density, duty) in activity.items()}
            modelled = views[cell].modelled_power(activity)
            if abs(sum(modelled.values()) - internal) > args.tolerance_pct / 100 * max(internal, 1e-9):
                raise TraceError(f"{macro} at {corner}: the duty model gives {sum(modelled.values()) * 1e3:.4f} mW, "
                                 f"the session {internal * 1e3:.4f} mW")
            edges, states = counts[macro]
            sample_energy = clock_energy(views[cell], states) / args.samples
            other = (sum(modelled.values()) - modelled["A_CLK"] + switching) * sample_ns * 1e-9
            macro_rows[macro] = (cell, states[5] / args.samples, states[6] / args.samples, sample_energy,
                                 other, leakage, (sample_energy + other) * rate_hz + leakage)
        for name, (cell, internal, switching, leakage, total) in instances.items():
            if name in macro_rows:
                scaled[name] = macro_rows[name][6]
            else:
                scaled[name] = (internal + switching) * factor + leakage
        macro_mw = sum(row[6] for row in macro_rows.values()) * 1e3
        group_mw = {name: watts * 1e3 for name, watts in group_power(instances, groups, factor).items()}
        total_mw = sum(scaled.values()) * 1e3
        results[corner] = (macro_rows, group_mw, macro_mw, total_mw, scaled, groups)
        table = work / f"ir_{corner}.power.tsv"
        with open(table, "w") as handle:
            for name, watts in scaled.items():
                handle.write(f"{name}\t{watts:.6g}\n")

    for corner in corners:
        macro_rows, group_mw, macro_mw, total_mw, scaled, groups = results[corner]
        say("")
        say(f"Macros at {args.rate_khz:g} kHz, {corner}, from the window's counts and {corner}'s Liberty")
        say(f"  {'macro':42s} {'reads':>6s} {'writes':>6s} {'A_CLK nJ':>9s} {'other nJ':>9s} {'leak uW':>8s} {'mW':>8s}")
        for macro in layout_macros:
            cell, reads, writes, sample_energy, other, leakage, watts = macro_rows[macro]
            say(f"  {macro:42s} {reads:6.0f} {writes:6.0f} {sample_energy * 1e9:9.4f} {other * 1e9:9.4f} "
                f"{leakage * 1e6:8.3f} {watts * 1e3:8.3f}")
        say(f"  reads and writes are per sample; energies per sample; mW at {args.rate_khz:g} kHz")
        say("")
        say(f"Power at {args.rate_khz:g} kHz, {corner}, mW")
        say(f"  clock          {group_mw['clock']:8.3f}  (clock tree and gates, the window's power times {factor:.4f})")
        say(f"  sequential     {group_mw['sequential']:8.3f}  (registers, likewise)")
        say(f"  combinational  {group_mw['combinational']:8.3f}  (likewise)")
        say(f"  macros         {macro_mw:8.3f}  (own, from counts; the timer's duty model gives "
            f"{group_mw['macro']:.3f})")
        say(f"  total          {total_mw:8.3f}  (current {total_mw / corner_volts(corner):.2f} mA at "
            f"{corner_volts(corner):.2f} V)")
        logic = group_mw["sequential"] + group_mw["combinational"]
        if abs(logic + group_mw["clock"] + macro_mw - total_mw) > 0.001 * total_mw:
            raise TraceError(f"the groups at {corner} do not add up to the instances' total")
        results[corner] = results[corner] + (logic,)

    # IR drop at the rate, and the check's own drop as calibration
    ohms = " ".join(run.ohms())
    calibration_table = work / "ir_calibration.power.tsv"
    with open(calibration_table, "w") as handle:
        for name, row in run.instances.items():
            handle.write(f"{name}\t{row[4]:.6g}\n")
    ir_sessions = [("ir_calibration", dict(common, POWER_MODE="ir", POWER_LIBS="",
                                           POWER_INST=str(calibration_table), POWER_OHMS=ohms,
                                           POWER_VOLTS=str(corner_volts(run.corner)), POWER_NETS="VDD VSS"))]
    for corner in corners:
        ir_sessions.append((f"ir_{corner}", dict(common, POWER_MODE="ir", POWER_LIBS="",
                                                 POWER_INST=str(work / f"ir_{corner}.power.tsv"), POWER_OHMS=ohms,
                                                 POWER_VOLTS=str(corner_volts(corner)), POWER_NETS="VDD VSS")))
    start_sessions(args, work, ir_sessions)
    limit = float(limits["limits"]["ir_drop_pct"])
    say("")
    say(f"Static IR drop, OpenROAD's analyze_power_grid on {run.layout_input}, limit {limit:g}%")
    say(f"  {'case':34s} {'net':4s} {'drop mV':>8s} {'drop %':>7s}  worst node")
    failures = []
    for label, corner in [("ir_calibration", run.corner)] + [(f"ir_{corner}", corner) for corner in corners]:
        volts = corner_volts(corner)
        for net in ("VDD", "VSS"):
            drop, where = read_drop(work / f"{label}.{net}.voltage.csv", net, volts)
            percent = drop / volts * 100
            case = f"workload power, {corner}" if label == "ir_calibration" else f"{args.rate_khz:g} kHz, {corner}"
            say(f"  {case:34s} {net:4s} {drop * 1e3:8.2f} {percent:7.3f}  {where}")
            if label == "ir_calibration":
                theirs = run.ir[net][0]
                say(f"  {'':34s} {'':4s} sign-off: {run.ir[net][2]}")
                if abs(percent - theirs) > max(0.005, 0.05 * theirs):
                    raise TraceError(f"the calibration drop on {net} is {percent:.3f}%, sign-off's {theirs:.3f}%")
            else:
                results[corner] = results[corner] + ((net, percent),)
                if percent > limit:
                    failures.append(f"{net} {percent:.3f}% at {corner}")
    workload_mw = run.figures["power_mw"]
    for corner in corners:
        total_mw = results[corner][3]
        say(f"  cross-check, linear: sign-off's drops times {total_mw:.2f} / {workload_mw:.2f} mW give "
            f"{run.ir['VDD'][0] * total_mw / workload_mw:.3f}% and {run.ir['VSS'][0] * total_mw / workload_mw:.3f}% "
            f"({corner} power)")

    summary = ", ".join(f"{corner} {results[corner][3]:.2f} mW" for corner in corners)
    drops = ", ".join(f"{corner} " + " ".join(f"{net} {percent:.3f}%" for net, percent in results[corner][7:])
                      for corner in corners)
    if failures:
        return f"FAIL {args.key} IR drop at {args.rate_khz:g} kHz over {limit:g}%: {', '.join(failures)}"
    return f"PASS {args.key} {args.rate_khz:g} kHz: {summary}; IR drop {drops} (limit {limit:g}%)"


if __name__ == "__main__":
    sys.exit(main())
