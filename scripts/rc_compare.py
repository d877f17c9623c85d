# ============================================================================
# rc_compare.py : parasitics against sign-off's, by net and layer
# ============================================================================

import argparse
import csv
import re
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
KIT_CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def lef_vias(path):
    """Cut layer and cut count of each fixed via of a technology LEF."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name, layer = words[1], None
            vias[name] = [None, 0]
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif name and words[:1] == ["RECT"] and layer in CUTS:
            vias[name] = [layer, vias[name][1] + 1]
    return {key: value for key, value in vias.items() if value[0]}


def def_vias(text):
    """Cut layer and cut count of each via that the DEF generates."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", entry)
        if name and layers:
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name.group(1)] = [layers.group(2), count]
    return vias


def read_wires(def_path, lef_path, wanted=None):
    """Length by metal layer (um) and cuts by via layer for each routed net."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = lef_vias(lef_path)
    vias.update(def_vias(text))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for block in re.split(r"\n    - ", section):
        head = block.split(None, 1)
        if not head:
            continue
        name = head[0].replace("\\", "")
        if wanted is not None and name not in wanted:
            continue
        clock = "+ USE CLOCK" in block
        header = re.split(r"\+ ", block, 1)[0]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header))
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        unknown = set()
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            statement = statement.split("+ USE")[0].split(";")[0]
            statement = re.sub(r"RECT \([^)]*\)", " ", statement)
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            last = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None and layer in lengths:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    index = close + 1
                    continue
                if word in vias:
                    cut, count = vias[word]
                    cuts[cut] += count
                elif word not in ("TAPER", "VIRTUAL"):
                    unknown.add(word)
                index += 1
            if unknown:
                raise SystemExit(f"{name}: unread words in the DEF: {sorted(unknown)}")
        nets[name] = {"clock": clock, "pins": pins, "lengths": lengths, "cuts": cuts}
    return nets


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path, wanted=None):
    """Total resistance (ohm) and capacitance (pF, C_UNIT applied) of each net."""
    names = {}
    totals = {}
    cap_unit = res_unit = None
    net = None
    section = None
    in_map = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                in_map = True
            elif in_map and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif in_map and key.startswith("*"):
                in_map = False
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = name if wanted is None or name in wanted else ""
                if net:
                    totals[net] = {"R": 0.0, "C": 0.0}
                section = None
            elif key == "*END":
                net = None
            elif net is None or net == "":
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif section == "*CAP":
                totals[net]["C"] += float(words[-1]) * cap_unit
            elif section == "*RES":
                totals[net]["R"] += float(words[-1]) * res_unit
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"{path}: no C_UNIT or R_UNIT")
    return totals


# ----------------------------------------------------------------------------
# Fit by layer
# ----------------------------------------------------------------------------
def fit(nets, spef, clock, min_length):
    """Least-squares R and C per um of each layer, and R per cut of each via layer."""
    chosen = [name for name, net in nets.items()
              if net["clock"] == clock and name in spef and sum(net["lengths"].values()) >= min_length]
    layers = [layer for layer in METALS if any(nets[name]["lengths"][layer] > 0 for name in chosen)]
    cuts = [cut for cut in CUTS if any(nets[name]["cuts"][cut] > 0 for name in chosen)]
    lengths = numpy.array([[nets[name]["lengths"][layer] for layer in layers] for name in chosen])
    counts = numpy.array([[nets[name]["cuts"][cut] for cut in cuts] for name in chosen], dtype=float)
    resistance = numpy.array([spef[name]["R"] for name in chosen])
    capacitance = numpy.array([spef[name]["C"] for name in chosen])
    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, counts]), resistance, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    total = lengths.sum(axis=0)
    result = {"nets": len(chosen), "layers": {}, "cuts": {}}
    for index, layer in enumerate(layers):
        result["layers"][layer] = {"R": r_fit[index], "C": c_fit[index], "length": total[index]}
    for index, cut in enumerate(cuts):
        result["cuts"][cut] = {"R": r_fit[len(layers) + index], "count": counts[:, index].sum()}
    result["R_per_um"] = resistance.sum() / lengths.sum()
    result["C_per_um"] = capacitance.sum() / lengths.sum()
    return result


def straight(nets, spef, share, min_length):
    """Median R and C per um of nets that lie almost wholly on one layer."""
    samples = {}
    for name, net in nets.items():
        if name not in spef:
            continue
        total = sum(net["lengths"].values())
        if total < min_length:
            continue
        layer = max(net["lengths"], key=net["lengths"].get)
        if net["lengths"][layer] < share * total:
            continue
        via_ohms = sum(KIT_CUT_OHMS[cut] * net["cuts"][cut] for cut in CUTS)
        samples.setdefault((layer, net["clock"]), []).append(
            ((spef[name]["R"] - via_ohms) / total, spef[name]["C"] / total))
    return {key: (len(rows), numpy.median([row[0] for row in rows]), numpy.median([row[1] for row in rows]))
            for key, rows in samples.items()}


def fit_estimate(nets, spef, estimate, clock, signal_capacitance, pin_ohms):
    """R and C per um of placement-estimated length that give sign-off's totals.

    The estimate's length of a net is its wire capacitance over the signal
    capacitance per um that it was made with, and the estimate adds one pin
    via of pin_ohms at every pin. Clock nets count only where the estimate
    priced them by the wire values too."""
    chosen = [name for name, net in nets.items()
              if net["clock"] == clock and name in spef and name in estimate and estimate[name]["C"] > 0]
    length = numpy.array([estimate[name]["C"] / signal_capacitance for name in chosen])
    pins = numpy.array([nets[name]["pins"] for name in chosen], dtype=float)
    resistance = numpy.array([spef[name]["R"] for name in chosen]) - pin_ohms * pins
    capacitance = numpy.array([spef[name]["C"] for name in chosen])
    return {"nets": len(chosen),
            "R": float(length @ resistance / (length @ length)),
            "C": float(length @ capacitance / (length @ length))}


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_scale_rules(arguments):
    """Copies an extraction rules file with its capacitance scaled, as a corner."""
    table = None
    with open(arguments.rules) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["Metal"]:
                table = words[2] if len(words) > 2 else None
            if table not in (None, "RESOVER") and len(words) == 4 and re.match(r"^[0-9.]", words[0]):
                words[1] = f"{float(words[1]) * arguments.scale:g}"
                words[2] = f"{float(words[2]) * arguments.scale:g}"
                line = " ".join(words) + "\n"
            target.write(line)


def command_scale_net(arguments):
    """Copies one net of a SPEF with its resistors and capacitors scaled, for what-if timing."""
    header, names, body = [], {}, []
    state = "header"
    target = None
    with open(arguments.spef) as file:
        for line in file:
            words = line.split()
            if state == "header":
                if words[:1] == ["*NAME_MAP"]:
                    state = "map"
                    continue
                header.append(line)
            elif state == "map":
                if words and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    if words[1].replace("\\", "") == arguments.net:
                        target = words[0]
                elif words and words[0].startswith("*"):
                    state = "nets"
            if state == "nets" and words[:1] == ["*D_NET"] and words[1] == target:
                state = "copy"
            if state == "copy":
                body.append(words)
                if words[:1] == ["*END"]:
                    break
    if not body:
        raise SystemExit(f"{arguments.spef}: no net {arguments.net}")
    used = {word.split(":")[0] for words in body for word in words if word.startswith("*") and word[1:2].isdigit()}
    section = None
    with open(arguments.output, "w") as output:
        output.writelines(header)
        output.write("*NAME_MAP\n")
        for key in sorted(used, key=lambda key: int(key[1:])):
            output.write(f"{key} {names[key]}\n")
        output.write("\n")
        for words in body:
            if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif words[0] == "*D_NET":
                words = [words[0], words[1], f"{float(words[2]) * arguments.capacitance:g}"]
            elif section == "*CAP":
                words = words[:-1] + [f"{float(words[-1]) * arguments.capacitance:g}"]
            elif section == "*RES":
                words = words[:-1] + [f"{float(words[-1]) * arguments.resistance:g}"]
            output.write(" ".join(words) + "\n")


def command_fit(arguments):
    nets = read_wires(arguments.def_file, arguments.lef)
    spef = read_spef(arguments.spef)
    print(f"# fit of {arguments.spef} on {arguments.def_file}, nets of {arguments.min_length} um or more")
    for clock in (False, True):
        result = fit(nets, spef, clock, arguments.min_length)
        kind = "clock" if clock else "signal"
        print(f"{kind}: {result['nets']} nets, {result['R_per_um']:.4f} ohm/um and "
              f"{result['C_per_um'] * 1e3:.4f} fF/um over all layers and vias")
        for layer, value in result["layers"].items():
            print(f"  {kind:6s} {layer:9s} R {value['R']:.4f} ohm/um  C {value['C'] * 1e3:.4f} fF/um  "
                  f"length {value['length']:.0f} um")
        for cut, value in result["cuts"].items():
            print(f"  {kind:6s} {cut:9s} R {value['R']:.2f} ohm/cut  cuts {value['count']:.0f}")
    print("# nets with 90% or more of their length on one layer (median)")
    for (layer, clock), (count, ohms, farads) in sorted(straight(nets, spef, 0.9, arguments.min_length).items()):
        print(f"  {'clock' if clock else 'signal':6s} {layer:9s} {count:6d} nets  R {ohms:.4f} ohm/um  "
              f"C {farads * 1e3:.4f} fF/um")


def command_fit_global_route(arguments):
    """Layer values that bring global-route estimates to sign-off's totals.

    The basis files hold one estimate of the same routes with only the vias
    and one for each layer with 1 ohm and 1 fF a um on that layer alone, so
    each net's estimate is linear in the layer values. Capacitance is fitted
    over signal nets of 100 um or more, and one resistance for all routing
    layers over those of 500 um or more, since only long wires have
    resistance that counts."""
    nets = read_wires(arguments.def_file, arguments.lef)
    spef = read_spef(arguments.spef)
    vias = read_spef(f"{arguments.basis}.basis_vias.spef")
    layers = arguments.layers
    basis = {layer: read_spef(f"{arguments.basis}.basis_{layer}.spef") for layer in layers}
    names = [name for name, net in nets.items()
             if not net["clock"] and name in spef and name in vias and spef[name]["C"] > 0]
    routed = numpy.array([sum(nets[name]["lengths"].values()) for name in names])
    capacitance_length = numpy.array([[basis[layer][name]["C"] * 1e3 for layer in layers] for name in names])
    resistance_length = numpy.array([[basis[layer][name]["R"] for layer in layers] for name in names])
    via_ohms = numpy.array([vias[name]["R"] for name in names])
    resistance = numpy.array([spef[name]["R"] for name in names])
    capacitance = numpy.array([spef[name]["C"] * 1e3 for name in names])
    medium = routed >= 100
    long = routed >= 500
    c_fit = numpy.linalg.lstsq(capacitance_length[medium], capacitance[medium], rcond=None)[0]
    r_fit = numpy.linalg.lstsq(resistance_length[long].sum(axis=1)[:, None],
                               resistance[long] - via_ohms[long], rcond=None)[0][0]
    print(f"# {arguments.spef} against the global-route estimates {arguments.basis}.basis_*.spef")
    print(f"signal nets: {medium.sum()} of 100 um or more, {long.sum()} of 500 um or more")
    print(f"global-route length over routed length: {capacitance_length[medium].sum() / routed[medium].sum():.3f}")
    print(f"all routing layers R {r_fit:.4f} ohm/um")
    for layer, value in zip(layers, c_fit):
        print(f"{layer:9s} C {value:.4f} fF/um")


def command_fit_estimate(arguments):
    nets = read_wires(arguments.def_file, arguments.lef)
    spef = read_spef(arguments.spef)
    estimate = read_spef(arguments.estimate)
    print(f"# {arguments.spef} against the placement estimate {arguments.estimate}")
    for clock in (False, True):
        result = fit_estimate(nets, spef, estimate, clock, arguments.signal_capacitance * 1e-3, arguments.pin_ohms)
        print(f"{'clock' if clock else 'signal':6s} {result['nets']:6d} nets  R {result['R']:.4f} ohm/um  "
              f"C {result['C'] * 1e3:.4f} fF/um of estimated length")


def read_table(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def command_compare(arguments):
    """Tables of each source against sign-off: chosen nets, clock pins, all nets."""
    folder = arguments.folder
    reference, sources = arguments.reference, arguments.sources
    rows = {tag: read_table(f"{folder}/{tag}.nets.tsv") for tag in [reference] + sources}
    nets = read_wires(arguments.def_file, arguments.lef)
    spefs = {reference: read_spef(arguments.spef)}
    for tag in sources:
        spefs[tag] = read_spef(f"{folder}/{tag}.spef")

    print("== chosen nets: sign-off's routed wire")
    for row in rows[reference]:
        net = nets[row["net"]]
        layers = " ".join(f"{layer[-1]}:{net['lengths'][layer]:.0f}" for layer in METALS if net["lengths"][layer])
        cuts = " ".join(f"{cut}:{net['cuts'][cut]}" for cut in CUTS if net["cuts"][cut])
        print(f"{row['net']:10s} {row['cell']:13s} {row['driver']:20s} -> {row['sink']:34s} "
              f"len {sum(net['lengths'].values()):6.0f} um ({layers}) cuts {cuts}")
    print("== chosen nets: R (ohm), C (pF), wire delay and sink slew (ns), and each as a share of sign-off's")
    for index, row in enumerate(rows[reference]):
        name = row["net"]
        base = spefs[reference][name]
        for tag in [reference] + sources:
            other = rows[tag][index]
            if other["net"] != name:
                raise SystemExit(f"{tag}: net {other['net']} where {name} was expected")
            totals = spefs[tag][name]
            delay, slew = float(other["wire_delay"]), float(other["sink_slew"])
            print(f"{name:10s} {tag:18s} R {totals['R']:7.0f} {totals['R'] / base['R']:5.2f}  "
                  f"C {totals['C']:.4f} {totals['C'] / base['C']:5.2f}  "
                  f"delay {delay:.3f} {delay / float(row['wire_delay']):5.2f}  "
                  f"slew {slew:.3f} {slew / float(row['sink_slew']):5.2f}")

    print("== register clock pins of core_clk: insertion (ns)")
    clocks = {tag: {row["pin"]: float(row["insertion"]) for row in read_table(f"{folder}/{tag}.clock.tsv")}
              for tag in [reference] + sources}
    for tag, values in clocks.items():
        numbers = list(values.values())
        print(f"{tag:18s} pins {len(numbers)}  mean {numpy.mean(numbers):.3f}  min {min(numbers):.3f}  "
              f"max {max(numbers):.3f}  skew {max(numbers) - min(numbers):.3f}")
    paths = {tag: read_table(f"{folder}/{tag}.paths.tsv") for tag in [reference] + sources}
    traced = list(dict.fromkeys(row["pin"] for row in paths[reference]))
    print("pin".ljust(50) + "".join(tag[:12].rjust(13) for tag in [reference] + sources))
    for pin in traced:
        print(pin[:49].ljust(50) + "".join(f"{clocks[tag][pin]:13.3f}" for tag in [reference] + sources))
    print("== stages of the first and last traced pins: net, driver, arrival at the load pin (ns), load slew (ns)")
    for pin in (traced[0], traced[-1]):
        stages = {tag: [row for row in paths[tag] if row["pin"] == pin] for tag in [reference] + sources}
        for number, row in enumerate(stages[reference]):
            net = nets.get(row["net"])
            length = sum(net["lengths"].values()) if net else 0.0
            cuts = sum(net["cuts"].values()) if net else 0
            line = f"{row['stage']:>2} {row['net'][:24]:24s} {row['cell']:14s} {length:6.0f} um {cuts:4d} cuts"
            line += f" R {spefs[reference].get(row['net'], {'R': 0})['R']:6.0f}"
            line += f" C {spefs[reference].get(row['net'], {'C': 0})['C']:.4f}"
            for tag in [reference] + sources:
                if len(stages[tag]) != len(stages[reference]):
                    line += " |   not traced"
                    continue
                other = stages[tag][number]
                line += f" | {float(other['arrival']):.3f} {float(other['load_slew']):.3f}"
            print(line)

    print("== setup slack of sign-off's 2,000 worst endpoints: source less sign-off (ns)")
    ends = {tag: {row["endpoint"]: float(row["slack"]) for row in read_table(f"{folder}/{tag}.ends.tsv")}
            for tag in [reference] + sources}
    worst = sorted(ends[reference], key=ends[reference].get)[:2000]
    for tag in sources:
        difference = numpy.array([ends[tag][pin] - ends[reference][pin] for pin in worst if pin in ends[tag]])
        print(f"{tag:18s} worst {min(ends[tag].values()):7.3f}  mean {difference.mean():+.3f}  "
              f"10% {numpy.percentile(difference, 10):+.3f}  90% {numpy.percentile(difference, 90):+.3f}  "
              f"rms {numpy.sqrt(numpy.mean(difference ** 2)):.3f}  ({len(difference)} endpoints)")

    print("== all signal nets by routed length: sum of source over sum of sign-off, and share within 10%")
    for tag in sources:
        for low, high in ((0, 100), (100, 500), (500, 1e9)):
            chosen = [name for name, net in nets.items() if not net["clock"] and name in spefs[reference]
                      and name in spefs[tag] and low <= sum(net["lengths"].values()) < high
                      and spefs[reference][name]["C"] > 0]
            line = f"{tag:18s} {low:>4}-{high:<6g} nets {len(chosen):6d}"
            for key in ("R", "C"):
                ours = numpy.array([spefs[tag][name][key] for name in chosen])
                theirs = numpy.array([spefs[reference][name][key] for name in chosen])
                measured = theirs > 0
                inside = numpy.mean(numpy.abs(ours[measured] / theirs[measured] - 1) <= 0.1)
                line += f"  {key} {ours.sum() / theirs.sum():5.2f} ({inside * 100:3.0f}% within 10%)"
            print(line)


def command_nets(arguments):
    wanted = set(arguments.nets)
    nets = read_wires(arguments.def_file, arguments.lef, wanted)
    missing = wanted - set(nets)
    if missing:
        raise SystemExit(f"nets not in the DEF: {sorted(missing)}")
    spefs = {path: read_spef(path, wanted) for path in arguments.spef}
    writer = csv.writer(sys.stdout, delimiter="\t")
    writer.writerow(["net", "source"] + [f"{layer}_um" for layer in METALS] + [f"{cut}_cuts" for cut in CUTS]
                    + ["R_ohm", "C_pF"])
    for name in arguments.nets:
        net = nets[name]
        for path, totals in spefs.items():
            if name not in totals:
                raise SystemExit(f"{path}: no parasitics for {name}")
            writer.writerow([name, path] + [f"{net['lengths'][layer]:.1f}" for layer in METALS]
                            + [net["cuts"][cut] for cut in CUTS]
                            + [f"{totals[name]['R']:.1f}", f"{totals[name]['C']:.4f}"])


def main():
    parser = argparse.ArgumentParser(description="Parasitics of a layout against sign-off's extraction.")
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, run, help_text, layout=True):
        sub = commands.add_parser(name, help=help_text)
        if layout:
            sub.add_argument("--def", dest="def_file", required=True)
            sub.add_argument("--lef", required=True, help="technology LEF")
        sub.set_defaults(run=run)
        return sub

    sub = command("fit", command_fit, "R and C per layer from a SPEF and its DEF")
    sub.add_argument("--spef", required=True)
    sub.add_argument("--min-length", type=float, default=50.0)

    sub = command("fit-estimate", command_fit_estimate, "R and C per um of placement-estimated length")
    sub.add_argument("--spef", required=True)
    sub.add_argument("--estimate", required=True)
    sub.add_argument("--signal-capacitance", type=float, required=True,
                     help="signal wire capacitance of the estimate, fF/um")
    sub.add_argument("--pin-ohms", type=float, default=20.0)

    sub = command("fit-global-route", command_fit_global_route, "layer values for global-route estimates")
    sub.add_argument("--spef", required=True)
    sub.add_argument("--basis", required=True, help="path and tag of the basis SPEF files")
    sub.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])

    sub = command("compare", command_compare, "tables of each source against sign-off")
    sub.add_argument("--spef", required=True, help="sign-off's SPEF")
    sub.add_argument("--folder", required=True)
    sub.add_argument("--reference", required=True, help="tag of the run on sign-off's SPEF")
    sub.add_argument("sources", nargs="+", help="tags of the runs to compare")

    sub = command("nets", command_nets, "wires of some nets and their totals in each SPEF")
    sub.add_argument("--spef", nargs="+", required=True)
    sub.add_argument("nets", nargs="+")

    sub = command("scale-rules", command_scale_rules, "extraction rules with capacitance scaled", layout=False)
    sub.add_argument("--rules", required=True)
    sub.add_argument("--scale", type=float, required=True)
    sub.add_argument("--output", required=True)

    sub = command("scale-net", command_scale_net, "one net of a SPEF with R and C scaled", layout=False)
    sub.add_argument("--spef", required=True)
    sub.add_argument("--net", required=True)
    sub.add_argument("--resistance", type=float, default=1.0)
    sub.add_argument("--capacitance", type=float, default=1.0)
    sub.add_argument("--output", required=True)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
