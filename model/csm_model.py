#!/usr/bin/env python3
import heapq
import itertools
import sys

# GALOIS FIELD AND REED-SOLOMON
PRIMITIVE = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_x = 1
for _i in range(255):
    EXP[_i] = _x
    LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= PRIMITIVE
for _i in range(255, 512):
    EXP[_i] = EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


def poly_eval(p, x):
    value = 0
    for c in p:
        value = gf_mul(value, x) ^ c
    return value


# Highest power first: [1, g3, g2, g1, g0].
GENERATOR = [1]
for _i in range(4):
    GENERATOR = poly_mul(GENERATOR, [1, EXP[_i]])

FEC_DATA_WORDS = 62
PARITY_SYMBOLS = 4


def rs_remainder(symbols):
    remainder = [0] * PARITY_SYMBOLS
    for s in symbols:
        feedback = s ^ remainder[0]
        remainder = [remainder[k + 1] ^ gf_mul(feedback, GENERATOR[k + 1]) for k in range(PARITY_SYMBOLS - 1)] \
            + [gf_mul(feedback, GENERATOR[PARITY_SYMBOLS])]
    return remainder


def word_bytes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(16)]


def lane_symbols(words, lane):
    symbols = []
    for word in words:
        symbols.extend(word_bytes(word)[4 * lane:4 * lane + 4])
    return symbols


def fec_parity(words):
    """Parity word of a group of 62 framer words."""
    assert len(words) == FEC_DATA_WORDS
    parity = 0
    for lane in range(4):
        remainder = rs_remainder(lane_symbols(words, lane))
        for k, symbol in enumerate(remainder):
            parity |= symbol << (32 * lane + 8 * k)
    return parity


def fec_syndromes(words, parity):
    result = []
    for lane in range(4):
        codeword = lane_symbols(words, lane) + word_bytes(parity)[4 * lane:4 * lane + 4]
        result.append([poly_eval(codeword, EXP[i]) for i in range(PARITY_SYMBOLS)])
    return result


# DSI HEADER ECC AND CHECKSUM
ECC_COLUMNS = [
    0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19,
    0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C,
    0x31, 0x32, 0x34, 0x38, 0x1F, 0x2F, 0x37, 0x3B,
]


def header_ecc(b0, b1, b2):
    data = b0 | (b1 << 8) | (b2 << 16)
    parity = 0
    for bit in range(24):
        if (data >> bit) & 1:
            parity ^= ECC_COLUMNS[bit]
    return parity


def check_header(header):
    """Returns (status, corrected data bytes); status is clean, fixed or fatal."""
    b0, b1, b2, b3 = header
    syndrome = (b3 & 0x3F) ^ header_ecc(b0, b1, b2)
    if syndrome == 0:
        return "clean", (b0, b1, b2)
    if syndrome in ECC_COLUMNS:
        data = (b0 | (b1 << 8) | (b2 << 16)) ^ (1 << ECC_COLUMNS.index(syndrome))
        return "fixed", (data & 0xFF, (data >> 8) & 0xFF, data >> 16)
    if bin(syndrome).count("1") == 1:
        return "fixed", (b0, b1, b2)
    return "fatal", (b0, b1, b2)


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


# PACKETS
DT_VSS = 0x01
DT_VSE = 0x11
DT_HSS = 0x21
DT_HSE = 0x31
DT_COMPRESSED = 0x0B
DT_NULL = 0x09
DT_BLANKING = 0x19


def is_long(data_id):
    return (data_id & 0x0F) >= 9


def short_packet(data_id, d0=0, d1=0, flip=()):
    header = [data_id, d0, d1, header_ecc(data_id, d0, d1)]
    return flip_bits(header, flip)


def long_packet(data_id, payload, flip=(), bad_crc=False):
    count = len(payload)
    header = [data_id, count & 0xFF, count >> 8, header_ecc(data_id, count & 0xFF, count >> 8)]
    crc = crc16(payload)
    if bad_crc:
        crc ^= 0x0400
    return flip_bits(header, flip) + list(payload) + [crc & 0xFF, crc >> 8]


def flip_bits(header, bits):
    header = list(header)
    for bit in bits:
        header[bit // 8] ^= 1 << (bit % 8)
    return header


def is_clean_vss(window):
    return window[0] == DT_VSS and (window[3] & 0x3F) == header_ecc(window[0], window[1], window[2])


# REGISTERS
ADDR_ID = 0x00
ADDR_CTRL = 0x04
ADDR_STATUS = 0x08
ADDR_GEOM_CHUNK = 0x10
ADDR_GEOM_FRAME = 0x14
ADDR_GEOM_COMMIT = 0x18
ADDR_SLOT_LOW = 0x20
ADDR_SLOT_HIGH = 0x24
ADDR_SLOT_COMMIT = 0x28
ADDR_ABORT_CAUSE = 0x30
ADDR_ECC_FIXED = (0x40, 0x44)
ADDR_ECC_FATAL = (0x48, 0x4C)
ADDR_CRC_ERROR = (0x50, 0x54)
ADDR_FRAME_ABORTS = 0x58
ADDR_FRAMES_SENT = 0x5C
ADDR_PEAK_ROB = (0x60, 0x64)
ADDR_PEAK_DESC = (0x68, 0x6C)
ID_VALUE = 0x43534D01

GEOM_CHUNK_RESET = 512
GEOM_FRAME_RESET = 0x001F0001


class Geometry:
    def __init__(self, chunk_bytes, slices, lines):
        self.chunk_bytes = chunk_bytes
        self.slices = slices
        self.lines = lines

    @classmethod
    def from_registers(cls, chunk, frame):
        return cls(chunk & 0x1FFF, (frame & 0x7) + 1, ((frame >> 16) & 0xFFF) + 1)

    def registers(self):
        return self.chunk_bytes, ((self.lines - 1) << 16) | (self.slices - 1)

    def __repr__(self):
        return "Geometry(%d, %d, %d)" % (self.chunk_bytes, self.slices, self.lines)


RESET_GEOMETRY = Geometry.from_registers(GEOM_CHUNK_RESET, GEOM_FRAME_RESET)


# SCENARIO
# A scenario gives each link's accepted-cycle words and a list of timed events.
# Times are cycle indices of the lock-step drive; an event between two cycles
# has a time ending in .5. Events:
#   ("write", time, address, data)
#   ("reset", assert_time, release_time)  words from assert to release + 2 are dropped
#   ("abort", time, causes, guard)        frames not finished guard cycles before time are aborted
class Scenario:
    def __init__(self):
        self.words = ([], [])
        self.events = []


class LinkFrame:
    def __init__(self, link, time):
        self.link = link
        self.time = time
        self.lines = []
        self.end_time = None
        self.closed = None
        self.pair = None


class Pair:
    def __init__(self, geometry, time):
        self.geometry = geometry
        self.time = time
        self.sides = [None, None]
        self.aborted = False
        self.epoch = 0


class Link:
    """Receiver of one link: packet parser, counters and link frames."""

    def __init__(self, link, words, events):
        self.link = link
        self.words = words
        self.events = events
        self.frames = []
        self.frame_times = []
        self.line_starts = []
        self.counters = {}
        self.final_mode = None

    def segments(self):
        # A core reset splits the accepted words into independent streams.
        resets = [e for e in self.events if e[0] == "reset"]
        segments = []
        current = []
        for time, word in self.words:
            dropped = False
            for _, asserted, released in resets:
                if asserted <= time <= released + 2:
                    dropped = True
                if released + 2 < time < released + 5:
                    raise ValueError("link %d word at %s falls in the release window" % (self.link, time))
            if dropped:
                if current:
                    segments.append(current)
                current = []
                continue
            if current and any(current[-1][0] < r[1] <= time for r in resets):
                segments.append(current)
                current = []
            current.append((time, word))
        if current:
            segments.append(current)
        return segments

    def run(self):
        epoch_counters = {}
        for segment in self.segments():
            self.parse(segment, epoch_counters)
        self.counters = epoch_counters

    def parse(self, segment, epoch_counters):
        data = []
        times = []
        offsets = []
        for time, word in segment:
            for k in range(4):
                data.append((word >> (8 * k)) & 0xFF)
                times.append(time)
                offsets.append(k)
        state = {"mode": "search", "frame": None, "enable": False}
        counters = {"fixed": 0, "fatal": 0, "crc": 0}
        pending_events = sorted(self.events, key=lambda e: e[1])
        event_index = [0]

        def close_frame(reason, time):
            frame = state["frame"]
            if frame is not None:
                frame.closed = reason
                frame.end_time = time
            state["frame"] = None

        def advance(time):
            while event_index[0] < len(pending_events) and pending_events[event_index[0]][1] < time:
                event = pending_events[event_index[0]]
                event_index[0] += 1
                if event[0] == "write" and event[2] == ADDR_CTRL:
                    state["enable"] = bool(event[3] & 1)
                elif event[0] == "reset":
                    state["enable"] = False
                    counters["fixed"] = counters["fatal"] = counters["crc"] = 0
                    state["mode"] = "search"
                    close_frame("reset", event[1])
                elif event[0] == "abort":
                    if state["mode"] == "frame":
                        state["mode"] = "idle"
                        close_frame("abort", event[1])
                elif event[0] == "write" and event[2] in (ADDR_ECC_FIXED[self.link], ADDR_ECC_FATAL[self.link],
                                                          ADDR_CRC_ERROR[self.link]):
                    key = {ADDR_ECC_FIXED[self.link]: "fixed", ADDR_ECC_FATAL[self.link]: "fatal",
                           ADDR_CRC_ERROR[self.link]: "crc"}[event[2]]
                    counters[key] = 0

        def start_frame(time):
            close_frame("vss", time)
            frame = LinkFrame(self.link, time)
            self.frames.append(frame)
            state["frame"] = frame
            state["mode"] = "frame"

        # Events before this segment (resets, configuration) apply first.
        if segment:
            advance(segment[0][0])
        state["mode"] = "search"

        p = 0
        n = len(data)
        while p < n:
            if state["mode"] == "search":
                q = p
                while q + 4 <= n and not is_clean_vss(data[q:q + 4]):
                    q += 1
                if q + 4 > n:
                    break
                time = times[q + 3]
                advance(time)
                if state["mode"] != "search":
                    p = q
                    continue
                if state["enable"]:
                    start_frame(time)
                else:
                    state["mode"] = "idle"
                p = q + 4
                continue

            if data[p] == 0:
                p += 4 - offsets[p]
                continue
            if p + 4 > n:
                break
            time = times[p + 3]
            advance(time)
            if state["mode"] == "search":
                continue
            status, (b0, b1, b2) = check_header(data[p:p + 4])
            if status == "fatal":
                counters["fatal"] += 1
                close_frame("fatal", time)
                state["mode"] = "search"
                p += 4
                continue
            if status == "fixed":
                counters["fixed"] += 1
            channel = b0 >> 6
            data_type = b0 & 0x3F
            length = 0
            if is_long(b0):
                length = b1 | (b2 << 8)
                if p + 4 + length + 2 > n:
                    break
                payload = data[p + 4:p + 4 + length]
                received = data[p + 4 + length] | (data[p + 5 + length] << 8)
                if channel == 0 and received != crc16(payload):
                    counters["crc"] += 1
            if channel == 0:
                frame = state["frame"]
                if data_type == DT_HSS:
                    self.line_starts.append(time)
                if data_type == DT_VSS:
                    if state["enable"]:
                        start_frame(time)
                    else:
                        close_frame("disabled", time)
                        state["mode"] = "idle"
                elif state["mode"] == "frame" and data_type == DT_HSS:
                    frame.lines.append([])
                elif state["mode"] == "frame" and data_type == DT_COMPRESSED and length and not frame.lines:
                    # Compressed payload before the first line is a chunk error.
                    close_frame("chunk error", time)
                    state["mode"] = "idle"
                elif state["mode"] == "frame" and data_type == DT_COMPRESSED:
                    byte_times = times[p + 4:p + 4 + length]
                    frame.lines[-1].append((list(payload), byte_times))
            p += 4 + length + (2 if is_long(b0) else 0)
        advance(float("inf"))
        close_frame("end", float("inf"))
        self.final_mode = state["mode"]
        epoch_counters["fixed"] = counters["fixed"]
        epoch_counters["fatal"] = counters["fatal"]
        epoch_counters["crc"] = counters["crc"]


def cut_chunks(side, geometry, strict=True):
    """Chunks of one link frame as lines of (bytes, completion time).

    Without strict, the chunks before the first length error are returned."""
    lines = []
    for packets in side.lines:
        chunks = []
        for payload, byte_times in packets:
            if len(payload) % geometry.chunk_bytes or len(chunks) + len(payload) // geometry.chunk_bytes > geometry.slices:
                if strict:
                    raise ValueError("link %d packet of %d bytes breaks %s" % (side.link, len(payload), geometry))
                lines.append(chunks)
                return lines
            for start in range(0, len(payload), geometry.chunk_bytes):
                end = start + geometry.chunk_bytes
                chunks.append((payload[start:end], byte_times[end - 1]))
        lines.append(chunks)
    return lines


# SKEW BOUND
# A waiting VSS expires at its link's third line start, or at the last chunk
# of a frame of one or two lines. The model takes line starts and chunk ends
# at the input word, not through the receiver's pipeline, so every case must
# keep its VSS at least BOUND_MARGIN cycles clear of the partner's bound.
BOUND_LINES = 2
BOUND_MARGIN = 8


def line_ends(side, geometry):
    """Times of the last slice of each line that the receiver passes on."""
    ends = []
    for packets in side.lines:
        count = 0
        for payload, byte_times in packets:
            chunks = len(payload) // geometry.chunk_bytes
            if len(payload) % geometry.chunk_bytes or chunks > 8:
                return ends
            for index in range(chunks):
                if count == geometry.slices:
                    return ends
                count += 1
                if count == geometry.slices:
                    ends.append(byte_times[(index + 1) * geometry.chunk_bytes - 1])
    return ends


def pair_frames(links, events):
    """Frame pairing with the geometry snapshot at the first VSS of a pair."""
    points = []
    order = itertools.count()

    def push(time, rank, link, kind, item):
        heapq.heappush(points, (time, rank, next(order), link, kind, item))

    for link in links:
        for frame in link.frames:
            push(frame.time, 2, link.link, "vss", frame)
        for time in link.line_starts:
            push(time, 1, link.link, "line", None)
    for event in events:
        push(event[1], 0, -1, "event", event)

    def lag_abort_follows(time):
        later = [e for e in events if e[0] in ("abort", "reset") and e[1] > time]
        return later and later[0][0] == "abort" and later[0][2] >> 8 & 1

    staged = [GEOM_CHUNK_RESET, GEOM_FRAME_RESET]
    current = RESET_GEOMETRY
    pending = None
    waiting = [None, None]
    pairs = []
    epoch = 0
    aborts = []

    def lag(time, what):
        if not lag_abort_follows(time):
            raise ValueError("%s at %s without a frame lag" % (what, time))

    def limit(entry):
        lines = entry["pair"].geometry.lines
        return lines - 1 if entry["dropped"] and lines <= BOUND_LINES else BOUND_LINES

    def race(what, time):
        raise ValueError("%s at %s comes within %d cycles of the skew bound" % (what, time, BOUND_MARGIN))

    def clear_of_bound(link, entry, time):
        # The waiting link must not reach its bound just after its partner's VSS.
        lines = entry["lines"]
        ahead = [(start, "line") for start in links[link].line_starts if time < start <= time + BOUND_MARGIN]
        ahead += [(end, "end") for end in entry["ends"] if time < end <= time + BOUND_MARGIN]
        for _, kind in sorted(ahead):
            if kind == "line":
                if lines >= limit(entry):
                    race("link %d VSS" % (1 - link), time)
                lines += 1
            elif not entry["dropped"] and lines == entry["pair"].geometry.lines:
                race("link %d VSS" % (1 - link), time)

    def expire(link, time, at_bound):
        entry = waiting[link]
        waiting[link] = None
        entry["pair"].aborted = True
        if at_bound and any(time <= frame.time <= time + BOUND_MARGIN for frame in links[1 - link].frames):
            race("link %d expiry" % link, time)
        if not entry["dropped"]:
            lag(time, "link %d VSS of %s expired" % (link, entry["pair"].time))

    def start(time, frames, snapshot):
        pair = Pair(snapshot, time)
        pair.epoch = epoch
        pairs.append(pair)
        for link, frame in frames:
            pair.sides[link] = frame
            frame.pair = pair
        if len(frames) == 1:
            link, frame = frames[0]
            ends = line_ends(frame, snapshot) if snapshot.lines <= BOUND_LINES else []
            waiting[link] = {"pair": pair, "frame": frame, "lines": 0, "dropped": False, "ends": ends}
            for end in ends:
                push(end, 1, link, "end", frame)

    while points:
        time, _, _, link, kind, item = heapq.heappop(points)
        if kind == "event":
            event = item
            if event[0] == "write":
                address, value = event[2], event[3]
                if address == ADDR_GEOM_CHUNK:
                    staged[0] = value
                elif address == ADDR_GEOM_FRAME:
                    staged[1] = value
                elif address == ADDR_GEOM_COMMIT:
                    pending = Geometry.from_registers(*staged)
            elif event[0] == "reset":
                epoch += 1
                staged = [GEOM_CHUNK_RESET, GEOM_FRAME_RESET]
                current = RESET_GEOMETRY
                pending = None
                for pair in pairs:
                    if not finished(pair, event[1], 0):
                        pair.aborted = True
                waiting = [None, None]
            elif event[0] == "abort":
                _, abort_time, causes, guard = event
                aborts.append((epoch, causes))
                for pair in pairs:
                    if not finished(pair, abort_time, guard):
                        pair.aborted = True
                for entry in waiting:
                    if entry is not None:
                        entry["dropped"] = True
            continue

        entry = waiting[link]
        if kind == "line":
            if entry is not None:
                if entry["lines"] >= limit(entry):
                    expire(link, time, True)
                else:
                    entry["lines"] += 1
            continue
        if kind == "end":
            if entry is not None and entry["frame"] is item and not entry["dropped"] \
                    and entry["lines"] == entry["pair"].geometry.lines:
                expire(link, time, True)
            continue

        # VSS of both links in one cycle pair with each other.
        frames = [(link, item)]
        if points and points[0][0] == time and points[0][4] == "vss":
            other = heapq.heappop(points)
            frames.append((other[3], other[5]))
        frames.sort(key=lambda f: f[0])
        anyone_waiting = waiting != [None, None]
        if len(frames) == 2:
            for k in range(2):
                if waiting[k] is not None:
                    expire(k, time, False)
        else:
            other = waiting[1 - link]
            if other is not None:
                clear_of_bound(1 - link, other, time)
                waiting[1 - link] = None
                if other["dropped"]:
                    lag(time, "link %d VSS refused" % link)
                else:
                    other["pair"].sides[link] = item
                    item.pair = other["pair"]
                continue
            if entry is not None:
                expire(link, time, False)
        if not anyone_waiting and pending is not None:
            current = pending
            pending = None
        start(time, frames, current)
    return pairs, aborts, epoch


def finished(pair, time, guard):
    if pair.aborted:
        return True
    if None in pair.sides:
        return False
    try:
        lines = [cut_chunks(side, pair.geometry) for side in pair.sides]
    except ValueError:
        return False
    last = 0
    for link_lines in lines:
        if len(link_lines) < pair.geometry.lines:
            return False
        for line in link_lines[:pair.geometry.lines]:
            if len(line) != pair.geometry.slices:
                return False
            last = max(last, max(t for _, t in line))
    return last <= time - guard


def pair_stream(pair):
    """Bytes that the merge passes for a frame pair, and whether the frame completes.

    The merge takes each link's chunks in arrival order and checks every head
    before it is taken: the slice index, and the line against the active line,
    which is the line of link 0's first chunk of each frame line. The first
    failed check, or a missing chunk, ends what is passed, so an aborted frame
    sends a prefix of this stream, which may skip a lost line of link 0."""
    geometry = pair.geometry
    queues = []
    for side in pair.sides:
        chunks = []
        if side is not None:
            for line, line_chunks in enumerate(cut_chunks(side, geometry, strict=False)):
                for slice_index, (data, _) in enumerate(line_chunks):
                    chunks.append((line, slice_index, data))
        queues.append(chunks)
    stream = []
    for _ in range(geometry.lines):
        active = None
        for link in range(2):
            for slice_index in range(geometry.slices):
                if not queues[link]:
                    return stream, False
                line, chunk_slice, data = queues[link][0]
                if chunk_slice != slice_index:
                    return stream, False
                if link == 0 and slice_index == 0:
                    active = line
                elif line != active:
                    return stream, False
                queues[link].pop(0)
                stream.extend(data)
    complete = True
    for side in pair.sides:
        try:
            if len(cut_chunks(side, geometry)) != geometry.lines:
                complete = False
        except ValueError:
            complete = False
    return stream, complete


def stream_words(stream):
    padded = list(stream) + [0] * (-len(stream) % 16)
    words = []
    for k in range(0, len(padded), 16):
        word = 0
        for j, byte in enumerate(padded[k:k + 16]):
            word |= byte << (8 * j)
        words.append(word)
    return words


class Result:
    def __init__(self):
        self.frames = []
        self.frame_times = []
        self.counters = {}
        self.final_modes = []
        self.pairs = []


def evaluate(scenario, until=float("inf")):
    """Expected frames (words, complete) and counter values of the last reset epoch."""
    events = [e for e in scenario.events if e[1] < until]
    links = [Link(k, [w for w in scenario.words[k] if w[0] < until], events) for k in range(2)]
    for link in links:
        link.run()
    pairs, aborts, epoch = pair_frames(links, events)
    result = Result()
    result.pairs = pairs
    sent = 0
    for pair in pairs:
        # A frame without a partner is never started by the merge.
        if None in pair.sides:
            if not pair.aborted:
                raise ValueError("frame at %s is still unpaired at the end" % pair.time)
            continue
        stream, complete = pair_stream(pair)
        if not pair.aborted and not complete:
            raise ValueError("frame at %s is incomplete but not aborted" % pair.time)
        complete = complete and not pair.aborted
        words = stream_words(stream) if complete else stream_words(stream[:len(stream) - len(stream) % 16])
        if complete and any(w == 0 for w in words):
            raise ValueError("frame at %s has an all-zero stream word" % pair.time)
        if words or complete:
            result.frames.append((words, complete))
            last = None
            if complete:
                last = max(t for side in pair.sides for line in cut_chunks(side, pair.geometry) for _, t in line)
            result.frame_times.append((pair.time, last))
        if complete and pair.epoch == epoch:
            sent += 1
    counters = {}
    for k, link in enumerate(links):
        counters[ADDR_ECC_FIXED[k]] = min(link.counters.get("fixed", 0), 0xFFFF)
        counters[ADDR_ECC_FATAL[k]] = min(link.counters.get("fatal", 0), 0xFFFF)
        counters[ADDR_CRC_ERROR[k]] = min(link.counters.get("crc", 0), 0xFFFF)
    last = [causes for e, causes in aborts if e == epoch]
    cause = 0
    for causes in last:
        cause |= causes
    counters[ADDR_FRAME_ABORTS] = len(last)
    counters[ADDR_ABORT_CAUSE] = cause
    counters[ADDR_FRAMES_SENT] = sent
    result.counters = counters
    result.final_modes = [link.final_mode for link in links]
    result.aborts = len(aborts)
    return result


# SELF TEST
def self_test():
    assert crc16(b"123456789") == 0x6F91, hex(crc16(b"123456789"))
    assert crc16(b"") == 0xFFFF
    assert header_ecc(0x01, 0x00, 0x00) == 0x07
    for bit in range(24):
        status, data = check_header(flip_bits(short_packet(0x21, 0x34, 0x12), [bit]))
        assert status == "fixed" and data == (0x21, 0x34, 0x12), (bit, status, data)
    for bit in range(24, 30):
        status, data = check_header(flip_bits(short_packet(0x21, 0x34, 0x12), [bit]))
        assert status == "fixed" and data == (0x21, 0x34, 0x12)
    for first in range(30):
        for second in range(first + 1, 30):
            status, _ = check_header(flip_bits(short_packet(0x0B, 0x40, 0x01), [first, second]))
            assert status == "fatal", (first, second)
    for i in range(PARITY_SYMBOLS):
        assert poly_eval(GENERATOR, EXP[i]) == 0
    words = [(0x0123456789ABCDEF << 64 | k * 0x1111111111111111) ^ (k << 100) for k in range(FEC_DATA_WORDS)]
    parity = fec_parity(words)
    assert all(s == 0 for lane in fec_syndromes(words, parity) for s in lane)
    broken = list(words)
    broken[7] ^= 1 << 77
    assert any(s != 0 for lane in fec_syndromes(broken, parity) for s in lane)
    assert fec_parity([0] * FEC_DATA_WORDS) == 0
    print("generator %s" % " ".join("%02x" % c for c in GENERATOR))
    print("parity of the test group %032x" % parity)
    print("model self test passed")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "test":
        self_test()
    else:
        print("usage: csm_model.py test")
