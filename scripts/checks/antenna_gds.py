#!/usr/bin/env python3
# Antenna ratios on a GDS, with the metal and gates inside its macros
#
# check_antennas in the flow sees of a macro only what its LEF states, and neither the lanes' abstract
# nor the SRAM's LEF gives the metal behind a pin. This check reads the streamed GDS, in which every
# macro is whole, and runs scripts/checks/antenna_gds.drc in KLayout with the limits of the technology
# LEF. Given the DEF and LEFs of the top, it names the top-level net of each violation and its pins.
# Run it with the Python that has KLayout's module (PYTHON_EXE); KLayout's batch binary runs the deck.

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROUTING_KEY = "ANTENNADIFFSIDEAREARATIO"
CUT_KEY = "ANTENNADIFFAREARATIO"
DECK_LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
# Keys that the deck does not model; a technology LEF that sets one fails the check
UNMODELED = ["ANTENNAAREARATIO", "ANTENNASIDEAREARATIO", "ANTENNACUMAREARATIO", "ANTENNACUMSIDEAREARATIO",
             "ANTENNACUMDIFFAREARATIO", "ANTENNACUMDIFFSIDEAREARATIO", "ANTENNAAREAFACTOR",
             "ANTENNASIDEAREAFACTOR", "ANTENNAAREAMINUSDIFF", "ANTENNAGATEPLUSDIFF", "ANTENNACUMROUTINGPLUSCUT"]
# The smallest diffusion that a contact can join: a licon of 0.17 um with 0.04 um of enclosure on each
# side. The line of a limit is used for every net with diffusion, so its knee must lie below this.
SMALLEST_JOINED_DIFFUSION = 0.25 * 0.25


def fail(reason):
    print(f"antenna-gds: FAIL, {reason}")
    sys.exit(1)


def technology_limits(tech_lef):
    """Return {layer: {thickness, fixed, base, slope}} for the deck's layers from the technology LEF."""
    text = Path(tech_lef).read_text()
    limits = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, flags=re.M | re.S):
        if name not in DECK_LAYERS:
            continue
        for key in UNMODELED:
            if re.search(rf"^\s*{key}\b", body, flags=re.M):
                fail(f"the technology LEF sets {key} on {name}, which the deck does not model")
        is_cut = re.search(r"^\s*TYPE CUT\s*;", body, flags=re.M) is not None
        key = CUT_KEY if is_cut else ROUTING_KEY
        pwl = re.search(rf"^\s*{key} PWL \((.*?)\)\s*;", body, flags=re.M)
        if not pwl:
            fail(f"the technology LEF gives {name} no {key} PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
        if len(points) != 4 or points[0][0] != 0 or points[0][1] != points[1][1] or points[2][1] <= points[1][1]:
            fail(f"{name}'s {key} is not a fixed ratio, a knee and a line: {points}")
        (_, fixed), _, (knee, knee_ratio), (end, end_ratio) = points
        if knee >= SMALLEST_JOINED_DIFFUSION:
            fail(f"{name}'s {key} has its knee at {knee} um2, above the smallest joined diffusion")
        slope = (end_ratio - knee_ratio) / (end - knee)
        thickness = 0.0
        if not is_cut:
            found = re.search(r"^\s*THICKNESS ([\d.]+)\s*;", body, flags=re.M)
            if not found:
                fail(f"the technology LEF gives {name} no THICKNESS")
            thickness = float(found.group(1))
        limits[name] = {"thickness": thickness, "fixed": fixed, "base": knee_ratio - slope * knee, "slope": slope}
    missing = [name for name in DECK_LAYERS if name not in limits]
    if missing:
        fail(f"the technology LEF has no layer {', '.join(missing)}")
    return limits


def def_connections(def_file):
    """Return {net: [instance/pin, ...]} from the NETS section of a DEF."""
    text = Path(def_file).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not section:
        fail(f"{def_file} has no NETS section")
    connections = {}
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, flags=re.S)
        if not found:
            continue
        head = found.group(2).split("+")[0]
        # DEF escapes brackets in names with a backslash, and KLayout's net property has none
        connections[found.group(1).replace("\\", "")] = [
            f"{inst}/{pin}".replace("\\", "") if inst != "PIN" else f"port {pin}"
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return connections


def name_violations(violations, def_file, lef_files, tech_file):
    """Add the top-level net of each violation, read from the DEF's routing."""
    import klayout.db as kdb

    technology = kdb.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # A relative LEF path would count from the DEF's folder
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_cell_outlines = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    numbers = {"li1": (67, 20), "met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20),
               "met5": (72, 20), "mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44),
               "via4": (71, 44)}
    connections = def_connections(def_file)
    for violation in violations:
        layer_number, datatype = numbers[violation["layer"]]
        index = layout.find_layer(layer_number, datatype)
        nets = {}
        if index is not None:
            polygon = kdb.Polygon.from_s(violation["polygon"])
            shapes = top.begin_shapes_rec_overlapping(index, polygon.bbox())
            while not shapes.at_end():
                shape = shapes.shape()
                name = shape.property("net")
                if name is not None and kdb.Region(polygon).interacting(
                        kdb.Region(shape.polygon.transformed(shapes.trans()))).count() > 0:
                    nets[str(name)] = nets.get(str(name), 0) + 1
                shapes.next()
        violation["nets"] = sorted(nets)
        violation["pins"] = [pin for net in violation["nets"] for pin in connections.get(net, [])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck's output and the verdict")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--def", dest="def_file", help="the top's DEF, to name the nets")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the DEF's cells and macros")
    parser.add_argument("--layer-tech", help="the kit's KLayout technology, to read the DEF")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="the verdict that this input should give (fail for a bad case)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    verdict_file = out / "verdict.txt"
    verdict_file.unlink(missing_ok=True)
    if not Path(args.gds).is_file():
        fail(f"{args.gds} is missing")
    limits = technology_limits(args.tech_lef)
    raw = out / "violations.txt"
    raw.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(Path(__file__).with_name("antenna_gds.drc")),
               "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}", "-rd", f"output={raw}",
               "-rd", f"threads={args.threads}"]
    for name, figures in limits.items():
        for key, value in figures.items():
            command += ["-rd", f"{name}_{key}={value}"]
    print(f"antenna-gds: {args.gds}, top {args.top}, limits from {args.tech_lef}")
    for name in DECK_LAYERS:
        figures = limits[name]
        print(f"antenna-gds: {name}: {'side area' if figures['thickness'] else 'area'} over gate area, "
              f"{figures['fixed']:g} without diffusion, {figures['base']:g} + {figures['slope']:g} x diffusion "
              f"area with it")
    log = out / "klayout.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    checked = [line for line in log.read_text().splitlines() if line.startswith("antenna-gds:")]
    if result.returncode != 0 or not raw.is_file() or len(checked) != 2 * len(DECK_LAYERS):
        print(log.read_text()[-3000:])
        fail(f"KLayout did not finish the deck (exit {result.returncode}, {len(checked)} of "
             f"{2 * len(DECK_LAYERS)} checks reported), see {log}")

    # One violation per layer and piece of metal, with the stricter of the two checks that found it
    violations = {}
    for line in raw.read_text().splitlines():
        fields = line.split(" ", 10)
        if len(fields) != 11:
            fail(f"unparsed line in {raw}: {line}")
        layer, kind, ratio, limit, gate_area, diode_area, x1, y1, x2, y2, polygon = fields
        key = (layer, x1, y1, x2, y2)
        entry = {"layer": layer, "kind": kind, "ratio": float(ratio), "limit": float(limit),
                 "gate_area": float(gate_area), "diffusion_area": float(diode_area),
                 "box": tuple(float(value) for value in (x1, y1, x2, y2)), "polygon": polygon}
        if key not in violations or entry["limit"] < violations[key]["limit"]:
            violations[key] = entry
    violations = sorted(violations.values(), key=lambda entry: -entry["ratio"] / entry["limit"])
    if violations and args.def_file:
        if not args.layer_tech:
            fail("--def needs --layer-tech")
        name_violations(violations, args.def_file, args.lef, args.layer_tech)

    report = out / "violations.rpt"
    with open(report, "w") as handle:
        for entry in violations:
            x1, y1, x2, y2 = entry["box"]
            where = f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})"
            named = ""
            if "nets" in entry:
                named = f", net {' '.join(entry['nets']) or '(none at the top)'}, pins {' '.join(entry['pins'])}"
            line = (f"{entry['layer']}: ratio {entry['ratio']:.1f} against {entry['limit']:.1f}, gate area "
                    f"{entry['gate_area']:.4f} um2, diffusion {entry['diffusion_area']:.4f} um2, {where}{named}")
            handle.write(line + "\n")
            print(f"antenna-gds: violation {line}")
    if violations:
        count = f"{len(violations)} piece{'s' if len(violations) != 1 else ''} of metal over the ratio"
        if args.def_file:
            nets = sorted({net for entry in violations for net in entry["nets"]})
            count += f", on {len(nets)} top-level net{'s' if len(nets) != 1 else ''} ({' '.join(nets)})"
        verdict = f"antenna-gds: FAIL, {count} on {args.gds}, see {report}"
    else:
        verdict = f"antenna-gds: PASS, no gate over its ratio on any layer of {args.gds}"
    print(verdict)
    verdict_file.write_text(verdict + "\n")
    expected = (args.expect == "fail") == bool(violations)
    sys.exit(0 if expected else 1)


if __name__ == "__main__":
    main()
