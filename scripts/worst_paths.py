import argparse
import re
import sys

VIEWS = {"lane": "lane alone", "model": "top with the lane's model", "flat": "flat"}
CHECKS = {"setup": "slow", "hold": "fast"}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SHOWN = 5

# register groups by instance name, first match wins
STAGE_WORK = {1: "residuals", 2: "start plane", 3: "pattern fit", 4: "packing", 5: "error sum"}
LANE_REGISTERS = [
    (r"rst_q$", "reset register"),
    (r"u_staging\.(input_|u_input_gate\.)", "input register"),
    (r"u_staging\.u_fifo\.", "staging FIFO"),
    (r"u_staging\.(s0_|u_s0_gate\.)", "S0 beat"),
    (r"u_staging\.u_issue_control\.", "S0 issue control"),
    (r"u_staging\.(waiting|space)\b", "input ready count"),
    (r"u_staging\.tile_count\b", "segment tile count"),
    (r"u_staging\.g_lane_control\.", "lane control register"),
    (r"u_coder\.s(?P<stage>[1-6])_(valid|tile)\b", "S{stage} valid"),
    (r"u_coder\.u_stage(?P<stage>[1-5])\.", "S{stage} beat"),
    (r"u_coder\.g_candidate\[(?P<candidate>\d)\]\.u_candidate_coder\.(g_residual\.)?u_stage(?P<stage>[1-5])\.",
     "S{stage} {work}, candidate {candidate}"),
    (r"u_coder\.g_two_level\.u_two_level\.u_stage(?P<stage>[1-5])\.", "S{stage} two-level"),
    (r"u_coder\.u_select\.u_stage6\.", "S6 select"),
    (r"u_coder\.u_select\.g_column\[\d+\]\.u_column\.", "S6 left column"),
    (r"u_queue\.", "coded-word queue"),
]
TOP_REGISTERS = [
    (r"(ready|decode|assembly|buffer|axi|status)_rst_n\b", "reset registers"),
    (r"u_packet_decode\.g_lane\[(?P<lane>\d)\]\.u_intake\.", "coded-word intake {lane}"),
    (r"u_packet_decode\.", "packet decode"),
    (r"u_segment_assembly\.u_write_queue\.", "write queue"),
    (r"u_segment_assembly\.g_lane\[(?P<lane>\d)\]\.u_free_list\.", "free list {lane}"),
    (r"u_segment_assembly\.", "segment assembly"),
    (r"u_write_buffer\.", "write buffer"),
    (r"u_address_generation\.", "address generation"),
    (r"u_axi_write_master\.u_aw_slice\.", "AXI AW slice"),
    (r"u_axi_write_master\.u_w_slice\.", "AXI W slice"),
    (r"u_axi_write_master\.", "AXI write master"),
    (r"u_status\.", "status"),
]
LANE_PORTS = [
    (r"in_(valid|ready|data|tag)\b", "tile input"),
    (r"rt_(valid|data|tag)\b", "reconstructed tile"),
    (r"cw_(valid|ready|data|tag)\b", "coded words"),
    (r"rst_n$", "reset input"),
    (r"scan_(en|in|out)\b", "scan"),
]
TOP_PORTS = [
    (r"q(?P<lane>\d)_(valid|ready|data|tag)\b", "quadrant {lane} stream"),
    (r"rt(?P<lane>\d)_(valid|data|tag)\b", "reconstructed tile {lane}"),
    (r"axi_aw", "AXI AW"),
    (r"axi_w", "AXI W"),
    (r"axi_b", "AXI B"),
    (r"sts_", "status outputs"),
    (r"rst_n$", "reset input"),
    (r"scan_(en|in|out)\b", "scan"),
]
LANE_INSTANCE = re.compile(r"u_lane\d$")

NUMBER = r"-?\d+\.\d"
RECORDS = {
    "view": re.compile(r"view\t(lane|model|flat)\tfunc\t(slow|fast)\t(setup|hold)"),
    "path": re.compile(rf"path\t([1-9])\t({NUMBER})\t(\S+)\t(\S+)\t([\w ]+)"),
    "split": re.compile(rf"split\tlaunch_(clock|input)=({NUMBER})\tto_output=({NUMBER})\tcells=({NUMBER})"
                        rf"\tstages=(\d+)\tnets=({NUMBER})\tcapture_(clock|output)=({NUMBER})"
                        rf"\t(?:setup|hold)=({NUMBER})\tuncertainty=({NUMBER})\tpessimism=({NUMBER})\tslack=({NUMBER})"),
    "class": re.compile(rf"class\t([\w ]+)\t({NUMBER})\t(\S+)\t(\S+)"),
}
CLOSING = re.compile(r"worst paths (lane|model|flat) func (slow|fast): done, (\d+) s")


class Fault(Exception):
    pass


def lookup(table, name):
    for pattern, label in table:
        match = re.match(pattern, name)
        if match:
            fields = match.groupdict()
            if "stage" in fields:
                fields["work"] = STAGE_WORK.get(int(fields["stage"]), "")
            return label.format(**fields)
    return "unmapped"


def group(name, view):
    parts = name.split("/")
    if len(parts) == 1:
        return lookup(LANE_PORTS if view == "lane" else TOP_PORTS, parts[0])
    if LANE_INSTANCE.match(parts[0]) and len(parts) == 2:
        return "lane " + lookup(LANE_PORTS, parts[1])
    instance = re.sub(r"\$_\w+_$", "", parts[-2])
    table = LANE_REGISTERS if view == "lane" or LANE_INSTANCE.match(parts[0]) else TOP_REGISTERS
    label = lookup(table, instance)
    if label != "unmapped" and instance.endswith(".u_icg"):
        label += " clock gate"
    elif label != "unmapped" and parts[-1] == "SI":
        label += " scan in"
    return label


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"missing report {path}: {error.strerror}")
    session = {"view": None, "paths": [], "split": None, "classes": {}}
    for number, line in enumerate(lines, 1):
        if line.startswith(("fault", "Error")):
            raise Fault(f"{path}:{number}: {line}")
        kind = line.split("\t")[0]
        if kind not in RECORDS:
            continue
        match = RECORDS[kind].fullmatch(line)
        if not match:
            raise Fault(f"{path}:{number}: unparsed line: {line!r}")
        fields = match.groups()
        if kind == "view":
            if session["view"]:
                raise Fault(f"{path}:{number}: a second view line")
            session["view"], session["corner"], session["check"] = fields
        elif kind == "path":
            session["paths"].append({"rank": int(fields[0]), "slack": float(fields[1]), "start": fields[2],
                                     "end": fields[3], "region": fields[4]})
        elif kind == "split":
            if session["split"]:
                raise Fault(f"{path}:{number}: a second split line")
            session["split"] = {"launch_kind": fields[0], "launch": float(fields[1]), "to_output": float(fields[2]),
                                "cells": float(fields[3]), "stages": int(fields[4]), "nets": float(fields[5]),
                                "capture_kind": fields[6], "capture": float(fields[7]), "margin": float(fields[8]),
                                "uncertainty": float(fields[9]), "pessimism": float(fields[10]),
                                "slack": float(fields[11])}
        else:
            if fields[0] in session["classes"]:
                raise Fault(f"{path}:{number}: class {fields[0]} twice")
            session["classes"][fields[0]] = {"slack": float(fields[1]), "start": fields[2], "end": fields[3]}

    closing = CLOSING.fullmatch(lines[-1]) if lines else None
    if not closing:
        raise Fault(f"{path}: the session did not finish (last line {lines[-1] if lines else 'none'!r})")
    if not session["view"] or (closing.group(1), closing.group(2)) != (session["view"], session["corner"]):
        raise Fault(f"{path}: the closing line does not match the view line")
    if [entry["rank"] for entry in session["paths"]] != list(range(1, SHOWN + 1)):
        raise Fault(f"{path}: {len(session['paths'])} worst paths, {SHOWN} expected")
    if not session["split"] or not session["classes"]:
        raise Fault(f"{path}: no split or no classes")
    if session["check"] != {"slow": "setup", "fast": "hold"}[session["corner"]]:
        raise Fault(f"{path}: {session['check']} at the {session['corner']} corner")
    session["seconds"] = int(closing.group(3))
    return session


def path_table(session):
    view = session["view"]
    rows = [(f"{entry['slack']:.1f}", group(entry["start"], view), group(entry["end"], view),
             f"{entry['start']} -> {entry['end']}") for entry in session["paths"]]
    header = ("slack ps", "start group", "end group", "start -> end")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    lines = [f"{VIEWS[view]}, {session['check']} at {CORNER_NAMES[session['corner']]}"]
    for row in [header] + rows:
        lines.append(f"  {row[0]:>{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")

    split = session["split"]
    worst = session["paths"][0]
    if abs(split["slack"] - worst["slack"]) > 0.05:
        raise Fault(f"{view} {session['check']}: the split is of a path of {split['slack']} ps, "
                    f"the worst is {worst['slack']} ps")
    launch = "input delay" if split["launch_kind"] == "input" else "launch clock"
    capture = "output clock" if split["capture_kind"] == "output" else "capture clock"
    data = split["to_output"] + split["cells"] + split["nets"]
    logic = split["to_output"] + split["cells"]
    lines.append(f"  tightest group {group(worst['start'], view)} -> {group(worst['end'], view)}: data path "
                 f"{data:.1f} ps, cells {logic:.1f} ({split['stages']} stages after clock to output "
                 f"{split['to_output']:.1f}), nets {split['nets']:.1f}; {launch} {split['launch']:.1f}, {capture} "
                 f"{split['capture']:.1f}, {session['check']} {split['margin']:.1f}, uncertainty "
                 f"{split['uncertainty']:.1f}, pessimism removed {split['pessimism']:.1f}")
    return lines


def comparison(sessions):
    rows = []
    differences = {"setup": [], "hold": []}
    names = None
    for check in CHECKS:
        flat = sessions[("flat", check)]["classes"]
        model = sessions[("model", check)]["classes"]
        lane = sessions[("lane", check)]["classes"]
        compared = {}
        for name, entry in flat.items():
            if LANE_INSTANCE.match(name):
                reference = lane.get("lane")
                source = "lane alone"
            else:
                reference = model.get(name)
                source = "model"
            if reference is None:
                raise Fault(f"{check}: class {name} of the flat timing has no counterpart in the {source} timing")
            compared[name] = (source, reference["slack"], entry["slack"])
        missing = set(model) - set(flat)
        if missing:
            raise Fault(f"{check}: classes {', '.join(sorted(missing))} of the model timing are not in the flat timing")
        if names is not None and set(compared) != names:
            raise Fault("the setup and hold classes differ")
        names = set(compared)
        for name, (source, reference, flat_slack) in compared.items():
            differences[check].append(abs(reference - flat_slack))
        rows.append(compared)

    setup, hold = rows
    lines = ["model vs flat, worst slack by class in ps (difference: model or lane alone less flat)",
             f"  {'class':<16} {'against':<10} {'setup':>7} {'flat':>7} {'diff':>6}   {'hold':>7} {'flat':>7} {'diff':>6}"]
    for name in sorted(names, key=lambda name: (LANE_INSTANCE.match(name) is not None, name)):
        source, setup_reference, setup_flat = setup[name]
        _, hold_reference, hold_flat = hold[name]
        lines.append(f"  {name:<16} {source:<10} {setup_reference:7.1f} {setup_flat:7.1f} "
                     f"{setup_reference - setup_flat:6.1f}   {hold_reference:7.1f} {hold_flat:7.1f} "
                     f"{hold_reference - hold_flat:6.1f}")
    return lines, max(differences["setup"]), max(differences["hold"]), len(names)


def main():
    parser = argparse.ArgumentParser(description="worst paths by register group, and the lane's model against flat timing")
    parser.add_argument("revision")
    parser.add_argument("output")
    parser.add_argument("sessions", nargs="+", help="logs of the six sessions")
    arguments = parser.parse_args()

    try:
        sessions = {}
        for path in arguments.sessions:
            session = read_session(path)
            key = (session["view"], session["check"])
            if key in sessions:
                raise Fault(f"{path}: a second {key[0]} {key[1]} session")
            sessions[key] = session
        wanted = {(view, check) for view in VIEWS for check in CHECKS}
        if set(sessions) != wanted:
            missing = ", ".join(f"{view} {check}" for view, check in sorted(wanted - set(sessions)))
            raise Fault(f"missing sessions: {missing}")

        seconds = sum(session["seconds"] for session in sessions.values())
        lines = [f"worst paths {arguments.revision}, mode func: setup at SS, hold at FF, sessions {seconds} s", ""]
        for check in CHECKS:
            for view in VIEWS:
                lines += path_table(sessions[(view, check)]) + [""]
        table, setup, hold, count = comparison(sessions)
        lines += table + ["", f"model vs flat: setup within {setup:.1f} ps, hold within {hold:.1f} ps "
                              f"({count} endpoint classes)"]
    except Fault as fault:
        print(f"worst paths {arguments.revision}: {fault}", file=sys.stderr)
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as output:
        output.write(text)
    print(text, end="")


main()
