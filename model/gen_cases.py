#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csm_model as m  # noqa: E402

GENERATOR_NAME = "model/gen_cases.py"
OUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# DRIVE ENTRY KINDS
KIND_DATA = 0
KIND_MARK = 1
KIND_HOLD = 2
KIND_IDLE = 3
KIND_END = 15

# COMMANDS
OP = {
    "WATCHDOG": 0x01,
    "WRITE": 0x02,
    "READ": 0x03,
    "FIGURE_READ": 0x04,
    "WAIT_MARK": 0x05,
    "RELEASE": 0x06,
    "WAIT_HOLD": 0x07,
    "READY": 0x08,
    "WAIT_ABORT": 0x09,
    "WAIT_FRAMES": 0x0A,
    "WAIT_CYCLES": 0x0B,
    "CORE_ASSERT": 0x0C,
    "CORE_RELEASE": 0x0D,
    "RESET_DURING_WRITE": 0x0E,
    "ACCESS_DURING_RESET": 0x0F,
    "REG_RESET_DURING_WRITE": 0x10,
    "WINDOW_START": 0x11,
    "WINDOW_END": 0x12,
    "EXPECT_ABORTS": 0x13,
    "EXPECT_PINS": 0x14,
    "WAIT_OUTPUT_DONE": 0x16,
    "READ_EITHER": 0x18,
    "BOTH_RESET": 0x19,
    "TEST_MODE": 0x1A,
    "REG_RESET_AFTER_READ": 0x1B,
    "READ_BENCH_COUNT": 0x1C,
    "EXPECT_ABORT_RANGE": 0x1D,
    "END": 0xFF,
}

# Sizes of the bench's case memories.
DEPTH = {"drive": 65536, "words": 32768, "frames": 256, "commands": 1024}

READY_LOW = 0
READY_HIGH = 1
READY_UHBR = 2
READY_IRREGULAR = 3
READY_UHBR_FAST = 4

CAUSE = {
    "rob_overflow_0": 1 << 0, "rob_overflow_1": 1 << 1,
    "desc_overflow_0": 1 << 2, "desc_overflow_1": 1 << 3,
    "deskew_overflow_0": 1 << 4, "deskew_overflow_1": 1 << 5,
    "line_mismatch": 1 << 6, "lost_chunk": 1 << 7, "frame_lag": 1 << 8, "chunk_length": 1 << 9,
}

COUNTER_NAMES = [
    (m.ADDR_ECC_FIXED[0], "ECC_FIXED_0"), (m.ADDR_ECC_FIXED[1], "ECC_FIXED_1"),
    (m.ADDR_ECC_FATAL[0], "ECC_FATAL_0"), (m.ADDR_ECC_FATAL[1], "ECC_FATAL_1"),
    (m.ADDR_CRC_ERROR[0], "CRC_ERROR_0"), (m.ADDR_CRC_ERROR[1], "CRC_ERROR_1"),
    (m.ADDR_FRAME_ABORTS, "FRAME_ABORTS"), (m.ADDR_FRAMES_SENT, "FRAMES_SENT"),
    (m.ADDR_ABORT_CAUSE, "ABORT_CAUSE"),
]


class LinkStream:
    """Byte stream of one link, packed into words, with gaps and sync points."""

    def __init__(self):
        self.items = []
        self.pending = []
        self.offsets = {}
        self.bytes = 0
        self.vss_at = set()

    def note_offset(self, kind):
        self.offsets.setdefault(kind, set()).add(len(self.pending))

    def put(self, data):
        for byte in data:
            self.bytes += 1
            self.pending.append(byte)
            if len(self.pending) == 4:
                self.items.append(("word", self.word()))
                self.pending = []

    def word(self):
        return sum(b << (8 * k) for k, b in enumerate(self.pending))

    def packet(self, data, kind=None):
        if kind:
            self.note_offset(kind)
        if kind == "vss":
            self.vss_at.add(self.bytes)
        self.put(data)

    def pad(self):
        if self.pending:
            self.bytes += 4 - len(self.pending)
            self.pending += [0] * (4 - len(self.pending))
            self.items.append(("word", self.word()))
            self.pending = []

    def gap(self, cycles):
        if cycles > 0:
            self.items.append(("gap", cycles))

    def raw_word(self, word, vss=False):
        assert not self.pending
        if vss:
            self.vss_at.add(self.bytes)
        self.bytes += 4
        self.items.append(("word", word))

    def sync(self, kind, ident):
        assert not self.pending, "sync inside a word"
        self.items.append(("sync", kind, ident))

    def cycles_since_sync(self):
        cycles = 0
        for item in reversed(self.items):
            if item[0] == "sync":
                break
            cycles += item[1] if item[0] == "gap" else 1
        return cycles


class FalseVss(Exception):
    pass


# Seed offsets that avoid chance VSS patterns across packet boundaries.
SEED_OFFSET = {}


def no_vss(packet):
    return not any(m.is_clean_vss(packet[p:p + 4]) for p in range(len(packet) - 3))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed + SEED_OFFSET.get(name, 0))
        self.links = [LinkStream(), LinkStream()]
        self.commands = []
        self.anchored = []
        self.next_sync = 0
        self.sync_kind = {}
        self.header_gaps = 0

    # STREAM BUILDING
    def hold(self, pad=True):
        ident = self.next_sync
        self.next_sync += 1
        self.sync_kind[ident] = KIND_HOLD
        for link in self.links:
            if pad:
                link.pad()
            link.sync(KIND_HOLD, ident)
        return ident

    def mark(self):
        ident = self.next_sync
        self.next_sync += 1
        self.sync_kind[ident] = KIND_MARK
        for link in self.links:
            link.pad()
            link.sync(KIND_MARK, ident)
        return ident

    def payload(self, count, low=2):
        return [self.rng.randrange(low, 256) for _ in range(count)]

    # COMMAND BUILDING
    def cmd(self, op, a=0, b=0, c=0):
        self.commands.append((OP[op], a, b, c))

    def write(self, address, data, anchor=None):
        self.cmd("WRITE", address, data)
        if anchor is not None:
            self.anchored.append((anchor, ("write", address, data)))

    def read(self, address, expect, mask=0xFFFFFFFF):
        self.cmd("READ", address, expect, mask)

    def configure(self, anchor, geometry=None, slots=None, enable=True):
        if geometry is not None:
            chunk, frame = geometry.registers()
            self.write(m.ADDR_GEOM_CHUNK, chunk, anchor)
            self.write(m.ADDR_GEOM_FRAME, frame, anchor)
            self.write(m.ADDR_GEOM_COMMIT, 1, anchor)
        if slots is not None:
            self.write(m.ADDR_SLOT_LOW, slots & 0xFFFFFFFF)
            self.write(m.ADDR_SLOT_HIGH, slots >> 32)
            self.write(m.ADDR_SLOT_COMMIT, 1)
        if enable:
            self.write(m.ADDR_CTRL, 1, anchor)

    def wait_frames(self, anchor, timeout):
        # Resolved once the frames are known: every complete frame that ended
        # before the anchor must have been sent.
        self.cmd("WAIT_FRAMES", ("before", anchor), timeout)

    def event(self, anchor, event):
        self.anchored.append((anchor, event))

    # FRAME CONTENT
    def frame(self, link_index, geometry, layout=None, extras=False, gaps=False, bursts=False,
              errors=None, lead_gap=0, skip_vss=False, chunk_override=None, lines=None, vss_offset=None):
        """Part of a frame on one link: VSS, then lines of HSS and compressed packets."""
        link = self.links[link_index]
        errors = errors or {}
        link.gap(lead_gap)
        if vss_offset is not None:
            length = 4 + (vss_offset - len(link.pending) - 6) % 4
            link.packet(m.long_packet(m.DT_NULL, self.payload(length)), "long")
        if not skip_vss:
            link.packet(m.short_packet(m.DT_VSS, flip=errors.get("vss", ())), "vss")
            if extras:
                self.extra_packets(link)
        for line in (lines if lines is not None else range(geometry.lines)):
            link.packet(m.short_packet(m.DT_HSS, flip=errors.get(("hss", line), ())), "hss")
            if gaps and self.rng.random() < 0.5:
                link.gap(self.rng.randrange(1, 4))
            split = layout(self.rng, geometry.slices, line) if layout else [geometry.slices]
            for packet_number, count in enumerate(split):
                key = ("packet", line, packet_number)
                while True:
                    data = self.payload(geometry.chunk_bytes * count)
                    if chunk_override and key in chunk_override:
                        data = data + self.payload(chunk_override[key])
                    packet = m.long_packet(m.DT_COMPRESSED, data, flip=errors.get(key, ()),
                                           bad_crc=errors.get(("crc", line, packet_number), False))
                    if no_vss(packet):
                        break
                if gaps and self.rng.random() < 0.4:
                    cut = self.rng.randrange(1, 4)
                    before = len(link.pending)
                    if before and before + cut >= 4:
                        self.header_gaps += 1
                    link.packet(packet[:cut], "compressed")
                    link.gap(self.rng.randrange(1, 3))
                    link.put(packet[cut:])
                else:
                    link.packet(packet, "compressed")
                if extras and self.rng.random() < 0.3:
                    self.extra_packets(link)
            if extras and self.rng.random() < 0.5:
                link.packet(m.short_packet(m.DT_HSE), "short")
            if bursts and self.rng.random() < 0.6:
                link.pad()
                if self.rng.random() < 0.3:
                    link.raw_word(0)
                link.gap(self.rng.randrange(0, 6))

    def extra_packets(self, link):
        while True:
            packet = self.extra_packet()
            if no_vss(packet):
                break
        link.packet(packet, "short" if len(packet) == 4 else "long")

    def extra_packet(self):
        choice = self.rng.randrange(6)
        if choice == 0:
            return m.long_packet(m.DT_NULL, self.payload(self.rng.randrange(0, 23), low=0))
        if choice == 1:
            return m.long_packet(m.DT_BLANKING, [])
        if choice == 2:
            return m.short_packet(0x08)
        if choice == 3:
            return m.long_packet(0x40 | m.DT_COMPRESSED, self.payload(self.rng.randrange(1, 40)))
        if choice == 4:
            return m.short_packet(0x40 | m.DT_HSS)
        return m.long_packet(0x29, self.payload(self.rng.randrange(1, 9), low=0))

    def both(self, geometry, **options):
        for k in range(2):
            per_link = {key: (value[k] if isinstance(value, tuple) and len(value) == 2 and key in
                              ("lead_gap",) else value)
                        for key, value in options.items()}
            self.frame(k, geometry, **per_link)

    # PICTURES
    def picture(self, link_index, geometry, number, idle=None, lead_gap=0, vss=True, vss_flip=(), layout=None,
                lines=None):
        """One link's half of a picture, or the given lines of it. The first
        four bytes of every chunk give the picture, link, line and slice, so
        that a frame that joins two pictures shows at once. Returns the chunks
        of each line sent."""
        link = self.links[link_index]
        link.gap(lead_gap)
        if vss:
            link.packet(m.short_packet(m.DT_VSS, flip=vss_flip), None if vss_flip else "vss")
        sent = []
        for line in (lines if lines is not None else range(geometry.lines)):
            link.packet(m.short_packet(m.DT_HSS), "hss")
            chunks = []
            for count in (layout or random_split)(self.rng, geometry.slices, line):
                while True:
                    packed = [self.tagged_chunk(geometry, number, link_index, line, len(chunks) + k)
                              for k in range(count)]
                    packet = m.long_packet(m.DT_COMPRESSED, [b for chunk in packed for b in chunk])
                    if no_vss(packet):
                        break
                link.packet(packet, "compressed")
                chunks.extend(packed)
            sent.append(chunks)
            if idle:
                link.gap(idle[line])
        return sent

    def tagged_chunk(self, geometry, number, link_index, line, slice_index):
        tag = [2 + number, 0x10 + link_index, 2 + line, 2 + slice_index]
        return tag + self.payload(geometry.chunk_bytes - len(tag))

    def chunk_error(self, link_index, geometry, number):
        """A compressed packet of one chunk before the first HSS of a frame."""
        chunk = self.tagged_chunk(geometry, number, link_index, 0, 0)
        self.links[link_index].packet(m.long_packet(m.DT_COMPRESSED, chunk), "compressed")

    # LOCK-STEP DRIVE
    def lockstep(self):
        segments = []
        for link in self.links:
            link.pad()
            cycles = []
            parts = []
            for item in link.items:
                if item[0] == "word":
                    cycles.append((1, item[1]))
                elif item[0] == "gap":
                    cycles.extend([(0, 0)] * item[1])
                else:
                    parts.append((cycles, item))
                    cycles = []
            parts.append((cycles, None))
            segments.append(parts)
        assert [p[1] for p in segments[0]] == [p[1] for p in segments[1]], "sync points differ"
        entries = []
        words = ([], [])
        sync_times = {}
        time = 0
        for part0, part1 in zip(*segments):
            c0, c1 = part0[0], part1[0]
            length = max(len(c0), len(c1))
            c0 = c0 + [(0, 0)] * (length - len(c0))
            c1 = c1 + [(0, 0)] * (length - len(c1))
            for (v0, d0), (v1, d1) in zip(c0, c1):
                entries.append((KIND_DATA, v0, d0, v1, d1))
                if v0:
                    words[0].append((time, d0))
                if v1:
                    words[1].append((time, d1))
                time += 1
            sync = part0[1]
            if sync is not None:
                entries.append((sync[1], 0, sync[2], 0, 0))
                # The bench spends an unknown time at a hold, so the model's
                # clock jumps there; the next entry is the first cycle after it.
                if sync[1] == KIND_HOLD:
                    time += 1000
                sync_times[sync[2]] = time - 0.5
        self.entries = entries
        self.sync_times = sync_times
        self.total_cycles = time
        scenario = m.Scenario()
        scenario.words = words
        for anchor, event in self.anchored:
            if event[0] == "reset":
                scenario.events.append(("reset", sync_times[event[1]], sync_times[event[2]]))
            elif event[0] == "abort":
                scenario.events.append(("abort", sync_times[anchor], event[1], event[2]))
            else:
                scenario.events.append((event[0], sync_times[anchor]) + tuple(event[1:]))
        scenario.events.sort(key=lambda e: e[1])
        self.scenario = scenario
        self.check_false_vss()
        return scenario

    def check_false_vss(self):
        # A receiver that searches must find only the VSS headers placed here.
        for k, link in enumerate(self.scenario.words):
            data = []
            for _, word in link:
                data.extend((word >> (8 * j)) & 0xFF for j in range(4))
            found = {p for p in range(len(data) - 3) if m.is_clean_vss(data[p:p + 4])}
            extra = found - self.links[k].vss_at
            if extra:
                raise FalseVss("%s: link %d has VSS patterns at %s" % (self.name, k, sorted(extra)[:5]))

    # COUNTERS
    def read_counters(self, counters, pins=True, links_synced=(True, True)):
        for address, _ in COUNTER_NAMES:
            self.read(address, counters[address], 0xFFFF if address != m.ADDR_ABORT_CAUSE else 0x3FF)
        if pins:
            error = any(counters[a] for a, _ in COUNTER_NAMES if a != m.ADDR_FRAMES_SENT)
            sync = (2 if links_synced[1] else 0) | (1 if links_synced[0] else 0)
            # Pin word: bit 0 error, bits 2:1 link sync, bit 3 frame active.
            self.cmd("EXPECT_PINS", (1 if error else 0) | (sync << 1), 0xF)

    # FILES
    def write_files(self, result):
        os.makedirs(OUT_DIR, exist_ok=True)
        header = "// Generated by %s (case %s) with model/csm_model.py; do not edit.\n" % (GENERATOR_NAME, self.name)

        lines = []
        idle = 0
        for kind, v0, d0, v1, d1 in self.entries:
            if kind == KIND_DATA and not v0 and not v1:
                idle += 1
                continue
            if idle:
                lines.append("%x%x%08x%08x" % (KIND_IDLE, 0, 0, idle))
                idle = 0
            lines.append("%x%x%08x%08x" % (kind, (v1 << 1) | v0, d1, d0))
        if idle:
            lines.append("%x%x%08x%08x" % (KIND_IDLE, 0, 0, idle))
        lines.append("%x%x%08x%08x" % (KIND_END, 0, 0, 0))
        self.save("drive", header, lines)

        lines = []
        table = ["%014x" % len(result.frames)]
        for words, complete in result.frames:
            table.append("%02x%06x%06x" % (1 if complete else 0, len(lines), len(words)))
            lines.extend("%032x" % w for w in words)
        self.save("frames", header, table)
        self.save("words", header, lines or ["%032x" % 0])

        lines = ["%02x%06x%08x%08x" % (op, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF)
                 for op, a, b, c in self.commands]
        self.save("commands", header, lines)
        return sum(len(w) for w, _ in result.frames)

    def save(self, kind, header, lines):
        assert len(lines) <= DEPTH[kind], "%s: %d %s entries" % (self.name, len(lines), kind)
        path = os.path.join(OUT_DIR, "%s_%s.hex" % (self.name, kind))
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")


def resolve_waits(case, result):
    resolved = []
    for op, a, b, c in case.commands:
        if isinstance(a, tuple):
            limit = case.sync_times[a[1]]
            done = [k + 1 for k, (_, last) in enumerate(result.frame_times) if last is not None and last < limit]
            a = max(done) if done else 0
        resolved.append((op, a, b, c))
    case.commands = resolved


def finish(case, result, expect_frames=None):
    resolve_waits(case, result)
    if expect_frames is not None:
        got = [c for _, c in result.frames]
        assert got == expect_frames, "%s: frames %s, expected %s" % (case.name, got, expect_frames)
    case.cmd("END")
    words = case.write_files(result)
    print("%-14s %6d cycles of drive, %2d frames, %5d stream words, %4d commands" % (
        case.name, case.total_cycles - 1000 * len([k for k in case.sync_kind.values() if k == KIND_HOLD]),
        len(result.frames), words, len(case.commands)))


def startup(case, geometry, slots=(1 << 64) - 1, ready=READY_HIGH, watchdog_us=40, before=None, enable=True):
    case.cmd("WATCHDOG", watchdog_us * 1000)
    case.cmd("READY", ready)
    start = case.hold()
    case.cmd("WAIT_HOLD", start)
    if before is not None:
        before(case)
    case.configure(start, geometry, slots, enable)
    case.cmd("RELEASE", start)
    return start


def final_reads(case, result):
    case.cmd("WAIT_OUTPUT_DONE", 30000)
    case.cmd("WAIT_CYCLES", 64)
    case.read_counters(result.counters, links_synced=[mode != "search" for mode in result.final_modes])
    case.cmd("EXPECT_ABORTS", result.aborts)


def random_split(rng, slices, line):
    patterns = [[slices], [1] * slices]
    if slices > 1:
        cut = rng.randrange(1, slices)
        patterns.append([cut, slices - cut])
    return rng.choice(patterns)


def fixed_split(rng, slices, line):
    if slices == 1:
        return [1]
    return [[slices], [1] * slices, [1, slices - 1], [slices - 1, 1]][line % 4]


# CASES
def case_workload():
    case = Case("workload", 11)
    geometry = m.Geometry(192, 4, 6)
    startup(case, geometry)
    start = case.mark()
    for _ in range(3):
        case.both(geometry, layout=fixed_split)
    stop = case.mark()
    case.cmd("WAIT_MARK", start)
    case.cmd("WINDOW_START")
    case.cmd("WAIT_MARK", stop)
    case.cmd("WINDOW_END")
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    final_reads(case, result)
    finish(case, result, [True] * 3)


def lag_case(name, seed, lagging, ready):
    case = Case(name, seed)
    geometry = m.Geometry(512, 8, 4)
    startup(case, geometry, ready=ready)
    line_words = (4 + 4 * (geometry.chunk_bytes * 2 + 6)) // 4
    lead = [0, 0]
    lead[lagging] = line_words
    case.both(geometry, lead_gap=tuple(lead), layout=lambda rng, s, l: [2, 2, 2, 2])
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    case.cmd("WAIT_OUTPUT_DONE", 30000)
    # The leading link holds every chunk that it completed before the other
    # link's frame start, because the merge starts a frame only with both.
    pair = result.pairs[0]
    other_start = pair.sides[lagging].time
    leading = 1 - lagging
    lines = m.cut_chunks(pair.sides[leading], geometry)
    held = [c for line in lines for c in line if c[1] < other_start - 64]
    words = sum((len(c[0]) + 7) // 8 for c in held)
    minimum = {"rob": [0, 0], "desc": [0, 0]}
    minimum["rob"][leading] = words
    minimum["desc"][leading] = len(held) + 1
    for k in range(2):
        case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[k], minimum["rob"][k], 1536)
    for k in range(2):
        case.cmd("FIGURE_READ", m.ADDR_PEAK_DESC[k], minimum["desc"][k], 48)
    final_reads(case, result)
    for address in m.ADDR_PEAK_ROB + m.ADDR_PEAK_DESC:
        case.write(address, 0)
        case.read(address, 0)
    finish(case, result, [True])


def case_core_reset():
    case = Case("core_reset", 31)
    geometry = m.Geometry(96, 2, 12)
    small = m.Geometry(96, 2, 4)
    startup(case, geometry, watchdog_us=60)
    case.both(geometry, layout=random_split)
    # Frame 1 is cut by the reset in its tenth line.
    case.both(geometry, layout=random_split, lines=range(9))
    cut = case.mark()
    case.both(geometry, layout=random_split, lines=range(9, 11), skip_vss=True)
    release = case.hold()
    case.event(None, ("reset", cut, release))
    # First cycle after the release: a whole VSS header, which must be dropped.
    vss = m.short_packet(m.DT_VSS)
    for link in case.links:
        link.raw_word(sum(b << (8 * k) for k, b in enumerate(vss)), vss=True)
        link.gap(4)
        link.put(m.short_packet(m.DT_HSS, flip=(11,)))
        link.put(m.long_packet(m.DT_BLANKING, case.payload(30)))
        link.pad()
    ready = case.hold()
    case.both(small, layout=random_split)
    loop = case.hold()
    final = case.hold()
    case.both(small, layout=random_split)

    case.wait_frames(cut, 8000)
    case.cmd("WAIT_MARK", cut)
    case.cmd("CORE_ASSERT")
    case.cmd("WAIT_HOLD", release)
    case.cmd("CORE_RELEASE", release)
    case.write(m.ADDR_CTRL, 1, ready)
    case.cmd("WAIT_HOLD", ready)
    case.configure(ready, small, (1 << 64) - 1, enable=False)
    case.cmd("RELEASE", ready)
    case.cmd("WAIT_HOLD", loop)
    case.wait_frames(loop, 8000)
    scenario = case.lockstep()
    middle = m.evaluate(scenario, until=case.sync_times[loop])
    case.cmd("WAIT_CYCLES", 64)
    case.read_counters(middle.counters)

    # A write whose acknowledge has been seen is lost when the core reset
    # falls, also while the request is still high. Earlier in the handshake
    # the core may not have taken it yet, and it is lost or performed after
    # the reset; the handshake must complete either way.
    for i, delay in enumerate([500, 7300, 13900, 19100, 25700, 41300]):
        case.cmd("RESET_DURING_WRITE", m.ADDR_GEOM_CHUNK | (1 << 16), 0x100 + i, delay)
        case.event(loop, ("reset", loop, loop))
        case.read(m.ADDR_GEOM_CHUNK, m.GEOM_CHUNK_RESET)
    for i, delay in enumerate([6000, 15000, 27100, 40000, 53300, 66700, 81100]):
        case.cmd("RESET_DURING_WRITE", m.ADDR_GEOM_CHUNK, 0x180 + i, delay)
        case.event(loop, ("reset", loop, loop))
        case.cmd("READ_EITHER", m.ADDR_GEOM_CHUNK, m.GEOM_CHUNK_RESET, 0x180 + i)
    # A request raised during the reset waits and is performed on the reset values.
    for i, phase in enumerate([500, 5300, 10100, 15700]):
        case.cmd("ACCESS_DURING_RESET", m.ADDR_GEOM_CHUNK | (1 << 16), 0x210 + i, phase)
        case.event(loop, ("reset", loop, loop))
        case.read(m.ADDR_GEOM_CHUNK, 0x210 + i)
    case.write(m.ADDR_GEOM_FRAME, 0x00050002)
    case.cmd("ACCESS_DURING_RESET", m.ADDR_GEOM_FRAME, m.GEOM_FRAME_RESET, 8800)
    case.event(loop, ("reset", loop, loop))
    # Both resets together, then a request in the first clk_reg cycle.
    case.write(m.ADDR_GEOM_FRAME, 0x00050002)
    case.cmd("BOTH_RESET", 0, 3300, 11700)
    case.event(loop, ("reset", loop, loop))
    case.read(m.ADDR_GEOM_FRAME, m.GEOM_FRAME_RESET)
    case.cmd("RELEASE", loop)
    case.cmd("WAIT_HOLD", final)
    case.configure(final, small, (1 << 64) - 1)
    case.cmd("RELEASE", final)
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    final_reads(case, result)
    finish(case, result, [True, False, True, True])


def test_mode_phase(case):
    # Both resets are asserted while test_mode changes. In test mode the
    # pins reach the logic without the synchronizers, and the register port
    # and its reset behave as in functional use. No DSI words are driven.
    case.cmd("TEST_MODE", 1, 7000, 7300)
    case.read(m.ADDR_ID, m.ID_VALUE)
    case.write(m.ADDR_GEOM_CHUNK, 0x40)
    case.read(m.ADDR_GEOM_CHUNK, 0x40)
    case.read(m.ADDR_ID, m.ID_VALUE)
    case.write(m.ADDR_GEOM_FRAME, 0x00030001)
    case.cmd("REG_RESET_AFTER_READ", m.ADDR_GEOM_CHUNK, 0x40, 7300)
    case.read(m.ADDR_GEOM_CHUNK, 0x40)
    case.read(m.ADDR_GEOM_FRAME, 0x00030001)
    case.cmd("TEST_MODE", 0, 7000, 7300)
    case.read(m.ADDR_GEOM_CHUNK, m.GEOM_CHUNK_RESET)


def case_reg_reset():
    case = Case("reg_reset", 41)
    geometry = m.Geometry(80, 3, 6)
    startup(case, geometry, before=test_mode_phase)
    case.both(geometry, layout=random_split, bursts=True)
    during = case.mark()
    for _ in range(2):
        case.both(geometry, layout=random_split, bursts=True)
    case.cmd("WAIT_MARK", during)
    case.cmd("REG_RESET_DURING_WRITE", m.ADDR_GEOM_CHUNK, 80, 7300)
    case.read(m.ADDR_ID, m.ID_VALUE)
    case.read(m.ADDR_CTRL, 1)
    case.write(m.ADDR_GEOM_CHUNK, 80)
    case.read(m.ADDR_GEOM_CHUNK, 80)
    case.cmd("REG_RESET_DURING_WRITE", m.ADDR_SLOT_LOW, 0xFFFFFFFF, 13900)
    case.write(m.ADDR_SLOT_LOW, 0xFFFFFFFF)
    case.read(m.ADDR_SLOT_LOW, 0xFFFFFFFF)
    case.write(0x0070, 0x12345678)
    case.read(0x0070, 0)
    case.read(0x0100, 0)
    # Unused bits read 0, and so do the commit registers.
    case.write(m.ADDR_GEOM_CHUNK, 0xFFFF0000 | 80)
    case.read(m.ADDR_GEOM_CHUNK, 80)
    case.write(m.ADDR_GEOM_FRAME, 0xFFFFFFFF)
    case.read(m.ADDR_GEOM_FRAME, 0x0FFF0007)
    case.write(m.ADDR_GEOM_FRAME, geometry.registers()[1])
    case.read(m.ADDR_GEOM_COMMIT, 0)
    case.read(m.ADDR_SLOT_COMMIT, 0)
    case.write(m.ADDR_CTRL, 0xFFFFFFFF)
    case.read(m.ADDR_CTRL, 1)
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    final_reads(case, result)
    finish(case, result, [True] * 3)


def case_header_errors():
    case = Case("header_errors", 51)
    geometry = m.Geometry(128, 2, 4)
    startup(case, geometry)
    case.both(geometry, layout=random_split)
    # Frame 1: corrected headers on both links and a checksum error on link 1.
    # Its frame starts are corrected VSS headers, one with a data type bit and
    # one with a parity bit inverted.
    case.frame(0, geometry, layout=lambda rng, s, l: [1, 1],
               errors={"vss": (5,), ("packet", 1, 0): (9,), ("hss", 2): (26,)})
    case.frame(1, geometry, layout=lambda rng, s, l: [2],
               errors={"vss": (28,), ("hss", 1): (3,), ("crc", 3, 0): True})
    # Link 0 loses framing in the blanking after frame 1. The payload looks
    # like headers, and the next VSS follows at byte offset 2.
    shaped = []
    shaped += m.short_packet(m.DT_COMPRESSED, 0x00, 0x0F)
    shaped += m.short_packet(m.DT_HSS)
    shaped += [0x01, 0x00, 0x00, 0x07 ^ 0x10]
    shaped += m.flip_bits(m.short_packet(m.DT_VSS), (12,))
    shaped += m.short_packet(m.DT_BLANKING, 0xF0, 0x00)
    shaped += m.short_packet(m.DT_COMPRESSED, 0x40, 0x00)
    packets = []
    for k in range(2):
        link = case.links[k]
        offset = len(link.pending)
        length = len(shaped) + 9
        length += (2 - offset - 6 - length) % 4
        body = shaped + case.payload(length - len(shaped))
        flip = (8, 13) if k == 0 else ()
        packet = m.long_packet(m.DT_BLANKING, body, flip=flip)
        # A hold at a word boundary inside the packet leaves its bytes as they are.
        split = 12 + (-offset) % 4
        link.packet(packet[:split], "long")
        assert not link.pending
        packets.append(packet[split:])
    searching = case.hold(pad=False)
    for k in range(2):
        case.links[k].put(packets[k])
        assert len(case.links[k].pending) == 2, len(case.links[k].pending)
    case.cmd("WAIT_HOLD", searching)
    case.read(m.ADDR_STATUS, 0x4, 0x6)
    case.cmd("EXPECT_PINS", 0x4, 0x6)
    case.cmd("RELEASE", searching)
    case.both(geometry, layout=random_split)
    # Frame 3: link 1 loses framing inside a compressed header, so a chunk is
    # lost and frame 3 is dropped when link 1's next frame start reaches the
    # merge. Link 0 starts frame 4 well before, and the drive holds inside
    # frame 4 until the abort has come. Frame 4 must still be merged whole.
    case.frame(0, geometry, layout=lambda rng, s, l: [1, 1])
    case.frame(1, geometry, layout=lambda rng, s, l: [1, 1], errors={("packet", 2, 1): (10, 17)})
    # The model drops every frame not finished at its abort event, so the
    # event goes between frames 3 and 4.
    cut = case.mark()
    case.event(cut, ("abort", CAUSE["lost_chunk"], 0))
    case.both(geometry, lines=range(1), lead_gap=(0, 100))
    hold = case.hold()
    case.both(geometry, lines=range(1, 4), skip_vss=True)
    case.both(geometry, layout=random_split)
    case.cmd("WAIT_ABORT", 6000, 1)
    case.cmd("WAIT_HOLD", hold)
    case.cmd("RELEASE", hold)
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    assert result.counters[m.ADDR_ECC_FATAL[0]] == 1 and result.counters[m.ADDR_ECC_FIXED[0]] == 3
    assert result.counters[m.ADDR_ECC_FATAL[1]] == 1 and result.counters[m.ADDR_ECC_FIXED[1]] == 2
    assert result.counters[m.ADDR_CRC_ERROR[1]] == 1
    final_reads(case, result)
    for address, _ in COUNTER_NAMES:
        if address != m.ADDR_FRAMES_SENT:
            case.write(address, 0x3FF if address == m.ADDR_ABORT_CAUSE else 0)
            case.read(address, 0)
    case.cmd("EXPECT_PINS", 0x6, 0xF)
    finish(case, result, [True, True, True, False, True, True])


def case_overflow():
    case = Case("overflow", 61)
    large = m.Geometry(1024, 4, 8)
    small = m.Geometry(96, 2, 4)
    aborts = [0]

    def abort_at(hold, causes, seen=0, stalled=False, next_frame=False, geometry=None):
        # The merge drops a frame once it reaches the cut. While the PCS takes
        # nothing, or while the next frame start that shows the cut is held
        # back, the causes seen so far are set and no abort has come yet.
        case.event(hold, ("abort", causes, 0))
        aborts[0] += 1
        case.cmd("WAIT_HOLD", hold)
        if seen:
            case.cmd("WAIT_CYCLES", 64)
            case.read(m.ADDR_ABORT_CAUSE, seen, seen)
            case.cmd("EXPECT_ABORTS", aborts[0] - 1)
        if stalled:
            case.cmd("READY", READY_HIGH)
        if not next_frame:
            case.cmd("WAIT_ABORT", 12000 if stalled else 6000, aborts[0])
        if geometry is not None:
            case.configure(hold, geometry, enable=False)
        case.cmd("RELEASE", hold)
        if next_frame:
            case.cmd("WAIT_ABORT", 12000 if stalled else 6000, aborts[0])

    def recovery(hold, start=None, geometry=None):
        if start is not None:
            case.wait_frames(start, 8000)
            case.cmd("WAIT_HOLD", start)
            if geometry is not None:
                case.configure(start, geometry, enable=False)
            case.cmd("RELEASE", start)

    startup(case, large, ready=READY_LOW, watchdog_us=60)
    # Reorder buffers: link 1 leads by a line while the PCS takes nothing.
    # The merge stalls, so both buffers overflow, and the frame is dropped
    # once the PCS takes words again.
    rob_both = CAUSE["rob_overflow_0"] | CAUSE["rob_overflow_1"]
    for k in range(2):
        case.frame(k, large, layout=random_split, lead_gap=(1100 if k == 0 else 0), lines=range(4))
    rob = case.hold()
    case.both(small, layout=random_split)
    abort_at(rob, rob_both, seen=rob_both, stalled=True, geometry=small)

    # Descriptor table: link 1 leads by under a line of 16-byte chunks while
    # the PCS takes nothing. Stuffing fills the FEC buffers in the 1000 cycles
    # before the picture, so the merge stalls after a few reads, and link 1's
    # table fills long before its buffer at either table size. Link 0's table
    # fills too. When the merge reaches the lost descriptor, that table is
    # empty and drops descriptors, which is a cut, so the frame is dropped
    # without waiting for the next frame start.
    desc_both = CAUSE["desc_overflow_0"] | CAUSE["desc_overflow_1"]
    tiny = m.Geometry(16, 8, 10)
    desc_start = case.hold()
    for k in range(2):
        case.frame(k, tiny, layout=lambda rng, s, l: [8], lead_gap=(30 if k == 0 else 0), lines=range(8))
    desc = case.hold()
    case.both(small, layout=random_split)
    case.wait_frames(desc_start, 8000)
    case.cmd("WAIT_HOLD", desc_start)
    case.configure(desc_start, tiny, enable=False)
    case.cmd("READY", READY_LOW)
    case.cmd("WAIT_CYCLES", 1000)
    case.cmd("RELEASE", desc_start)
    abort_at(desc, desc_both, seen=desc_both, stalled=True, geometry=small)

    # Frame lag: link 1 sends a picture alone, and its VSS expires at its
    # third line start. Link 0 has no frame in its table or on the way, so
    # the lone frame is dropped once its VSS has expired.
    lag_start = case.hold()
    case.frame(1, small, layout=random_split)
    lag = case.hold()
    case.both(small, layout=random_split)
    recovery(None, lag_start)
    abort_at(lag, CAUSE["frame_lag"])

    # Chunk length: a compressed packet one chunk and four bytes long.
    length_start = case.hold()
    case.frame(0, small, layout=lambda rng, s, l: [1, 1], chunk_override={("packet", 1, 0): 4})
    case.frame(1, small, layout=lambda rng, s, l: [1, 1])
    length = case.hold()
    case.both(small, layout=random_split)
    recovery(None, length_start)
    abort_at(length, CAUSE["chunk_length"])

    # Chunk length: a line of link 1 with one slice too many.
    slices_start = case.hold()
    case.frame(0, small, layout=random_split)
    case.frame(1, small, layout=lambda rng, s, l: [1, 2] if l == 2 else [2])
    slices = case.hold()
    case.both(small, layout=random_split)
    recovery(None, slices_start)
    abort_at(slices, CAUSE["chunk_length"])

    # Chunk length: compressed payload on link 0 before the first line, well
    # after both frame starts have been paired.
    early_start = case.hold()
    for k in range(2):
        case.links[k].packet(m.short_packet(m.DT_VSS), "vss")
        case.links[k].packet(m.long_packet(m.DT_BLANKING, case.payload(200)))
    case.links[0].packet(m.long_packet(m.DT_COMPRESSED, case.payload(small.chunk_bytes)))
    case.frame(0, small, layout=random_split, skip_vss=True)
    case.frame(1, small, layout=random_split, skip_vss=True)
    early = case.hold()
    case.both(small, layout=random_split)
    recovery(None, early_start)
    abort_at(early, CAUSE["chunk_length"])

    # Line mismatch: link 1 starts its chunks one line late.
    mismatch_start = case.hold()
    case.frame(0, small, layout=random_split)
    case.links[1].packet(m.short_packet(m.DT_VSS), "vss")
    case.links[1].packet(m.short_packet(m.DT_HSS))
    case.frame(1, small, layout=random_split, skip_vss=True)
    mismatch = case.hold()
    case.both(small, layout=random_split)
    recovery(None, mismatch_start)
    abort_at(mismatch, CAUSE["line_mismatch"])

    # One slice per line and link 0 loses its chunk of line 1: the merge sends
    # line 0, then link 0's chunk of line 2, and aborts on link 1's line 1.
    one = m.Geometry(64, 1, 4)
    gap_start = case.hold()
    case.frame(0, one, lines=range(1))
    case.links[0].packet(m.short_packet(m.DT_HSS))
    case.frame(0, one, lines=range(2, 4), skip_vss=True)
    case.frame(1, one)
    gap = case.hold()
    case.both(small, layout=random_split)
    recovery(None, gap_start, one)
    abort_at(gap, CAUSE["line_mismatch"], geometry=small)

    # Link 0 leads by a line while the PCS takes nothing, and both buffers
    # overflow again.
    rob0_start = case.hold()
    for k in range(2):
        case.frame(k, large, layout=random_split, lead_gap=(0 if k == 0 else 1100), lines=range(4))
    rob0 = case.hold()
    case.both(small, layout=random_split)
    case.wait_frames(rob0_start, 8000)
    case.cmd("WAIT_HOLD", rob0_start)
    case.configure(rob0_start, large, enable=False)
    case.cmd("READY", READY_LOW)
    case.cmd("RELEASE", rob0_start)
    abort_at(rob0, rob_both, seen=rob_both, stalled=True, geometry=small)

    scenario = case.lockstep()
    result = m.evaluate(scenario)
    assert result.aborts == aborts[0]
    final_reads(case, result)
    cause = result.counters[m.ADDR_ABORT_CAUSE]
    case.write(m.ADDR_ABORT_CAUSE, CAUSE["frame_lag"] | CAUSE["deskew_overflow_1"])
    case.read(m.ADDR_ABORT_CAUSE, cause & ~CAUSE["frame_lag"], 0x3FF)
    case.write(m.ADDR_FRAME_ABORTS, 0)
    case.read(m.ADDR_FRAME_ABORTS, 0)
    case.read(m.ADDR_FRAMES_SENT, result.counters[m.ADDR_FRAMES_SENT])
    finish(case, result)
    print("%-14s frames %s" % ("", "".join("C" if c else "a" for _, c in result.frames)))


def commit_slots(case, allocation):
    case.write(m.ADDR_SLOT_LOW, allocation & 0xFFFFFFFF)
    case.write(m.ADDR_SLOT_HIGH, allocation >> 32)
    case.write(m.ADDR_SLOT_COMMIT, 1)


def case_config():
    case = Case("config", 71)
    g = [
        m.Geometry(96, 2, 4), m.Geometry(120, 3, 3), m.Geometry(64, 4, 3),
        m.Geometry(88, 2, 3), m.Geometry(72, 3, 4), m.Geometry(104, 2, 3), m.Geometry(56, 4, 2),
    ]
    # Narrow allocations keep a backlog, so every MTP shows its allocation.
    allocations = [
        (1 << 25) - 2,
        ((1 << 54) - 1) ^ ((1 << 30) - 1),
        ((1 << 32) - 1) ^ ((1 << 8) - 1),
        (((1 << 64) - 1) ^ ((1 << 40) - 1)) | 0xF,
    ]
    startup(case, g[0], slots=allocations[0])

    # Geometry staged and committed in the middle of frame 0.
    case.both(g[0], layout=random_split, lines=range(2))
    mid0 = case.hold()
    case.both(g[0], layout=random_split, lines=range(2, 4), skip_vss=True)
    case.cmd("WAIT_HOLD", mid0)
    case.configure(mid0, g[1], enable=False)
    # Frame 0 is being merged, both links have framing and a geometry is pending.
    case.read(m.ADDR_STATUS, 0xF, 0x1F)
    case.cmd("EXPECT_PINS", 0xE, 0xF)
    case.cmd("RELEASE", mid0)
    slot1 = case.mark()
    case.both(g[1], layout=random_split)

    # Half-written geometry at the start of frame 2: only the chunk size is staged.
    start2 = case.hold()
    case.cmd("WAIT_MARK", slot1)
    commit_slots(case, allocations[1])
    case.cmd("WAIT_HOLD", start2)
    case.write(m.ADDR_GEOM_CHUNK, g[3].chunk_bytes, start2)
    case.read(m.ADDR_STATUS, 0, 1 << 3)
    case.cmd("RELEASE", start2)
    case.both(g[1], layout=random_split, lines=range(1))
    mid2 = case.hold()
    case.both(g[1], layout=random_split, lines=range(1, 3), skip_vss=True)
    case.cmd("WAIT_HOLD", mid2)
    case.write(m.ADDR_GEOM_FRAME, g[3].registers()[1], mid2)
    case.write(m.ADDR_GEOM_COMMIT, 1, mid2)
    case.cmd("RELEASE", mid2)
    slot3 = case.mark()
    case.both(g[3], layout=random_split)

    # Two commits before one frame start: the second replaces the first.
    mid3 = case.hold()
    case.cmd("WAIT_MARK", slot3)
    commit_slots(case, allocations[2])
    case.cmd("WAIT_HOLD", mid3)
    case.configure(mid3, g[2], enable=False)
    case.configure(mid3, g[4], enable=False)
    case.cmd("RELEASE", mid3)
    case.both(g[4], layout=random_split)

    # Link 0 leads by about 110 words. Its frame start takes the snapshot, which
    # holds for link 1 too, although another commit lands before link 1's.
    # Link 1's VSS comes 20 cycles before link 0's third line start, inside the
    # skew bound.
    before5 = case.hold()
    case.cmd("WAIT_HOLD", before5)
    case.configure(before5, g[5], enable=False)
    case.cmd("RELEASE", before5)
    case.frame(0, g[5], layout=random_split, lines=range(2))
    case.links[1].gap(100)
    split = case.hold()
    case.links[0].gap(20)
    case.frame(0, g[5], layout=random_split, lines=range(2, 3), skip_vss=True)
    case.frame(1, g[5], layout=random_split)
    slot5 = case.mark()
    case.cmd("WAIT_HOLD", split)
    case.configure(split, g[6], enable=False)
    case.cmd("RELEASE", split)
    case.cmd("WAIT_MARK", slot5)
    commit_slots(case, allocations[3])
    case.both(g[6], layout=random_split)

    scenario = case.lockstep()
    result = m.evaluate(scenario)
    used = [(p.geometry.chunk_bytes, p.geometry.slices, p.geometry.lines) for p in result.pairs]
    assert used == [(x.chunk_bytes, x.slices, x.lines) for x in (g[0], g[1], g[1], g[3], g[4], g[5], g[6])], used
    final_reads(case, result)
    case.read(m.ADDR_GEOM_CHUNK, g[6].chunk_bytes)
    case.read(m.ADDR_GEOM_FRAME, g[6].registers()[1])
    case.read(m.ADDR_SLOT_LOW, allocations[3] & 0xFFFFFFFF)
    case.read(m.ADDR_SLOT_HIGH, allocations[3] >> 32)
    case.read(m.ADDR_STATUS, 0, 3 << 3)
    finish(case, result, [True] * 7)


def case_odd_sizes():
    case = Case("odd_sizes", 81)
    geometries = [m.Geometry(101, 3, 3), m.Geometry(100, 2, 3), m.Geometry(17, 8, 2),
                  m.Geometry(66, 5, 2), m.Geometry(540, 2, 2), m.Geometry(93, 1, 3)]
    startup(case, geometries[0], ready=READY_IRREGULAR)
    for index, geometry in enumerate(geometries):
        if index:
            hold = case.hold()
            case.cmd("WAIT_HOLD", hold)
            case.configure(hold, geometry, enable=False)
            case.cmd("RELEASE", hold)
        if index == 3:
            # With the receivers disabled a frame is parsed and checked, but not received.
            off = case.hold()
            case.cmd("WAIT_HOLD", off)
            case.write(m.ADDR_CTRL, 0, off)
            case.cmd("RELEASE", off)
            case.frame(0, geometry, errors={("crc", 0, 0): True})
            case.frame(1, geometry, errors={("packet", 1, 0): (4,)})
            on = case.hold()
            case.cmd("WAIT_HOLD", on)
            case.read(m.ADDR_CTRL, 0)
            case.write(m.ADDR_CTRL, 1, on)
            case.cmd("RELEASE", on)
        case.both(geometry, layout=random_split, extras=True, gaps=True, bursts=True, vss_offset=index % 4)
    scenario = case.lockstep()
    for kind in ("vss", "hss", "compressed"):
        for k in range(2):
            offsets = case.links[k].offsets.get(kind, set())
            assert offsets == {0, 1, 2, 3}, (kind, k, offsets)
    assert case.header_gaps >= 4, case.header_gaps
    result = m.evaluate(scenario)
    assert result.counters[m.ADDR_CRC_ERROR[0]] == 1 and result.counters[m.ADDR_ECC_FIXED[1]] == 1
    final_reads(case, result)
    finish(case, result, [True] * len(geometries))


def align_header(case, link_index, end):
    """A null long packet, where needed, so that the next header ends at byte
    `end` of a word. Its payload has no 0x00 byte."""
    link = case.links[link_index]
    shift = ((end + 1) - len(link.pending)) % 4
    if shift:
        while True:
            packet = m.long_packet(m.DT_NULL, case.payload(4 + (shift + 2) % 4))
            if no_vss(packet):
                break
        link.packet(packet, "long")
    assert (len(link.pending) + 3) % 4 == end


def zero_probes(case):
    """Packets that leave a 0x00 byte in the word of their own header, each
    with the byte at which its header must end, and the counters that it
    adds: (end, packet, crc errors, fixed headers)."""
    rng = case.rng
    one = [255]
    assert m.crc16(one) >> 8 == 0
    while True:
        two = case.payload(2)
        if m.crc16(two) & 0xFF == 0:
            break
    five = case.payload(5)
    five[2] = 0
    empty_fixed = m.long_packet(0x89, [])
    assert bin(empty_fixed[3]).count("1") == 1
    empty_fixed[3] = 0
    assert m.header_ecc(0xF9, 0, 0) == 0
    return [
        # Header at byte 0: byte 3 is the last checksum byte (1 data byte),
        # the first checksum byte (2 data bytes) or a data byte.
        (0, m.long_packet(m.DT_NULL, one), 0, 0),
        (0, m.long_packet(m.DT_NULL, two), 0, 0),
        (0, m.long_packet(m.DT_NULL, five), 0, 0),
        (0, m.long_packet(0x29, [rng.randrange(2, 256), rng.randrange(2, 256), 0, rng.randrange(2, 256)]), 0, 0),
        # Empty long packets: a first checksum byte of 0x00 at byte 3 (a
        # checksum error on channel 0, none counted on channel 3), and an
        # ECC byte of 0x00 at byte 3, clean or corrected.
        (2, m.long_packet(m.DT_BLANKING, [])[:4] + [0x00, 0xFF], 1, 0),
        (2, m.long_packet(0xF9, [])[:4] + [0x00, 0x00], 0, 0),
        (3, m.long_packet(0xF9, []), 0, 0),
        (3, empty_fixed, 0, 1),
    ]


def case_zero_bytes():
    # Payload bytes of 0x00 are data. Every compressed packet has one 0x00
    # byte among its first four payload bytes, at each of the four positions
    # with its header ending at each of the four byte offsets; with the
    # header at byte 0 the byte at payload position 2 is the last byte of the
    # header's word. Before each compressed packet comes one of the probe
    # packets, whose header word ends in a 0x00 byte that is not padding.
    # The merge must send both frames whole and the counters must hold the
    # probes' checksum errors and corrected headers.
    case = Case("zero_bytes", 71)
    geometry = m.Geometry(64, 4, 4)
    startup(case, geometry)
    crc = [0, 0]
    fixed = [0, 0]
    placed = [set(), set()]
    for number in range(2):
        for k in range(2):
            probes = zero_probes(case)
            link = case.links[k]
            link.packet(m.short_packet(m.DT_VSS), "vss")
            for line in range(geometry.lines):
                link.packet(m.short_packet(m.DT_HSS), "hss")
                for slice_index in range(geometry.slices):
                    step = line * geometry.slices + slice_index
                    end, probe, probe_crc, probe_fixed = probes[(step + number + k) % len(probes)]
                    align_header(case, k, end)
                    link.packet(probe, "probe")
                    crc[k] += probe_crc
                    fixed[k] += probe_fixed
                    end = step % 4
                    zero_at = (step // 4 + number) % 4
                    while True:
                        chunk = case.payload(geometry.chunk_bytes)
                        chunk[zero_at] = 0
                        packet = m.long_packet(m.DT_COMPRESSED, chunk)
                        if no_vss(packet):
                            break
                    align_header(case, k, end)
                    link.packet(packet, "compressed")
                    placed[k].add((end, zero_at))
    for k in range(2):
        assert len(placed[k]) == 16, placed[k]
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    for k in range(2):
        assert result.counters[m.ADDR_CRC_ERROR[k]] == crc[k] > 0, (k, crc[k])
        assert result.counters[m.ADDR_ECC_FIXED[k]] == fixed[k] > 0, (k, fixed[k])
        assert result.counters[m.ADDR_ECC_FATAL[k]] == 0
    final_reads(case, result)
    finish(case, result, [True, True])


def case_slots():
    case = Case("slots", 91)
    geometry = m.Geometry(64, 2, 2)
    tiny = m.Geometry(32, 2, 2)
    startup(case, geometry)
    case.both(geometry, layout=random_split)
    one = case.hold()
    case.both(tiny, layout=random_split)
    half = case.hold()
    case.both(geometry, layout=random_split)
    case.wait_frames(one, 6000)
    case.cmd("WAIT_HOLD", one)
    case.configure(one, tiny, slots=1, enable=False)
    case.cmd("RELEASE", one)
    case.wait_frames(half, 6000)
    case.cmd("WAIT_HOLD", half)
    # The allocation stays pending while the FEC takes no words.
    case.cmd("READY", READY_LOW)
    case.cmd("WAIT_CYCLES", 400)
    case.configure(half, geometry, slots=(1 << 32) - 1, enable=False)
    case.read(m.ADDR_STATUS, 1 << 4, 1 << 4)
    case.cmd("READY", READY_HIGH)
    case.cmd("WAIT_CYCLES", 300)
    case.read(m.ADDR_STATUS, 0, 1 << 4)
    case.cmd("RELEASE", half)
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    final_reads(case, result)
    finish(case, result, [True] * 3)


def rate_case(chunk_bytes, ready):
    case = Case("rate_%d" % chunk_bytes, 111 + chunk_bytes)
    geometry = m.Geometry(chunk_bytes, 8, 8)
    startup(case, geometry, ready=ready)
    for _ in range(6):
        case.both(geometry, layout=lambda rng, s, l: [8])
    scenario = case.lockstep()
    result = m.evaluate(scenario)
    final_reads(case, result)
    finish(case, result, [True] * 6)


# PICTURE CASES
# Each picture is one expected frame, either required whole or allowed to be
# lost (sent in part or not at all). A picture that the rules exclude gets no
# frame, so any word of it fails the run, as does a frame that joins two
# pictures.
class Outcome:
    def __init__(self):
        self.frames = []
        self.frame_times = []

    def expect(self, sides, required):
        stream = []
        for left, right in zip(*sides):
            for chunk in left + right:
                stream.extend(chunk)
        self.frames.append((m.stream_words(stream), required))


def quiet(case, cycles=200):
    """Both links idle long enough for the previous picture to leave the merge."""
    case.mark()
    for link in case.links:
        link.gap(cycles)
    case.mark()


def line_idle(case, geometry):
    return [case.rng.randrange(100, 1001) for _ in range(geometry.lines)]


def both_pictures(case, geometry, number, skew=0, idle=None, vss_flip=((), ())):
    """Both halves of a picture, link 1 skew cycles behind link 0."""
    case.mark()
    return [case.picture(k, geometry, number, idle=idle, lead_gap=skew if k == 1 else 0, vss_flip=vss_flip[k])
            for k in range(2)]


def picture_reads(case, aborts, cause_set=None, cause_free=0, frames_sent=None):
    """Counters at the end of a picture case. Header counters come from the
    receiver model; FRAMES_SENT and FRAME_ABORTS must match what the bench saw,
    or FRAMES_SENT the given count where expected frames hold several pictures."""
    # Twice the drive time and 20 us for the setup and the output.
    holds = len([k for k in case.sync_kind.values() if k == KIND_HOLD])
    drive_ns = (case.total_cycles - 1000 * holds) * 0.943
    case.commands[0] = (OP["WATCHDOG"], int(2 * drive_ns) + 20000, 0, 0)
    case.cmd("WAIT_OUTPUT_DONE", 60000)
    case.cmd("WAIT_CYCLES", 64)
    receivers = [m.Link(k, case.scenario.words[k], case.scenario.events) for k in range(2)]
    for k, receiver in enumerate(receivers):
        receiver.run()
        case.read(m.ADDR_ECC_FIXED[k], receiver.counters["fixed"])
        case.read(m.ADDR_ECC_FATAL[k], receiver.counters["fatal"])
        case.read(m.ADDR_CRC_ERROR[k], receiver.counters["crc"])
    if frames_sent is None:
        case.cmd("READ_BENCH_COUNT", m.ADDR_FRAMES_SENT, 0)
    else:
        case.read(m.ADDR_FRAMES_SENT, frames_sent, 0xFFFF)
    case.cmd("READ_BENCH_COUNT", m.ADDR_FRAME_ABORTS, 1)
    case.cmd("EXPECT_ABORT_RANGE", aborts[0], aborts[1])
    if cause_set is not None:
        case.read(m.ADDR_ABORT_CAUSE, cause_set, 0x3FF & ~cause_free)
    return receivers


def case_abort_vss_wait():
    # Link 0 aborts its frame with a chunk error while link 1's VSS of the
    # same picture reaches the pairing, a few cycles either side of the abort.
    # Either order is allowed: both halves are dropped together, or link 1's
    # VSS is refused as a frame lag. The next picture must be merged.
    case = Case("abort_vss_wait", 121)
    geometry = m.Geometry(32, 2, 2)
    outcome = Outcome()
    startup(case, geometry)
    number = 0
    outcome.expect(both_pictures(case, geometry, number), True)
    for delay in (2, 3, 4, 5):
        number += 1
        quiet(case)
        case.links[0].packet(m.short_packet(m.DT_VSS), "vss")
        case.chunk_error(0, geometry, number)
        case.picture(0, geometry, number, vss=False)
        case.picture(1, geometry, number, lead_gap=delay)
        for _ in range(2):
            number += 1
            case.mark()
            for link in case.links:
                link.gap(100)
            outcome.expect([case.picture(k, geometry, number) for k in range(2)], True)
    case.lockstep()
    picture_reads(case, (4, 8), CAUSE["chunk_length"], CAUSE["frame_lag"])
    finish(case, outcome)


def case_abort_vss_next():
    # Both links start a picture, link 0 aborts it at once, and link 1 sends
    # an empty picture and the VSS of the next one around the abort. Link 0's
    # VSS of that picture follows about 110 cycles later. Link 1 idles for 200
    # cycles after its first line, so link 0's VSS comes inside the skew bound
    # whether link 1's frame was taken or dropped. That picture is merged or
    # refused, and the one after it must be merged. Each round thus has one
    # abort for the chunk error and at most one frame lag.
    case = Case("abort_vss_next", 131)
    geometry = m.Geometry(32, 2, 2)
    outcome = Outcome()
    startup(case, geometry)
    number = 0
    outcome.expect(both_pictures(case, geometry, number), True)
    for delay in (2, 3, 4, 5):
        number += 2
        quiet(case)
        for link in case.links:
            link.packet(m.short_packet(m.DT_VSS), "vss")
        case.chunk_error(0, geometry, number - 1)
        case.links[0].pad()
        left = case.picture(0, geometry, number, lead_gap=110 - case.links[0].cycles_since_sync())
        right = case.picture(1, geometry, number, lead_gap=delay - 1, idle=[200, 0])
        outcome.expect([left, right], False)
        for _ in range(2):
            number += 1
            case.mark()
            for link in case.links:
                link.gap(100)
            outcome.expect([case.picture(k, geometry, number) for k in range(2)], True)
    case.lockstep()
    picture_reads(case, (4, 8), CAUSE["chunk_length"], CAUSE["frame_lag"])
    finish(case, outcome)


def lost_vss_case(name, seed, geometry, pictures):
    # Link 0 loses the VSS of picture 1 to a two-bit header error, and link 0
    # runs 20 to 60 cycles ahead of link 1 in every picture. Picture 1 is
    # lost, picture 2 may be, and every later one must be merged.
    case = Case(name, seed)
    outcome = Outcome()
    startup(case, geometry)
    for number in range(pictures):
        flip = ((6, 19), ()) if number == 1 else ((), ())
        sides = both_pictures(case, geometry, number, skew=case.rng.randrange(20, 61),
                              idle=line_idle(case, geometry), vss_flip=flip)
        if number != 1:
            outcome.expect(sides, number != 2)
    case.lockstep()
    receivers = picture_reads(case, (0, 0xFFFF))
    assert receivers[0].counters["fatal"] == 1
    finish(case, outcome)


def case_enable_late():
    # CTRL.enable is written after link 0's VSS of picture 1 and lands before
    # link 1's, 300 cycles later. Picture 1 is lost, picture 2 may be, and
    # every later one must be merged.
    case = Case("enable_late", 141)
    geometry = m.Geometry(64, 2, 4)
    outcome = Outcome()
    startup(case, geometry, enable=False)
    both_pictures(case, geometry, 0, skew=300, idle=line_idle(case, geometry))
    start = case.hold()
    case.cmd("WAIT_HOLD", start)
    case.cmd("RELEASE", start)
    case.cmd("WAIT_CYCLES", 30)
    case.write(m.ADDR_CTRL, 1)
    for number in range(1, 8):
        idle = line_idle(case, geometry)
        if number == 1:
            sides = [case.picture(k, geometry, number, idle=idle, lead_gap=300 if k == 1 else 0) for k in range(2)]
        else:
            sides = both_pictures(case, geometry, number, skew=300, idle=idle)
        if number >= 2:
            outcome.expect(sides, number != 2)
    case.lockstep()
    picture_reads(case, (0, 0xFFFF))
    finish(case, outcome)


def whole_line(rng, slices, line):
    return [slices]


def next_abort_case(name, seed, stalled):
    # Link 0's VSS of picture 2 follows its last chunk of picture 1 at once,
    # and a chunk error follows in the next word. Link 1 sends both pictures
    # whole, in step. Picture 1 is complete and must reach the PCS whole,
    # also while the PCS takes nothing around the abort. Only picture 2 is lost.
    case = Case(name, seed)
    geometry = m.Geometry(64, 4, 2)
    outcome = Outcome()
    startup(case, geometry)
    outcome.expect(both_pictures(case, geometry, 0), True)
    whole = case.mark()
    outcome.expect([case.picture(k, geometry, 1, layout=whole_line) for k in range(2)], True)
    case.links[0].packet(m.short_packet(m.DT_VSS), "vss")
    case.chunk_error(0, geometry, 2)
    case.picture(0, geometry, 2, vss=False, layout=whole_line)
    case.picture(1, geometry, 2, layout=whole_line)
    for number in (3, 4):
        case.mark()
        for link in case.links:
            link.gap(100)
        outcome.expect([case.picture(k, geometry, number) for k in range(2)], True)
    if stalled:
        case.cmd("WAIT_MARK", whole)
        case.cmd("READY", READY_LOW)
        case.cmd("WAIT_CYCLES", 250)
        case.cmd("READY", READY_HIGH)
        case.cmd("WAIT_ABORT", 6000, 1)
    case.lockstep()
    picture_reads(case, (1, 1), CAUSE["chunk_length"])
    finish(case, outcome)


def abort_queued_case(name, seed, faulty):
    # Pictures 1 to 4 arrive whole on both links while the PCS takes nothing,
    # so they are still queued when link `faulty` sends a chunk before its
    # first HSS of picture 5. Picture 6 follows at once. Only picture 5 may
    # be lost, and the PCS starts taking words 100 cycles after the last one.
    case = Case(name, seed)
    geometry = m.Geometry(128, 1, 2)
    outcome = Outcome()
    startup(case, geometry, ready=READY_LOW)
    for number in range(1, 5):
        outcome.expect([case.picture(k, geometry, number) for k in range(2)], True)
    case.links[faulty].packet(m.short_packet(m.DT_VSS), "vss")
    case.chunk_error(faulty, geometry, 5)
    outcome.expect([case.picture(k, geometry, 5, vss=k != faulty) for k in range(2)], False)
    outcome.expect([case.picture(k, geometry, 6) for k in range(2)], True)
    last = case.mark()
    case.cmd("WAIT_MARK", last)
    case.cmd("WAIT_CYCLES", 100)
    case.cmd("READY", READY_UHBR)
    case.cmd("WAIT_FRAMES", 6, 3000)
    case.lockstep()
    picture_reads(case, (1, 1), CAUSE["chunk_length"], 0x3FF & ~CAUSE["chunk_length"], frames_sent=5)
    finish(case, outcome)


def peak_figures(case):
    for address in m.ADDR_PEAK_DESC:
        case.cmd("FIGURE_READ", address, 0, 48)


def start_rate_case(name, seed, slices, pictures, ready):
    # Pictures of one line of 16-byte chunks, each a VSS, an HSS and one
    # packet, back to back on both links at one word a cycle, so frame
    # starts come every eight words or so. Every picture must be merged.
    case = Case(name, seed)
    geometry = m.Geometry(16, slices, 1)
    outcome = Outcome()
    startup(case, geometry, ready=ready)
    for number in range(pictures):
        case.mark()
        outcome.expect([case.picture(k, geometry, number % 200, layout=whole_line) for k in range(2)], True)
    case.lockstep()

    # The bench holds 255 expected frames, so a longer run gives two pictures
    # one entry. Every picture ends on a word, so the joined words are the same.
    if len(outcome.frames) > 255:
        pairs = zip(outcome.frames[0::2], outcome.frames[1::2])
        outcome.frames = [(first[0] + second[0], True) for first, second in pairs]
    picture_reads(case, (0, 0), 0, frames_sent=pictures)
    peak_figures(case)
    finish(case, outcome)


def line_split(case, number, line):
    # Half the lines are whole, because whole lines fill the tables fastest.
    # A packet of six 16-byte chunks has the ECC byte 0x01, and the first
    # chunk's tag after it can read as a clean VSS header. Such a split of
    # that line is drawn again.
    while True:
        split = [8] if case.rng.random() < 0.5 else random_split(case.rng, 8, line)
        tags = [[0x01, 2 + number, 0x10 + k, 2 + line] for k in range(2)]
        if 6 not in split or not any(m.is_clean_vss(tag) for tag in tags):
            return split


# Ready pattern and pause of each round: every phase of the seven-cycle
# pattern, then spread over the FEC group of the slower one.
SLICES8_ROUNDS = [(READY_UHBR, phase) for phase in range(7)] + [(READY_UHBR_FAST, 17 * k) for k in range(7)]


def slices8_case(name, seed, split, rounds):
    # Eight 16-byte slices a line, each line one HSS and its packets, the same
    # on both links and in step, with the PCS at the UHBR20 duty of either
    # clock. Each round of six pictures follows a pause that empties the block
    # and moves the input against the ready pattern and the FEC groups. No
    # table may overflow.
    case = Case(name, seed)
    geometry = m.Geometry(16, 8, 8)
    outcome = Outcome()
    ready = rounds[0][0]
    startup(case, geometry, ready=ready)
    number = 0
    for round_ready, phase in rounds:
        pause = case.mark()
        for link in case.links:
            link.gap(1500 + phase)
        case.mark()
        if round_ready != ready:
            ready = round_ready
            case.cmd("WAIT_MARK", pause)
            case.cmd("READY", ready)
        for _ in range(6):
            layouts = [line_split(case, number, line) if split else [8] for line in range(geometry.lines)]
            sides = [case.picture(k, geometry, number, layout=lambda rng, s, l: layouts[l]) for k in range(2)]
            outcome.expect(sides, True)
            number += 1
    case.lockstep()
    picture_reads(case, (0, 0), 0)
    peak_figures(case)
    finish(case, outcome)


def case_buffer_release():
    # Pictures of 16-byte chunks arrive on both links while the PCS takes
    # nothing, so each table fills long before its buffer and loses
    # descriptors. The writer cuts each such frame, and an error descriptor
    # frees what the cut leaves, so no buffer stays full with no descriptor
    # to free it. The geometry then changes to one 4096-byte chunk a line,
    # which fits only once those words are free, and the PCS takes words at
    # the UHBR20 duty. Pictures 9 and 10 may be lost, and every later one
    # must be merged.
    case = Case("buffer_release", 251)
    tiny = m.Geometry(16, 8, 16)
    large = m.Geometry(4096, 1, 2)
    outcome = Outcome()
    startup(case, tiny, ready=READY_LOW)
    for number in range(9):
        case.mark()
        outcome.expect([case.picture(k, tiny, number, layout=whole_line) for k in range(2)], False)
    change = case.hold()
    case.cmd("WAIT_HOLD", change)
    case.configure(change, large, enable=False)
    case.cmd("READY", READY_UHBR)
    case.cmd("WAIT_CYCLES", 2000)
    case.cmd("RELEASE", change)
    for number in range(9, 17):
        outcome.expect(both_pictures(case, large, number), number > 10)
    case.lockstep()
    buffers = CAUSE["rob_overflow_0"] | CAUSE["rob_overflow_1"] | CAUSE["lost_chunk"]
    tables = CAUSE["desc_overflow_0"] | CAUSE["desc_overflow_1"]
    picture_reads(case, (1, 3), tables, buffers)
    finish(case, outcome)


def damaged_half(case, link_index, geometry, number, bad_line, flip):
    """One link's half of a picture whose HSS of bad_line has the given
    header bits inverted. Returns the chunks of each line, sent or not."""
    link = case.links[link_index]
    link.packet(m.short_packet(m.DT_VSS), "vss")
    lines = []
    for line in range(geometry.lines):
        link.packet(m.short_packet(m.DT_HSS, flip=flip if line == bad_line else ()))
        while True:
            chunks = [case.tagged_chunk(geometry, number, link_index, line, s) for s in range(geometry.slices)]
            packet = m.long_packet(m.DT_COMPRESSED, [b for chunk in chunks for b in chunk])
            if no_vss(packet):
                break
        link.packet(packet, "compressed")
        lines.append(chunks)
    return lines


def case_fatal_in_frame():
    # Link 1 loses framing at an HSS with two inverted bits in line 3 of
    # picture 1, while link 0 runs 40 cycles ahead with 4 KB lines. The
    # merge must drop picture 1 at once, one abort, and merge pictures 2 and
    # 3 whole. Waiting for link 1's next VSS instead lets link 0's buffer
    # overflow.
    case = Case("fatal_in_frame", 261)
    geometry = m.Geometry(1024, 4, 8)
    outcome = Outcome()
    startup(case, geometry)
    outcome.expect(both_pictures(case, geometry, 0, skew=40), True)
    case.mark()
    left = case.picture(0, geometry, 1)
    case.links[1].gap(40)
    right = damaged_half(case, 1, geometry, 1, 3, (6, 19))
    outcome.expect([left, right], False)
    for number in (2, 3):
        outcome.expect(both_pictures(case, geometry, number, skew=40), True)
    case.lockstep()
    receivers = picture_reads(case, (1, 1), CAUSE["lost_chunk"])
    assert receivers[1].counters["fatal"] == 1
    finish(case, outcome)


def case_stop_mid_frame():
    # Link 1 stops after the HSS of the last line of picture 2, and link 0
    # sends pictures 3 to 258 alone, so the pair tags wrap. Link 1 then
    # returns in step with link 0 at picture 259. No frame may join halves
    # of two pictures, and no half of a lone picture may be sent. Pictures
    # 259 and 260 may be lost, and every later one must be merged.
    case = Case("stop_mid_frame", 271)
    geometry = m.Geometry(16, 1, 2)
    outcome = Outcome()
    startup(case, geometry)
    for number in range(2):
        outcome.expect(both_pictures(case, geometry, number), True)
    case.mark()
    left = case.picture(0, geometry, 2)
    link = case.links[1]
    link.gap(10)
    link.packet(m.short_packet(m.DT_VSS), "vss")
    link.packet(m.short_packet(m.DT_HSS), "hss")
    sent = case.tagged_chunk(geometry, 2, 1, 0, 0)
    link.packet(m.long_packet(m.DT_COMPRESSED, sent), "compressed")
    link.packet(m.short_packet(m.DT_HSS), "hss")
    unsent = case.tagged_chunk(geometry, 2, 1, 1, 0)
    outcome.expect([left, [[sent], [unsent]]], False)
    for number in range(3, 259):
        case.mark()
        case.links[0].gap(20)
        case.picture(0, geometry, number % 200)
    for number in range(259, 265):
        case.mark()
        for link in case.links:
            link.gap(20)
        outcome.expect([case.picture(k, geometry, number % 200) for k in range(2)], number > 260)
    case.lockstep()
    picture_reads(case, (1, 0xFFFF), CAUSE["frame_lag"], 0x3FF & ~CAUSE["frame_lag"])
    finish(case, outcome)


def silent_case(name, seed, silent, lost):
    # Link `silent` loses the VSS of pictures 1 to `lost` to two-bit header
    # errors and stays in Search, while the other link sends them. Each
    # lone half is dropped by itself and never waits in its table, the next
    # picture may be lost, and the five after it must be merged.
    case = Case(name, seed)
    geometry = m.Geometry(32, 2, 2)
    outcome = Outcome()
    startup(case, geometry)
    for number in range(lost + 7):
        flips = [(), ()]
        if 1 <= number <= lost:
            flips[silent] = (6, 19)
        sides = both_pictures(case, geometry, number, skew=case.rng.randrange(20, 61),
                              idle=[150] * geometry.lines, vss_flip=tuple(flips))
        if not 1 <= number <= lost:
            outcome.expect(sides, number != lost + 1)
    case.lockstep()
    receivers = picture_reads(case, (lost, lost + 1), CAUSE["frame_lag"])
    assert receivers[silent].counters["fatal"] == 1
    # At most two pictures' descriptors wait in the sending link's table.
    case.cmd("FIGURE_READ", m.ADDR_PEAK_DESC[1 - silent], 0, 2 * (1 + geometry.slices * geometry.lines))
    finish(case, outcome)


def case_extra_line():
    # Link 1 runs 40 cycles ahead and sends a line too many after the last
    # line of picture 2. Its chunk starts in the 16-byte entry where the
    # frame's last chunk ends, and it is dropped while that chunk waits to
    # be read. The extra line sets lost chunk and drops nothing.
    case = Case("extra_line", 281)
    geometry = m.Geometry(40, 1, 5)
    idle = [40] * (geometry.lines - 1) + [0]
    outcome = Outcome()
    startup(case, geometry, ready=READY_UHBR)
    for number in range(5):
        case.mark()
        sides = [case.picture(k, geometry, number, idle=idle, lead_gap=40 if k == 0 else 0) for k in range(2)]
        if number == 2:
            chunk = case.tagged_chunk(geometry, number, 1, geometry.lines, 0)
            case.links[1].packet(m.short_packet(m.DT_HSS), "hss")
            case.links[1].packet(m.long_packet(m.DT_COMPRESSED, chunk), "compressed")
        outcome.expect(sides, True)
    case.lockstep()
    picture_reads(case, (0, 0), CAUSE["lost_chunk"])
    finish(case, outcome)


# Pictures of 64-byte chunks, 8 slices and 64 lines, one packet a line, are
# 32,768 bytes a link, well over a reorder buffer.
TABLE_CUT_GEOMETRY = m.Geometry(64, 8, 64)


def case_table_cut_16():
    # Built with 16 descriptor entries. Link 0 idles after its second line
    # of picture 1, and link 1's VSS comes in that gap, inside the skew
    # bound. Link 0's table then holds its frame descriptor and 16 chunks
    # before the frame can start, so it loses a descriptor, and the rest of
    # picture 1 (62 lines) is more than link 0's buffer holds. Link 0 then
    # waits for link 1, so that pictures 2 to 4 come in step. Picture 1 is
    # dropped, and pictures 2 to 4 must be merged.
    case = Case("table_cut_16", 311)
    geometry = TABLE_CUT_GEOMETRY
    outcome = Outcome()
    startup(case, geometry)
    line_bytes = 4 + 6 + geometry.slices * geometry.chunk_bytes
    first_lines = (4 + 2 * line_bytes) // 4
    idle = [0] * geometry.lines
    idle[1] = 120
    case.mark()
    left = case.picture(0, geometry, 1, idle=idle, layout=whole_line)
    right = case.picture(1, geometry, 1, lead_gap=first_lines + idle[1] // 2, layout=whole_line)
    outcome.expect([left, right], False)
    for number in (2, 3, 4):
        case.mark()
        outcome.expect([case.picture(k, geometry, number, layout=whole_line) for k in range(2)], True)
    case.lockstep()
    picture_reads(case, (1, 1), CAUSE["desc_overflow_0"], CAUSE["desc_overflow_1"] | CAUSE["lost_chunk"])
    finish(case, outcome)


def case_table_cut_stall():
    # Both links send pictures 1 to 4 in step, and the PCS takes nothing for
    # 3,000 cycles from picture 1's VSS. Both tables fill and lose
    # descriptors of picture 1, whose rest is more than a buffer holds. The
    # PCS then takes words at the UHBR20 duty. Picture 1 is dropped, and
    # pictures 2 to 4 must be merged.
    case = Case("table_cut_stall", 321)
    geometry = TABLE_CUT_GEOMETRY
    outcome = Outcome()
    startup(case, geometry)
    stall = case.mark()
    for number in (1, 2, 3, 4):
        if number > 1:
            case.mark()
        outcome.expect([case.picture(k, geometry, number, layout=whole_line) for k in range(2)], number > 1)
    case.cmd("WAIT_MARK", stall)
    case.cmd("READY", READY_LOW)
    case.cmd("WAIT_CYCLES", 3000)
    case.cmd("READY", READY_UHBR)
    case.lockstep()
    tables = CAUSE["desc_overflow_0"] | CAUSE["desc_overflow_1"]
    picture_reads(case, (1, 1), tables, CAUSE["lost_chunk"])
    finish(case, outcome)


def extra_chunk_half(case, geometry, number):
    """Link 0's half of a picture whose last packet carries one chunk more
    than the line has slices. An empty null packet before the last line
    puts the end of the last slice at the end of an input word. Returns the
    chunks of each line without the extra one."""
    link = case.links[0]
    link.packet(m.short_packet(m.DT_VSS), "vss")
    lines = []
    for line in range(geometry.lines):
        last = line == geometry.lines - 1
        if last:
            link.packet(m.long_packet(m.DT_NULL, []), "long")
        link.packet(m.short_packet(m.DT_HSS), "hss")
        count = geometry.slices + (1 if last else 0)
        while True:
            chunks = [case.tagged_chunk(geometry, number, 0, line, s) for s in range(count)]
            packet = m.long_packet(m.DT_COMPRESSED, [b for chunk in chunks for b in chunk])
            if no_vss(packet):
                break
        link.packet(packet, "compressed")
        lines.append(chunks[:geometry.slices])
    return lines


def case_mark_spill():
    # Picture 0 has one 17-byte chunk a link, and every later picture 160
    # bytes of chunks in 184 input bytes. The last chunk of each later
    # picture therefore ends in lane 0 of a buffer word, and its last two
    # bytes come in the entry that completes the word before. The next VSS
    # follows in the next input word, so its frame mark must wait for the
    # spilled word and its descriptor. In picture 7 link 0's last packet
    # has a third chunk, and its chunk error comes straight after such an
    # entry. That cause follows the frame's last chunk, so no picture may be
    # lost.
    case = Case("mark_spill", 341)
    first = m.Geometry(17, 1, 1)
    geometry = m.Geometry(40, 2, 2)
    outcome = Outcome()
    startup(case, first)
    outcome.expect([case.picture(k, first, 0) for k in range(2)], True)
    change = case.hold()
    case.cmd("WAIT_HOLD", change)
    case.configure(change, geometry, enable=False)
    case.cmd("RELEASE", change)
    for number in range(1, 7):
        outcome.expect([case.picture(k, geometry, number, layout=whole_line) for k in range(2)], True)
    left = extra_chunk_half(case, geometry, 7)
    outcome.expect([left, case.picture(1, geometry, 7, layout=whole_line)], True)
    case.mark()
    outcome.expect([case.picture(k, geometry, 8, layout=whole_line) for k in range(2)], True)
    case.lockstep()
    picture_reads(case, (0, 0), CAUSE["chunk_length"])
    finish(case, outcome)


def case_abort_staged():
    # Rounds of four pictures. The PCS takes nothing from the round's start
    # until all four are in, so chunks of the second picture are still
    # staged or being read when the third starts. A chunk before the first
    # HSS cuts the third picture at its start, on link 0 in even rounds and
    # on link 1 in odd ones. Each 48-byte chunk takes three reads, so the
    # abort meets a chunk of the second picture as it enters the reads or
    # while it is read. Only the third picture of each round may be lost.
    case = Case("abort_staged", 351)
    geometry = m.Geometry(48, 2, 1)
    outcome = Outcome()
    startup(case, geometry)
    readies = [READY_UHBR, READY_HIGH, READY_UHBR_FAST]
    rounds = 6
    # Picture 12's tag after the header of a two-chunk packet reads as a VSS.
    number = 20
    for index in range(rounds):
        faulty = index % 2
        start = case.mark()
        for link in case.links:
            link.gap(800)
        for _ in range(2):
            outcome.expect([case.picture(k, geometry, number, layout=whole_line) for k in range(2)], True)
            number += 1
        case.links[faulty].packet(m.short_packet(m.DT_VSS), "vss")
        case.chunk_error(faulty, geometry, number)
        sides = [case.picture(k, geometry, number, vss=k != faulty, layout=whole_line) for k in range(2)]
        outcome.expect(sides, False)
        outcome.expect([case.picture(k, geometry, number + 1, layout=whole_line) for k in range(2)], True)
        number += 2
        case.cmd("WAIT_MARK", start)
        case.cmd("READY", READY_LOW)
        case.cmd("WAIT_CYCLES", 1000 + 3 * index)
        case.cmd("READY", readies[index % 3])
        quiet(case, 600)
    case.lockstep()
    picture_reads(case, (rounds, rounds), CAUSE["chunk_length"], 0x3FF & ~CAUSE["chunk_length"])
    finish(case, outcome)


def one_chunk_packets(rng, slices, line):
    return [1] * slices


def table_loss_case(name, seed, first):
    # Both links send the VSS of picture 1 together, and link 1 then sends
    # its whole half, one packet a chunk, while link 0 waits. The frame has
    # started, so link 1's table fills with chunk descriptors and loses the
    # next, whose words no descriptor frees. Link 0 then sends its half, and
    # picture 1 is dropped. In picture 2 link 1 sends five 2534-byte chunks
    # before link 0 starts, and goes on once link 0 has sent two lines and
    # its first chunk is free. The held buffer and the deskew FIFO below its
    # cut level take that much and less than five 2538-byte chunks
    # together, so picture 2 is cut if three or more words of picture 1
    # stay held. It must be merged whole with no cause of its own.
    case = Case(name, seed)
    second = m.Geometry(2534, 1, 10)
    outcome = Outcome()
    startup(case, first)
    case.mark()
    for link in case.links:
        link.packet(m.short_packet(m.DT_VSS), "vss")
    right = case.picture(1, first, 1, vss=False, layout=one_chunk_packets)
    case.mark()
    left = case.picture(0, first, 1, vss=False, layout=one_chunk_packets)
    outcome.expect([left, right], False)

    # Causes and peak of picture 1 cleared
    change = case.hold()
    case.cmd("WAIT_HOLD", change)
    case.cmd("WAIT_ABORT", 6000, 1)
    case.read(m.ADDR_ABORT_CAUSE, CAUSE["desc_overflow_1"], CAUSE["desc_overflow_1"] | CAUSE["rob_overflow_1"])
    case.write(m.ADDR_ABORT_CAUSE, 0x3FF)
    case.write(m.ADDR_PEAK_ROB[1], 0)
    case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[1], 0, 1535)
    case.configure(change, second, enable=False)
    case.cmd("RELEASE", change)
    case.cmd("WAIT_FRAMES", 2, 15000)

    for link in case.links:
        link.packet(m.short_packet(m.DT_VSS), "vss")
    right = case.picture(1, second, 2, vss=False, lines=range(5))
    case.mark()
    left = case.picture(0, second, 2, vss=False, lines=range(2))
    case.mark()
    left += case.picture(0, second, 2, vss=False, lines=range(2, second.lines))
    right += case.picture(1, second, 2, vss=False, lines=range(5, second.lines))
    outcome.expect([left, right], True)
    case.lockstep()
    picture_reads(case, (1, 1), 0, frames_sent=1)
    case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[1], 1528, 1531)
    finish(case, outcome)


def case_hold_0():
    # Both links send the VSS of a picture together, and link 0 then sends
    # six lines while link 1 waits. Link 0's first line is read as it comes,
    # and the other five, 1,550 words, wait for link 1's first line, more
    # than the buffer takes. Link 0's writer holds its deskew FIFO until link
    # 1 has sent two lines, and the picture must be merged whole.
    case = Case("hold_0", 421)
    geometry = m.Geometry(2480, 1, 10)
    outcome = Outcome()
    startup(case, geometry)
    case.mark()
    for link in case.links:
        link.packet(m.short_packet(m.DT_VSS), "vss")
    left = case.picture(0, geometry, 1, vss=False, lines=range(6))
    case.mark()
    right = case.picture(1, geometry, 1, vss=False, lines=range(2))
    case.mark()
    left += case.picture(0, geometry, 1, vss=False, lines=range(6, geometry.lines))
    right += case.picture(1, geometry, 1, vss=False, lines=range(2, geometry.lines))
    outcome.expect([left, right], True)
    case.lockstep()
    picture_reads(case, (0, 0), 0, frames_sent=1)
    case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[0], 1528, 1531)
    finish(case, outcome)


def lead_case(name, seed, geometry, lead, ready=READY_UHBR):
    # Three pictures back to back on both links at one word a cycle, one
    # packet a chunk, with the PCS at the UHBR20 duty of either clock. Link 1
    # starts lead cycles ahead, inside the skew bound, so its buffer holds
    # more than two lines while link 0's first line comes in. Every picture
    # must be merged.
    case = Case(name, seed)
    outcome = Outcome()
    startup(case, geometry, ready=ready)
    case.mark()
    case.links[0].gap(lead)
    for number in range(1, 4):
        outcome.expect([case.picture(k, geometry, number, layout=one_chunk_packets) for k in range(2)], True)
    case.lockstep()
    picture_reads(case, (0, 0), 0, frames_sent=3)
    case.cmd("FIGURE_READ", m.ADDR_PEAK_ROB[1], 0, 1535)
    finish(case, outcome)


# Link 0's VSS comes this many words before link 1's third HSS in the bound
# cases, the largest lead of link 1 that must be merged.
BOUND_MARGIN = 8


def third_line_start(geometry):
    # Words from a VSS to the third HSS after it, with one packet a chunk
    packet = m.long_packet(m.DT_COMPRESSED, [0] * geometry.chunk_bytes)
    line = len(m.short_packet(m.DT_HSS)) + geometry.slices * len(packet)
    return (len(m.short_packet(m.DT_VSS)) + 2 * line) // 4


def bound_case(name, seed, geometry, ready):
    return lead_case(name, seed, geometry, third_line_start(geometry) - BOUND_MARGIN, ready)


BOUND_GEOMETRIES = [
    ("4096", m.Geometry(4096, 1, 8)),
    ("3840", m.Geometry(3840, 1, 8)),
    ("3584", m.Geometry(3584, 1, 8)),
    ("2048x2", m.Geometry(2048, 2, 8)),
    ("512x8", m.Geometry(512, 8, 8)),
]


def main():
    m.self_test()
    cases = [
        ("workload", case_workload),
        ("uhbr_lag", lambda: lag_case("uhbr_lag", 21, 1, READY_UHBR)),
        ("core_reset", case_core_reset),
        ("reg_reset", case_reg_reset),
        ("header_errors", case_header_errors),
        ("overflow", case_overflow),
        ("config", case_config),
        ("odd_sizes", case_odd_sizes),
        ("zero_bytes", case_zero_bytes),
        ("slots", case_slots),
        ("lag_ready", lambda: lag_case("lag_ready", 101, 0, READY_HIGH)),
    ]
    for chunk_bytes, ready in ((17, READY_HIGH), (18, READY_HIGH), (24, READY_UHBR), (33, READY_UHBR),
                               (40, READY_UHBR), (48, READY_UHBR), (64, READY_UHBR)):
        cases.append(("rate_%d" % chunk_bytes, lambda c=chunk_bytes, r=ready: rate_case(c, r)))
    cases += [
        ("abort_vss_wait", case_abort_vss_wait),
        ("abort_vss_next", case_abort_vss_next),
        ("lost_vss", lambda: lost_vss_case("lost_vss", 151, m.Geometry(32, 2, 3), 8)),
        ("lost_vss_long", lambda: lost_vss_case("lost_vss_long", 161, m.Geometry(512, 2, 16), 7)),
        ("enable_late", case_enable_late),
        ("next_abort", lambda: next_abort_case("next_abort", 171, False)),
        ("next_abort_stall", lambda: next_abort_case("next_abort_stall", 181, True)),
        ("abort_queued_0", lambda: abort_queued_case("abort_queued_0", 191, 0)),
        ("abort_queued_1", lambda: abort_queued_case("abort_queued_1", 201, 1)),
        ("start_rate_1", lambda: start_rate_case("start_rate_1", 211, 1, 400, READY_HIGH)),
        ("start_rate_4", lambda: start_rate_case("start_rate_4", 221, 4, 150, READY_UHBR)),
        ("slices8_in_step", lambda: slices8_case("slices8_in_step", 231, False, SLICES8_ROUNDS)),
        ("slices8_in_step_split", lambda: slices8_case("slices8_in_step_split", 331, True, SLICES8_ROUNDS)),
        ("buffer_release", case_buffer_release),
        ("fatal_in_frame", case_fatal_in_frame),
        ("stop_mid_frame", case_stop_mid_frame),
        ("silent_link_0", lambda: silent_case("silent_link_0", 291, 0, 12)),
        ("silent_link_1", lambda: silent_case("silent_link_1", 301, 1, 12)),
        ("extra_line", case_extra_line),
        ("table_cut_16", case_table_cut_16),
        ("table_cut_stall", case_table_cut_stall),
        ("mark_spill", case_mark_spill),
        ("abort_staged", case_abort_staged),
        ("table_loss_16", lambda: table_loss_case("table_loss_16", 361, m.Geometry(704, 4, 7))),
        ("table_loss_48", lambda: table_loss_case("table_loss_48", 371, m.Geometry(240, 4, 15))),
        ("hold_0", case_hold_0),
        ("lead_4096", lambda: lead_case("lead_4096", 381, m.Geometry(4096, 1, 8), 1282)),
        ("lead_2048", lambda: lead_case("lead_2048", 391, m.Geometry(2048, 2, 8), 1799)),
        ("lead_4096_1795", lambda: lead_case("lead_4096_1795", 401, m.Geometry(4096, 1, 8), 1795)),
        ("lead_4096_1795_909", lambda: lead_case("lead_4096_1795_909", 411, m.Geometry(4096, 1, 8), 1795,
                                                  READY_UHBR_FAST)),
        ("lead_3840_1683", lambda: lead_case("lead_3840_1683", 421, m.Geometry(3840, 1, 8), 1683)),
        ("lead_3840_1683_909", lambda: lead_case("lead_3840_1683_909", 431, m.Geometry(3840, 1, 8), 1683,
                                                  READY_UHBR_FAST)),
    ]
    seed = 441
    for label, geometry in BOUND_GEOMETRIES:
        for suffix, ready in (("", READY_UHBR), ("_909", READY_UHBR_FAST)):
            name = "bound_%s%s" % (label, suffix)
            cases.append((name, lambda n=name, s=seed, g=geometry, r=ready: bound_case(n, s, g, r)))
            seed += 10
    # Names given on the command line build those cases alone.
    if len(sys.argv) > 1:
        unknown = set(sys.argv[1:]) - {name for name, _ in cases}
        if unknown:
            raise SystemExit("no such case: %s" % " ".join(sorted(unknown)))
        cases = [(name, build) for name, build in cases if name in sys.argv[1:]]
    for name, build in cases:
        for offset in range(100):
            SEED_OFFSET[name] = 1000 * offset
            try:
                build()
                break
            except FalseVss:
                continue
        else:
            raise SystemExit("%s: no seed without chance VSS patterns" % name)


if __name__ == "__main__":
    main()
