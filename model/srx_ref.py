#!/usr/bin/env python3
"""Reference model of the goatsucker-srx receiver, and the generator of tests/cases.

We follow "Interface of goatsucker-srx". The link side is exact at the word level,
and the panel side counts pclk cycles but takes each tag a fixed latency after its
trailer, so it is exact where requests keep clear of the commit times.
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
DESKEW_DEPTH = 12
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

    def __init__(self, seed, link, height, columns, slot_words, blank_words, preamble_words=0, marker_lead=0):
        self.seed = seed
        self.link = link
        self.height = height
        self.columns = columns
        self.slot_words = slot_words
        self.blank_words = blank_words
        self.preamble_words = preamble_words
        self.marker_lead = marker_lead
        self.line_length = math.ceil(columns / 4) + 2
        if slot_words < self.line_length + 1 + marker_lead:
            raise ValueError("line slot too short for the line and its marker")

    def frame_words(self, frame, corrupt=None):
        """Words of one frame; corrupt maps a line to a function that edits its word list.

        The marker sits marker_lead idle words ahead of the header.
        """
        words = []
        gap = self.slot_words - self.line_length
        for line in range(self.height):
            body = line_words(self.seed, self.link, frame, line, self.columns)
            if corrupt and line in corrupt:
                body = corrupt[line](list(body))
            words.extend([IDLE_WORD] * (gap - 1 - self.marker_lead))
            words.append(MARKER_WORD)
            words.extend([IDLE_WORD] * self.marker_lead)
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
        self.in_line = False
        self.lock_high = True
        self.reset_set = False
        self.enable_set = True
        self.go_down()
        self.state = SEARCH

    # Down: lock low, link reset set or clock enable low. An open line ends bad.
    def go_down(self):
        self.cut_line()
        self.state = DOWN
        self.fifos = [deque() for _ in range(4)]
        self.hold = 0
        self.marker_miss = False
        self.bad_run = 0

    def controls(self, lock=None, reset=None, enable=None):
        if lock is not None:
            self.lock_high = lock
        if reset is not None:
            self.reset_set = reset
        if enable is not None:
            self.enable_set = enable
        if not self.lock_high or self.reset_set or not self.enable_set:
            if self.state != DOWN:
                self.go_down()
        elif self.state == DOWN:
            self.state = SEARCH

    def lock(self, high):
        self.controls(lock=high)

    def link_reset(self, asserted):
        self.controls(reset=asserted)

    def clock_enable(self, high):
        self.controls(enable=high)

    def set_config(self, trim, width):
        self.cfg_trim = min(trim, 32)
        self.cfg_width = max(4, min(width, 1440)) // 4 * 4
        if self.state != LIVE:
            self.trim = self.cfg_trim
            self.width = self.cfg_width

    def cut_line(self):
        if self.in_line:
            self.end_line(False)
        self.rewind()

    def rewind(self):
        self.in_line = False
        self.line_buffer = []

    def lose_alignment(self):
        self.cut_line()
        self.state = SEARCH
        self.marker_miss = False
        self.bad_run = 0

    def step(self, valid, word):
        """One lclk cycle: pop the lane heads, then write the word to every lane."""
        self.cycle += 1
        if self.state == DOWN:
            return

        # Common write enable: a word not idle on every lane, and DESKEW_DEPTH words after it
        written = False
        if valid:
            idle = all(word.lane(k)[0] == IDLE for k in range(4))
            written = not idle or self.hold > 0
            if not idle:
                self.hold = self.deskew_depth
            elif self.hold > 0:
                self.hold -= 1

        if self.state == SEARCH:
            self.search(written)
        else:
            self.read()

        if written:
            for k in range(4):
                self.fifos[k].append(word.lane(k))
                if len(self.fifos[k]) > self.deskew_depth:
                    raise RuntimeError("lane %d FIFO over DESKEW_DEPTH" % k)

    def search(self, written):
        # A lane drops every head but a marker. A lane that waits at its marker and whose
        # FIFO is full when a word is written gives up the marker and every word behind it,
        # and keeps only the word being written. Lanes DESKEW_DEPTH apart never align, and a
        # lane that gave up meets the next marker row in step with the others.
        heads = [f[0][0] if f else None for f in self.fifos]
        aligned = all(h == MARKER for h in heads)
        for k, fifo in enumerate(self.fifos):
            if not fifo:
                continue
            if heads[k] != MARKER or aligned:
                fifo.popleft()
            elif written and len(fifo) == self.deskew_depth:
                fifo.clear()
        if aligned:
            self.state = ALIGNED
            self.marker_miss = False

    def read(self):
        if not all(self.fifos):
            return
        lanes = [f.popleft() for f in self.fifos]
        symbols = [s for s, _ in lanes]
        values = [v for _, v in lanes]
        if all(s == IDLE for s in symbols):
            return

        # Marker check: two marker rows in a row that differ between lanes
        markers = [s == MARKER for s in symbols]
        if all(markers):
            self.marker_miss = False
        elif any(markers):
            if self.marker_miss:
                self.lose_alignment()
                return
            self.marker_miss = True

        word = Word(sum(s << (2 * k) for k, s in enumerate(symbols)),
                    sum(v << (32 * k) for k, v in enumerate(values)))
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
        accepted = self.state == LIVE or (self.state == ALIGNED and line == 0)
        # A line that holds no word is dropped with no tag, whatever lay between the headers
        if self.in_line and not self.line_buffer and not self.line_corrupt:
            self.in_line = False
        if self.in_line:
            self.end_line(False)
        if not accepted:
            self.rewind()
            return
        if self.state == ALIGNED:
            self.state = LIVE
            self.bad_run = 0
        if line == 0:
            self.trim = self.cfg_trim
            self.width = self.cfg_width
        self.in_line = True
        self.line_corrupt = False
        self.line_number = line
        self.line_header = word
        self.line_buffer = []

        # The line it cut was the fourth bad one, and the search that follows cuts this one too
        if self.state == SEARCH:
            self.end_line(False)

    def trailer(self, crc):
        if not self.in_line:
            return
        good = (not self.line_corrupt
                and line_crc([self.line_header] + self.line_buffer) == crc
                and len(self.line_buffer) >= math.ceil((self.trim + self.width) / 4))
        self.end_line(good)
        self.rewind()

    def repack(self):
        pixels = []
        for word in self.line_buffer:
            pixels.extend(word.lane(k)[1] & MASK30 for k in range(4))
        kept = pixels[self.trim:self.trim + self.width]
        return [kept[4 * j:4 * j + 4] for j in range(self.width // 4)]

    def end_line(self, good):
        """Every line that ends leaves a tag and moves the count; a bad one is rewound."""
        words = self.repack() if good else []
        start = self.ring_address
        if good:
            for j, stored in enumerate(words):
                self.ring[(start + j) % RING_WORDS] = stored
            self.ring_address = (start + len(words)) % RING_WORDS
            self.bad_run = 0
        elif self.state == LIVE:
            self.bad_run += 1
        if self.line_number == 0:
            self.generation += 1
        self.count += 1
        self.tags.append(Tag(self.line_number, good, start, self.count, words, self.cycle, self.generation))
        self.in_line = False
        self.line_buffer = []
        if self.bad_run >= 4 and self.state == LIVE:
            self.lose_alignment()


def run_link(words, trim=16, width=1440, deskew_depth=DESKEW_DEPTH, valid=None):
    side = LinkSide(trim, width, deskew_depth)
    for t, word in enumerate(words):
        side.step(True if valid is None else valid[t], word)
        side.states.append(side.state)
    return side


class PanelSide:
    """The pclk side: tag tracking, frame start, line requests, repeat and fill.

    Commits are given as (pclk cycle at which the tag is seen, link, tag). Each link's
    live flag is given as a list of (cycle, live) changes, and so is its up flag (lock
    high, link reset clear and clock enable set), which the frame timer reads.
    """

    def __init__(self, width=1440, height=1080, safe_color=0, fsync_wait=300, frame_period=1666667):
        self.width = width
        self.height = height
        self.safe_color = safe_color
        self.fsync_wait = fsync_wait
        self.frame_period = frame_period
        self.line_errors = [0] * 4

    def run(self, cycles, commits, live_changes, requests, up_changes=None):
        commits_at = {}
        for cycle, link, tag in commits:
            commits_at.setdefault(cycle, []).append((link, tag))
        live_at = {}
        for link in range(4):
            for cycle, value in live_changes[link]:
                live_at.setdefault(cycle, []).append((link, value))
        up_at = {}
        for link, changes in enumerate(up_changes or [[]] * 4):
            for cycle, value in changes:
                up_at.setdefault(cycle, []).append((link, value))
        request_set = set(requests)
        up = [False] * 4
        live = [False] * 4
        held = [[] for _ in range(4)]
        ready = [False] * 4
        since_zero = [4] * 4
        in_frame = [False] * 4
        taken = [None] * 4
        wait_start = None
        timer = 0
        skipped = [False] * 4
        passed = False
        have_frame = False
        next_line = 0
        last_accept = None
        syncs = []
        served = []
        slips = [0] * 4
        self.line_errors = [0] * 4
        for cycle in range(cycles):
            for link, value in up_at.get(cycle, []):
                up[link] = value
            for link, value in live_at.get(cycle, []):
                live[link] = value
                if not value:
                    in_frame[link] = False
                    ready[link] = False

            # Tags. Line 0 is held while it is among the last four tags, and a link
            # whose next frame starts before its last one was taken leaves the frame.
            for link, tag in commits_at.get(cycle, []):
                held[link].append(tag)
                if not tag.good:
                    self.line_errors[link] += 1
                if tag.line == 0:
                    ready[link] = live[link]
                    since_zero[link] = 0
                    if in_frame[link] and taken[link] != tag.generation - 1:
                        in_frame[link] = False
                else:
                    since_zero[link] = min(since_zero[link] + 1, 4)
                    if since_zero[link] == 4:
                        ready[link] = False

            # A link's skip is spent until it stops returning
            for k in range(4):
                if not up[k] or live[k]:
                    skipped[k] = False

            # Frame start
            sync = False
            timer += 1
            live_links = [k for k in range(4) if live[k]]
            any_ready = any(ready[k] for k in live_links)
            if not any_ready:
                wait_start = None
            elif wait_start is None:
                wait_start = cycle
            if live_links:
                if all(ready[k] for k in live_links):
                    sync = True
                elif any_ready and cycle - wait_start >= self.fsync_wait:
                    sync = True
            elif any(ready):
                sync = True
            elif timer >= max(self.frame_period, 1):
                # A link that is up but not yet live is on its way to its own line 0, so the
                # timer lets one period pass rather than start a frame just ahead of it,
                # once for each return, and never two periods in a row.
                returning = [up[k] and not live[k] for k in range(4)]
                if not passed and any(r and not d for r, d in zip(returning, skipped)):
                    timer = 0
                    skipped = returning
                    passed = True
                else:
                    sync = True
            if sync:
                timer = 0
                passed = False
                syncs.append(cycle)
                for k in range(4):
                    in_frame[k] = ready[k] and live[k]
                    taken[k] = held[k][-1].generation if in_frame[k] else None
                    ready[k] = False
                wait_start = None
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
        """Line n, else the newest good line before it, from the two newest good lines."""
        if not any(t.line == line and t.generation == generation for t in held[-4:]):
            slips[link] += 1
        newest_two = [t for t in held if t.good][-2:]
        candidates = [t for t in newest_two if t.generation == generation and t.line <= line]
        if not candidates:
            return None
        return max(candidates, key=lambda t: t.line)


# Registers

RELEASES = ("1.0", "1.1")

ID = 0x00
CTRL = 0x04
STATUS = 0x08
WIDTH = 0x0C
HEIGHT = 0x10
SAFE_COLOR = 0x14
FSYNC_WAIT = 0x18
FRAME_PERIOD = 0x1C
TRIM = 0x20
LINE_ERR = 0x30
LOCK_LOSS = 0x40
SLIP = 0x50

ID_VALUE = 0x53525801

# Writable bits and reset value of every RW register
RW_FIELDS = {
    CTRL: (0x00000FF1, 0x000000F0),
    WIDTH: (0x000007FC, 1440),
    HEIGHT: (0x000007FF, 1080),
    SAFE_COLOR: (0x3FFFFFFF, 0),
    FSYNC_WAIT: (0x0000FFFF, 300),
    FRAME_PERIOD: (0x00FFFFFF, 1666667),
}
RW_FIELDS.update({TRIM + 4 * link: (0x0000003F, 16) for link in range(4)})

COUNTERS = {LINE_ERR: "line_err", LOCK_LOSS: "lock_loss", SLIP: "slip"}
COUNTER_MAX = 0xFFFF


def strobe_mask(strobe):
    """Bit mask of the bytes whose strobe is set."""
    return sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)


class Registers:
    """The AXI4-Lite register bank as seen at its ports.

    Release 1.1 changes only the bytes whose strobe is set, and release 1.0 writes the
    whole register whatever the strobes. Reads return what was written, and the limits
    act only where a value is used.
    """

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError("release must be one of %s" % ", ".join(RELEASES))
        self.release = release
        self.reset()

    def reset(self):
        self.values = {address: value for address, (_, value) in RW_FIELDS.items()}
        self.counters = {name: [0] * 4 for name in COUNTERS.values()}
        self.lock = [False] * 4
        self.live = [False] * 4
        self.timer_running = False

    @staticmethod
    def counter_at(address):
        group = address & 0xF0
        if group in COUNTERS:
            return COUNTERS[group], (address >> 2) & 3
        return None

    def write(self, address, data, strobe=0xF, events=()):
        """One write. events lists (counter, link) counted in the same cycle, after a clear."""
        address &= 0xFC
        if self.release == "1.0":
            strobe = 0xF
        mask = strobe_mask(strobe)
        if address in RW_FIELDS:
            field = RW_FIELDS[address][0]
            kept = self.values[address] & ~mask
            self.values[address] = (kept | (data & mask)) & field
        counter = self.counter_at(address)
        if counter and strobe & 0x3:
            name, link = counter
            self.counters[name][link] = 0
        for name, link in events:
            self.count(name, link)

    def count(self, name, link, events=1):
        self.counters[name][link] = min(self.counters[name][link] + events, COUNTER_MAX)

    def read(self, address):
        address &= 0xFC
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address in self.values:
            return self.values[address]
        counter = self.counter_at(address)
        if counter:
            name, link = counter
            return self.counters[name][link]
        return 0

    def write_read(self, write_address, data, strobe, read_address):
        """A write and a read accepted in the same cycle: the read sees the value before the write."""
        value = self.read(read_address)
        self.write(write_address, data, strobe)
        return value

    def status(self):
        ctrl = self.values[CTRL]
        value = int(self.timer_running) << 8
        for link in range(4):
            link_reset = ctrl >> (8 + link) & 1
            clock_enable = ctrl >> (4 + link) & 1
            value |= int(self.lock[link]) << link
            value |= int(self.live[link] and clock_enable and not link_reset) << (4 + link)
        return value

    # Fields as the design uses them

    def panel_enable(self):
        return bool(self.values[CTRL] & 1)

    def clock_enable(self, link):
        return bool(self.values[CTRL] >> (4 + link) & 1)

    def link_reset(self, link):
        return bool(self.values[CTRL] >> (8 + link) & 1)

    def width(self):
        return max(4, min(self.values[WIDTH], 1440))

    def height(self):
        return max(1, min(self.values[HEIGHT], 1080))

    def trim(self, link):
        return min(self.values[TRIM + 4 * link], 32)

    def frame_period(self):
        return max(1, self.values[FRAME_PERIOD])

    def panel_side(self):
        return PanelSide(self.width(), self.height(), self.values[SAFE_COLOR], self.values[FSYNC_WAIT],
                         self.frame_period())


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
    up_changes = []
    for link in range(4):
        side = LinkSide(case["trim"], case["width"])
        period = case["lclk_ns"] * (1 + case["lclk_ppm"][link] * 1e-6)
        changes = []
        ups = []
        was_live = False
        was_up = False
        for t, word in enumerate(streams[link]):
            count = len(side.tags)
            side.step(True, word)
            cycle = int((t + 4) * period / 10) + 4
            if (side.state == LIVE) != was_live:
                was_live = side.state == LIVE
                changes.append((cycle, was_live))
            if (side.state != DOWN) != was_up:
                was_up = side.state != DOWN
                ups.append((cycle, was_up))
            for tag in side.tags[count:]:
                commits.append((cycle, link, tag))
        live_changes.append(changes)
        up_changes.append(ups)
    frame_ns = (case["height"] * case["slot_words"] + case["blank_words"]) * case["lclk_ns"]
    cycles = int((max(case["preamble"]) * case["lclk_ns"] + case["frames"] * frame_ns) / 10) + 2000
    panel = PanelSide(case["width"], case["height"])
    requests = []
    syncs, _, _ = panel.run(cycles, commits, live_changes, [], up_changes)
    for frame, sync in enumerate(syncs[:case["frames"]]):
        for line in range(case["height"]):
            requests.append(sync + case["frame_offset_cycles"][frame] + line * case["line_period_cycles"])
    syncs, served, slips = panel.run(cycles, commits, live_changes, requests, up_changes)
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
