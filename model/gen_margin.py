#!/usr/bin/env python3
import argparse
import contextlib
import io
import multiprocessing
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csm_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

GEOMETRY = m.Geometry(16, 8, 8)
PICTURES = 6
PAUSE = 1500
SEED = 411
LONGEST_LEAD = 64
RUN_SECONDS = 120

# Clock period in ps and the ready pattern at the UHBR20 duty of that clock
PERIODS = [(943, g.READY_UHBR), (909, g.READY_UHBR_FAST)]

# The peak depends on where the input falls against the ready pattern (7 or
# 49 cycles) and the FEC group (63 words), so each round's pause is 11 cycles
# longer than the last. Fourteen rounds take every phase of the 7-cycle
# pattern twice and spread over the other two.
ROUNDS = [PAUSE + 11 * k for k in range(14)]


class MeasurementError(Exception):
    pass


# CASE
def margin_case(name, ready, lead, bad):
    # In each round both links send the same pictures back to back at one
    # word a cycle, link 0 starting lead cycles late. These pictures may be
    # lost, since an overflow is one of the outcomes. The figures are read
    # at a hold after the last round, and one more picture in step follows,
    # because the bench needs the last expected frame to be required.
    case = g.Case(name, SEED)
    outcome = g.Outcome()
    g.startup(case, GEOMETRY, ready=ready)
    number = 0

    # Measured rounds
    for pause in ROUNDS:
        case.mark()
        for link in case.links:
            link.gap(pause)
        case.mark()
        case.links[0].gap(lead)
        for _ in range(PICTURES):
            sides = [case.picture(k, GEOMETRY, number, layout=g.whole_line) for k in range(2)]
            outcome.expect(sides, False)
            number += 1
    for link in case.links:
        link.gap(PAUSE)

    # Figures
    figures = case.hold()
    case.cmd("WAIT_HOLD", figures)
    for link_index, address in enumerate(m.ADDR_PEAK_DESC):
        if not (bad and link_index == 1):
            case.cmd("FIGURE_READ", address, 0, 48)
    case.read(m.ADDR_ABORT_CAUSE, 0, 0)
    case.read(m.ADDR_FRAMES_SENT, 0, 0)
    case.cmd("RELEASE", figures)

    # Closing picture
    case.mark()
    sides = [case.picture(k, GEOMETRY, number, layout=g.whole_line) for k in range(2)]
    outcome.expect(sides, True)
    case.lockstep()
    g.picture_reads(case, (0, 0xFFFF))
    g.finish(case, outcome)


def generate(name, build):
    for offset in range(100):
        g.SEED_OFFSET[name] = 1000 * offset
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                return build()
        except g.FalseVss:
            continue
    raise MeasurementError("%s: no seed without chance VSS patterns" % name)


# LEAD CASE
LEAD_SEED = 381
LEAD_GEOMETRIES = [
    m.Geometry(4096, 1, 8),
    m.Geometry(3840, 1, 8),
    m.Geometry(3584, 1, 8),
    m.Geometry(2048, 2, 8),
    m.Geometry(1024, 4, 8),
    m.Geometry(512, 8, 8),
]
CLOSING = m.Geometry(64, 2, 2)
DRAIN = 3000
DUTY = {g.READY_UHBR: "0.572", g.READY_UHBR_FAST: "0.551"}

# Shapes at which a table of 16 entries can fill before the buffer: three to
# eight slices of 16 to 64 bytes, and lines of about 4096 bytes at six to
# eight slices. Six-line pictures, one packet a chunk or a line in one packet.
SHAPE_GEOMETRIES = [m.Geometry(chunk_bytes, slices, 6) for slices in range(3, 9) for chunk_bytes in (16, 32, 48, 64)]
SHAPE_GEOMETRIES += [m.Geometry(680, 6, 6), m.Geometry(584, 7, 6), m.Geometry(512, 8, 6)]
LAYOUTS = {"chunk": g.one_chunk_packets, "line": g.whole_line}


class HeaderStream(g.LinkStream):
    def __init__(self):
        super().__init__()
        self.headers = []

    def packet(self, data, kind=None):
        if kind in ("vss", "hss"):
            self.headers.append((kind, self.bytes))
        super().packet(data, kind)


def lead_case(name, geometry, ready, leading, lead, bad, layout):
    # The three pictures of gen_cases' lead case, with either link ahead and
    # either duty. They may be lost here, so that a failing lead gives its
    # figures instead of stopping the bench. The figures are read at a hold
    # once the output has drained, and a small picture in step follows
    # because the bench needs the last expected frame to be required.
    case = g.Case(name, LEAD_SEED)
    case.links = [HeaderStream(), HeaderStream()]
    outcome = g.Outcome()
    g.startup(case, geometry, ready=ready)
    case.mark()
    case.links[1 - leading].gap(lead)
    for number in range(1, 4):
        sides = [case.picture(k, geometry, number, layout=LAYOUTS[layout]) for k in range(2)]
        outcome.expect(sides, False)
    for link in case.links:
        link.gap(DRAIN)

    # Figures
    figures = case.hold()
    case.cmd("WAIT_HOLD", figures)
    if not bad:
        case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[leading], 0, 1536)
    case.cmd("FIGURE_READ", m.ADDR_PEAK_DESC[leading], 0, 48)
    case.read(m.ADDR_ABORT_CAUSE, 0, 0)
    case.read(m.ADDR_FRAMES_SENT, 0, 0)
    case.configure(figures, CLOSING, enable=False)
    case.cmd("RELEASE", figures)

    # Closing picture
    case.mark()
    sides = [case.picture(k, CLOSING, 4) for k in range(2)]
    outcome.expect(sides, True)
    case.lockstep()
    g.picture_reads(case, (0, 0xFFFF))
    case.read(m.ADDR_FRAMES_SENT, 0, 0)
    g.finish(case, outcome)
    return case


def skew_bound(case, leading):
    # Word offset of the leading link's third HSS after its VSS. The later VSS
    # must arrive before it, so the largest lead inside the bound is one word
    # less.
    headers = case.links[leading].headers
    start = next(position for kind, position in headers if kind == "vss")
    lines = [position for kind, position in headers if kind == "hss" and position > start]
    if len(lines) < 3 or start % 4:
        raise MeasurementError("%s: no third HSS after a word-aligned VSS on link %d" % (case.name, leading))
    return (lines[2] - start) // 4


# RUN
def all_figures(pattern, text, what, log, base=10):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise MeasurementError("no %s in %s" % (what, log))
    return [int(value, base) for value in found]


def one_figure(pattern, text, what, log, base=10):
    found = all_figures(pattern, text, what, log, base)
    if len(found) > 1:
        raise MeasurementError("%d values of %s in %s" % (len(found), what, log))
    return found[0]


def run(bench, out, name, period_ps):
    log = os.path.join(out, name + ".log")
    command = [bench, "+test=" + name, "+period_ns=%.3f" % (period_ps / 1000.0), "+verbose"]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            raise MeasurementError("%s timed out after %d s, see %s" % (name, RUN_SECONDS, log))
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    failure = re.search(r"^BENCH FAIL.*$", text, re.MULTILINE)
    if result.returncode != 0 or failure or not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        reason = failure.group(0) if failure else "exit code %d" % result.returncode
        raise MeasurementError("%s did not finish: %s, see %s" % (name, reason, log))
    return text, log, seconds


# ABORT_CAUSE and FRAMES_SENT are read with an empty mask, so only the bench's
# verbose lines show them.
def desc_figures(text, log):
    return {
        "peak_desc_0": one_figure(r"^FIGURE peak_desc_0 (\d+)$", text, "PEAK_DESC_0", log),
        "peak_desc_1": one_figure(r"^FIGURE peak_desc_1 (\d+)$", text, "PEAK_DESC_1", log),
        "cause": one_figure(r"^read 0030: ([0-9a-f]{8})$", text, "ABORT_CAUSE", log, 16) & 0x3FF,
        "frames": one_figure(r"^read 005c: ([0-9a-f]{8})$", text, "FRAMES_SENT", log, 16) & 0xFFFF,
        "aborts": one_figure(r"^checked \d+ frames, .* (\d+) aborts$", text, "abort count", log),
    }


def lead_figures(text, log, leading):
    figures = {
        "peak_rob": one_figure(r"^FIGURE peak_rob_%d (\d+)$" % leading, text, "PEAK_ROB_%d" % leading, log),
        "peak_desc": one_figure(r"^FIGURE peak_desc_%d (\d+)$" % leading, text, "PEAK_DESC_%d" % leading, log),
        "cause": one_figure(r"^read 0030: ([0-9a-f]{8})$", text, "ABORT_CAUSE", log, 16) & 0x3FF,
        "aborts": one_figure(r"^checked \d+ frames, .* (\d+) aborts$", text, "abort count", log),
    }

    # FRAMES_SENT at the hold and at the end, where the closing picture must
    # be the only frame added. More means that the hold was read too early.
    frames = [value & 0xFFFF for value in all_figures(r"^read 005c: ([0-9a-f]{8})$", text, "FRAMES_SENT", log, 16)]
    if len(frames) != 2 or frames[1] != frames[0] + 1:
        raise MeasurementError("FRAMES_SENT read %s at the hold and the end, see %s" % (frames, log))
    figures["frames"] = frames[0]
    figures["merged"] = frames[0] == 3 and not figures["cause"] and not figures["aborts"]
    return figures


# TABLE
HEADING = "%9s %10s %11s %11s %11s %6s %11s %7s" % (
    "period_ps", "lead_words", "peak_desc_0", "peak_desc_1", "frames_sent", "aborts", "abort_cause", "seconds")


def row(period_ps, lead, figures):
    frames = "%d/%d" % (figures["frames"], PICTURES * len(ROUNDS))
    return "%9d %10d %11d %11d %11s %6d %11s %7.1f" % (
        period_ps, lead, figures["peak_desc_0"], figures["peak_desc_1"], frames, figures["aborts"],
        "0x%03x" % figures["cause"], figures["seconds"])


LEAD_HEADING = "%-8s %7s %9s %5s %7s %11s %12s %8s %20s %8s %9s %11s %4s" % (
    "chunks", "packets", "period_ps", "duty", "leading", "bound_words", "largest_pass", "to_bound", "first_fail",
    "peak_rob", "peak_desc", "fail_cause", "runs")
RUN_HEADING = "%-38s %4s %6s %5s %8s %9s %6s %7s" % (
    "case", "bits", "frames", "cause", "peak_rob", "peak_desc", "aborts", "seconds")


def lead_row(setting, result):
    geometry, period_ps, ready, leading, layout = setting
    passed, failed = result["passed"], result["failed"]
    return "%-8s %7s %9d %5s %7s %11d %12s %8s %20s %8s %9s %11s %4d" % (
        "%dx%d" % (geometry.chunk_bytes, geometry.slices), "a " + layout, period_ps, DUTY[ready],
        "link %d" % leading,
        result["bound"], "none" if passed is None else passed[0],
        "-" if passed is None else result["bound"] - passed[0],
        "none up to the bound" if failed is None else failed[0],
        "-" if passed is None else passed[1]["peak_rob"], "-" if passed is None else passed[1]["peak_desc"],
        "-" if failed is None else "0x%03x" % failed[1]["cause"], result["runs"])


# DESCRIPTOR TABLE MEASUREMENT
def measure_desc(bench, out, bad, show):
    show(HEADING)
    for period_ps, ready in PERIODS[:1] if bad else PERIODS:
        for lead in range(LONGEST_LEAD + 1):
            name = "margin_%d_lead_%d" % (period_ps, lead)
            generate(name, lambda: margin_case(name, ready, lead, bad))
            text, log, seconds = run(bench, out, name, period_ps)
            figures = desc_figures(text, log)
            figures["seconds"] = seconds
            show(row(period_ps, lead, figures))
            if figures["aborts"] or figures["cause"]:
                break
        else:
            show("no abort at %d ps up to a lead of %d words" % (period_ps, LONGEST_LEAD))


# LEAD MEASUREMENT
# Each setting is searched in a process of its own, because generating a case
# takes about as long as the bench run.
class Stopped(Exception):
    pass


STOP = None


def start_worker(stop):
    global STOP
    STOP = stop


def lead_trial(setting, lead, bench, out, bad):
    geometry, period_ps, ready, leading, layout = setting
    if STOP.is_set():
        raise Stopped()
    name = "lead_%d_%dx%d_%s_link%d_%d" % (period_ps, geometry.chunk_bytes, geometry.slices, layout, leading, lead)
    case = generate(name, lambda: lead_case(name, geometry, ready, leading, lead, bad, layout))
    text, log, seconds = run(bench, out, name, period_ps)
    figures = lead_figures(text, log, leading)
    with open(os.path.join(out, "runs.txt"), "a") as handle:
        handle.write("%-38s %4s %6d %5s %8d %9d %6d %7.1f\n" % (
            name, "pass" if figures["merged"] else "fail", figures["frames"], "0x%03x" % figures["cause"],
            figures["peak_rob"], figures["peak_desc"], figures["aborts"], seconds))
    return case, figures


# The bisection keeps a merged lead below and a failing one above, and
# assumes that every lead between 0 and the last merged one merges.
def lead_search(setting, bench, out, bad):
    try:
        case, first = lead_trial(setting, 0, bench, out, bad)
        bound = skew_bound(case, setting[3])
        result = {"bound": bound, "runs": 1, "passed": None, "failed": None}
        if not first["merged"]:
            result["failed"] = (0, first)
            return result
        result["passed"] = (0, first)
        _, last = lead_trial(setting, bound - 1, bench, out, bad)
        result["runs"] += 1
        if last["merged"]:
            result["passed"] = (bound - 1, last)
            return result
        result["failed"] = (bound - 1, last)
        while result["failed"][0] - result["passed"][0] > 1:
            lead = (result["passed"][0] + result["failed"][0]) // 2
            _, figures = lead_trial(setting, lead, bench, out, bad)
            result["runs"] += 1
            result["passed" if figures["merged"] else "failed"] = (lead, figures)
        return result
    except Stopped:
        raise
    except Exception:
        STOP.set()
        raise


def measure_lead(bench, out, bad, jobs, show, shapes):
    if shapes:
        settings = [(geometry, period_ps, ready, leading, layout) for geometry in SHAPE_GEOMETRIES
                    for layout in LAYOUTS for period_ps, ready in PERIODS for leading in (1, 0)]
    else:
        settings = [(geometry, period_ps, ready, leading, "chunk")
                    for geometry in LEAD_GEOMETRIES for period_ps, ready in PERIODS for leading in (1, 0)]
    if bad:
        settings = settings[:1]
    with open(os.path.join(out, "runs.txt"), "w") as handle:
        handle.write(RUN_HEADING + "\n")

    stop = multiprocessing.Event()
    with ProcessPoolExecutor(max_workers=jobs, initializer=start_worker, initargs=(stop,)) as pool:
        futures = [pool.submit(lead_search, setting, bench, out, bad) for setting in settings]
        results = []
        errors = []
        for future in futures:
            try:
                results.append(future.result())
            except Stopped:
                pass
            except MeasurementError as error:
                errors.append(error)
            except Exception as error:
                errors.append(MeasurementError(repr(error)))
    if errors:
        raise errors[0]

    show(LEAD_HEADING)
    for setting, result in zip(settings, results):
        show(lead_row(setting, result))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure", choices=["desc", "lead", "shapes"])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="table file, by default desc.txt or lead.txt in the output folder")
    parser.add_argument("--jobs", type=int, default=1, help="bench runs at once (lead, shapes)")
    parser.add_argument("--bad", action="store_true",
                        help="leave PEAK_DESC_1 (desc) or the leading link's PEAK_ROB (lead, shapes) out of one run")
    arguments = parser.parse_args()

    out = os.path.abspath(arguments.out)
    bench = os.path.abspath(arguments.bench)
    if not os.access(bench, os.X_OK):
        raise SystemExit("no bench at %s" % bench)

    # The bench reads tests/cases of its working folder.
    g.OUT_DIR = os.path.join(out, "tests", "cases")
    g.GENERATOR_NAME = "model/gen_margin.py"
    os.makedirs(g.OUT_DIR, exist_ok=True)

    lines = []

    def show(line):
        lines.append(line)
        print(line, flush=True)

    start = time.monotonic()
    try:
        if arguments.measure == "desc":
            measure_desc(bench, out, arguments.bad, show)
        else:
            measure_lead(bench, out, arguments.bad, max(1, arguments.jobs), show, arguments.measure == "shapes")
        show("%.1f s in all" % (time.monotonic() - start))
    except MeasurementError as error:
        show("FAIL %s" % error)
        sys.exit(1)
    finally:
        table = arguments.table or os.path.join(out, arguments.measure + ".txt")
        with open(table, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
