"""Flat timing summary over the sta sessions; exits 1 unless every session passes."""

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder holding MODE/CORNER session folders")
parser.add_argument("--sessions", required=True, nargs="+", help="MODE/CORNER")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

lines = []
failures = []
development = False


def check(session, name, passed, detail):
    status = "PASS" if passed else "FAIL"
    if not passed:
        failures.append(f"{session} {name}")
    lines.append(f"check {session} {name} {status} {detail}")


def number(text):
    return None if text == "none" else float(text)


reports = pathlib.Path(arguments.reports)
for session_name in arguments.sessions:
    mode, corner = session_name.split("/")
    session = f"{mode}/{corner}"
    folder = reports / mode / corner

    # Files and their sections
    missing = [name for name in ("figures.txt", "setup.rpt", "hold.rpt", "boundary.rpt", "annotation.rpt")
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    check(session, "files", not missing, "missing " + " ".join(missing) if missing else "all present")
    if missing:
        continue
    rows = [line.split() for line in (folder / "figures.txt").read_text().splitlines() if line.strip()]
    figures = {row[1]: row[2] for row in rows if row[0] == "figure"}
    fields = {row[0]: row[1:] for row in rows if row[0] in ("session", "parasitics", "development", "complete")}
    sections = {
        "complete": "complete" in fields,
        "session": fields.get("session") == [mode, corner] and "development" in fields,
        "setup figures": all(f"setup_{key}" in figures for key in ("wns_ps", "tns_ps", "violating_endpoints")),
        "hold figures": all(f"hold_{key}" in figures for key in ("wns_ps", "tns_ps", "violating_endpoints")),
        "setup paths": "slack" in (folder / "setup.rpt").read_text(),
        "hold paths": "slack" in (folder / "hold.rpt").read_text(),
    }
    boundary = [row[1:] for row in rows if row[0] == "boundary"]
    instances = sorted({row[0] for row in boundary})
    shape = {instance: sorted(tuple(row[1:4]) for row in boundary if row[0] == instance) for instance in instances}
    sections["boundary"] = len(instances) == 4 and len({tuple(entries) for entries in shape.values()}) == 1 and bool(boundary)
    lost = [name for name, present in sections.items() if not present]
    check(session, "sections", not lost, "missing " + ", ".join(lost) if lost else "all present")
    if lost:
        continue

    # Parasitics
    parasitics = fields["parasitics"][0]
    development |= fields["development"] != ["0"] or parasitics != "extracted"
    annotation = {row[1]: int(row[2]) for row in rows if row[0] == "annotation"}
    misses = [f"{row[2]} (driver {row[1]})" for row in rows if row[0] == "unannotated"]
    loaded = annotation.get("unannotated", -1) - annotation.get("loadless", 0)
    lines.append(f"parasitics {session} {parasitics}")
    if parasitics != "extracted":
        lines.append(f"note {session} parasitics not judged: a development run without SPEF")
    else:
        lines.append(f"figure {session} loadless_drivers {annotation.get('loadless')}")
        lines.append(f"figure {session} loadless_ports {annotation.get('loadless_ports')}")
        for miss in misses:
            lines.append(f"unannotated {session} {miss}")
        detail = (f"{loaded} unannotated and {annotation.get('partial')} partially annotated drivers with loads, "
                  f"{annotation.get('loadless')} load-less drivers skipped ({annotation.get('loadless_ports')} ports), "
                  f"{annotation.get('spef_warnings')} warnings of the SPEF reader")
        if misses:
            detail += ", nets " + ", ".join(misses[:4]) + (f" and {len(misses) - 4} more" if len(misses) > 4 else "")
        passed = ("loadless" in annotation and loaded == len(misses) == 0 and annotation.get("partial") == 0
                  and annotation.get("spef_warnings") == 0)
        check(session, "parasitics", passed, detail)

    # Port budget references
    references = [row[1:3] for row in rows if row[0] == "reference"]
    inside = [pin for _, pin in references if pin.split("/")[0] in instances]
    for clock, pin in references:
        lines.append(f"reference {session} {clock} {pin}")
    check(session, "references", bool(references) and not inside,
          f"{len(references)} reference pins" + (f", {len(inside)} inside a partition" if inside else ", all in the spine"))

    # Slack
    for key, value in figures.items():
        lines.append(f"figure {session} {key} {value}")
    for kind in ("setup", "hold"):
        worst = number(figures[f"{kind}_wns_ps"])
        detail = "no path is timed" if worst is None else (
            f"wns {worst:.2f} ps, tns {figures[f'{kind}_tns_ps']} ps, "
            f"{figures[f'{kind}_violating_endpoints']} violating endpoints")
        check(session, kind, worst is not None and worst >= 0 and figures[f"{kind}_violating_endpoints"] == "0", detail)
    for row in rows:
        if row[0] == "path":
            lines.append(f"path {session} {' '.join(row[1:])}")

    # Partition boundary
    for row in boundary:
        lines.append(f"boundary {session} {' '.join(row)}")

if development:
    verdict = "DEVELOPMENT"
elif failures:
    verdict = "FAIL"
else:
    verdict = "PASS"
if development:
    lines = [line.replace(" PASS ", " MET ", 1) if line.startswith("check ") else line for line in lines]
lines.append(f"verdict {verdict}" + (f" ({len(failures)} failed: {', '.join(failures[:6])})" if failures else ""))
if development:
    lines.append("note development run: not a sign-off result")
text = "\n".join(lines) + "\n"
pathlib.Path(arguments.output).write_text(text)
for line in lines:
    if line.startswith(("check ", "verdict ", "note ")):
        print(line)
sys.exit(0 if verdict == "PASS" else 1)
