#!/usr/bin/env python3
# layer resistance and capacitance fitted to a routed DEF and sign-off's SPEF
# of it. The values in flow/timing.tcl came from sign-off's extraction of run
# R12's layout (run R14).

import os
import sys

# one BLAS thread, as the flow pins its thread counts
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

# set_layer_rc takes the Liberty's units, which are kohm and fF in ASAP7
FLOW_OHM = 1e3
MINIMUM_LENGTH = 1.0
MINIMUM_NETS = 1000
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: '{word}' is not a number")


def unescape(name):
    return name.replace("\\", "")


# technology LEF
def read_tech_lef(path):
    layers = []
    types = {}
    vias = {}
    block = None
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                    layers.append(name)
                elif words[0] == "VIA" and len(words) >= 2:
                    block, name = "via", words[1]
                    vias[name] = []
                elif words[0] in ("PROPERTYDEFINITIONS", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO"):
                    block = "skip"
                    name = "PROPERTYDEFINITIONS" if words[0] == "PROPERTYDEFINITIONS" else words[1]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                block = None
            elif block == "layer" and words[0] == "TYPE" and name not in types:
                types[name] = words[1]
            elif block == "via" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not layers:
        raise InputError(f"{path}: no LAYER definitions")
    return layers, types, vias


def via_shape(name, via_layers, types, order, where):
    cut = [layer for layer in via_layers if types.get(layer) == "CUT"]
    metal = sorted({layer for layer in via_layers if types.get(layer) == "ROUTING"}, key=order.index)
    if len(cut) < 1 or len(set(cut)) != 1 or len(metal) != 2:
        raise InputError(f"{where}: via {name} does not join two routing layers through one cut layer")
    return {"cut": cut[0], "bottom": metal[0], "top": metal[1]}


# DEF statements, each ended by ';' or an END line
def def_statements(path):
    tokens = []
    start = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] in ("END", "PROPERTYDEFINITIONS") and ";" not in words:
                yield line_number, words
                continue
            if ";" not in words:
                if not tokens:
                    start = line_number
                tokens.extend(words)
                continue
            for word in words:
                if word == ";":
                    yield start, tokens
                    tokens = []
                else:
                    if not tokens:
                        start = line_number
                    tokens.append(word)
    if tokens:
        raise InputError(f"{path}:{start}: statement without its ';' at the end of the file")


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
              "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
NET_OPTIONS = {"SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
               "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET"}


def parse_route(tokens, index, layer_count, via_count, vias, columns, where):
    # one + ROUTED (or FIXED, COVER, NOSHIELD) with its NEW branches
    layer = tokens[index]
    index += 1
    last = None
    virtual = False
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            if tokens[index + 1: index + 2] != ["("] or tokens[index + 6: index + 7] != [")"]:
                raise InputError(f"{where}: RECT without four offsets")
            index += 7
        elif token == "(":
            close = index + 3 if tokens[index + 3: index + 4] == [")"] else index + 4
            if tokens[close: close + 1] != [")"]:
                raise InputError(f"{where}: routing point not of the form ( x y [extension] )")
            words = tokens[index + 1: index + 3]
            if "*" in words and last is None:
                raise InputError(f"{where}: '*' at the first point of a wire")
            x = last[0] if words[0] == "*" else int(number(words[0], where))
            y = last[1] if words[1] == "*" else int(number(words[1], where))
            if last is not None and not virtual:
                if layer not in columns:
                    raise InputError(f"{where}: wire on {layer}, which is no routing layer")
                layer_count[columns[layer]] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            virtual = False
            index = close + 1
        elif token in vias:
            via = vias[token]
            if layer == via["bottom"]:
                layer = via["top"]
            elif layer == via["top"]:
                layer = via["bottom"]
            else:
                raise InputError(f"{where}: via {token} does not touch {layer}")
            if last is None:
                raise InputError(f"{where}: via {token} without a point")
            via_count[via["cut"]] = via_count.get(via["cut"], 0) + 1
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            raise InputError(f"{where}: '{token}' in a route")
    return index


def read_def(path, tech):
    layers, types, lef_vias = tech
    routing = [layer for layer in layers if types.get(layer) == "ROUTING"]
    columns = {layer: column for column, layer in enumerate(routing)}
    vias = {name: via_shape(name, via_layers, types, layers, f"tech LEF via {name}")
            for name, via_layers in lef_vias.items()
            if any(types.get(layer) == "CUT" for layer in via_layers)}
    units = None
    special = set()
    nets = {}
    seen = set()
    section = None
    for start, tokens in def_statements(path):
        where = f"{path}:{start}"
        head = tokens[0]
        if section is None:
            if head in SECTIONS:
                section = head
                seen.add(head)
            elif head == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 4:
                    raise InputError(f"{where}: UNITS not of the form UNITS DISTANCE MICRONS n")
                units = number(tokens[3], where)
            elif head not in STATEMENTS and head != "END":
                raise InputError(f"{where}: unknown statement {head}")
            continue
        if head == "END":
            if tokens[1:] != [section]:
                raise InputError(f"{where}: END {' '.join(tokens[1:])} inside {section}")
            section = None
            continue
        if head != "-" or len(tokens) < 2:
            if section == "PROPERTYDEFINITIONS":
                continue
            raise InputError(f"{where}: item of {section} does not begin with '-'")

        # generated vias
        if section == "VIAS":
            name = tokens[1]
            via_layers = []
            for index, token in enumerate(tokens[1:], 1):
                if tokens[index - 1] != "+":
                    continue
                if token == "LAYERS":
                    via_layers += tokens[index + 1: index + 4]
                elif token in ("RECT", "POLYGON"):
                    via_layers.append(tokens[index + 1])
            vias[name] = via_shape(name, via_layers, types, layers, where)

        # power nets
        elif section == "SPECIALNETS":
            special.add(tokens[1])

        # signal and clock nets
        elif section == "NETS":
            name = tokens[1]
            layer_count = [0] * len(routing)
            via_count = {}
            routed = False
            use = "SIGNAL"
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    try:
                        index = tokens.index(")", index) + 1
                    except ValueError:
                        raise InputError(f"{where}: connection without ')'")
                    continue
                if token != "+" or index + 1 >= len(tokens):
                    raise InputError(f"{where}: '{token}' in net {name}")
                option = tokens[index + 1]
                index += 2
                if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routed = True
                    index = parse_route(tokens, index, layer_count, via_count, vias, columns, where)
                elif option == "USE":
                    use = tokens[index]
                    index += 1
                elif option in NET_OPTIONS:
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise InputError(f"{where}: option + {option} of net {name} is not read")
            nets[name] = {"use": use, "routed": routed, "length": layer_count, "vias": via_count}
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in seen:
            raise InputError(f"{path}: no {needed} section")
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return {"units": units, "routing": routing, "special": special, "nets": nets}


# SPEF, in one pass
# The *D_NET total is the net's ground and coupling capacitance. set_layer_rc
# stands for both with one capacitance to ground, so the total is fitted.
C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
T_UNITS = {"FS": 1e-3, "PS": 1.0, "NS": 1e3, "US": 1e6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*L_UNIT"}
CONN_WORDS = {"*P", "*I", "*N", "*C", "*L", "*D", "*S"}


def spef_value(word, where):
    if ":" in word:
        parts = word.split(":")
        if len(parts) != 3:
            raise InputError(f"{where}: '{word}' is neither a number nor a triplet")
        word = parts[1]
    return number(word, where)


def read_spef(path):
    units = {}
    names = {}
    nets = {}
    totals = {"ground": 0.0, "coupling": 0.0, "mismatch": 0.0}
    state = "header"
    net = None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if net is not None:
                if head == "*CONN":
                    state = "conn"
                elif head == "*CAP":
                    state = "cap"
                elif head == "*RES":
                    state = "res"
                elif head == "*INDUC":
                    state = "induc"
                elif head == "*END":
                    nets[net[0]] = (net[1] * units["c"], net[2] * units["r"])
                    totals["mismatch"] = max(totals["mismatch"], abs(net[3] - net[1]) * units["c"])
                    net = None
                    state = "nets"
                elif state == "conn" and head in CONN_WORDS:
                    pass
                elif state == "cap" and len(words) in (3, 4):
                    value = spef_value(words[-1], f"{path}:{line_number}")
                    net[3] += value
                    totals["ground" if len(words) == 3 else "coupling"] += value * units["c"]
                elif state == "res" and len(words) == 4:
                    net[2] += spef_value(words[3], f"{path}:{line_number}")
                elif state == "induc" and len(words) == 4:
                    pass
                else:
                    raise InputError(f"{path}:{line_number}: line not read inside *D_NET {net[0]}")
                continue
            if head == "*D_NET":
                if "c" not in units or "r" not in units:
                    raise InputError(f"{path}:{line_number}: *D_NET before *C_UNIT and *R_UNIT")
                if len(words) != 3:
                    raise InputError(f"{path}:{line_number}: *D_NET not of the form *D_NET net total")
                name = words[1]
                if name[0] == "*" and name[1:].isdigit():
                    if name[1:] not in names:
                        raise InputError(f"{path}:{line_number}: {name} is not in the *NAME_MAP")
                    name = names[name[1:]]
                net = [unescape(name), spef_value(words[2], f"{path}:{line_number}"), 0.0, 0.0]
                state = "net"
            elif head == "*R_NET":
                raise InputError(f"{path}:{line_number}: reduced nets (*R_NET) are not read")
            elif head in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
                table = {"*C_UNIT": C_UNITS, "*R_UNIT": R_UNITS, "*T_UNIT": T_UNITS}[head]
                if len(words) != 3 or words[2].upper() not in table:
                    raise InputError(f"{path}:{line_number}: {head} with an unknown unit")
                key = head[1].lower()
                units[key] = number(words[1], f"{path}:{line_number}") * table[words[2].upper()]
                units[key + "_text"] = f"{words[1]} {words[2]}"
            elif state == "header" and (head in HEADER or head.startswith('"')):
                pass
            elif head in ("*NAME_MAP", "*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS"):
                state = head
            elif state == "*NAME_MAP" and head[0] == "*" and head[1:].isdigit() and len(words) == 2:
                names[head[1:]] = words[1]
            elif state in ("*PORTS", "*PHYSICAL_PORTS", "*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                raise InputError(f"{path}:{line_number}: line not read ({head})")
    if net is not None:
        raise InputError(f"{path}: ends inside *D_NET {net[0]}, without its *END")
    for key, text in (("c", "*C_UNIT"), ("r", "*R_UNIT"), ("t", "*T_UNIT")):
        if key not in units:
            raise InputError(f"{path}: no {text} in the header")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return {"units": units, "nets": nets, "totals": totals}


# set_layer_rc commands of a Tcl file, in set_layer_rc's units
def read_layer_rc(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer", options.get("-via"))
            if name is None or "-resistance" not in options and "-capacitance" not in options:
                raise InputError(f"{path}: set_layer_rc not read: {line.strip()}")
            values[name] = {key[1:]: number(options[key], f"{path} ({name})")
                            for key in ("-resistance", "-capacitance") if key in options}
    if not values:
        raise InputError(f"{path}: no set_layer_rc")
    return values


def residuals(matrix, measured, solution):
    predicted = matrix @ solution
    relative = (predicted - measured) / measured
    return numpy.sqrt(numpy.mean(relative ** 2)), predicted.sum(), measured.sum()


def main(arguments):
    if len(arguments) != 3:
        raise InputError("usage: rc_fit.py DEF SPEF TIMING_TCL")
    def_path, spef_path, timing_path = arguments
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (def_path, spef_path, timing_path, lef_path, os.path.join(platform, "setRC.tcl")):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")

    flow = read_layer_rc(timing_path)
    platform_rc = read_layer_rc(os.path.join(platform, "setRC.tcl"))
    tech = read_tech_lef(lef_path)
    layout = read_def(def_path, tech)
    extraction = read_spef(spef_path)

    # nets used and left out
    spef_nets = extraction["nets"]
    keys = {}
    for name in layout["nets"]:
        keys.setdefault(unescape(name), []).append(name)
    counts = {"special": 0, "no wire": 0, "short": 0, "not in SPEF": 0, "not unique": 0, "zero R or C": 0}
    scale = layout["units"]
    routing = layout["routing"]
    cuts = sorted({cut for net in layout["nets"].values() for cut in net["vias"]},
                  key=tech[0].index)
    lengths = []
    via_counts = []
    measured_r = []
    measured_c = []
    for name, net in layout["nets"].items():
        key = unescape(name)
        if name in layout["special"] or net["use"] in ("POWER", "GROUND"):
            counts["special"] += 1
        elif not net["routed"]:
            counts["no wire"] += 1
        elif sum(net["length"]) / scale < MINIMUM_LENGTH:
            counts["short"] += 1
        elif len(keys[key]) > 1:
            counts["not unique"] += 1
        elif key not in spef_nets:
            counts["not in SPEF"] += 1
        elif min(spef_nets[key]) <= 0.0:
            counts["zero R or C"] += 1
        else:
            lengths.append([length / scale for length in net["length"]])
            via_counts.append([net["vias"].get(cut, 0) for cut in cuts])
            measured_c.append(spef_nets[key][0])
            measured_r.append(spef_nets[key][1])
    counts["special"] += len(layout["special"] - set(layout["nets"]))
    used = len(measured_r)
    if used < MINIMUM_NETS:
        raise InputError(f"only {used} nets could be used, fewer than {MINIMUM_NETS}")
    lengths = numpy.array(lengths)
    via_counts = numpy.array(via_counts, dtype=float)
    used_cuts = via_counts.sum(axis=0) > 0.0
    measured_r = numpy.array(measured_r)
    measured_c = numpy.array(measured_c)

    # least squares
    # The fit is not weighted. It reproduces the values in flow/timing.tcl
    # best, whereas rows divided by their extracted values let the many short
    # nets set C and leave the total capacitance 7% low.
    layers = [layer for column, layer in enumerate(routing) if lengths[:, column].sum() > 0.0]
    length_matrix = lengths[:, [routing.index(layer) for layer in layers]]
    via_counts = via_counts[:, used_cuts]
    cuts = [cut for column, cut in enumerate(cuts) if used_cuts[column]]
    r_matrix = numpy.hstack([length_matrix, via_counts])
    r_fit = numpy.linalg.lstsq(r_matrix, measured_r, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(length_matrix, measured_c, rcond=None)[0]

    # values of the flow and the platform, in ohm and fF
    def value(table, name, key, fallback=None):
        if name in table and key in table[name]:
            return table[name][key] * (FLOW_OHM if key == "resistance" else 1.0)
        return fallback
    platform_r = numpy.array([value(platform_rc, name, "resistance", numpy.nan) for name in layers + cuts])
    platform_c = numpy.array([value(platform_rc, name, "capacitance", numpy.nan) for name in layers])
    flow_r = numpy.array([value(flow, name, "resistance", platform_r[index]) for index, name in enumerate(layers + cuts)])
    flow_c = numpy.array([value(flow, name, "capacitance", platform_c[index]) for index, name in enumerate(layers)])

    # report
    units = extraction["units"]
    print(f"DEF {def_path}: UNITS DISTANCE MICRONS {scale:g}")
    print(f"SPEF {spef_path}: *T_UNIT {units['t_text']}, *C_UNIT {units['c_text']}, *R_UNIT {units['r_text']}")
    print(f"flow values: {timing_path}, and the platform's setRC.tcl where it sets none")
    print("set_layer_rc units: resistance kohm/um (via kohm), capacitance fF/um")
    print()
    print("resistance per layer (ohm/um) and per via (ohm)")
    print(f"{'layer':<6} {'length um':>11} {'vias':>8} {'fitted':>8} {'flow':>8} {'platform':>8}"
          f"   {'fitted':>10} {'timing.tcl':>10} {'setRC.tcl':>10}")
    for index, name in enumerate(layers + cuts):
        if index < len(layers):
            amount = f"{length_matrix[:, index].sum():11.1f} {'':>8}"
        else:
            amount = f"{'':>11} {int(via_counts[:, index - len(layers)].sum()):8d}"
        timing_text = f"{flow[name]['resistance']:10.3E}" if "resistance" in flow.get(name, {}) else f"{'-':>10}"
        print(f"{name:<6} {amount} {r_fit[index]:8.2f} {flow_r[index]:8.2f} {platform_r[index]:8.2f}"
              f"   {r_fit[index] / FLOW_OHM:10.3E} {timing_text} {platform_r[index] / FLOW_OHM:10.3E}")
    print()
    print("capacitance per layer (fF/um)")
    print(f"{'layer':<6} {'length um':>11} {'fitted':>10} {'timing.tcl':>10} {'setRC.tcl':>10}")
    for index, name in enumerate(layers):
        timing_text = f"{flow[name]['capacitance']:10.3E}" if "capacitance" in flow.get(name, {}) else f"{'-':>10}"
        print(f"{name:<6} {length_matrix[:, index].sum():11.1f} {c_fit[index]:10.3E} {timing_text} {platform_c[index]:10.3E}")
    print()
    print(f"residuals over {used} nets: rms of the relative error per net, and totals")
    print(f"{'values':<10} {'R rms':>8} {'R total ohm':>13} {'extracted':>13} {'ratio':>7}"
          f"   {'C rms':>8} {'C total fF':>11} {'extracted':>11} {'ratio':>7}")
    for label, r_values, c_values in (("fitted", r_fit, c_fit), ("flow", flow_r, flow_c), ("platform", platform_r, platform_c)):
        r_rms, r_predicted, r_extracted = residuals(r_matrix, measured_r, r_values)
        c_rms, c_predicted, c_extracted = residuals(length_matrix, measured_c, c_values)
        print(f"{label:<10} {100 * r_rms:7.2f}% {r_predicted:13.0f} {r_extracted:13.0f} {r_predicted / r_extracted:7.4f}"
              f"   {100 * c_rms:7.2f}% {c_predicted:11.1f} {c_extracted:11.1f} {c_predicted / c_extracted:7.4f}")
    totals = extraction["totals"]
    print(f"SPEF capacitance, all nets: {totals['ground']:.1f} fF to ground, {totals['coupling']:.1f} fF coupling; "
          f"*D_NET totals within {totals['mismatch']:.2g} fF of their *CAP sums")
    print()
    print("nets")
    print(f"{'in DEF NETS and SPECIALNETS':<36} {len(set(layout['nets']) | layout['special']):7d}")
    print(f"{'used':<36} {used:7d}")
    reasons = (("special", "left out, special nets (VDD, VSS)"), ("no wire", "left out, no wire"),
               ("short", f"left out, under {MINIMUM_LENGTH:g} um"), ("not in SPEF", "left out, not in the SPEF"),
               ("not unique", "left out, name not unique"), ("zero R or C", "left out, no R or C in the SPEF"))
    for key, label in reasons:
        if counts[key] or key in ("special", "no wire", "short", "not in SPEF"):
            print(f"{label:<36} {counts[key]:7d}")
    extra = len(set(spef_nets) - set(keys))
    print(f"{'SPEF nets not in the DEF':<36} {extra:7d}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        sys.exit(1)
