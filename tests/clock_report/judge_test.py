"""The clock report's judge on made-up sessions: hold buffers must stay under
their limit and SLVT cells at most at theirs. Exits 1 unless each case gets
the status it must."""

import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).parent
SESSION = "func/ss"

# (name, figure, cells rows as (master, hold, count, area), status it must get)
CASES = [
    ("hold share of exactly the limit", "hold_buffer_area_pct",
     [("HB1xp67_ASAP7_75t_R", 1, 1, 1.0), ("INVx1_ASAP7_75t_R", 0, 9, 1.0)], "10.00", "FAIL"),
    ("hold share just under the limit", "hold_buffer_area_pct",
     [("HB1xp67_ASAP7_75t_R", 1, 1, 0.999), ("INVx1_ASAP7_75t_R", 0, 1, 9.001)], "9.99", "PASS"),
    ("SLVT share of exactly the limit", "slvt_cell_pct",
     [("INVx1_ASAP7_75t_SL", 0, 8, 1.0), ("INVx1_ASAP7_75t_R", 0, 17, 1.0)], "32.00", "PASS"),
    ("SLVT share over the limit", "slvt_cell_pct",
     [("INVx1_ASAP7_75t_SL", 0, 9, 1.0), ("INVx1_ASAP7_75t_R", 0, 16, 1.0)], "36.00", "FAIL"),
]

HEAD = ["parasitics extracted", "development 0", "spef_warnings 0", "unclocked 0"]


def write_session(folder, cells):
    flat = folder / "flat" / SESSION
    alone = folder / "alone" / SESSION
    flat.mkdir(parents=True)
    alone.mkdir(parents=True)
    rows = HEAD + ["pin core_clk register u_part0/r1 500 490 20", "driver u_part0 core_clk drv 100"]
    rows += [f"cells u_part0 {master} {hold} {count} {area}" for master, hold, count, area in cells]
    (flat / "clock.txt").write_text("\n".join(rows + ["complete"]) + "\n")
    rows = HEAD + ["budget core_clk 400", "pin core_clk register r1 400 390 20"]
    (alone / "clock.txt").write_text("\n".join(rows + ["complete"]) + "\n")


missed = 0
for name, figure, cells, value, status in CASES:
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        write_session(folder, cells)
        subprocess.run([sys.executable, str(HERE / "judge.py"), "--reports", str(folder), "--sessions", SESSION,
                        "--clocks", "core_clk", "--limits", str(HERE / "limits.txt"),
                        "--output", str(folder / "report.txt")], capture_output=True, check=False)
        report = folder / "report.txt"
        lines = report.read_text().splitlines() if report.is_file() else []
    found = [line.split() for line in lines if line.startswith(f"figure txg_top {figure} ")]
    if len(found) != 1:
        print(f"judge_test: MISS {name}: no line for txg_top {figure} in the report")
        missed += 1
    elif found[0][3] != value or found[0][5] != status:
        print(f"judge_test: MISS {name}: {' '.join(found[0][:6])}, must be {value} {status}")
        missed += 1
    else:
        print(f"judge_test: ok {name}: {value} {status}")
print(f"judge_test: {'FAIL' if missed else 'pass'}, {missed} of {len(CASES)} cases missed")
sys.exit(1 if missed else 0)
