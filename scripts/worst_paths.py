#!/usr/bin/env python3
"""Prints the worst setup and hold paths of full_clock_expanded timing reports as reStructuredText tables."""

import argparse
import os
import re
import sys

SCALE_TO_PS = {"ps": 1.0, "ns": 1000.0}

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(\S.*?)\s*$")
PIN = re.compile(r"^[\^v]\s+(\S+)\s+\((\S+)\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^\s*(Fanout\s+|Cap\s+|Slew\s+)*Delay\s+Time\s+Description\s*$")
RULE = re.compile(r"^-+$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")

# every other line of a path that the timer writes
STEP = re.compile(
    r"^([\^v] )?(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|(input|output) external delay|data (arrival|required) time|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|(max|min)_delay"
    r"|time borrowed from endpoint|time given to startpoint|statistical adjustment)$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self, report, line):
        self.report = report
        self.line = line
        self.start = None
        self.end = None
        self.group = None
        self.kind = None
        self.corner = None
        self.rows = []
        self.slack = None
        self.slack_text = None
        self.launch = None
        self.endpoint = None
        self.stages = []
        self.library_time = None

    def fail(self, message):
        raise ReportError(f"{self.report}:{self.line}: path to {self.end or '?'}: {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+\{?([^{}]*)\}?\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


def read_paths(report):
    if not os.path.isfile(report):
        raise ReportError(f"{report}: no such report")
    with open(report) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("Startpoint:") for line in lines):
        raise ReportError(f"{report}: empty report, no path in it")

    paths = []
    path = None
    pending = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if path is None:
            if text.startswith("Startpoint:"):
                path = Path(report, number)
            elif text and not MESSAGE.match(text):
                raise ReportError(f"{report}:{number}: unparsed line outside a path: {text}")
            else:
                continue

        # a name's description may stand on the line after it
        if pending and text.startswith("(") and text.endswith(")"):
            pending = None
            continue
        pending = None
        if not text:
            continue
        key, _, value = text.partition(": ")
        value = value.strip()
        if key == "Startpoint":
            path.start = value.split(" (")[0]
            pending = "start"
        elif key == "Endpoint":
            path.end = value.split(" (")[0]
            pending = "end"
        elif key == "Path Group":
            path.group = value
        elif key == "Path Type":
            path.kind = value
        elif key == "Corner":
            path.corner = value
        elif HEADER.match(text) or RULE.match(text):
            continue
        elif SLACK.match(text):
            match = SLACK.match(text)
            path.slack_text = match.group(1)
            path.slack = float(match.group(1))
            paths.append(check(path))
            path = None
        else:
            match = ROW.match(line)
            if not match:
                path.fail(f"unparsed line {number}: {text}")
            numbers = [float(word) for word in match.group(1).split()]
            description = match.group(2)
            if not PIN.match(description) and not STEP.match(description):
                path.fail(f"unparsed line {number}: {text}")
            path.rows.append((numbers, description, number))
    if path is not None:
        path.fail("report ends before the slack line")
    return paths


def check(path):
    if not (path.start and path.end and path.group and path.kind in ("max", "min")):
        path.fail("no startpoint, endpoint, path group or path type max or min")
    arrival = required = None
    arrival_row = required_row = None
    for index, (numbers, description, _) in enumerate(path.rows):
        if description == "data arrival time" and arrival is None:
            arrival = numbers[-1]
            arrival_row = index
        elif description == "data required time" and required is None:
            required = numbers[-1]
            required_row = index
    if arrival is None or required is None or required_row < arrival_row:
        path.fail("no data arrival time before the data required time")

    # slack as the report computes it, to the report's last digit
    digits = len(path.slack_text.partition(".")[2])
    margin = (required - arrival) if path.kind == "max" else (arrival - required)
    if abs(margin - path.slack) > 1.5 * 10 ** -digits:
        path.fail(f"slack {path.slack_text} is not the difference of required {required} and arrival {arrival}")

    # launch pin to endpoint pin
    pins = []
    for index, (numbers, description, number) in enumerate(path.rows[:arrival_row]):
        match = PIN.match(description)
        if match:
            if len(numbers) < 2:
                path.fail(f"line {number} has no delay and time")
            name, cell = match.groups()
            instance, _, pin = name.rpartition("/")
            pins.append({"name": name, "instance": instance, "pin": pin, "cell": cell,
                         "delay": numbers[-2], "time": numbers[-1], "line": number})
    launch = next((index for index, pin in enumerate(pins) if path.start in (pin["name"], pin["instance"])), None)
    if launch is None:
        path.fail(f"no pin of the startpoint {path.start} on the path")
    endpoint = pins[-1] if pins else None
    if endpoint is None or path.end not in (endpoint["name"], endpoint["instance"]):
        path.fail(f"the last pin before the arrival time is not of the endpoint {path.end}")
    if abs(endpoint["time"] - arrival) > 1.5 * 10 ** -digits:
        path.fail(f"the endpoint's time {endpoint['time']} differs from the arrival time {arrival}")
    path.launch = pins[launch]
    path.endpoint = endpoint
    path.stages = [pin for pin in pins[launch + 1:-1] if pin["cell"] not in ("in", "out")]

    for numbers, description, _ in path.rows[arrival_row:required_row]:
        if description.startswith("library ") and description.endswith(" time"):
            path.library_time = (description[len("library "):-len(" time")], numbers[-2])
    return path


# a macro pin at either end limits the path, or else its slowest stage
def limiter(path, macros, scale):
    parts = []
    if path.launch["cell"] in macros:
        output = next((pin for pin in path.stages if pin["instance"] == path.launch["instance"]), None)
        if output is None:
            path.fail(f"no output pin of the macro {path.launch['instance']} on the path")
        parts.append(f"macro ``{output['name']}`` ({output['cell']}), clock to output {output['delay'] * scale:.1f} ps")
    if path.endpoint["cell"] in macros:
        text = f"macro ``{path.endpoint['name']}`` ({path.endpoint['cell']})"
        if path.library_time:
            check_name, value = path.library_time
            text += f", {check_name} {value * scale:.1f} ps"
        parts.append(text)
    if parts:
        return " and ".join(parts)
    if not path.stages:
        return "no cell between the start and end pins"
    worst = max(path.stages, key=lambda pin: pin["delay"])
    return f"``{worst['instance'] or worst['name']}`` ({worst['cell']}), {worst['delay'] * scale:.1f} ps"


def table(rows):
    header = ["Start", "End", "Group", "Slack (ps)", "Limited by"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def print_table(title, report, paths, count, macros, scale):
    worst = sorted(paths, key=lambda path: path.slack)[:count]
    rows = []
    for path in worst:
        rows.append([f"``{path.start}``", f"``{path.end}``", path.group, f"{path.slack * scale:.1f}",
                     limiter(path, macros, scale)])
    print(f"{title}, the worst {len(worst)} of {len(paths)} paths in ``{report}``:")
    print()
    print(table(rows))
    print()


def signoff_unit(folder):
    script = os.path.join(folder, "sta.tcl")
    if not os.path.isfile(script):
        raise ReportError(f"{script}: no such script, so the reports' time unit is unknown (give --unit)")
    with open(script) as handle:
        match = re.search(r"set_cmd_units\s.*-time\s+(\w+)", handle.read())
    if not match or match.group(1) not in SCALE_TO_PS:
        raise ReportError(f"{script}: no set_cmd_units -time ps or ns (give --unit)")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff", metavar="FOLDER", help="sign-off output folder, with timing/MODE/CORNER/")
    source.add_argument("--stage", metavar="PREFIX", help="flow stage whose PREFIX_setup.rpt and PREFIX_hold.rpt are read, as build/pnr/12_hold")
    parser.add_argument("--unit", choices=sorted(SCALE_TO_PS),
                        help="time unit of the reports; a sign-off folder's is read from its sta.tcl")
    parser.add_argument("--setup-corner", help="default SS, or slow for a stage")
    parser.add_argument("--hold-corner", help="default FF, or fast for a stage")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--settings", default="flow/settings.tcl", help="names the macro masters")
    args = parser.parse_args()

    macros = set(read_settings(args.settings).get("macro_masters", []))
    if not macros:
        raise ReportError(f"{args.settings}: no macro_masters")

    if args.signoff:
        timing = os.path.join(args.signoff, "timing")
        if not os.path.isdir(timing):
            raise ReportError(f"{timing}: no such folder")
        modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
        if not modes:
            raise ReportError(f"{timing}: no mode in it")
        setup_corner = args.setup_corner or "SS"
        hold_corner = args.hold_corner or "FF"
        for mode in modes:
            for check_name, kind, corner in (("Setup", "max", setup_corner), ("Hold", "min", hold_corner)):
                folder = os.path.join(timing, mode, corner)
                report = os.path.join(folder, f"{check_name.lower()}.rpt")
                unit = args.unit or signoff_unit(folder)
                paths = read_paths(report)
                wrong = [path for path in paths if path.kind != kind]
                if wrong:
                    wrong[0].fail(f"path type {wrong[0].kind} in a {check_name.lower()} report")
                print_table(f"{check_name}, mode {mode}, corner {corner}", report, paths, args.count, macros,
                            SCALE_TO_PS[unit])
    else:
        if not args.unit:
            raise ReportError("a flow stage's reports carry no time unit: give --unit")
        setup_corner = args.setup_corner or "slow"
        hold_corner = args.hold_corner or "fast"
        for check_name, kind, corner in (("Setup", "max", setup_corner), ("Hold", "min", hold_corner)):
            report = f"{args.stage}_{check_name.lower()}.rpt"
            paths = read_paths(report)
            wrong = [path for path in paths if path.kind != kind]
            if wrong:
                wrong[0].fail(f"path type {wrong[0].kind} in a {check_name.lower()} report")
            # a stage timed at one corner names none
            named = [path for path in paths if path.corner is not None]
            if not named:
                chosen = paths
                corner = "not named in the report"
            elif len(named) < len(paths):
                raise ReportError(f"{report}: {len(paths) - len(named)} of {len(paths)} paths name no corner")
            else:
                chosen = [path for path in paths if path.corner == corner]
            if not chosen:
                raise ReportError(f"{report}: no path at corner {corner}")
            print_table(f"{check_name}, corner {corner}", report, chosen, args.count, macros, SCALE_TO_PS[args.unit])


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
