#!/usr/bin/env python3
"""Reference model of the goatsucker-srx receiver.

The model follows the interface contract (document "Interface of goatsucker-srx").
The link side is exact at the word level: deskew on alignment markers, framing,
the line CRC, trimming and repacking, the line ring with its tags. The panel side
is cycle based in pclk and takes each committed tag a fixed latency after its
trailer, so it is exact wherever requests keep clear of the commit times, which
the testbench's panel timing generator does. Run as a script it writes the vector
files that the testbench reads from tests/cases.
"""

import argparse
import math
import os
import sys
from collections import deque

MASK32 = 0xFFFFFFFF
MASK30 = 0x3FFFFFFF

# Link symbols, two control bits a lane
DATA = 0
IDLE = 1
MARKER = 2
CONTROL = 3

CODE_HEADER = 0x01
CODE_TRAILER = 0x02

# Link states
DOWN = "down"
SEARCH = "search"
ALIGNED = "aligned"
LIVE = "live"

RING_WORDS = 1024
DESKEW_DEPTH = 8
PANEL_LATENCY = 8

# CRC-32/ISO-HDLC, from the CRC catalogue ("Calcul de CRC (CRC-8, CRC-16, CRC-32)",
# table "Algorithmes CRC courants et valeurs de contrôle"): poly 0x04C11DB7,
# reflected in and out, init and xorout 0xFFFFFFFF, check 0xCBF43926.
CRC_POLY_REFLECTED = 0xEDB88320


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_update(crc, data):
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32(data):
    return crc32_update(MASK32, data) ^ MASK32


def word_bytes(data128):
    """A 128-bit word enters the CRC as 16 bytes, bits [7:0] first."""
    return bytes((data128 >> (8 * i)) & 0xFF for i in range(16))


def line_crc(words):
    """CRC of a line over its header and payload words, after the final XOR."""
    crc = MASK32
    for word in words:
        crc = crc32_update(crc, word_bytes(word.data))
    return crc ^ MASK32


# Pixel pattern shared with the testbench (function pixel_value there)
def pixel(seed, link, frame, line, column):
    key = ((link & 3) << 30) | ((frame & 0xFF) << 22) | ((line & 0x7FF) << 11) | (column & 0x7FF)
    value = (key ^ (seed * 0x9E3779B1)) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value & MASK30


class Word:
    """One link word: 8 control bits and 128 data bits, lane k in [2k+1:2k] and [32k+31:32k]."""

    __slots__ = ("ctrl", "data")

    def __init__(self, ctrl, data):
        self.ctrl = ctrl
        self.data = data

    def lane(self, k):
        return (self.ctrl >> (2 * k)) & 3, (self.data >> (32 * k)) & MASK32

    def __eq__(self, other):
        return self.ctrl == other.ctrl and self.data == other.data

    def __repr__(self):
        return "Word(%02x, %032x)" % (self.ctrl, self.data)


def uniform_word(symbol, lanes):
    ctrl = 0
    data = 0
    for k in range(4):
        ctrl |= symbol << (2 * k)
        data |= (lanes[k] & MASK32) << (32 * k)
    return Word(ctrl, data)


IDLE_WORD = uniform_word(IDLE, [0, 0, 0, 0])
MARKER_WORD = uniform_word(MARKER, [0, 0, 0, 0])


def header_word(line):
    return uniform_word(CONTROL, [(CODE_HEADER << 24) | (line & 0x7FF), 0, 0, 0])


def trailer_word(crc):
    return uniform_word(CONTROL, [CODE_TRAILER << 24, crc, 0, 0])


def payload_word(pixels):
    return uniform_word(DATA, [p & MASK30 for p in pixels])


def line_words(seed, link, frame, line, columns):
    """Header, payload and trailer of one line; columns past the last are sent as zero."""
    words = [header_word(line)]
    for w in range(math.ceil(columns / 4)):
        pixels = [pixel(seed, link, frame, line, 4 * w + k) if 4 * w + k < columns else 0 for k in range(4)]
        words.append(payload_word(pixels))
    words.append(trailer_word(line_crc(words)))
    return words


def stored_line(seed, link, frame, line, trim, width):
    """What the writer keeps of a line: WIDTH / 4 words of four pixels."""
    return [[pixel(seed, link, frame, line, trim + 4 * j + k) for k in range(4)] for j in range(width // 4)]


class Transmitter:
    """Word stream of one link: per line a gap of idle words, one marker, then the line."""

    def __init__(self, seed, link, height, columns, slot_words, blank_words, preamble_words=0):
        self.seed = seed
        self.link = link
        self.height = height
        self.columns = columns
        self.slot_words = slot_words
        self.blank_words = blank_words
        self.preamble_words = preamble_words
        self.line_length = math.ceil(columns / 4) + 2
        if slot_words < self.line_length + 1:
            raise ValueError("line slot too short for the line and its marker")

    def frame_words(self, frame, corrupt=None):
        """Words of one frame; corrupt maps a line to a function that edits its word list."""
        words = []
        gap = self.slot_words - self.line_length
        for line in range(self.height):
            body = line_words(self.seed, self.link, frame, line, self.columns)
            if corrupt and line in corrupt:
                body = corrupt[line](list(body))
            words.extend([IDLE_WORD] * (gap - 1))
            words.append(MARKER_WORD)
            words.extend(body)
        words.extend([IDLE_WORD] * self.blank_words)
        return words

    def stream(self, frames, corrupt=None):
        words = [IDLE_WORD] * self.preamble_words
        for frame in range(frames):
            words.extend(self.frame_words(frame, (corrupt or {}).get(frame)))
        return words


def skew_lanes(words, delays):
    """Delay lane k by delays[k] words; the lanes start with idle symbols."""
    out = []
    for t in range(len(words)):
        ctrl = 0
        data = 0
        for k in range(4):
            source = words[t - delays[k]] if t - delays[k] >= 0 else IDLE_WORD
            symbol, value = source.lane(k)
            ctrl |= symbol << (2 * k)
            data |= value << (32 * k)
        out.append(Word(ctrl, data))
    return out


class Tag:
    __slots__ = ("line", "good", "start", "count", "words", "cycle", "generation")

    def __init__(self, line, good, start, count, words, cycle, generation):
        self.line = line
        self.good = good
        self.start = start
        self.count = count
        self.words = words
        self.cycle = cycle
        self.generation = generation


class LinkSide:
    """The lclk side of one partition: deskew, framer, CRC, trim, writer and ring."""

    def __init__(self, trim=16, width=1440, deskew_depth=DESKEW_DEPTH):
        self.deskew_depth = deskew_depth
        self.cfg_trim = trim
        self.cfg_width = width
        self.trim = trim
        self.width = width
        self.ring = [None] * RING_WORDS
        self.ring_address = 0
        self.count = 0
        self.tags = []
        self.generation = 0
        self.cycle = 0
        self.states = []
        self.reset_link()
        self.state = SEARCH

    def reset_link(self):
        self.state = DOWN
        self.fifos = [deque() for _ in range(4)]
        self.bad_markers = 0
        self.in_line = False
        self.bad_run = 0
        self.rewind()

    def rewind(self):
        self.in_line = False
        self.line_buffer = []

    def set_config(self, trim, width):
        self.cfg_trim = min(trim, 32)
        self.cfg_width = max(4, min(width, 1440)) // 4 * 4
        if self.state != LIVE:
            self.trim = self.cfg_trim
            self.width = self.cfg_width

    def lock(self, high):
        if not high:
            self.reset_link()
        elif self.state == DOWN:
            self.state = SEARCH

    def step(self, valid, word):
        """One lclk cycle: write the lanes, then read one word if every lane has one."""
        self.cycle += 1
        if self.state == DOWN:
            return
        if valid:
            for k in range(4):
                symbol, value = word.lane(k)
                if symbol != IDLE:
                    self.fifos[k].append((symbol, value))
            if any(len(f) > self.deskew_depth - 1 for f in self.fifos):
                self.lose_alignment(flush=True)
                return
        if self.state == SEARCH:
            self.search()
        else:
            self.read()

    def lose_alignment(self, flush):
        self.rewind()
        self.state = SEARCH
        self.bad_markers = 0
        if flush:
            self.fifos = [deque() for _ in range(4)]

    def search(self):
        heads = [f[0][0] if f else None for f in self.fifos]
        if all(h == MARKER for h in heads):
            for f in self.fifos:
                f.popleft()
            self.state = ALIGNED
            self.bad_markers = 0
            return
        for f in self.fifos:
            if f and f[0][0] != MARKER:
                f.popleft()

    def read(self):
        if not all(self.fifos):
            return
        heads = [f[0][0] for f in self.fifos]
        if MARKER in heads and not all(h == MARKER for h in heads):
            if any(len(f) < 2 for f in self.fifos):
                return
            marked = [k for k in range(4) if heads[k] == MARKER]
            others = [k for k in range(4) if heads[k] != MARKER]
            # A lane that gained a symbol (a corrupted idle) shows the marker one word
            # late, and a lane that lost one shows the next word early. Either is
            # realigned by dropping one word on the lanes that are behind. Anything
            # else is a bad marker word, dropped on every lane.
            if all(self.fifos[k][1][0] == MARKER for k in others):
                for k in others:
                    self.fifos[k].popleft()
                return
            if all(self.fifos[k][1][0] == heads[others[0]] for k in marked):
                for k in marked:
                    self.fifos[k].popleft()
                return
            for f in self.fifos:
                f.popleft()
            self.bad_markers += 1
            if self.bad_markers >= 2:
                self.lose_alignment(flush=False)
            return
        lanes = [f.popleft() for f in self.fifos]
        symbols = [s for s, _ in lanes]
        values = [v for _, v in lanes]
        if all(s == MARKER for s in symbols):
            self.bad_markers = 0
            return
        word = uniform_word(0, [0, 0, 0, 0])
        word.ctrl = sum(s << (2 * k) for k, s in enumerate(symbols))
        word.data = sum(v << (32 * k) for k, v in enumerate(values))
        if all(s == CONTROL for s in symbols):
            code = values[0] >> 24
            if code == CODE_HEADER:
                self.header(word, values[0] & 0x7FF)
                return
            if code == CODE_TRAILER:
                self.trailer(values[1])
                return
        if not self.in_line:
            return
        if all(s == DATA for s in symbols):
            self.line_buffer.append(word)
        else:
            self.line_corrupt = True

    def header(self, word, line):
        if self.in_line and self.state == LIVE:
            self.end_line(False)
        if self.state == ALIGNED and line == 0:
            self.state = LIVE
            self.bad_run = 0
        if self.state == LIVE and line == 0:
            self.trim = self.cfg_trim
            self.width = self.cfg_width
        self.in_line = True
        self.line_corrupt = False
        self.line_number = line
        self.line_header = word
        self.line_buffer = []

    def trailer(self, crc):
        if not self.in_line:
            return
        good = (not self.line_corrupt
                and line_crc([self.line_header] + self.line_buffer) == crc
                and len(self.line_buffer) >= math.ceil((self.trim + self.width) / 4))
        if self.state == LIVE:
            self.end_line(good)
        self.rewind()

    def repack(self):
        pixels = []
        for word in self.line_buffer:
            pixels.extend(word.lane(k)[1] & MASK30 for k in range(4))
        kept = pixels[self.trim:self.trim + self.width]
        return [kept[4 * j:4 * j + 4] for j in range(self.width // 4)]

    def end_line(self, good):
        words = self.repack() if good else []
        start = self.ring_address
        if good:
            for j, stored in enumerate(words):
                self.ring[(start + j) % RING_WORDS] = stored
            self.ring_address = (start + len(words)) % RING_WORDS
            self.bad_run = 0
        else:
            self.bad_run += 1
        if self.line_number == 0:
            self.generation += 1
        self.count += 1
        self.tags.append(Tag(self.line_number, good, start, self.count, words, self.cycle, self.generation))
        self.in_line = False
        if self.bad_run >= 4:
            self.lose_alignment(flush=False)


def run_link(words, trim=16, width=1440, deskew_depth=DESKEW_DEPTH, valid=None):
    side = LinkSide(trim, width, deskew_depth)
    for t, word in enumerate(words):
        side.step(True if valid is None else valid[t], word)
        side.states.append(side.state)
    return side


class PanelSide:
    """The pclk side: tag tracking, frame start, line requests, repeat and fill.

    Commits are given as (pclk cycle at which the tag is seen, link, tag). Each link's
    live flag is given as a list of (cycle, live) changes.
    """

    def __init__(self, width=1440, height=1080, safe_color=0, fsync_wait=300, frame_period=1666667):
        self.width = width
        self.height = height
        self.safe_color = safe_color
        self.fsync_wait = fsync_wait
        self.frame_period = frame_period

    def run(self, cycles, commits, live_changes, requests):
        commits_at = {}
        for cycle, link, tag in commits:
            commits_at.setdefault(cycle, []).append((link, tag))
        live_at = {}
        for link in range(4):
            for cycle, value in live_changes[link]:
                live_at.setdefault(cycle, []).append((link, value))
        request_set = set(requests)
        live = [False] * 4
        held = [[] for _ in range(4)]
        ready = [False] * 4
        in_frame = [False] * 4
        taken = [None] * 4
        first_ready = None
        timer = 0
        have_frame = False
        next_line = 0
        last_accept = None
        syncs = []
        served = []
        slips = [0] * 4
        for cycle in range(cycles):
            for link, value in live_at.get(cycle, []):
                live[link] = value
                if not value:
                    in_frame[link] = False
                    ready[link] = False
            for link, tag in commits_at.get(cycle, []):
                held[link].append(tag)
                if tag.line == 0:
                    ready[link] = True
                    if first_ready is None:
                        first_ready = cycle

            # Frame start
            sync = False
            live_links = [k for k in range(4) if live[k]]
            if live_links:
                timer = 0
                if all(ready[k] for k in live_links):
                    sync = True
                elif first_ready is not None and cycle - first_ready >= self.fsync_wait:
                    sync = True
            else:
                timer += 1
                if any(ready) or timer >= self.frame_period:
                    sync = True
            if sync:
                timer = 0
                syncs.append(cycle)
                for k in range(4):
                    in_frame[k] = ready[k] and live[k]
                    taken[k] = held[k][-1].generation if in_frame[k] else None
                    ready[k] = False
                first_ready = None
                have_frame = True
                next_line = 0

            # Line requests
            if cycle in request_set and have_frame and next_line < self.height:
                if last_accept is None or cycle - last_accept >= self.width:
                    last_accept = cycle
                    line = next_line
                    next_line += 1
                    words = []
                    sources = []
                    for k in range(4):
                        usable = in_frame[k] and live[k]
                        source = self.choose(k, line, taken[k], held[k], slips) if usable else None
                        sources.append(source)
                        if source is None:
                            words.extend([[self.safe_color] * 4] * (self.width // 4))
                        else:
                            words.extend(source.words[:self.width // 4])
                    served.append((cycle + PANEL_LATENCY, line, sources, words))
        return syncs, served, slips

    @staticmethod
    def choose(link, line, generation, held, slips):
        frame = [t for t in held if t.generation == generation]
        if not any(t.line == line for t in frame):
            slips[link] += 1
        candidates = [t for t in frame if t.good and t.line <= line]
        if not candidates:
            return None
        newest = max(candidates, key=lambda t: t.line)
        # Only the two newest good lines can be read; older ones are being overwritten.
        if newest not in [t for t in held if t.good][-2:]:
            return None
        return newest


# Cases written for the testbench


WORKLOAD = {
    "seed": 0x5EED0001,
    "height": 6,
    "width": 1440,
    "trim": 16,
    "columns": 1472,
    "slot_words": 580,
    "blank_words": 800,
    "frames": 2,
    "preamble": [40, 51, 63, 45],
    "lane_skew": [[0, 2, 4, 6], [6, 0, 3, 1], [1, 5, 0, 2], [3, 3, 6, 0]],
    "lclk_ns": 26.658,
    "lclk_ppm": [300, -300, 120, -50],
    "line_period_cycles": 1681,
    "frame_offset_cycles": [30, 800],
}


def hex_word(word):
    return "%02x%032x" % (word.ctrl, word.data)


def hex_pixels(pixels):
    value = 0
    for j, p in enumerate(pixels):
        value |= (p & MASK30) << (30 * j)
    return "%030x" % value


def workload_streams(case=WORKLOAD):
    streams = []
    for link in range(4):
        tx = Transmitter(case["seed"], link, case["height"], case["columns"], case["slot_words"],
                         case["blank_words"], case["preamble"][link])
        streams.append(skew_lanes(tx.stream(case["frames"]), case["lane_skew"][link]))
    return streams


def workload_expected(case=WORKLOAD):
    """Expected panel lines of the workload, in the order they are requested."""
    streams = workload_streams(case)
    commits = []
    live_changes = []
    for link in range(4):
        side = LinkSide(case["trim"], case["width"])
        period = case["lclk_ns"] * (1 + case["lclk_ppm"][link] * 1e-6)
        changes = []
        was_live = False
        for t, word in enumerate(streams[link]):
            count = len(side.tags)
            side.step(True, word)
            now_ns = (t + 4) * period
            if (side.state == LIVE) != was_live:
                was_live = side.state == LIVE
                changes.append((int(now_ns / 10) + 4, was_live))
            for tag in side.tags[count:]:
                commits.append((int(now_ns / 10) + 4, link, tag))
        live_changes.append(changes)
    frame_ns = (case["height"] * case["slot_words"] + case["blank_words"]) * case["lclk_ns"]
    cycles = int((max(case["preamble"]) * case["lclk_ns"] + case["frames"] * frame_ns) / 10) + 2000
    panel = PanelSide(case["width"], case["height"])
    requests = []
    syncs, _, _ = panel.run(cycles, commits, live_changes, [])
    for frame, sync in enumerate(syncs[:case["frames"]]):
        for line in range(case["height"]):
            requests.append(sync + case["frame_offset_cycles"][frame] + line * case["line_period_cycles"])
    syncs, served, slips = panel.run(cycles, commits, live_changes, requests)
    return streams, served, slips


def write_case_files(folder, command):
    os.makedirs(folder, exist_ok=True)
    case = WORKLOAD
    first = "// generated by '%s', do not edit\n" % command
    for link in range(4):
        with open(os.path.join(folder, "workload_link%d.hex" % link), "w") as out:
            out.write(first)
            for frame in range(case["frames"]):
                for line in range(case["height"]):
                    for word in line_words(case["seed"], link, frame, line, case["columns"]):
                        out.write(hex_word(word) + "\n")
    _, served, slips = workload_expected(case)
    if len(served) != case["frames"] * case["height"]:
        raise RuntimeError("workload model served %d lines" % len(served))
    if any(slips) or any(source is None for _, _, sources, _ in served for source in sources):
        raise RuntimeError("workload model saw a slip or a filled stripe")
    with open(os.path.join(folder, "workload_panel.hex"), "w") as out:
        out.write(first)
        for _, _, _, words in served:
            for pixels in words:
                out.write(hex_pixels(pixels) + "\n")
    with open(os.path.join(folder, "workload_params.hex"), "w") as out:
        out.write(first)
        values = [case["seed"], case["height"], case["width"], case["trim"], case["columns"],
                  case["slot_words"], case["blank_words"], case["frames"], case["line_period_cycles"]]
        values += case["frame_offset_cycles"]
        values += case["preamble"]
        values += [sum(d << (8 * k) for k, d in enumerate(delays)) for delays in case["lane_skew"]]
        values += [p & MASK32 for p in case["lclk_ppm"]]
        for value in values:
            out.write("%08x\n" % (value & MASK32))
    # Spot values for the bench's own CRC and pixel functions
    with open(os.path.join(folder, "functions.hex"), "w") as out:
        out.write(first)
        for link, frame, line, columns in [(0, 0, 0, 4), (1, 3, 7, 272), (2, 255, 1079, 1472), (3, 17, 5, 48)]:
            words = line_words(0x1234ABCD, link, frame, line, columns)
            out.write("%08x%08x%08x%08x%08x\n" % (link, frame, line, columns, line_crc(words[:-1])))
        out.write("%08x%08x%08x%08x%08x\n" % (0, 0, 0, 0, crc32(b"123456789")))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["cases", "check"])
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    if args.command == "check":
        print("crc32('123456789') = 0x%08X" % crc32(b"123456789"))
        return 0
    write_case_files(args.out, "python3 model/srx_ref.py cases")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
