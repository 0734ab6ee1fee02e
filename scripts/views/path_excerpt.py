# Excerpt of the path reports

import argparse
import os
import re
import sys

TABLE_LINE = re.compile(r"^paths: (\S+) (setup|hold) (\S+) slack (-?\d+\.\d) endpoint (\S+)$")
PATH_HEADER = re.compile(r"^==== (\S+) (setup|hold) (\S+) slack (-?\d+\.\d) ps$")
EDGE_LINE = re.compile(r"^\s*-?\d+\.\d\s+-?\d+\.\d [v^] ")
CLOCK_EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
WORST = ["worst_%d" % rank for rank in range(1, 6)]
PORT_GROUPS = {
    "net_inputs": "network inputs",
    "net_outputs": "network outputs",
    "dac_outputs": "DAC outputs",
    "adc0_inputs": "ADC0 inputs",
    "adc1_inputs": "ADC1 inputs",
}


class ReportError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    with open(path) as report:
        lines = report.read().splitlines()

    # Read the table at the top
    items = []
    for line in lines:
        if not line.startswith("paths:"):
            break
        match = TABLE_LINE.match(line)
        if not match:
            raise ReportError("%s: cannot read the table line '%s'" % (path, line))
        corner, check, group, slack, endpoint = match.groups()
        items.append({"corner": corner, "check": check, "group": group,
                      "slack": slack, "endpoint": endpoint})
    if not items:
        raise ReportError("%s has no 'paths:' lines" % path)
    kinds = {(item["corner"], item["check"]) for item in items}
    if len(kinds) != 1:
        raise ReportError("%s mixes corners or checks: %s" % (path, sorted(kinds)))
    groups = [item["group"] for item in items]
    missing = [group for group in WORST + list(PORT_GROUPS) if group not in groups]
    if missing:
        raise ReportError("%s has no 'paths:' line for %s" % (path, ", ".join(missing)))

    # Split the paths at their headers
    paths = {}
    inputs = []
    current = None
    for line in lines[len(items):]:
        match = PATH_HEADER.match(line)
        if match:
            current = match.group(3)
            paths[current] = []
        elif current is not None:
            paths[current].append(line)
        elif line.strip():
            inputs.append(line)
    for group in WORST:
        if group not in paths:
            raise ReportError("%s has no path for %s" % (path, group))
    corner, check = kinds.pop()
    return {"path": path, "corner": corner, "check": check, "items": items,
            "inputs": inputs, "paths": paths}


def cut_path(group, lines):
    """Keep the start and end, the clock edges and arrivals, the margins and the slack."""
    start = next((line for line in lines if line.startswith("Startpoint: ")), None)
    end = next((line for line in lines if line.startswith("Endpoint: ")), None)
    slack = next((line for line in lines if line.strip().endswith(("(MET)", "(VIOLATED)"))), None)
    if start is None or end is None or slack is None:
        raise ReportError("the path of %s has no startpoint, endpoint or slack line" % group)
    start_name = start.split()[1]
    try:
        header = next(index for index, line in enumerate(lines) if line.split()[:3] == ["Delay", "Time", "Description"])
        arrival_end = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_end = next(index for index, line in enumerate(lines)
                            if index > arrival_end and line.strip().endswith("data required time"))
    except StopIteration:
        raise ReportError("the path of %s has no arrival or required section" % group)
    arrival = lines[header + 2:arrival_end + 1]
    required = [line for line in lines[arrival_end + 1:required_end + 1] if line.strip()]

    # Launch: its clock edge, the arrival at the launching clock pin or at the port's
    # reference pin, the external delay and the data arrival
    kept = [start, end, "", lines[header], lines[header + 1]]
    launch_pin = None
    for index, line in enumerate(arrival):
        if line.strip().endswith("input external delay"):
            launch_pin = index - 1 if index > 0 and EDGE_LINE.match(arrival[index - 1]) else None
            break
        if EDGE_LINE.match(line) and line.split()[3].startswith(start_name + "/"):
            launch_pin = index
            break
    for index, line in enumerate(arrival):
        if (CLOCK_EDGE.search(line) or index == launch_pin
                or line.strip().endswith(("input external delay", "data arrival time"))):
            kept.append(line)
    kept.append("")

    # Capture: its clock edge, the arrival at the capturing pin, every margin and the required time
    edge_lines = [index for index, line in enumerate(required) if EDGE_LINE.match(line)]
    capture_pin = edge_lines[-1] if edge_lines else None
    for index, line in enumerate(required):
        if index == capture_pin or not EDGE_LINE.match(line):
            if line.strip().endswith("clock source latency"):
                continue
            kept.append(line)
    kept.append(slack)
    return kept


def label(group):
    if group in WORST:
        return "worst %s" % group.split("_")[1]
    return PORT_GROUPS.get(group, group)


def write_excerpt(reports, output):
    by_check = {report["check"]: report for report in reports}
    if set(by_check) != {"setup", "hold"}:
        raise ReportError("the reports must be one of setup and one of hold, not %s"
                          % " and ".join(report["check"] for report in reports))
    setup, hold = by_check["setup"], by_check["hold"]
    text = [".. Generated by scripts/views/path_excerpt.py from %s and %s." % (setup["path"], hold["path"]), ""]
    text += ["Worst paths", "===========", ""]
    text += ["Excerpt of the setup report at %s and the hold report at %s, timed on these inputs::"
             % (setup["corner"], hold["corner"]), ""]
    for report in (setup, hold):
        for line in report["inputs"]:
            text.append("    %s  %s" % (report["corner"], line))
    text.append("")

    # Table of the worst slack per item
    text += ["Worst slack", "-----------", "", ".. list-table::", "   :header-rows: 1", ""]
    text += ["   * - Corner", "     - Check", "     - Item", "     - Slack (ps)", "     - Endpoint"]
    for report in (setup, hold):
        for item in report["items"]:
            text += ["   * - %s" % item["corner"], "     - %s" % item["check"],
                     "     - %s" % label(item["group"]), "     - %s" % item["slack"],
                     "     - ``%s``" % item["endpoint"]]
    text.append("")

    # Worst paths, cut
    for report in (setup, hold):
        title = "%s paths at %s" % (report["check"].capitalize(), report["corner"])
        text += [title, "-" * len(title), ""]
        if report is setup:
            text += ["Each path keeps its start and end, the clock edges, the clock arrivals at the",
                     "launching and capturing pins (Time column), the margins and the slack. The stages",
                     "between are left out, so the Delay column of a kept line is that of its own stage.", ""]
        for group in WORST:
            slack = next(item["slack"] for item in report["items"] if item["group"] == group)
            text += ["%s, slack %s ps::" % (label(group).capitalize(), slack), ""]
            text += [("    " + line).rstrip() for line in cut_path(group, report["paths"][group])]
            text.append("")

    temporary = output + ".new"
    with open(temporary, "w") as excerpt:
        excerpt.write("\n".join(text).rstrip() + "\n")
    os.replace(temporary, output)


def main():
    parser = argparse.ArgumentParser(description="Excerpt of the setup and hold path reports")
    parser.add_argument("reports", nargs=2, help="paths_SS.rpt and paths_FF.rpt of scripts/views/paths.tcl")
    parser.add_argument("--output", required=True, help="reStructuredText excerpt to write")
    arguments = parser.parse_args()
    try:
        reports = []
        for path in arguments.reports:
            report = read_report(path)
            print("path_excerpt: %s, %s at %s, %d items" % (path, report["check"], report["corner"], len(report["items"])))
            reports.append(report)
        write_excerpt(reports, arguments.output)
    except (ReportError, OSError) as error:
        print("path_excerpt: FAIL, %s" % error, file=sys.stderr)
        return 1
    print("path_excerpt: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
