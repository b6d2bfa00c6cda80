# ============================================================================
# miter.py
# Miter of revision 2 and revision 3 as an AIG
# ============================================================================
#
# Run as `yosys -q -y formal/rev3/miter.py` with REV3_GOLD, REV3_GATE (RTL
# folders), REV3_WRAPPER, REV3_CELLS and REV3_OUT set.

import os
import sys

from pyosys import libyosys as ys

TOP = "naknek_spm_eq"
MACRO = "\\fakeram_256x64"
CLOCK_GATE = "\\ICGx1_ASAP7_75t_R"
MACRO_INPUTS = ("clk", "ce_in", "we_in", "addr_in", "wd_in")
HELD_LOW = ("scan_en", "test_mode")
UNCOMPARED = ("scan_out",)
CLOCKS = ("clk", "hclk")
ASSERTED = ("u_spm.u_reset_sync.stage", "u_spm.u_hreset_sync.stage")
RESET_OF = {"clk": "rst_n", "hclk": "hresetn"}
RESET_TICKS = 8


def fail(message):
    print(f"rev3 miter: {message}", file=sys.stderr)
    sys.exit(5)


def ident(name):
    return ys.IdString(name)


class Side:
    """One flattened module, rewritten onto one global step."""

    def __init__(self, module, prefix=""):
        self.module = module
        self.prefix = prefix
        self.count = 0

    def new_name(self):
        self.count += 1
        return ident(f"$rev3${self.count}")

    def new_wire(self, width, name=None, init=None):
        wire = self.module.addWire(ident(name) if name else self.new_name(), width)
        if init is not None:
            # pyosys hands out a copy of the attributes
            attributes = wire.attributes
            attributes[ident("\\init")] = ys.Const(init, width)
            wire.attributes = attributes
        return ys.SigSpec(wire)

    def port(self, name):
        wire = self.module.wire(ident("\\" + self.prefix + name))
        if wire is None:
            fail(f"no port {name}")
        return wire

    def new_input(self, name, width):
        sig = self.new_wire(width, "\\" + self.prefix + name)
        sig.as_wire().port_input = True
        return sig

    def new_output(self, name, sig):
        out = self.new_wire(sig.size(), "\\" + name)
        out.as_wire().port_output = True
        self.module.connect(out, sig)

    def register(self, d, width, init):
        q = self.new_wire(width, init=init)
        self.module.addFf(self.new_name(), d, q)
        return q


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    """Bits joined by the module's connections."""

    def __init__(self, module):
        self.parent = {}
        for pair in module.connections():
            left, right = pair[0], pair[1]
            for a, b in zip(left.bits(), right.bits()):
                a, b = self.find(bit_key(a)), self.find(bit_key(b))
                if a != b:
                    self.parent[a] = b

    def find(self, key):
        root = key
        while root in self.parent:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def __call__(self, sig):
        return [self.find(bit_key(bit)) for bit in sig.bits()]


def describe(sig):
    runs = []
    for bit in sig.bits():
        if bit.wire is None:
            fail("flop with a constant output")
        name = bit.wire.name.str().lstrip("\\")
        if runs and runs[-1][0] == name and runs[-1][2] == bit.offset - 1:
            runs[-1][2] = bit.offset
        else:
            runs.append([name, bit.offset, bit.offset])
    return "|".join(f"{name}[{high}:{low}]" for name, low, high in runs)


def rewrite(side):
    module = side.module
    nets = Nets(module)

    def key(sig):
        return nets(sig)[0]

    # Test inputs held, scan outputs dropped
    for name in HELD_LOW:
        wire = side.port(name)
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    for name in UNCOMPARED:
        side.port(name).port_output = False

    # Macros cut out: shared read data in, every input pin out
    macros = [cell for cell in module.cells_.values() if cell.type.str() == MACRO]
    if len(macros) != 16:
        fail(f"{len(macros)} SRAM macros instead of 16")
    for cell in macros:
        path = cell.name.str().lstrip("\\").replace(".gen_macro.", ".")
        side.module.connect(cell.getPort(ident("\\rd_out")), side.new_input(f"{path}.rd_out", 64))
        for pin in MACRO_INPUTS:
            side.new_output(f"{path}.{pin}", cell.getPort(ident("\\" + pin)))
        module.remove(cell)

    flops = [c for c in module.cells_.values() if c.is_builtin_ff()]

    # Clock gates as enables, taken before the edge
    gated = {}
    for cell in [c for c in module.cells_.values() if c.type.str() == CLOCK_GATE]:
        enable = side.new_wire(1)
        module.addOr(side.new_name(), cell.getPort(ident("\\ENA")), cell.getPort(ident("\\SE")), enable)
        gated[key(cell.getPort(ident("\\GCLK")))] = (cell.getPort(ident("\\CLK")), enable)
        module.remove(cell)

    # One tick input for each clock
    ticks = {}
    for clock in CLOCKS:
        ticks[key(ys.SigSpec(side.port(clock)))] = (clock, side.new_input(f"{clock}_tick", 1))

    # Power-up flag
    first = side.new_wire(1, init=1)
    module.addFf(side.new_name(), ys.SigSpec(ys.Const(0, 1)), first)

    # Flops: update on their clock's tick, power up from a shared input.
    # The reset synchronizers power up asserted, so that both domains are in
    # reset from the first step and no flop runs from its power-up value.
    for cell in flops:
        if cell.type.str() != "$dff" or cell.getParam(ident("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{cell.name.str()} is a {cell.type.str()}, not a rising-edge $dff")
        clock = key(cell.getPort(ident("\\CLK")))
        enable = ys.SigSpec(ys.Const(1, 1))
        if clock in gated:
            root, enable = gated[clock]
            clock = key(root)
        if clock not in ticks:
            fail(f"{cell.name.str()} is clocked by {clock}")
        update = side.new_wire(1)
        module.addAnd(side.new_name(), ticks[clock][1], enable, update)

        q = cell.getPort(ident("\\Q"))
        d = cell.getPort(ident("\\D"))
        for bit in q.bits():
            if bit.wire is not None and ident("\\init") in bit.wire.attributes:
                fail(f"{bit.wire.name.str()} has an initial value")
        width = q.size()
        name = describe(q)
        if name.startswith(ASSERTED):
            power_up = ys.SigSpec(ys.Const((1 << width) - 1, width))
        else:
            power_up = side.new_input("init." + name, width)
        module.remove(cell)

        following = side.new_wire(width)
        held = side.register(following, width, 0)
        module.addMux(side.new_name(), held, power_up, first, q)
        module.addMux(side.new_name(), q, d, update, following)

    # Nothing else may see a gated clock or a clock as data
    nets = Nets(module)
    clock_bits = set(gated) | set(ticks)
    for cell in module.cells_.values():
        for port, sig in cell.connections_.items():
            if cell.input(port) and clock_bits.intersection(nets(sig)):
                fail(f"{cell.name.str()} reads a clock on {port.str()}")

    module.fixup_ports()


def environment(side):
    """Reset held at first, then outputs compared in every step."""
    module = side.module
    held = []
    for clock, reset in RESET_OF.items():
        tick = ys.SigSpec(side.port(f"{clock}_tick"))
        count = side.new_wire(4, init=0)
        counting = side.new_wire(1)
        module.addNe(side.new_name(), count, ys.SigSpec(ys.Const(RESET_TICKS, 4)), counting)
        step = side.new_wire(1)
        module.addAnd(side.new_name(), tick, counting, step)
        plus = side.new_wire(4)
        module.addAdd(side.new_name(), count, ys.SigSpec(ys.Const(1, 4)), plus)
        following = side.new_wire(4)
        module.addMux(side.new_name(), count, plus, step, following)
        module.addFf(side.new_name(), following, count)
        held.append(counting)

        pin = side.port(reset)
        pin.port_input = False
        free = side.new_input(f"{reset}_free", 1)
        module.addMux(side.new_name(), free, ys.SigSpec(ys.Const(0, 1)), counting, ys.SigSpec(pin))

    # Compared once both resets have been held
    trigger = module.wire(ident("\\trigger"))
    trigger.port_output = False
    in_reset = side.new_wire(1)
    module.addOr(side.new_name(), held[0], held[1], in_reset)
    difference = side.new_wire(1, "\\difference")
    difference.as_wire().port_output = True
    out_of_reset = side.new_wire(1)
    module.addNot(side.new_name(), in_reset, out_of_reset)
    module.addAnd(side.new_name(), ys.SigSpec(trigger), out_of_reset, difference)
    module.fixup_ports()


design = ys.Design()
gold, gate = os.environ["REV3_GOLD"], os.environ["REV3_GATE"]
wrapper, cells, out = os.environ["REV3_WRAPPER"], os.environ["REV3_CELLS"], os.environ["REV3_OUT"]

for name, folder in (("gold", gold), ("gate", gate)):
    files = " ".join(sorted(os.path.join(folder, f) for f in os.listdir(folder) if f.endswith(".v")))
    ys.run_pass(f"read_verilog -sv {cells}", design)
    ys.run_pass(f"read_verilog -sv {files} {wrapper}", design)
    ys.run_pass(f"hierarchy -check -top {TOP}", design)
    ys.run_pass("proc; flatten; memory -nomap; memory_map; opt_clean", design)
    rewrite(Side(design.module(ident("\\" + TOP))))
    ys.run_pass("opt_clean; check -assert; setundef -zero", design)
    ys.run_pass(f"rename {TOP} {name}; select -clear; design -stash {name}", design)

for name in ("gold", "gate"):
    ys.run_pass(f"design -copy-from {name} -as {name} {name}", design)
ys.run_pass("miter -equiv -flatten gold gate miter; hierarchy -top miter", design)
environment(Side(design.module(ident("\\miter")), "in_"))
ys.run_pass("opt -fast; techmap; opt -fast; aigmap; setundef -zero; opt_clean; check -assert", design)
ys.run_pass(f"tee -o {out}/miter.stat stat", design)
ys.run_pass(f"write_aiger -zinit -map {out}/miter.map {out}/miter.aig", design)
