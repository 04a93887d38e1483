#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import subprocess
import sys
import time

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


def generate(name, ready, lead, bad):
    for offset in range(100):
        g.SEED_OFFSET[name] = 1000 * offset
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                margin_case(name, ready, lead, bad)
            return
        except g.FalseVss:
            continue
    raise MeasurementError("%s: no seed without chance VSS patterns" % name)


# RUN
def one_figure(pattern, text, what, log, base=10):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise MeasurementError("no %s in %s" % (what, log))
    if len(found) > 1:
        raise MeasurementError("%d values of %s in %s" % (len(found), what, log))
    return int(found[0], base)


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

    # ABORT_CAUSE and FRAMES_SENT are read with an empty mask, so only the
    # bench's verbose lines show them.
    return {
        "peak_desc_0": one_figure(r"^FIGURE peak_desc_0 (\d+)$", text, "PEAK_DESC_0", log),
        "peak_desc_1": one_figure(r"^FIGURE peak_desc_1 (\d+)$", text, "PEAK_DESC_1", log),
        "cause": one_figure(r"^read 0030: ([0-9a-f]{8})$", text, "ABORT_CAUSE", log, 16) & 0x3FF,
        "frames": one_figure(r"^read 005c: ([0-9a-f]{8})$", text, "FRAMES_SENT", log, 16) & 0xFFFF,
        "aborts": one_figure(r"^checked \d+ frames, .* (\d+) aborts$", text, "abort count", log),
        "seconds": seconds,
    }


# TABLE
HEADING = "%9s %10s %11s %11s %11s %6s %11s %7s" % (
    "period_ps", "lead_words", "peak_desc_0", "peak_desc_1", "frames_sent", "aborts", "abort_cause", "seconds")


def row(period_ps, lead, figures):
    frames = "%d/%d" % (figures["frames"], PICTURES * len(ROUNDS))
    return "%9d %10d %11d %11d %11s %6d %11s %7.1f" % (
        period_ps, lead, figures["peak_desc_0"], figures["peak_desc_1"], frames, figures["aborts"],
        "0x%03x" % figures["cause"], figures["seconds"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="leave the PEAK_DESC_1 read out of one run")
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

    show(HEADING)
    start = time.monotonic()
    try:
        for period_ps, ready in PERIODS[:1] if arguments.bad else PERIODS:
            for lead in range(LONGEST_LEAD + 1):
                name = "margin_%d_lead_%d" % (period_ps, lead)
                generate(name, ready, lead, arguments.bad)
                figures = run(bench, out, name, period_ps)
                show(row(period_ps, lead, figures))
                if figures["aborts"] or figures["cause"]:
                    break
            else:
                show("no abort at %d ps up to a lead of %d words" % (period_ps, LONGEST_LEAD))
        show("%.1f s in all" % (time.monotonic() - start))
    except MeasurementError as error:
        show("FAIL %s" % error)
        sys.exit(1)
    finally:
        with open(os.path.join(out, "margin.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
