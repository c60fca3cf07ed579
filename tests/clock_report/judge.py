"""Clock report: each figure of the sta sessions against its limit; exits 1 unless every one passes."""

import argparse
import collections
import pathlib
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder holding flat/MODE/CORNER and alone/MODE/CORNER")
parser.add_argument("--sessions", required=True, nargs="+", help="MODE/CORNER")
parser.add_argument("--clocks", required=True, nargs="+")
parser.add_argument("--limits", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

LIMITS = ("insertion_ps", "skew_ps", "port_latency_ps", "hold_buffer_area_pct", "slvt_cell_pct")
# The requirements put hold buffers under their limit and every other figure at most at its own.
UNDER = ("hold_buffer_area_pct",)
SRAM = "fakeram_256x128"

lines = []
failures = []
development = False


def record(scope, name, value, limit, passed, detail=""):
    """passed is None for a figure without a limit."""
    status = "INFO" if passed is None else "PASS" if passed else "FAIL"
    if passed is False:
        failures.append(f"{scope} {name}")
    shown = value if isinstance(value, str) else f"{value:.2f}"
    bound = f"{limit:g}" if isinstance(limit, float) else limit
    lines.append(f"figure {scope} {name} {shown} {bound} {status} {detail}".rstrip())


def within(name, value, limit):
    """A figure against its limit, strictly where the requirements say under."""
    return value < limit if name in UNDER else value <= limit


def read_session(path):
    """The session's rows, or None if the file is missing or unfinished."""
    if not path.is_file():
        return None
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    return rows if rows and rows[-1] == ["complete"] else None


limits = {}
for line in pathlib.Path(arguments.limits).read_text().splitlines():
    words = line.split("#")[0].split()
    if words:
        limits[words[0]] = float(words[1])
absent = [name for name in LIMITS if name not in limits]
if absent:
    sys.exit(f"clock report: {arguments.limits} gives no {', '.join(absent)}")

reports = pathlib.Path(arguments.reports)
cells = None
for session in arguments.sessions:
    mode, corner = session.split("/")
    flat = read_session(reports / "flat" / mode / corner / "clock.txt")
    alone = read_session(reports / "alone" / mode / corner / "clock.txt")
    for name, rows in (("flat", flat), ("alone", alone)):
        if rows is None:
            record(session, f"{name}_session", "missing", "-", False, "no complete clock.txt")
    if flat is None or alone is None:
        continue
    for name, rows in (("flat", flat), ("alone", alone)):
        parasitics = next(row[1] for row in rows if row[0] == "parasitics")
        lines.append(f"parasitics {session} {name} {parasitics}")
        development |= parasitics != "extracted" or ["development", "0"] not in rows
        unclocked = next(int(row[1]) for row in rows if row[0] == "unclocked")
        record(session, f"{name}_unclocked_sinks", str(unclocked), "-", None)
        # A node that the SPEF reader does not find loses its wire pieces.
        warnings = next((int(row[1]) for row in rows if row[0] == "spef_warnings"), None)
        record(session, f"{name}_spef_warnings", "missing" if warnings is None else str(warnings), "0",
               warnings == 0, "warnings of the SPEF reader")

    # Insertion delay, skew and slew at register and SRAM clock pins
    pins = collections.defaultdict(list)
    for row in flat:
        if row[0] == "pin":
            clock, kind, name, late, early, slew = row[1:]
            pins[clock].append((float(late), float(early), float(slew), name, kind))
    calls = [row[1:] for row in flat if row[0] == "max_transition"]
    for clock in arguments.clocks:
        scope = f"{session}/{clock}"
        reached = pins.get(clock, [])
        if not reached:
            record(scope, "insertion_ps", "missing", limits["insertion_ps"], False, "the clock reaches no register or SRAM")
            continue
        latest = max(reached)
        earliest = min(reached)
        kinds = collections.Counter(pin[4] for pin in reached)
        count = f"{kinds['register']} register and {kinds['sram']} SRAM clock pins"
        record(scope, "insertion_ps", latest[0], limits["insertion_ps"], latest[0] <= limits["insertion_ps"],
               f"latest at {latest[3]}; {count}")
        skew = latest[0] - earliest[0]
        record(scope, "skew_ps", skew, limits["skew_ps"], skew <= limits["skew_ps"],
               f"{latest[3]} at {latest[0]:.2f}, {earliest[3]} at {earliest[0]:.2f}")

        # Only a limit that the SDC sets on this clock or on the whole design counts.
        bounds = []
        unread = []
        for call in calls:
            value = next((float(word) for word in call if re.fullmatch(r"[\d.]+", word)), None)
            clocks = [word[7:].split(",") for word in call if word.startswith("clocks:")]
            others = [word for word in call if word.startswith("objects:")]
            if others:
                unread.append(" ".join(call))
            elif "-data_path" in call:
                continue
            elif not clocks or any(clock in group for group in clocks):
                bounds.append(value)
        slowest = max(reached, key=lambda pin: pin[2])
        if unread:
            record(scope, "clock_slew_ps", slowest[2], "?", False, f"set_max_transition on pins or ports is not read here: {unread[0]}")
        elif bounds:
            record(scope, "clock_slew_ps", slowest[2], min(bounds), slowest[2] <= min(bounds), f"at {slowest[3]}")
        else:
            record(scope, "clock_slew_ps", slowest[2], "none", None, f"at {slowest[3]}; no SDC sets max_transition on this clock")

    # Partition clock latency, budget against flat
    budget = next(float(row[2]) for row in alone if row[0] == "budget")
    registers = [row[3] for row in alone if row[0] == "pin" and row[1] == "core_clk" and row[2] == "register"]
    middle = {row[3]: (float(row[4]) + float(row[5])) / 2 for row in flat if row[0] == "pin" and row[1] == "core_clk"}
    drivers = {row[1]: (row[3], float(row[4])) for row in flat if row[0] == "driver" and row[2] == "core_clk"}
    instances = sorted({row[1] for row in flat if row[0] == "cells" and row[1] != "spine"})
    alone_mean = statistics.mean((float(row[4]) + float(row[5])) / 2 for row in alone if row[0] == "pin" and row[3] in registers)
    record(f"{session}/txg_part", "budget_clock_latency_ps", budget, "-", None,
           f"mean arrival at {len(registers)} registers alone (this report's own mean: {alone_mean:.2f})")
    for instance in instances:
        scope = f"{session}/{instance}"
        found = [middle[f"{instance}/{name}"] for name in registers if f"{instance}/{name}" in middle]
        if instance not in drivers or len(found) != len(registers):
            record(scope, "port_latency_ps", "missing", limits["port_latency_ps"], False,
                   f"{len(found)} of {len(registers)} registers found flat; clock driver {'found' if instance in drivers else 'missing'}")
            continue
        driver, start = drivers[instance]
        latency = statistics.mean(found) - start
        difference = latency - budget
        record(scope, "port_latency_ps", latency, limits["port_latency_ps"], abs(difference) <= limits["port_latency_ps"],
               f"flat minus budget {difference:+.2f}; counted from {driver} at {start:.2f}")

    if cells is None:
        cells = [row[1:] for row in flat if row[0] == "cells"]

# Hold buffers and SLVT cells, over standard cells
if cells:
    levels = collections.defaultdict(lambda: collections.Counter())
    for level, master, hold, count, area in cells:
        if master == SRAM:
            continue
        for scope in (level, "txg_top"):
            levels[scope]["cells"] += int(count)
            levels[scope]["area"] += int(count) * float(area)
            levels[scope]["hold"] += int(count) * int(hold)
            levels[scope]["hold_area"] += int(count) * int(hold) * float(area)
            levels[scope]["slvt"] += int(count) * master.endswith("_SL")
    for scope, totals in sorted(levels.items(), key=lambda item: item[0] != "txg_top"):
        judged = scope == "txg_top"
        share = 100 * totals["hold_area"] / totals["area"]
        record(scope, "hold_buffer_area_pct", share, limits["hold_buffer_area_pct"] if judged else "-",
               within("hold_buffer_area_pct", share, limits["hold_buffer_area_pct"]) if judged else None,
               f"{totals['hold']} hold buffers, {totals['hold_area']:.1f} of {totals['area']:.1f} um2")
        share = 100 * totals["slvt"] / totals["cells"]
        record(scope, "slvt_cell_pct", share, limits["slvt_cell_pct"] if judged else "-",
               within("slvt_cell_pct", share, limits["slvt_cell_pct"]) if judged else None, f"{totals['slvt']} of {totals['cells']} standard cells")
else:
    record("txg_top", "hold_buffer_area_pct", "missing", limits["hold_buffer_area_pct"], False, "no flat session counted cells")

if development:
    verdict = "DEVELOPMENT"
    lines = [line.replace(" PASS", " MET", 1) if line.startswith("figure ") else line for line in lines]
else:
    verdict = "FAIL" if failures else "PASS"
lines.append(f"verdict {verdict}" + (f" ({len(failures)} failed: {', '.join(failures[:6])})" if failures else ""))
if development:
    lines.append("note development run: not a sign-off result")
pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("parasitics ")))
sys.exit(0 if verdict == "PASS" else 1)
