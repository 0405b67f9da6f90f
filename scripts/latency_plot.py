#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]

GROUP_LINE = re.compile(r"GROUP (\d+) latency_cycles (-?\d+)")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)")
LEFT_LINE = re.compile(r"[\d.]+ ns: (\d+) groups left the chip, ")


class Failure(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# SPECIFICATION
def read_bound():
    path = ROOT / "doc/specification.rst"
    text = path.read_text()
    section = re.search(r"\nLatency\n~+\n(.*?)\n\S[^\n]*\n[~-]+\n", text, re.S)
    if not section:
        raise Failure(f"{path}: no Latency section")
    match = re.search(r"exactly\s+D\s+=\s+([\d,]+)\s+rx_clk\s+cycles", section.group(1))
    if not match:
        raise Failure(f"{path}: the Latency section gives no D in rx_clk cycles")
    return int(match.group(1).replace(",", ""))


# BENCH BUILD AND RUNS
# The sign-off adds the first clock's period last.
def period_argument(design):
    return f"+period_ns={design['clocks'][0]['period_ns']:g}"


def build_and_run(folder, design, threads):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set, so the kit's models can't be found")
    models = [Path(kit) / "ihp-sg13g2/libs.ref" / model for model in KIT_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        raise Failure(f"kit models missing: {missing}")
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", bench["top"], "-Mdir", str(folder / "obj")]
    for model in models:
        command += ["-v", str(model)]
    command += design["files"] + bench["files"]
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"the bench did not build, see {folder / 'build.log'}")

    period = period_argument(design)
    binary = folder / "obj" / f"V{bench['top']}"
    logs = folder / "runs"
    logs.mkdir(exist_ok=True)
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        print(f"bench run {name}")
        with open(logs / f"{name}.log", "w") as log:
            try:
                done = subprocess.run([str(binary)] + plusargs.split() + [period], cwd=ROOT, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=600)
            except subprocess.TimeoutExpired:
                raise Failure(f"bench run {name} timed out")
        if done.returncode != 0:
            raise Failure(f"bench run {name} exited {done.returncode}, see {logs / (name + '.log')}")
    return logs


# LOGS
def read_log(path):
    if not path.is_file():
        raise Failure(f"{path}: no such log")
    groups, figures, left, verdicts = [], {}, None, []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        where = f"{path}:{number}"
        if line.startswith("GROUP"):
            match = GROUP_LINE.fullmatch(line)
            if not match:
                raise Failure(f"{where}: unparsed group line '{line}'")
            groups.append((int(match.group(1)), int(match.group(2))))
        elif line.startswith("FIGURE"):
            match = FIGURE_LINE.fullmatch(line)
            if not match:
                raise Failure(f"{where}: unparsed figure line '{line}'")
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith("BENCH"):
            verdicts.append(line)
        elif LEFT_LINE.match(line):
            left = int(LEFT_LINE.match(line).group(1))

    if verdicts != ["BENCH PASS"]:
        raise Failure(f"{path}: the bench verdict is {verdicts or 'missing'}, not BENCH PASS alone")
    numbers = [group for group, _ in groups]
    if numbers != list(range(len(groups))):
        raise Failure(f"{path}: group lines are not numbered 0 to {len(groups) - 1} in order")
    latencies = [latency for _, latency in groups]

    # The per-group lines must agree with the bench's own figures.
    if not groups:
        if "latency_cycles" in figures or left is not None:
            raise Failure(f"{path}: latency figures but no group lines")
        return latencies
    if left != len(groups):
        raise Failure(f"{path}: {len(groups)} group lines, the bench counted {left} groups out")
    if figures.get("latency_cycles") != max(latencies):
        raise Failure(f"{path}: FIGURE latency_cycles {figures.get('latency_cycles')}, the group lines give {max(latencies)}")
    spread = max(latencies) - min(latencies)
    if figures.get("latency_spread_cycles") != spread:
        raise Failure(f"{path}: FIGURE latency_spread_cycles {figures.get('latency_spread_cycles')}, the group lines give {spread}")
    return latencies


# The commit of a build is read from git. Logs from elsewhere must name theirs.
def source_of_build(design):
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise Failure("git rev-parse failed, so the commit of the runs is unknown")
    inputs = ["design.json"] + design["files"] + design["bench"]["files"]
    inputs += [f"{folder}/*.hex" for folder in design["bench"]["data"]]
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + inputs, cwd=ROOT, capture_output=True, text=True)
    if changed.returncode != 0:
        raise Failure("git status failed")
    files = sorted(line[3:] for line in changed.stdout.splitlines())
    source = f"commit {head.stdout.strip()}"
    if files:
        source += " with local changes in " + ", ".join(files)
    return source


# TABLE
def write_table(path, results, source, built, png_name, plot_run, period):
    if built:
        how = (f"built with Verilator and the kit's models as ``make bench-gf`` builds it but at the default "
               f"GF_MULTS, and run once for each entry of the bench's run list with ``{period}`` added")
    else:
        how = "read from the logs of an earlier run of each entry of the bench's run list"
    text = (f"The figures come from the bench at {source}, {how}. {png_name} shows run ``{plot_run}``. "
            "Latency is counted in rx_clk cycles, from the edge that samples rx_sog to the edge that "
            "samples tx_sog.")
    lines = textwrap.wrap(f".. Generated by scripts/latency_plot.py from the bench runs of {source}. "
                          "Rerun the generator rather than editing this file.", 76, subsequent_indent="   ", break_on_hyphens=False)
    lines += [""] + textwrap.wrap(text, 76, break_on_hyphens=False) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bench run",
        "     - groups",
        "     - minimum",
        "     - maximum",
        "     - spread",
    ]
    empty = []
    for name, latencies in results:
        if not latencies:
            empty.append(name)
            continue
        lines += [
            f"   * - ``{name}``",
            f"     - {len(latencies)}",
            f"     - {min(latencies):,}",
            f"     - {max(latencies):,}",
            f"     - {max(latencies) - min(latencies):,}",
        ]
    if empty:
        names = ", ".join(f"``{name}``" for name in empty)
        lines += ["", f"No group leaves the chip in {names}, so it has no row."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# PICTURE
# The picture is drawn with KLayout's Qt painter, started on this same file.
def write_picture(path, latencies, bound, description, klayout):
    plot = {"output": str(path.resolve()), "latencies": latencies, "bound": bound,
            "description": description,
            "x_label": "group, in the order it leaves the chip",
            "y_label": "latency (rx_clk cycles)",
            "bound_label": f"specification D = {bound:,}",
            "data_label": "bench, each group"}
    with tempfile.TemporaryDirectory() as folder:
        data = Path(folder) / "plot.json"
        data.write_text(json.dumps(plot))
        path.unlink(missing_ok=True)
        path.parent.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        done = subprocess.run([klayout, "-z", "-nc", "-rx", "-rd", f"plot={data}", "-r", str(Path(__file__).resolve())],
                              env=environment, capture_output=True, text=True)
        if done.returncode != 0 or not path.is_file():
            raise Failure(f"KLayout did not draw {path}: {(done.stdout + done.stderr).strip()[-400:]}")


def nice_step(span, count):
    raw = span / max(count, 1)
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def draw(plot):
    import pya

    width, height = 760, 400
    left, right, top, bottom = 84, 24, 24, 64
    values = plot["latencies"]
    bound = plot["bound"]
    low, high = min(values + [bound]), max(values + [bound])
    margin = max(4, 0.15 * (high - low))
    step = nice_step(high - low + 2 * margin, 6)
    y_low = math.floor((low - margin) / step) * step
    y_high = math.ceil((high + margin) / step) * step
    x_low, x_high = -0.5, len(values) - 0.5

    def x_of(value):
        return left + (value - x_low) / (x_high - x_low) * (width - left - right)

    def y_of(value):
        return height - bottom - (value - y_low) / (y_high - y_low) * (height - top - bottom)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(255, 255, 255))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(13)
    painter.setFont(font)
    black = pya.QColor(0, 0, 0)
    grey = pya.QColor(215, 215, 215)
    blue = pya.QColor(31, 90, 166)
    red = pya.QColor(200, 30, 30)
    right_align = pya.Qt.AlignRight.to_i() | pya.Qt.AlignVCenter.to_i()
    centre = pya.Qt.AlignCenter.to_i()

    # GRID AND AXES
    tick = y_low
    while tick <= y_high + 1e-9:
        painter.setPen(pya.QPen(grey))
        painter.drawLine(pya.QPointF(left, y_of(tick)), pya.QPointF(width - right, y_of(tick)))
        painter.setPen(pya.QPen(black))
        painter.drawText(pya.QRectF(0, y_of(tick) - 10, left - 8, 20), right_align, f"{tick:,.0f}")
        tick += step
    x_step = max(1, int(nice_step(len(values), 12)))
    for group in range(0, len(values), x_step):
        painter.setPen(pya.QPen(black))
        painter.drawLine(pya.QPointF(x_of(group), height - bottom), pya.QPointF(x_of(group), height - bottom + 5))
        painter.drawText(pya.QRectF(x_of(group) - 20, height - bottom + 6, 40, 18), centre, str(group))
    painter.setPen(pya.QPen(black))
    painter.drawRect(pya.QRectF(left, top, width - left - right, height - top - bottom))
    painter.drawText(pya.QRectF(left, height - 26, width - left - right, 20), centre, plot["x_label"])
    painter.save()
    painter.translate(18, (top + height - bottom) / 2)
    painter.rotate(-90)
    painter.drawText(pya.QRectF(-150, -10, 300, 20), centre, plot["y_label"])
    painter.restore()

    # BOUND
    pen = pya.QPen(red)
    pen.setWidthF(2.0)
    pen.setStyle(pya.Qt.DashLine)
    painter.setPen(pen)
    painter.drawLine(pya.QPointF(left, y_of(bound)), pya.QPointF(width - right, y_of(bound)))

    # GROUPS
    pen = pya.QPen(blue)
    pen.setWidthF(1.0)
    painter.setPen(pen)
    for group in range(1, len(values)):
        painter.drawLine(pya.QPointF(x_of(group - 1), y_of(values[group - 1])), pya.QPointF(x_of(group), y_of(values[group])))
    painter.setBrush(pya.QBrush(blue))
    for group, value in enumerate(values):
        painter.drawEllipse(pya.QPointF(x_of(group), y_of(value)), 4.0, 4.0)

    # LEGEND
    box_left, box_top = width - right - 230, top + 10
    box = pya.QRectF(box_left, box_top, 220, 50)
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
    painter.setPen(pya.QPen(grey))
    painter.drawRect(box)
    painter.setPen(pya.QPen(blue))
    painter.setBrush(pya.QBrush(blue))
    painter.drawEllipse(pya.QPointF(box_left + 20, box_top + 15), 4.0, 4.0)
    pen = pya.QPen(red)
    pen.setWidthF(2.0)
    pen.setStyle(pya.Qt.DashLine)
    painter.setPen(pen)
    painter.drawLine(pya.QPointF(box_left + 8, box_top + 35), pya.QPointF(box_left + 32, box_top + 35))
    painter.setPen(pya.QPen(black))
    left_align = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i()
    painter.drawText(pya.QRectF(box_left + 40, box_top + 6, 175, 18), left_align, plot["data_label"])
    painter.drawText(pya.QRectF(box_left + 40, box_top + 26, 175, 18), left_align, plot["bound_label"])
    painter.end()

    image.setText("Software", "scripts/latency_plot.py")
    image.setText("Description", plot["description"])
    if not image.save(plot["output"], "PNG"):
        raise SystemExit(f"could not write {plot['output']}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    origin = parser.add_mutually_exclusive_group(required=True)
    origin.add_argument("--logs", type=Path, help="folder with one <run>.log for every bench run")
    origin.add_argument("--build", type=Path, help="folder in which to build and run the bench")
    parser.add_argument("--commit", help="with --logs: the commit, and any local changes, that the logs were made at")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--plot-run", default="test=workload")
    parser.add_argument("--png", type=Path, default=ROOT / "doc/latency.png")
    parser.add_argument("--table", type=Path, default=ROOT / "doc/latency.inc")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        bound = read_bound()
        if args.build:
            source = source_of_build(design)
            logs = build_and_run(args.build, design, args.threads)
        elif args.commit:
            source = f"commit {args.commit}"
            logs = args.logs
        else:
            raise Failure("--logs needs --commit to name the commit of the logs")
        names = [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]
        if args.plot_run not in names:
            raise Failure(f"{args.plot_run} is not one of the bench runs {names}")
        results = [(name, read_log(logs / f"{name}.log")) for name in names]
        for name, latencies in results:
            if latencies:
                print(f"{name}: {len(latencies)} group(s), latency {min(latencies)} to {max(latencies)}, "
                      f"spread {max(latencies) - min(latencies)} rx_clk cycles")
            else:
                print(f"{name}: no group left the chip")
        plotted = dict(results)[args.plot_run]
        if not plotted:
            raise Failure(f"{args.plot_run} has no groups to plot")
        description = (f"Generated by scripts/latency_plot.py: latency of each group in bench run {args.plot_run}, "
                       f"{source}, against D = {bound} rx_clk cycles")
        write_picture(args.png, plotted, bound, description, args.klayout)
        write_table(args.table, results, source, args.build is not None, args.png.name, args.plot_run,
                    period_argument(design))
    except OSError as error:
        print(f"latency_plot: FAIL: {error}", file=sys.stderr)
        return 1
    except Failure as failure:
        print(f"latency_plot: FAIL: {failure}", file=sys.stderr)
        return 1
    print(f"latency_plot: wrote {args.png} and {args.table}")
    return 0


if __name__ == "__main__":
    if "plot" in globals():
        draw(json.loads(Path(globals()["plot"]).read_text()))
    else:
        sys.exit(main())
