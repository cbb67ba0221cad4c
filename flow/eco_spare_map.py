"""usage: eco_spare_map.py CONES_IN.tcl CONES_OUT.tcl WORK_DIR

FLOW_HOME locates the kit. Run-time files go to WORK_DIR.
"""

import collections
import gzip
import os
import re
import shutil
import subprocess
import sys

SPARE_KINDS = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "NAND3x1", "NOR3x1",
               "AO21x1", "OA21x2", "AOI21x1", "OAI21x1", "AO22x1", "OA22x2",
               "AOI22x1", "OAI22x1", "XOR2x2", "XNOR2x2"]
RVT = "_ASAP7_75t_R"
SPARE_MASTERS = [kind + RVT for kind in SPARE_KINDS]
THRESHOLDS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
FAMILIES = {"SIMPLE": "211120", "INVBUF": "220122", "AO": "211120", "OA": "211120"}
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def fail(message):
    raise SystemExit("eco_spare_map: " + message)


# tcl lists

def split_list(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            if depth:
                fail("unbalanced braces in: " + text[position:position + 60])
            words.append(text[position + 1:end])
            end += 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in '{}"\\':
                    fail("unexpected character in word: " + text[position:end + 1])
                end += 1
            words.append(text[position:end])
        if end < len(text) and not text[end].isspace():
            fail("no space after list element: " + text[position:end + 20])
        position = end


def read_cones(path):
    text = "\n".join(line for line in open(path).read().splitlines()
                     if not line.lstrip().startswith("#"))
    words = split_list(text)
    lists = {}
    for index in range(0, len(words), 3):
        command = words[index:index + 3]
        if len(command) != 3 or command[0] != "set":
            fail(f"{path}: expected set NAME {{LIST}}, found {' '.join(command)[:60]}")
        lists[command[1]] = command[2]
    if sorted(lists) != ["eco_cells", "eco_inputs", "eco_registers"]:
        fail(f"{path}: lists {sorted(lists)} are not eco_cells, eco_registers, eco_inputs")
    cells = []
    for entry in split_list(lists["eco_cells"]):
        name, master, connections = split_list(entry)
        pins = []
        for connection in split_list(connections):
            pin, reference = split_list(connection)
            pins.append((pin, tuple(split_list(reference))))
        cells.append((name, master, pins))
    inputs = []
    for entry in split_list(lists["eco_inputs"]):
        register, pin, reference = split_list(entry)
        inputs.append((register, pin, tuple(split_list(reference))))
    for _, _, pins in cells:
        for _, reference in pins:
            check_reference(path, reference)
    for _, _, reference in inputs:
        check_reference(path, reference)
    return cells, inputs, lists


def check_reference(path, reference):
    kinds = {"new": 2, "net": 2, "pin": 3}
    if reference[0] not in kinds or len(reference) != kinds[reference[0]]:
        fail(f"{path}: reference {reference} is not {{new NET}}, {{net NET}} or {{pin REGISTER PIN}}")


def tcl_reference(reference):
    return "{" + " ".join("{%s}" % part for part in reference) + "}"


# liberty

def unpack_libraries(work, thresholds):
    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for threshold in thresholds:
        for family, version in FAMILIES.items():
            name = f"asap7sc7p5t_{family}_{threshold}_SS_nldm_{version}.lib"
            source = os.path.join(library_dir, name + ".gz")
            if not os.path.exists(source):
                fail(f"no Liberty file {source}")
            path = os.path.join(work, name)
            with gzip.open(source, "rb") as packed, open(path, "wb") as unpacked:
                shutil.copyfileobj(packed, unpacked)
            paths.append(path)
    return paths


def cell_groups(text):
    braces = re.compile(r"[{}]")
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for brace in braces.finditer(text, match.end() - 1):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                break
        yield match.group(1), match.start(), brace.end()


def spare_library(source, path):
    """Copy of a Liberty file that holds only the spare kinds."""
    text = open(source).read()
    pieces = []
    kept = []
    position = 0
    for name, start, end in cell_groups(text):
        pieces.append(text[position:start])
        if name in SPARE_MASTERS:
            pieces.append(text[start:end])
            kept.append(name)
        position = end
    pieces.append(text[position:])
    if not kept:
        return []
    with open(path, "w") as library:
        library.write("".join(pieces))
    return kept


# verilog

def write_module(path, module, cells, ports):
    """ports maps a reference to its port name and direction."""
    names = {reference: port for reference, (port, _) in ports.items()}
    wires = []
    for _, _, pins in cells:
        for _, reference in pins:
            if reference not in names:
                if reference[0] != "new":
                    fail(f"reference {reference} has no port")
                names[reference] = f"net_{len(wires)}"
                wires.append(names[reference])
    port_list = sorted(ports.values(), key=lambda port: (port[1], port_index(port[0])))
    with open(path, "w") as verilog:
        verilog.write(f"module {module} ({', '.join(port for port, _ in port_list)});\n")
        for port, direction in port_list:
            verilog.write(f"  {direction} {port};\n")
        for wire in wires:
            verilog.write(f"  wire {wire};\n")
        for index, (_, master, pins) in enumerate(cells):
            connections = ", ".join(f".{pin}({names[reference]})" for pin, reference in pins)
            verilog.write(f"  {master} cell_{index} ({connections});\n")
        verilog.write("endmodule\n")


def port_index(port):
    return int(port.rsplit("_", 1)[1])


def read_mapped(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    cells = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("wire", "input", "output"):
            continue
        if word == "assign":
            match = re.fullmatch(rf"assign\s+({IDENTIFIER})\s*=\s*(\S+)", statement)
            if not match:
                fail(f"{path}: assign is not handled: {statement[:80]}")
            if re.match(r"\d*'[bh]", match.group(2)):
                fail(f"{path}: the mapped cones hold a constant ({statement}), which no spare kind gives")
            assigns.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
            continue
        match = re.fullmatch(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: statement is not handled: {statement[:80]}")
        pins = {}
        for connection in re.finditer(rf"\.(\w+)\s*\(\s*({IDENTIFIER})?\s*\)", match.group(3)):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).lstrip("\\")
        cells.append((match.group(2).lstrip("\\"), match.group(1), pins))
    return cells, assigns


# yosys

def run_yosys(work, name, script):
    script_path = os.path.join(work, name + ".ys")
    log_path = os.path.join(work, name + ".log")
    with open(script_path, "w") as commands:
        commands.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode, open(log_path).read(), log_path


def prove(work, libraries, cells_in, cells_out, ports):
    """Miter of the cones before and after mapping; true when proven equal."""
    write_module(os.path.join(work, "cones_in.v"), "cones_in", cells_in, ports)
    write_module(os.path.join(work, "cones_out.v"), "cones_out", cells_out, ports)
    reads = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    code, log, log_path = run_yosys(work, "prove", reads + f"""
read_verilog {work}/cones_in.v
read_verilog {work}/cones_out.v
miter -equiv -flatten -make_outputs cones_in cones_out miter
hierarchy -check -top miter
sat -verify -prove trigger 0 -show-inputs miter
""")
    proven = code == 0 and "SAT proof finished - no model found: SUCCESS!" in log
    return proven, log_path


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_spare_map.py CONES_IN.tcl CONES_OUT.tcl WORK_DIR")
    cones_in, cones_out, work = sys.argv[1:4]
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    os.makedirs(work, exist_ok=True)
    work = os.path.abspath(work)
    cells, inputs, lists = read_cones(cones_in)

    # module ports
    ports = {}
    for _, _, pins in cells:
        for _, reference in pins:
            if reference[0] != "new" and reference not in ports:
                ports[reference] = (f"input_{len(ports)}", "input")
    outputs = [reference for _, _, reference in inputs if reference[0] == "new"]
    for index, reference in enumerate(dict.fromkeys(outputs)):
        ports[reference] = (f"output_{index}", "output")

    # liberty files
    thresholds = {"RVT"}
    for _, master, _ in cells:
        suffix = "_ASAP7_75t_" + master.rsplit("_", 1)[-1]
        if suffix not in THRESHOLDS:
            fail(f"master {master} is not an ASAP7 RVT, LVT or SLVT cell")
        thresholds.add(THRESHOLDS[suffix])
    libraries = unpack_libraries(work, sorted(thresholds))
    spare_libraries = []
    found = []
    for path in libraries:
        if "_RVT_" in path:
            spare_path = os.path.join(work, "spare_" + os.path.basename(path))
            kept = spare_library(path, spare_path)
            if kept:
                spare_libraries.append(spare_path)
                found += kept
    if sorted(found) != sorted(SPARE_MASTERS):
        fail(f"spare kinds missing from the kit: {sorted(set(SPARE_MASTERS) - set(found))}")

    # mapping
    write_module(os.path.join(work, "cones_in.v"), "cones_in", cells, ports)
    reads = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    abc_libraries = " ".join(f"-liberty {path}" for path in spare_libraries)
    code, log, log_path = run_yosys(work, "map", reads + f"""
read_verilog {work}/cones_in.v
hierarchy -check -top cones_in
check -assert
flatten
techmap
opt
abc {abc_libraries}
opt_clean -purge
write_verilog -noattr {work}/cones_mapped.v
""")
    if code:
        fail(f"yosys failed mapping the cones, see {log_path}")
    mapped_cells, assigns = read_mapped(os.path.join(work, "cones_mapped.v"))
    for _, master, pins in mapped_cells:
        if master not in SPARE_MASTERS:
            fail(f"mapped cones hold {master}, which is not a spare kind")

    # nets joined by assigns
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in assigns:
        parent[root(left)] = root(right)
    groups = collections.defaultdict(lambda: {"port": [], "driver": None})
    references = {port: reference for reference, (port, _) in ports.items()}
    for port in references:
        groups[root(port)]["port"].append(port)
    for name, _, pins in mapped_cells:
        for pin, net in pins.items():
            if pin == "Y":
                if groups[root(net)]["driver"]:
                    fail(f"net {net} of the mapped cones has two drivers")
                groups[root(net)]["driver"] = name

    # references of the mapped nets
    used_names = {reference[1] for reference in references.values() if reference[0] == "new"}
    count = 0
    group_reference = {}
    buffers = []
    for group, members in groups.items():
        sources = [port for port in members["port"] if ports[references[port]][1] == "input"]
        sinks = sorted((port for port in members["port"] if ports[references[port]][1] == "output"),
                       key=port_index)
        if sources:
            group_reference[group] = references[sources[0]]
        elif members["driver"] and sinks:
            group_reference[group] = references[sinks.pop(0)]
        elif members["driver"]:
            while f"metal_eco_net{count}" in used_names:
                count += 1
            group_reference[group] = ("new", f"metal_eco_net{count}")
            count += 1
        elif sinks:
            fail(f"output {references[sinks[0]]} of the mapped cones is undriven")

        # abc can join an output to an input or to another output, and a
        # buffer then gives each register input its own driving cell
        for port in sinks:
            buffers.append((group, references[port]))

    out_cells = []
    for _, master, pins in mapped_cells:
        for net in pins.values():
            if group_reference.get(root(net)) is None:
                fail(f"net {net} of the mapped cones is undriven")
        out_cells.append((f"metal_eco_{len(out_cells)}", master,
                          [(pin, group_reference[root(net)]) for pin, net in sorted(pins.items())]))
    for group, reference in buffers:
        out_cells.append((f"metal_eco_{len(out_cells)}", "BUFx2" + RVT,
                          [("A", group_reference[group]), ("Y", reference)]))

    # cones file, proven before it replaces the output
    draft = os.path.join(work, "cones_spare.tcl")
    with open(draft, "w") as tcl:
        tcl.write(f"# written by flow/eco_spare_map.py from {os.path.basename(cones_in)}; do not edit\n")
        tcl.write("set eco_cells {\n")
        for name, master, pins in out_cells:
            connections = " ".join("{%s %s}" % (pin, tcl_reference(reference)) for pin, reference in pins)
            tcl.write("  {{%s} %s {%s}}\n" % (name, master, connections))
        tcl.write("}\n")
        tcl.write("set eco_registers {%s}\n" % lists["eco_registers"])
        tcl.write("set eco_inputs {%s}\n" % lists["eco_inputs"])
    written_cells, written_inputs, _ = read_cones(draft)
    if written_inputs != inputs:
        fail("eco_inputs changed in the written cones")
    drivers = collections.Counter(reference for _, _, pins in written_cells
                                  for pin, reference in pins if pin == "Y")
    for reference in outputs:
        if drivers[reference] != 1:
            fail(f"{reference} of eco_inputs has {drivers[reference]} drivers in the written cones")
    proven, log_path = prove(work, libraries, cells, written_cells, ports)
    if not proven:
        fail(f"the spare cones are not proven equal to {cones_in}, see {log_path}")
    shutil.copyfile(draft, cones_out)

    print(f"eco_spare_map: {len(cells)} cells in, {len(written_cells)} cells out, proven equal")
    registers = collections.Counter(split_list(entry)[1] for entry in split_list(lists["eco_registers"]))
    for master, number in sorted(registers.items()):
        print(f"  {master:24} {number:3}  (new registers, outside the cones)")
    kinds = collections.Counter(master for _, master, _ in written_cells)
    for master in SPARE_MASTERS:
        if kinds[master]:
            print(f"  {master:24} {kinds[master]:3}")


if __name__ == "__main__":
    main()
