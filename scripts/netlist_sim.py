"""Gate-level simulation of a routed netlist in Verilator: cell models, netlist reading and the run."""

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = "build/checks/cells"
KIT_LIBS = "platforms/asap7/lib/NLDM"
CLOCK_GATES = ["tests/scan/kit_clock_gates.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
SRAM_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv"]
TAP_SOURCES = ["tb/depth_tb_pkg.sv", "tb/jtag_driver.sv"]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
THREADS = 4


class Failure(Exception):
    pass


def routed_netlist(level, given=None):
    """The routed netlist: the one named, the layout's own, or the copy written from its database."""
    if given:
        candidates = [given]
    else:
        candidates = [f"build/{level}/10_eco.v", f"build/checks/netlist/{level}.v"]
    for path in candidates:
        if os.path.isfile(path):
            return path
    raise Failure(f"no routed netlist of {level} ({' or '.join(candidates)}); "
                  f"'make check-netlist' writes it from the routed database")


def cell_models():
    """Cell models of the kit's three Vts at the typical corner, read from Liberty by Yosys."""
    out = os.path.join(CELL_DIR, "asap7_cells.v")
    if os.path.isfile(out):
        return out
    os.makedirs(CELL_DIR, exist_ok=True)
    libs = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_LIBS)
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for name in (f"AO_{vt}_TT_nldm_211120.lib.gz", f"OA_{vt}_TT_nldm_211120.lib.gz",
                     f"SIMPLE_{vt}_TT_nldm_211120.lib.gz", f"INVBUF_{vt}_TT_nldm_220122.lib.gz",
                     f"SEQ_{vt}_TT_nldm_220123.lib"):
            source = os.path.join(libs, "asap7sc7p5t_" + name)
            if not os.path.isfile(source):
                raise Failure(f"no Liberty file {source}")
            # Yosys reads Liberty uncompressed, so each file is unpacked beside the models.
            target = os.path.join(CELL_DIR, name.removesuffix(".gz"))
            with open(target, "wb") as plain:
                subprocess.run(["gzip", "-dcf", source], stdout=plain, check=True)
            commands.append(f"read_liberty -ignore_miss_func {target}")
    commands.append(f"write_verilog -noattr {out}.part")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode:
        raise Failure("Yosys could not write the cell models: " + result.stderr[-500:])
    os.replace(out + ".part", out)
    return out


class Netlist:
    """Instances and connections of a flat gate netlist as the layout writes it."""

    STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

    def __init__(self, path):
        self.text = open(path).read()
        self.masters = {}
        self.pins = {}
        self.loads = {}
        for match in self.STATEMENT.finditer(self.text):
            master, name = match.group(1), match.group(2).strip()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            self.masters[name] = master
            pins = {}
            for pin, net in self.PIN.findall(match.group(3)):
                pins[pin] = net
                bits = self.bits(net)
                # a concatenation lists its bits from the highest down
                for index, bit in enumerate(bits):
                    label = f"{pin}[{len(bits) - 1 - index}]" if net.startswith("{") else pin
                    self.loads.setdefault(bit, []).append((name, label))
            self.pins[name] = pins
        self.assigns = {}
        for target, source in self.ASSIGN.findall(self.text):
            self.assigns.setdefault(source, []).append(target)

    @staticmethod
    def bits(net):
        """Nets of a connection, which may be a concatenation."""
        if net.startswith("{"):
            return [part.strip() for part in net.strip("{}").split(",") if part.strip()]
        return [net]

    def pin_bit(self, instance, pin, index):
        """The net on one bit of a bus pin."""
        bits = self.bits(self.pins[instance][pin])
        return bits[len(bits) - 1 - index]

    def drivers(self, outputs):
        """The instance driving each net, from the names of output pins."""
        driven = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in outputs:
                    for bit in self.bits(net):
                        driven[bit] = name
        return driven

    def without_physical(self, out):
        """Writes a copy without fill, decap and tap cells, which have no pins."""
        text = re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*\n", "", self.text, flags=re.M)
        with open(out, "w") as copy:
            copy.write(text)

    def missing_models(self, model_text):
        defined = set(re.findall(r"(?m)^\s*(?:module|`KIT_CLOCK_GATE\()\s*(\w+)", model_text))
        return sorted({m for m in self.masters.values() if m not in defined and not PHYSICAL.match(m)})


def verilate(top, sources, obj_dir, log, defines=()):
    """Builds a bench with Verilator; the netlist's X become seeded random values."""
    os.makedirs(obj_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "-Mdir", obj_dir, "-o", top]
    command += [f"-D{define}" for define in defines] + list(sources)
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        errors = [line for line in open(log) if "%Error" in line][:10]
        raise Failure("Verilator build failed:\n" + "".join(errors))
    return os.path.join(obj_dir, top)


def run(binary, plusargs, log, timeout=300):
    """Runs a bench; a crash, a time-out or a missing verdict is a failure."""
    try:
        with open(log, "w") as out:
            result = subprocess.run([binary] + plusargs, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{binary} ran over {timeout} s")
    lines = open(log).read().splitlines()
    return result.returncode, lines


def simulate(top, sources, out, command=None, seeds=(1, 2), timeout=300):
    """Runs a bench on the netlist: through a four-state simulator's command once, or else
    built with Verilator and run from two seeds, whose random fill of the unknowns stands for X."""
    os.makedirs(out, exist_ok=True)
    if command:
        listing = os.path.join(out, "sources.f")
        with open(listing, "w") as files:
            files.write("\n".join(sources) + "\n")
        log = os.path.join(out, "run.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(command) + ["-f", listing], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulator ran over {timeout} s")
        return [(result.returncode, open(log).read().splitlines(), log)]
    binary = verilate(top, sources, os.path.join(out, "obj"), os.path.join(out, "build.log"))
    runs = []
    for seed in seeds:
        log = os.path.join(out, f"seed{seed}.log")
        status, lines = run(binary, [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log, timeout)
        runs.append((status, lines, log))
    return runs


def main_guard(function):
    try:
        sys.exit(function())
    except (Failure, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
