"""usage: eco_cones.py RELEASED_SYNTH PATCHED_SYNTH ROUTED_NETLIST OUT.tcl
       --registers REGISTER... --nets NET...
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUT = re.compile(r"^(rd_out|rdata|dout)")
AUTO_NAME = re.compile(r"^_\d+_$")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def identifier(text, position):
    """One identifier from position: escaped names end at white space."""
    while text[position].isspace():
        position += 1
    if text[position] == "\\":
        end = position
        while not text[end].isspace():
            end += 1
        return text[position + 1:end], end
    match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?").match(text, position)
    if not match:
        raise ValueError(f"no identifier at: {text[position:position + 60]!r}")
    return match.group(0), match.end()


class Netlist:
    def __init__(self, path, assigns=False):
        text = tokens_of(path)
        start = text.index("module ")
        body = text[text.index(";", start) + 1:text.rindex("endmodule")]
        self.cells = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("wire", "input", "output"):
                continue
            if word == "assign":
                if assigns:
                    continue
                raise ValueError(f"{path}: assign is not handled: {statement[:80]}")
            master, position = identifier(statement, 0)
            name, position = identifier(statement, position)
            pins = {}
            read = 0
            net_pattern = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
            for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + net_pattern + r")?\s*\)", statement[position:]):
                read += 1
                pin, net = match.group(1), match.group(2)
                if net is None:
                    continue
                if net.startswith("{"):
                    bits = re.findall(net_pattern, net[1:-1])
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
                else:
                    pins[pin] = net.lstrip("\\")
            if read != len(re.findall(r"\.\w+\s*\(", statement[position:])):
                raise ValueError(f"{path}: unread connection in {name}")
            self.cells[name] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeregfile"):
            return bool(MACRO_OUTPUT.match(pin))
        return pin in OUTPUT_PINS

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def main():
    released, patched, routed, output = sys.argv[1:5]
    arguments = " ".join(sys.argv[5:])
    if not re.fullmatch(r"--registers( \S+)+ --nets( \S+)+", arguments):
        raise SystemExit("usage: eco_cones.py RELEASED PATCHED ROUTED OUT.tcl --registers NAME... --nets NAME...")
    listed = arguments.split(" --nets ")[0].split()[1:]
    changed_nets = set(arguments.split(" --nets ")[1].split())
    old = Netlist(released)
    new = Netlist(patched)
    layout = Netlist(routed, assigns=True)

    # The listed registers are those whose next state the patch changes, and
    # registers of the patched netlist that the released one lacks are new.
    # Logic is not compared register by register here: ABC maps every module
    # again once the numbering of the design moves, so equal logic can differ
    # in form. Sign-off's equivalence check proves the rest unchanged.
    changed = []
    added = []
    for name in sorted(new.cells):
        if not new.is_sequential(name) or AUTO_NAME.match(name) or name in old.cells:
            continue
        master = new.cells[name][0]
        if not master.startswith("SDF"):
            raise SystemExit(f"eco_cones: new register {name} ({master}) is not a scan flop")
        added.append(name)
    for name in listed:
        if name not in new.cells or name not in old.cells or not new.is_sequential(name):
            raise SystemExit(f"eco_cones: {name} is not a register of both netlists")
        changed.append((name, "D", new.cells[name][1]["D"]))
    for name in sorted(old.cells):
        if old.is_sequential(name) and not AUTO_NAME.match(name) and name not in new.cells:
            raise SystemExit(f"eco_cones: register {name} was removed; not handled")
    for name in added:
        changed.append((name, "D", new.cells[name][1]["D"]))

    # Fan-in cones are cut at register outputs and at the named nets that the
    # routed layout still holds, except those whose logic the patch changes.
    for net in changed_nets:
        if net not in new.driver:
            raise SystemExit(f"eco_cones: changed net {net} is not in the patched netlist")

    def leaf(net):
        if net not in new.driver:
            return ("net", net)
        name, pin = new.driver[net]
        if new.is_sequential(name):
            if AUTO_NAME.match(name):
                if AUTO_NAME.match(net) or net not in layout.driver:
                    raise SystemExit(f"eco_cones: the cones reach register {name}, which has no name to find it by")
                return ("net", net)
            return ("pin", name, pin)
        if AUTO_NAME.match(net) or net not in layout.driver or net not in old.driver or net in changed_nets:
            return None
        return ("net", net)

    cells = []
    nets = {}
    pending = [net for _, _, net in changed]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        reference = leaf(net)
        if reference is not None:
            nets[net] = reference
            continue
        nets[net] = ("new", "idle_eco_net" + str(len(nets)))
        name, _ = new.driver[net]
        if name not in cells:
            cells.append(name)
            master, pins = new.cells[name]
            for pin, input_net in pins.items():
                if not new.is_output(master, pin):
                    pending.append(input_net)

    def reference(net):
        return "{" + " ".join("{%s}" % part for part in nets[net]) + "}"

    with open(output, "w") as tcl:
        tcl.write("# written by flow/eco_cones.py from the two synthesis netlists; do not edit\n")
        tcl.write("set eco_cells {\n")
        for name in cells:
            master, pins = new.cells[name]
            connections = " ".join("{%s %s}" % (pin, reference(net)) for pin, net in sorted(pins.items()))
            tcl.write("  {{%s} %s {%s}}\n" % ("idle_eco_" + name.strip("_"), master, connections))
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for name in added:
            master, pins = new.cells[name]
            clock_net = pins["CLK"]
            neighbour = next((other for other, _, _ in changed if other not in added
                              and new.cells[other][1].get("CLK") == clock_net), None)
            if neighbour is None:
                raise SystemExit(f"eco_cones: no changed register shares the clock of {name}")
            tcl.write("  {{%s} %s {%s}}\n" % (name, master, neighbour))
        tcl.write("}\n")
        tcl.write("set eco_inputs {\n")
        for name, pin, net in changed:
            tcl.write("  {{%s} %s %s}\n" % (name, pin, reference(net)))
        tcl.write("}\n")
    print(f"eco_cones: {len(changed)} register inputs changed "
          f"({len(added)} new registers), {len(cells)} cells in their cones")
    for name, pin, net in changed:
        print(f"  {name}/{pin}")


if __name__ == "__main__":
    main()
