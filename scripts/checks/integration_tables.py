#!/usr/bin/env python3
# Integration tables from the checks on the routed design

import argparse
import re
import sys
from pathlib import Path

BANKS = 8
LANES = 4
OFFSETS = 8
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
MODES = ("func", "shift")
SESSIONS = (("setup", SLOW), ("hold", SLOW), ("hold", FAST))
SIDES = {"in": "into", "out": "out of"}
# Pins with budgets of their own
# The lane's constraints give these pins their own budgets, which the tables read from them.
# In func the scan head (scan_in) comes from the chip's scan ports on the south edge, not from the
# spine: their own budget (2.5 ns from the core's mean clock arrival, 0.24 ns after a lane's) and the
# 1.6 mm leg to u_lane0 give it 5.0 ns. In shift, test mode passes the raw rst_n to the lanes, and the
# chains run from and to the chip's scan ports, so these legs start or end at a chip port that has
# its own shift budget: each pin's budget must be that port budget plus the lane's common budget for
# the leg, and the tables check that the lane's constraints say so.
SCAN_HEAD_MAX = 5.0
PORT_FED = {"in": ("rst_n", "scan_in"), "out": ("scan_out",)}
# Lane pins without a timed path
# A report may list a pin as none only when it carries a constant in the session or has no load
# inside the lane. Any other pin without a path is a report that can't be judged.
NO_PATH_REASONS = ("constant 0", "constant 1", "unloaded")
TOOL = "scripts/checks/integration_tables.py"
NUMBER = r"-?\d+\.\d+"


class Unusable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unusable(f"{path} is missing")
    print(f"integration_tables: reading {path}")
    return path.read_text()


def run_line(path, text):
    """Return (commit, top netlist, lane netlist) from a timing report's first line."""
    match = re.match(r"run: commit (\S+), (\w+) data, (\S+) with (\S+), clocks (\w+)\n", text)
    if not match:
        raise Unusable(f"{path} does not begin with its run line")
    commit, stage, top, lane, clocks = match.groups()
    if stage != "final" or clocks != "propagated":
        raise Unusable(f"{path} comes from {stage} data with {clocks} clocks, not from the routed design")
    if commit == "unknown":
        raise Unusable(f"{path} names no commit")
    return commit, top, lane


def verdict(folder):
    path = folder / "verdict.txt"
    lines = read(path).splitlines()
    if len(lines) != 1 or not re.match(r"[a-z-]+: (PASS|FAIL|ESTIMATE)\b", lines[0]):
        raise Unusable(f"{path} holds no verdict line")
    return lines[0]


def section(path, text, title):
    """Return the lines of the report section that begins with '== TITLE'."""
    lines = text.splitlines()
    heads = [index for index, line in enumerate(lines) if line == f"== {title}"]
    if len(heads) != 1:
        raise Unusable(f"{path} has {len(heads)} sections '== {title}'")
    body = []
    for line in lines[heads[0] + 1:]:
        if line.startswith("== "):
            break
        body.append(line)
    return body


def sdc_figures(mode, top_sdc, lane_sdc):
    """Return the core clock's period and uncertainties, and the lane port budgets of a mode."""
    text = read(top_sdc)
    figures = {}
    for key, pattern in (("period", rf"^create_clock -name clk -period ({NUMBER})"),
                         ("setup", rf"^set_clock_uncertainty -setup ({NUMBER}) \[get_clocks clk\]"),
                         ("hold", rf"^set_clock_uncertainty -hold ({NUMBER}) \[get_clocks clk\]")):
        found = re.findall(pattern, text, flags=re.M)
        if len(found) != 1:
            raise Unusable(f"{top_sdc} sets the clk {key} {len(found)} times, not once")
        figures[key] = float(found[0])
    text = read(lane_sdc)
    for side, ports in (("in", r"\[all_inputs -no_clocks\]"), ("out", r"\[all_outputs\]")):
        for bound in ("max", "min"):
            direction = "input" if side == "in" else "output"
            found = re.findall(rf"^set_{direction}_delay .*-{bound} ({NUMBER}) {ports}$", text, flags=re.M)
            if len(found) != 1:
                raise Unusable(f"{lane_sdc} gives the {direction} -{bound} budget {len(found)} times, not once")
            figures[(side, bound)] = float(found[0])
    if mode == "func":
        found = re.findall(rf"^set_input_delay .*-max ({NUMBER}) \[get_ports scan_in\]$", text, flags=re.M)
        if len(found) != 1 or float(found[0]) != SCAN_HEAD_MAX:
            raise Unusable(f"{lane_sdc} gives scan_in the -max budget {found}, not once {SCAN_HEAD_MAX}")
        figures[("in", "max", "scan_in")] = float(found[0])
        return figures

    # Read the port-fed pins' budgets, and check them against the chip ports' shift budgets
    lane_text = text
    text = read(top_sdc)
    for side, group, direction, names in (("in", "core_inputs", "input", ("rst_n", "scan_in[0]")),
                                          ("out", "core_outputs", "output", ("scan_out[0]",))):
        members = re.findall(rf"^set {group} (.+?)\n(?!  )", text, flags=re.M | re.S)
        if len(members) != 1 or not all(name in members[0] for name in names):
            raise Unusable(f"{top_sdc} puts {', '.join(names)} in no single {group} list")
        found = re.findall(rf"^set_{direction}_delay \{{\*\}}\$core -max ({NUMBER}) \${group}$", text, flags=re.M)
        if len(found) != 1:
            raise Unusable(f"{top_sdc} gives {group} a -max budget {len(found)} times, not once")
        expected = float(found[0]) + figures[(side, "max")]
        ports = PORT_FED[side]
        pattern = ports[0] if len(ports) == 1 else r"\{" + " ".join(ports) + r"\}"
        own = re.findall(rf"^set_{direction}_delay .*-max ({NUMBER}) \[get_ports {pattern}\]$", lane_text, flags=re.M)
        if len(own) != 1 or abs(float(own[0]) - expected) > 1e-9:
            raise Unusable(f"{lane_sdc} gives {', '.join(ports)} the -max budget {own}, not once the chip port's "
                           f"{found[0]} ns plus the lane's {figures[(side, 'max')]} ns")
        for port in ports:
            figures[(side, "max", port)] = float(own[0])
    return figures


def lane_port(row, side):
    """Return the lane port that a boundary row crosses, where the row names it."""
    if "lane_pin" in row:
        return re.sub(r"\[\d+\]$", "", row["lane_pin"].split("/", 1)[1])
    if side == "in" and row["start"].startswith("scan_in["):
        return "scan_in"
    if side == "in" and row["start"] == "rst_n":
        return "rst_n"
    if side == "out" and row["end"].startswith("scan_out["):
        return "scan_out"
    return None


def round_trip(checks):
    """Return {(bank, mirror): [cycles text per offset]}, the run and the verdict."""
    folder = checks / "roundtrip"
    probes = folder / "netlist" / "probes.svh"
    match = re.search(r"^// Run: commit (\S+), netlists (\S+) and (\S+)$", read(probes), flags=re.M)
    if not match:
        raise Unusable(f"{probes} names no commit and netlists")
    if match.group(1) == "unknown":
        raise Unusable(f"{probes} names no commit")
    log = folder / "netlist" / "roundtrip.log"
    lines = read(log).splitlines()
    header = "roundtrip: bank offset mirror lane interface cycles"
    starts = [index for index, line in enumerate(lines) if " ".join(line.split()) == header]
    if len(starts) != 1:
        raise Unusable(f"{log} has {len(starts)} tables of rows, not one")
    cells = {}
    for line in lines[starts[0] + 1:starts[0] + 1 + BANKS * 2 * OFFSETS]:
        row = re.match(r"roundtrip: +(\d+) +(\d+) +(\d+) +\d+ +\d+ +(\S+)(?: +(MISS: .*?))? *$", line)
        if not row:
            raise Unusable(f"{log} has an unreadable row '{line}'")
        bank, offset, mirror = (int(value) for value in row.group(1, 2, 3))
        if (bank, offset, mirror) in cells or bank >= BANKS or offset >= OFFSETS or mirror > 1:
            raise Unusable(f"{log} repeats or misplaces bank {bank}, offset {offset}, mirror {mirror}")
        cells[(bank, offset, mirror)] = row.group(4) + (" (miss)" if row.group(5) else "")
    if len(cells) != BANKS * OFFSETS * 2:
        raise Unusable(f"{log} has {len(cells)} of {BANKS * OFFSETS * 2} rows")
    table = {(bank, mirror): [cells[(bank, offset, mirror)] for offset in range(OFFSETS)]
             for bank in range(BANKS) for mirror in (0, 1)}
    return table, match.groups(), log, verdict(folder)


def insertion(checks):
    """Return {(group, corner): (earliest, latest)} for the banks' and lanes' clk pins, the run and the verdict."""
    folder = checks / "clock"
    groups = {}
    runs = {}
    for corner in CORNERS:
        path = folder / f"func_{corner}.rpt"
        text = read(path)
        runs[corner] = (run_line(path, text), path)
        body = section(path, text, f"clk at {corner}, mode func")
        if not body or body[0].split() != ["group", "pins", "earliest", "latest", "spread"]:
            raise Unusable(f"{path} has no clk group table")
        for line in body[1:]:
            # The check lists up to 20 tree pins over the clock-path slew limit after the groups.
            if re.match(rf"slew over the limit: \S+ {NUMBER} ns$", line):
                continue
            row = re.match(rf"(.+?) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER})$", line)
            if not row:
                raise Unusable(f"{path} has an unreadable group line '{line}'")
            groups[(row.group(1), corner)] = (float(row.group(3)), float(row.group(4)))
        wanted = [f"u_bank{bank} clk{pin}" for bank in range(BANKS) for pin in (0, 1)]
        wanted += [f"u_lane{lane}" for lane in range(LANES)]
        for name in wanted:
            if (name, corner) not in groups:
                raise Unusable(f"{path} has no group {name}")
    return groups, runs, verdict(folder)


def boundary(checks, mode):
    """Return {(check, corner): {(lane, side): row}}, {(check, corner): [pin rows]}, {(check, corner): [pins
    without a path]}, the runs and the verdict of one mode."""
    folder = checks / "flat"
    tables = {}
    pins = {}
    idle = {}
    runs = {}
    for check, corner in SESSIONS:
        path = folder / f"{mode}_{corner}.rpt"
        text = read(path)
        runs[(check, corner)] = (run_line(path, text), path)
        body = [line for line in section(path, text, f"{check}, worst path into and out of each lane") if line]
        rows = {}
        for line in body[1:]:
            if re.match(r"u_lane\d +(in|out) +none$", line):
                raise Unusable(f"{path} finds no {check} path {SIDES[line.split()[1]]} {line.split()[0]}")
            row = re.match(rf"(u_lane\d) +(in|out) +({NUMBER}) +({NUMBER}) +({NUMBER})  (\S+)  (\S+) -> (\S+)$", line)
            if not row:
                raise Unusable(f"{path} has an unreadable {check} line '{line}'")
            slack, arrival, clock = (float(value) for value in row.group(3, 4, 5))
            rows[(row.group(1), row.group(2))] = {"slack": slack, "arrival": arrival, "clock": clock,
                                                  "pin": row.group(6), "start": row.group(7), "end": row.group(8)}
        for lane in range(LANES):
            for side in ("in", "out"):
                if (f"u_lane{lane}", side) not in rows:
                    raise Unusable(f"{path} gives no {check} path {SIDES[side]} u_lane{lane}")
        tables[(check, corner)] = rows
        pin_rows = []
        idle_rows = []
        for line in section(path, text, f"{check}, worst path through each lane pin")[1:]:
            if not line:
                continue
            row = re.match(r"(u_lane\d) +(in|out) +none  (\S+)  (.+)$", line)
            if row:
                if row.group(4) not in NO_PATH_REASONS:
                    raise Unusable(f"{path} has no {check} path through {row.group(3)} ({row.group(4)})")
                idle_rows.append({"lane": row.group(1), "side": row.group(2), "lane_pin": row.group(3),
                                  "reason": row.group(4)})
                continue
            row = re.match(rf"(u_lane\d) +(in|out) +({NUMBER}) +({NUMBER}) +({NUMBER})  (\S+)  (\S+)  (\S+) -> (\S+)$",
                           line)
            if not row:
                raise Unusable(f"{path} has an unreadable {check} pin line '{line}'")
            slack, arrival, clock = (float(value) for value in row.group(3, 4, 5))
            pin_rows.append({"lane": row.group(1), "side": row.group(2), "slack": slack, "arrival": arrival,
                             "clock": clock, "lane_pin": row.group(6), "pin": row.group(7),
                             "start": row.group(8), "end": row.group(9)})
        for lane in range(LANES):
            for side in ("in", "out"):
                if not any(row["lane"] == f"u_lane{lane}" and row["side"] == side for row in pin_rows):
                    raise Unusable(f"{path} lists no {check} path through a pin {SIDES[side]} u_lane{lane}")
        pins[(check, corner)] = pin_rows
        idle[(check, corner)] = idle_rows
    return tables, pins, idle, runs, verdict(folder)


def margins(row, check, side, sdc):
    """Return the outside delay, its budget, the margin outside and the margin inside the lane."""
    boundary_time = row["arrival"] - row["clock"]
    if side == "in":
        outside = boundary_time
    elif check == "setup":
        outside = sdc["period"] - sdc["setup"] - boundary_time - row["slack"]
    else:
        outside = row["slack"] + sdc["hold"] - boundary_time
    bound = "max" if check == "setup" else "min"
    budget = sdc.get((side, bound, lane_port(row, side)), sdc[(side, bound)])
    margin = budget - outside if check == "setup" else outside - budget
    return outside, budget, margin, row["slack"] - margin


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def made_by(target, commit, netlists, paths, verdict_line):
    names = ", ".join(f"``{path}``" for path in paths)
    return [f"Made by ``make {target}`` at commit ``{commit}`` on ``{netlists[0]}`` with ``{netlists[1]}`` "
            f"({names}), which ended ``{verdict_line}``.", ""]


def limit(check, budget):
    return f"{'at most' if check == 'setup' else 'at least'} {budget:.1f}"


def idle_table(idle_pins):
    """Return the rows that list the lane pins without a timed path, grouped by mode, reason, lanes and sessions."""
    reasons = {"constant 0": "held at 0", "constant 1": "held at 1", "unloaded": "no load inside the lane"}
    found = {}
    for mode in MODES:
        for check, corner in SESSIONS:
            for row in idle_pins[mode][(check, corner)]:
                port = row["lane_pin"].split("/", 1)[1]
                seen = found.setdefault((mode, port, row["reason"]), {"lanes": set(), "sessions": set()})
                seen["lanes"].add(row["lane"])
                seen["sessions"].add((check, corner))
    groups = {}
    for (mode, port, reason), seen in found.items():
        sessions = tuple(session for session in SESSIONS if session in seen["sessions"])
        groups.setdefault((mode, reason, tuple(sorted(seen["lanes"])), sessions), []).append(port)
    rows = []
    for (mode, reason, lanes, sessions), ports in sorted(groups.items()):
        lanes_text = "every lane" if len(lanes) == LANES else ", ".join(f"``{lane}``" for lane in lanes)
        sessions_text = ("every session" if len(sessions) == len(SESSIONS)
                         else ", ".join(f"{check} at {corner}" for check, corner in sessions))
        rows.append([mode, ", ".join(f"``{port}``" for port in sorted(ports)), lanes_text, sessions_text,
                     reasons[reason]])
    return rows


def write_tables(arguments):
    checks = Path(arguments.checks)
    sdc = {"func": sdc_figures("func", Path(arguments.top_sdc), Path(arguments.lane_sdc)),
           "shift": sdc_figures("shift", Path(arguments.top_shift_sdc), Path(arguments.lane_shift_sdc))}
    trips, (trip_commit, trip_top, trip_lane), trip_log, trip_verdict = round_trip(checks)
    groups, clock_runs, clock_verdict = insertion(checks)
    flat = {mode: boundary(checks, mode) for mode in MODES}

    # Hold every table to the same netlists
    flat_runs = [run for mode in MODES for run in flat[mode][3].values()]
    netlists = {(top, lane) for (_, top, lane), _ in list(clock_runs.values()) + flat_runs}
    netlists.add((trip_top, trip_lane))
    if len(netlists) != 1:
        raise Unusable(f"the checks read different netlists: {sorted(netlists)}")
    netlist_pair = netlists.pop()

    lines = [f".. Generated by {TOOL} (make integration-tables) from the outputs of the project's checks.", ""]

    # Round trip per bank
    rows = [[str(bank), " ".join(trips[(bank, 0)]), " ".join(trips[(bank, 1)])] for bank in range(BANKS)]
    lines += table("Bank round trip in cycles at window offsets 0 to 7, netlist bench",
                   ["Bank", "Not mirrored", "Mirrored"], rows)
    lines += made_by("roundtrip", trip_commit, netlist_pair, [trip_log], trip_verdict)

    # Insertion delay per bank and lane
    short = {corner: corner.split("_")[0] for corner in CORNERS}
    rows = [[str(bank)] + [f"{groups[(f'u_bank{bank} clk{pin}', corner)][1]:.3f}"
                           for pin in (0, 1) for corner in CORNERS] for bank in range(BANKS)]
    header = ["Bank"] + [f"``clk{pin}`` {short[corner]}" for pin in (0, 1) for corner in CORNERS]
    lines += table("Insertion delay at the SRAM clock pins in ns, mode func (estimate, typical SRAM view)",
                   header, rows)
    rows = []
    for lane in range(LANES):
        rows.append([f"``u_lane{lane}``"] + [f"{groups[(f'u_lane{lane}', corner)][0]:.3f} to "
                                             f"{groups[(f'u_lane{lane}', corner)][1]:.3f}" for corner in CORNERS])
    lines += table("Insertion delay at each lane's registers in ns, earliest to latest, mode func",
                   ["Lane"] + [short[corner] for corner in CORNERS], rows)
    commits = sorted({run[0][0] for run in clock_runs.values()})
    lines += made_by("clock-check", ", ".join(commits), netlist_pair,
                     [clock_runs[corner][1] for corner in CORNERS], clock_verdict)

    misses = []
    for mode in MODES:
        paths, pin_paths, _, runs, flat_verdict = flat[mode]

        # Lane boundary paths per session
        for check, corner in SESSIONS:
            rows = []
            estimate = False
            for lane in range(LANES):
                for side in ("in", "out"):
                    row = paths[(check, corner)][(f"u_lane{lane}", side)]
                    outside, budget, margin, inside = margins(row, check, side, sdc[mode])
                    estimate |= "u_macro" in row["start"] + row["end"]
                    rows.append([f"``u_lane{lane}``", side, f"{row['slack']:.3f}", f"{outside:.3f}",
                                 limit(check, budget), f"{margin:.3f}", f"{inside:.3f}",
                                 f"``{row['start']}`` to ``{row['end']}``"])
            title = f"Worst {check} path across each lane boundary at {corner} in ns, mode {mode}"
            lines += table(title + (" (estimate, typical SRAM view)" if estimate else ""),
                           ["Lane", "Side", "Flat slack", "Outside", "Budget", "Margin outside", "Margin inside",
                            "Path"], rows)
            (commit, _, _), path = runs[(check, corner)]
            lines += made_by("flat-timing", commit, netlist_pair, [path], flat_verdict)

        # Smallest budget margin over every lane pin per session
        for check, corner in SESSIONS:
            rows = []
            counted = 0
            for lane in range(LANES):
                for side in ("in", "out"):
                    entries = [row for row in pin_paths[(check, corner)]
                               if row["lane"] == f"u_lane{lane}" and row["side"] == side]
                    counted += len(entries)
                    scored = [(margins(row, check, side, sdc[mode]), row) for row in entries]
                    for (outside, budget, margin, inside), row in scored:
                        if margin < 0:
                            misses.append([f"``{row['lane_pin']}``", mode, f"{check} at {corner}", f"{outside:.3f}",
                                           limit(check, budget), f"{margin:.3f}", f"{row['slack']:.3f}",
                                           f"``{row['start']}`` to ``{row['end']}``"])
                    (outside, budget, margin, inside), row = min(scored, key=lambda item: item[0][2])
                    rows.append([f"``u_lane{lane}``", side, f"``{row['lane_pin']}``", str(len(entries)),
                                 f"{outside:.3f}", limit(check, budget), f"{margin:.3f}", f"{row['slack']:.3f}",
                                 f"``{row['start']}`` to ``{row['end']}``"])
            lines += table(f"Smallest {check} budget margin over the pins of each lane at {corner} in ns, mode {mode}",
                           ["Lane", "Side", "Pin", "Pins", "Outside", "Budget", "Margin outside", "Flat slack",
                            "Path"], rows)
            (commit, _, _), path = runs[(check, corner)]
            lines += made_by("flat-timing", commit, netlist_pair, [path], flat_verdict)
            idle_count = len(flat[mode][2][(check, corner)])
            print(f"integration_tables: {mode}, {check} at {corner}, {counted} lane pins read, "
                  f"{idle_count} without a timed path")

    # Lane pins without a timed path
    rows = idle_table({mode: flat[mode][2] for mode in MODES})
    if rows:
        lines += table("Lane pins without a timed path, not counted in the budget tables",
                       ["Mode", "Pins", "Lanes", "Sessions", "Reason"], rows)

    # Lane pins outside their budget
    if misses:
        lines += table("Lane pins outside their budget in ns",
                       ["Pin", "Mode", "Check", "Outside", "Budget", "Margin outside", "Flat slack", "Path"], misses)
    else:
        lines += ["Every lane pin keeps its budget in every session above.", ""]

    text = "\n".join(lines).rstrip() + "\n"
    Path(arguments.out).write_text(text)
    print(f"integration_tables: wrote {arguments.out}")
    if misses:
        sys.exit(f"integration_tables: FAIL, {len(misses)} lane pin checks outside their budget, listed in {arguments.out}")
    print("integration_tables: PASS, every lane pin keeps its budget")


def write_pending(arguments):
    lines = [f".. Generated by {TOOL} --pending (make integration-tables writes the tables).", "",
             "The tables of round trip, insertion delay and lane boundary paths per bank and lane are not filled in.",
             "``make integration-tables`` writes them once the checks have run on the final routed design."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"integration_tables: wrote {arguments.out} without tables")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", default="build/checks", help="folder of the checks' outputs")
    parser.add_argument("--top-sdc", default="constraints/lpe_top/func.sdc")
    parser.add_argument("--lane-sdc", default="constraints/lpe_lane/func.sdc")
    parser.add_argument("--top-shift-sdc", default="constraints/lpe_top/shift.sdc")
    parser.add_argument("--lane-shift-sdc", default="constraints/lpe_lane/shift.sdc")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    parser.add_argument("--pending", action="store_true", help="write the file without tables")
    arguments = parser.parse_args()

    if arguments.pending:
        write_pending(arguments)
        return
    try:
        write_tables(arguments)
    except Unusable as reason:
        sys.exit(f"integration_tables: FAIL, {reason}, so {arguments.out} is left as it was")


if __name__ == "__main__":
    main()
