"""Netlist reading and file lists shared by the gate-level simulation checks."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Macro models by master name
MACRO_MODELS = {
    "fakeram_256x128": ROOT / "views" / "models" / "fakeram_256x128.v",
    "fakeram_256x64": ROOT / "views" / "models" / "fakeram_256x64.v",
    "fakeregfile_64x64": ROOT / "views" / "models" / "fakeregfile_64x64.v",
    "core_pll": ROOT / "views" / "core_pll" / "core_pll.v",
}

CELL_NAME = re.compile(r"^(?P<base>\w+_ASAP7_75t)_(?P<flavor>[A-Z]+)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;",
                    re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w[\w$]*)\s*\(", re.MULTILINE)
NOT_MASTERS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
               "supply1", "tri", "begin", "end", "if", "else", "always", "initial", "function",
               "endmodule", "primitive", "table", "specify", "parameter", "localparam"}


class CheckError(Exception):
    """A check cannot go on; the message says why."""


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.ports = {}
        self.order = []
        for direction, msb, lsb, names in DECLARATION.findall(body):
            width = None if msb == "" else (int(msb), int(lsb))
            for port in names.split(","):
                port = unescape(port.strip())
                if port:
                    self.ports[port] = (direction, width)
                    self.order.append(port)
        self.masters = {}
        for master, instance in INSTANCE.findall(body):
            if master not in NOT_MASTERS:
                self.masters.setdefault(master, []).append(unescape(instance))

    def width(self, port):
        direction, width = self.ports[port]
        return 1 if width is None else abs(width[0] - width[1]) + 1

    def outputs(self):
        return [port for port in self.order if self.ports[port][0] == "output"]

    def inputs(self):
        return [port for port in self.order if self.ports[port][0] == "input"]


def read_modules(path):
    text = strip_comments(read_text(path))
    modules = {}
    starts = list(MODULE.finditer(text))
    if not starts:
        raise CheckError(f"{path} holds no module")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        closing = body.find("endmodule")
        if closing < 0:
            raise CheckError(f"{path}: module {match.group(1)} has no endmodule")
        name = unescape(match.group(1))
        modules[name] = Module(name, body[:closing])
    return modules


CELL_BLOCK = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\);",
                        re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def clock_gates(module):
    """Each clock gate's clock root and the source of its test enable.

    Both are traced back through buffers, inverters and other gates to a port, a constant or the
    first other driver. Returns {gate instance: (clock, opener)}, a source with a leading ~ when an
    odd number of inverters lies between.
    """
    drivers = {}
    gates = {}
    for master, instance, pins in CELL_BLOCK.findall(module.body):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if master.startswith("ICG"):
            gates[unescape(instance)] = (connections.get("CLK", ""), connections.get("SE", ""))
            drivers[connections.get("GCLK")] = (connections.get("CLK"), False)
        elif PASS_THROUGH.match(master) or INVERTER.match(master):
            drivers[connections.get("Y")] = (connections.get("A"), bool(INVERTER.match(master)))
        elif master.startswith("TIEHI"):
            drivers[connections.get("H")] = ("1'b1", False)
        elif master.startswith("TIELO"):
            drivers[connections.get("L")] = ("1'b0", False)

    def source(net):
        inverted = False
        for _ in range(1000):
            if net not in drivers:
                break
            net, flip = drivers[net]
            inverted ^= flip
        if net in ("1'b0", "1'b1") and inverted:
            return "1'b1" if net == "1'b0" else "1'b0"
        return ("~" if inverted else "") + unescape(net or "nothing")

    return {gate: (source(clock), source(enable)) for gate, (clock, enable) in gates.items()}


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def cell_model_files():
    """The platform's RVT cell models; dff.v is left out, since it drops the unknown states."""
    folder = platform_dir() / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {folder}")
    files.append(folder / "empty.v")
    return files


def cell_model_ports(files):
    ports = {}
    for path in files:
        text = strip_comments(read_text(path))
        for match in MODULE.finditer(text):
            header = match.group(2) or ""
            ports[unescape(match.group(1))] = [name.strip() for name in header.split(",") if name.strip()]
    return ports


def design_files(netlists, shim_path, extra_modules=()):
    """File list for a netlist set: the netlists, macro models, cell models and flavour shims.

    The platform models only the RVT cells. Every LVT or SLVT cell gets a shim module under build/
    that holds its RVT twin, because the flavours differ in timing only.
    """
    defined = set(extra_modules)
    masters = set()
    for path in netlists:
        for name, module in read_modules(path).items():
            defined.add(name)
            masters.update(module.masters)

    models = cell_model_files()
    model_ports = cell_model_ports(models)
    macros = []
    shims = []
    missing = []
    for master in sorted(masters - defined):
        if master in MACRO_MODELS:
            macros.append(MACRO_MODELS[master])
        elif master in model_ports:
            continue
        else:
            match = CELL_NAME.match(master)
            twin = match and f"{match.group('base')}_R"
            if twin and twin in model_ports:
                shims.append((master, twin, model_ports[twin]))
            else:
                missing.append(master)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    for path in macros:
        if not path.is_file():
            raise CheckError(f"missing macro model {path}")

    lines = ["// Flavour shims: each cell holds its RVT twin", ""]
    for master, twin, ports in shims:
        lines.append(f"module {master} ({', '.join(ports)});")
        directions = port_directions(models, twin)
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(shim_path).write_text("\n".join(lines))
    return [Path(path) for path in netlists] + macros + [Path(shim_path)] + models


_directions = {}


def port_directions(files, module):
    if not _directions:
        for path in files:
            for name, parsed in read_modules(path).items():
                _directions[name] = {port: parsed.ports[port][0] for port in parsed.ports}
    return _directions[module]


def bus_range(module, port):
    direction, width = module.ports[port]
    if width is None:
        return ""
    return f"[{width[0]}:{width[1]}]"


def write_file_list(path, files):
    Path(path).write_text("".join(f"{Path(file).resolve()}\n" for file in files))
