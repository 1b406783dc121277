import os
import re
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

STAGES = ["final", "5_route", "4_cts", "3_place"]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, width or None)
        self.instances = {}     # name -> (cell, {pin: net})
        self.drivers = {}       # net -> (instance, pin)


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    if text == "":
        return []
    return [text]


def read_netlist(path):
    source = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                width = None
                if declaration.group(2):
                    width = (int(declaration.group(3)), int(declaration.group(4)))
                module.ports[declaration.group(5)] = (declaration.group(1), width)
                continue
            if words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise ValueError(f"{path}: assign statements are not traced: {statement[:80]}")
                continue
            cell_match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell_match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            cell, instance, pins_text = cell_match.groups()
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins_text):
                nets = split_nets(nets)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                elif nets:
                    pins[pin] = nets
            module.instances[instance] = (cell, pins)
        modules[module.name] = module
    return modules


def bit(name, index):
    return f"{name}[{index}]"


# Bus pins of a known module are split into bits, most significant first.
def pin_bits(modules, cell, pin, nets):
    if isinstance(nets, str):
        nets = [nets]
        if cell in modules and modules[cell].ports.get(pin, (None, None))[1]:
            raise ValueError(f"bus pin {cell}.{pin} connected to a single net")
    if len(nets) == 1 and not (cell in modules and modules[cell].ports.get(pin, (None, None))[1]):
        return [(pin, nets[0])]
    if cell not in modules:
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
    msb, lsb = modules[cell].ports[pin][1]
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    if len(indices) != len(nets):
        raise ValueError(f"{cell}.{pin}: {len(nets)} nets for {len(indices)} bits")
    return [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]


def index_drivers(module, modules):
    module.bits = {}
    for instance, (cell, pins) in module.instances.items():
        bits = {}
        for pin, nets in pins.items():
            for name, net in pin_bits(modules, cell, pin, nets):
                bits[name] = net
                if cell in modules:
                    if modules[cell].ports[pin][0] == "output":
                        module.drivers[net] = (instance, name)
                elif pin in OUTPUT_PINS:
                    module.drivers[net] = (instance, name)
        module.bits[instance] = bits


# The newest of the sign-off netlist and the stitched stages of the flow.
def latest_netlist(level):
    candidates = [Path(f"build/signoff/{level}/layout/final.v")]
    candidates += [Path(f"build/{level}/{stage}.v") for stage in STAGES]
    found = [path for path in candidates if path.exists()]
    if not found:
        raise FileNotFoundError(f"no placed or routed netlist of {level} under build/")
    return max(found, key=lambda path: path.stat().st_mtime)


# KIT CELL MODELS
# The kit ships behavioural models for RVT only. The LVT and SLVT cells get
# renamed copies. Register and latch outputs get 10 ps of delay, because the
# clock reaches flops through zero-delay buffers, gates and muxes, and a
# zero-delay flop output would race the later clock edges of the same tree.
MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def write_cell_models(folder):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for vt in ["R", "L", "SL"]:
        text = []
        for group in MODEL_GROUPS:
            matches = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
            if len(matches) != 1:
                raise FileNotFoundError(f"kit model of {group} not found in {kit}")
            source = matches[0].read_text()
            if group == "SEQ":
                source = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", source)
            if vt != "R":
                source = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source, flags=re.S)
                source = source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ")
                source = source.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}(")
            text.append(source)
        empty = (kit / "empty.v").read_text()
        if vt != "R":
            empty = empty.replace("_ASAP7_75t_R;", f"_ASAP7_75t_{vt};")
        text.append(empty)
        path = folder / f"asap7_cells_{vt}.v"
        path.write_text("\n".join(text))
        written.append(path)
    return written
