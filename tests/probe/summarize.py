#!/usr/bin/env python3
# ==============================================================================
# summarize.py : worst cases of the BIST stop probe against limits
# ==============================================================================
"""Usage: summarize.py --sweeps LIST --logs DIR [--table FILE] [--details FILE]
                    [--phase-end-limit N] [--stopped-end-limit N] [--detection-start-limit N]
                    [--stopped-start-limit N] [--done-start-limit N]

LIST holds one sweep a line: its name, then the bench's plusargs. DIR holds
NAME.log and NAME.status of each. Prints a table of the worst cases, in
core_clk cycles, ending with one line that compares them with the limits.

Exit status 0 when every sweep ran whole and every worst case is within its
limit, 1 otherwise: a sweep without a log or a status, a bench that failed,
a log line that is not understood, a stop point without its figures, or a
limit with no stop to judge it are all failures.
"""

import argparse
import re
import sys
from collections import defaultdict

# Plusarg defaults of probe_tests.sv
DEFAULTS = {"probe_mode": "detect", "probe_method": "1", "probe_pulse": "17", "probe_pulse_to": "-1",
            "probe_from": "1000", "probe_count": "1", "probe_search": "0"}

# Mode: table row, BIST state at the rise, and whether the run completes
MODES = {
    "detect":      ("detection", "detect", "0"),
    "collect":     ("collection", "collect", "0"),
    "report":      ("report", "report", "0"),
    "idle":        ("idle", "idle", "0"),
    "done":        ("completed run", "idle", "1"),
    "done_detect": ("completed run", "detect", "1"),
}
ROW_ORDER = ["detection, method 1", "detection, method 0", "collection", "report", "idle", "completed run"]
STOPPED_ROWS = {"collection", "report", "idle"}
LANES = 2
LATE_DELAY = "300"

RESULT_FIELDS = ["mode", "method", "pulse", "point", "delay", "taken", "fall_to_pin", "rise_to_pin", "rise_to_end",
                 "fall_to_end", "offsets", "beams", "phase", "done", "idle_results", "work_at_end", "errors"]

# Lines of a log; any other line is a failure
RESULT_LINE = re.compile(r"PROBE_RESULT " + " ".join(r"%s=(?P<%s>\S+)" % (field, field) for field in RESULT_FIELDS) + r"$")
KNOWN_LINES = {
    "header": re.compile(r"test probe, seed (?P<seed>\d+), core period (?P<period>[\d.]+) ns$"),
    "id": re.compile(r"ID 0x[0-9a-f]{8}, (?P<lanes>\d+) lanes$"),
    "late_dropped": re.compile(r"PROBE_WARN late ping start not taken at point -?\d+$"),
    "first_taken": re.compile(r"PROBE_WARN first delay -?\d+ already taken at point -?\d+$"),
    "idle_result": re.compile(r"PROBE idle_result lane \d+ at \d+$"),
    "phase_end": re.compile(r"PROBE phase_end at .*$"),
    "output_phase": re.compile(r"output phase: \d+ changes of the frame outputs checked, "
                               r"(?P<fell>\d+) not as out_clk fell, (?P<rose>\d+) as it rose$"),
    "clock_phase": re.compile(r"out_clk phase: \d+ phases checked, (?P<short>\d+) shorter than a core period, "
                              r"shortest [\d.]+ ns$"),
    "frames": re.compile(r"\d+ frames checked, \d+ ring frames, (?P<errors>\d+) errors$"),
    "pass": re.compile(r"BENCH PASS$"),
    "fail": re.compile(r"BENCH FAIL.*$"),
    "simulator": re.compile(r"- (S i m u l a t i o n   R e p o r t: .*|Verilator: .*|\S+: Verilog \$finish)$"),
}


def cannot_run(message):
    print("summarize: cannot run: %s" % message, file=sys.stderr)
    sys.exit(1)


def read_sweeps(path):
    sweeps = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(str(error))
    for line in lines:
        words = line.split()
        if not words:
            continue
        arguments = dict(DEFAULTS)
        for word in words[1:]:
            if not word.startswith("+") or "=" not in word:
                cannot_run("sweep %s: plusarg %r is not +name=value" % (words[0], word))
            name, value = word[1:].split("=", 1)
            arguments[name] = value
        if arguments["probe_mode"] not in MODES:
            cannot_run("sweep %s: unknown mode %s" % (words[0], arguments["probe_mode"]))
        sweeps.append((words[0], arguments))
    if not sweeps:
        cannot_run("no sweep in %s" % path)
    return sweeps


# The stop points that a sweep must report, as (pulse, point)
def expected_stops(arguments):
    first = int(arguments["probe_pulse"])
    last = max(first, int(arguments["probe_pulse_to"]))
    start = int(arguments["probe_from"])
    return [(str(pulse), str(point)) for pulse in range(first, last + 1)
            for point in range(start, start + int(arguments["probe_count"]))]


def read_sweep(name, arguments, logs):
    """Stops of one sweep with their figures, its failures, and the number
    of stops taken at the first start tried"""
    failures = []
    try:
        status = open("%s/%s.status" % (logs, name)).read().strip()
    except OSError:
        status = None
    try:
        lines = open("%s/%s.log" % (logs, name)).read().splitlines()
    except OSError:
        return [], ["%s: no log" % name], 0

    # Bench status
    if status is None:
        failures.append("%s: no exit status, the sweep did not end" % name)
    elif status != "0":
        failures.append("%s: the bench exited with %s" % (name, status))

    # Lines
    trials = defaultdict(list)
    seen = defaultdict(int)
    unparsed = []
    for number, line in enumerate(lines, 1):
        match = RESULT_LINE.match(line)
        if match:
            fields = match.groupdict()
            trials[(fields["pulse"], fields["point"])].append(fields)
            continue
        for kind, pattern in KNOWN_LINES.items():
            match = pattern.match(line)
            if match:
                seen[kind] += 1
                if kind == "header" and (match["seed"] != arguments.get("seed")
                                         or float(match["period"]) != float(arguments.get("period_ns", "nan"))):
                    failures.append("%s: ran seed %s at %s ns, not the listed seed and period"
                                    % (name, match["seed"], match["period"]))
                if kind == "id" and int(match["lanes"]) != LANES:
                    failures.append("%s: the chip reports %s lanes, the probe reads %d" % (name, match["lanes"], LANES))
                if kind == "output_phase" and (match["fell"] != "0" or match["rose"] != "0"):
                    failures.append("%s: frame outputs changed off the out_clk fall" % name)
                if kind == "clock_phase" and match["short"] != "0":
                    failures.append("%s: out_clk phases shorter than a core period" % name)
                if kind == "fail":
                    failures.append("%s: %s" % (name, line))
                if kind == "frames" and match["errors"] != "0":
                    failures.append("%s: the bench counted %s errors" % (name, match["errors"]))
                break
        else:
            unparsed.append("%s.log:%d: %s" % (name, number, line[:120]))
    if unparsed:
        failures.append("%s: %d unparsed lines, the first %s" % (name, len(unparsed), unparsed[0]))
    for kind in ("header", "id", "frames", "pass"):
        if seen[kind] != 1:
            failures.append("%s: %d '%s' lines where one was due" % (name, seen[kind], kind))
    if seen["idle_result"]:
        failures.append("%s: %d lane results raised in idle" % (name, seen["idle_result"]))

    # Stops
    mode = arguments["probe_mode"]
    row, rise_phase, done = MODES[mode]
    if row == "detection":
        row = "detection, method %s" % arguments["probe_method"]
    search = arguments["probe_search"] != "0"
    stops = []
    expected = expected_stops(arguments)
    for key in set(trials) - set(expected):
        failures.append("%s: results for pulse %s point %s, which is not in the sweep" % ((name,) + key))
    missing = [key for key in expected if key not in trials]
    if missing:
        failures.append("%s: %d of %d stop points without a result, the first pulse %s point %s"
                        % (name, len(missing), len(expected), missing[0][0], missing[0][1]))
    for pulse, point in expected:
        results = trials.get((pulse, point))
        if not results:
            continue
        where = "%s:%s" % (name, point)
        for trial in results:
            if (trial["mode"], trial["method"]) != (mode, arguments["probe_method"]):
                failures.append("%s: mode %s method %s, not as listed" % (where, trial["mode"], trial["method"]))
            if trial["phase"] != rise_phase or trial["done"] != done:
                failures.append("%s: bist_en rose in %s with done %s, not in %s with done %s"
                                % (where, trial["phase"], trial["done"], rise_phase, done))
            if trial["errors"] != "0" or trial["idle_results"] != "0":
                failures.append("%s: %s bench errors, %s idle results" % (where, trial["errors"], trial["idle_results"]))
        late, searched = results[0], results[1:]
        if late["delay"] != LATE_DELAY or late["taken"] != "1":
            failures.append("%s: the late ping start (delay %s) was not taken" % (where, late["delay"]))
        stop = {"where": where, "row": row,
                "rise_to_end": max(int(trial["rise_to_end"]) for trial in results),
                "fall_to_end": max(int(trial["fall_to_end"]) for trial in results)}
        if search:
            taken = [trial for trial in searched if trial["taken"] == "1"]
            if len(taken) != 1 or taken[0] is not searched[-1]:
                failures.append("%s: no ping start taken in the search" % where)
            else:
                stop["start_after_fall"] = float(taken[0]["fall_to_pin"])
                stop["start_after_rise"] = float(taken[0]["rise_to_pin"])
        stops.append(stop)
    return stops, failures, seen["first_taken"]


def worst(stops, key):
    """The largest figure and the first stop that has it"""
    having = [stop for stop in stops if key in stop]
    if not having:
        return None, None
    top = max(stop[key] for stop in having)
    return top, next(stop["where"] for stop in having if stop[key] == top)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--sweeps", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--table")
    parser.add_argument("--details")
    parser.add_argument("--phase-end-limit", type=float, default=106)
    parser.add_argument("--stopped-end-limit", type=float, default=11)
    parser.add_argument("--detection-start-limit", type=float, default=110)
    parser.add_argument("--stopped-start-limit", type=float, default=10)
    parser.add_argument("--done-start-limit", type=float, default=5)
    options = parser.parse_args()

    # Sweeps
    stops, failures, bounds = [], [], 0
    sweeps = read_sweeps(options.sweeps)
    details = []
    for name, arguments in sweeps:
        sweep_stops, sweep_failures, sweep_bounds = read_sweep(name, arguments, options.logs)
        stops += sweep_stops
        failures += sweep_failures
        bounds += sweep_bounds
        line = "%s: %d stops, %d failures, %d taken at the first start tried" % (
            name, len(sweep_stops), len(sweep_failures), sweep_bounds)
        for key in ("rise_to_end", "fall_to_end", "start_after_rise", "start_after_fall"):
            figure, where = worst(sweep_stops, key)
            if figure is not None:
                line += ", %s %g at %s" % (key, figure, where.split(":")[1])
        details.append(line)

    # Table
    out = ["BIST stop probe: %d sweeps, %d stops; core_clk cycles after bist_en's rise or fall, worst over the stops"
           % (len(sweeps), len(stops)),
           "%-20s %6s %9s %9s %10s %10s  %s" % ("case", "stops", "rise>end", "fall>end", "start>rise", "start>fall",
                                                "worst stop: phase end / ping start")]
    for row in ROW_ORDER:
        row_stops = [stop for stop in stops if stop["row"] == row]
        if not row_stops:
            continue
        figures = [worst(row_stops, key) for key in ("rise_to_end", "fall_to_end", "start_after_rise",
                                                     "start_after_fall")]
        start_key = "start_after_rise" if row.startswith("detection") else "start_after_fall"
        start_where = worst(row_stops, start_key)[1] or "-"
        cells = ["%9d" % figures[0][0], "%9d" % figures[1][0]]
        cells += ["%10.2f" % figure if figure is not None else "%10s" % "-" for figure, _ in figures[2:]]
        out.append("%-20s %6d %s  %s / %s" % (row, len(row_stops), " ".join(cells), figures[0][1], start_where))
    out.append("start: the earliest ping start at the pins that was taken whole")
    if bounds:
        out.append("%d stops took the first start tried, which bounds their figure from above" % bounds)

    # Limits, each judged stop by stop. After a stop in detection the phase
    # ends, and a start is due, at the later of the rise plus its limit and
    # the fall plus the stopped run's limit.
    checks = [
        ("detection phase end", "after the rise", options.phase_end_limit,
         lambda stop: stop["row"].startswith("detection"), "rise_to_end",
         lambda stop: max(options.phase_end_limit,
                          stop["rise_to_end"] - stop["fall_to_end"] + options.stopped_end_limit)),
        ("detection ping start", "after the rise", options.detection_start_limit,
         lambda stop: stop["row"].startswith("detection"), "start_after_rise",
         lambda stop: max(options.detection_start_limit,
                          stop["start_after_rise"] - stop["start_after_fall"] + options.stopped_start_limit)),
        ("stopped run ping start", "after the fall", options.stopped_start_limit,
         lambda stop: stop["row"] in STOPPED_ROWS, "start_after_fall",
         lambda stop: options.stopped_start_limit),
        ("completed run ping start", "after the fall", options.done_start_limit,
         lambda stop: stop["row"] == "completed run", "start_after_fall",
         lambda stop: options.done_start_limit),
    ]
    verdicts = []
    for figure_name, case, limit, applies, key, stop_limit in checks:
        judged = [stop for stop in stops if applies(stop) and key in stop]
        if not judged:
            verdicts.append("%s: no stop to judge, limit %g %s" % (figure_name, limit, case))
            failures.append("%s %s: no stop to judge" % (figure_name, case))
            continue
        tightest = min(judged, key=lambda stop: stop_limit(stop) - stop[key])
        figure = tightest[key]
        within = figure <= stop_limit(tightest)
        verdicts.append("%s %g %s %g %s" % (figure_name, round(figure, 2), "<=" if within else ">",
                                            stop_limit(tightest), case))
        if not within:
            failures.append("%s %g cycles %s at %s exceeds its limit of %g"
                            % (figure_name, round(figure, 2), case, tightest["where"], stop_limit(tightest)))
    verdict = "PASS" if not failures else "FAIL, %d %s" % (len(failures), "failure" if len(failures) == 1 else "failures")
    out.append("limits: " + "; ".join(verdicts) + ": " + verdict)

    # Report
    text = "\n".join(["FAIL: " + failure for failure in failures[:40]] + out)
    print(text)
    if options.table:
        open(options.table, "w").write(text + "\n")
    if options.details:
        open(options.details, "w").write("\n".join(details + ["FAIL: " + failure for failure in failures]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
