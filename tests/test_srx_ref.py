# Tests of the reference model
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srx_ref as ref  # noqa: E402

SEED = 0x0BADCAFE


def frame_stream(link=0, height=4, columns=80, slot=40, blank=20, frames=1, corrupt=None, preamble=5, marker_lead=0):
    tx = ref.Transmitter(SEED, link, height, columns, slot, blank, preamble, marker_lead)
    return tx.stream(frames, corrupt)


def expected_words(link, frame, line, trim, width):
    return ref.stored_line(SEED, link, frame, line, trim, width)


def committed(side):
    return [(t.line, t.good) for t in side.tags]


# CRC


def test_crc_check_value():
    assert ref.crc32(b"123456789") == 0xCBF43926


def test_crc_empty_and_incremental():
    assert ref.crc32(b"") == 0
    data = bytes(range(40))
    crc = ref.crc32_update(ref.MASK32, data[:13])
    crc = ref.crc32_update(crc, data[13:])
    assert crc ^ ref.MASK32 == ref.crc32(data)


def test_line_crc_byte_order():
    words = ref.line_words(SEED, 1, 2, 3, 16)
    data = b"".join(ref.word_bytes(w.data) for w in words[:-1])
    assert ref.word_bytes(words[0].data)[0] == 3
    assert ref.word_bytes(words[0].data)[3] == ref.CODE_HEADER
    assert words[-1].lane(1)[1] == ref.crc32(data)


def test_bad_crc_is_detected_by_model():
    words = ref.line_words(SEED, 0, 0, 0, 16)
    flipped = ref.Word(words[2].ctrl, words[2].data ^ (1 << 77))
    assert ref.line_crc([words[0], words[1], flipped, *words[3:-1]]) != words[-1].lane(1)[1]


# Link words


def test_line_word_format():
    words = ref.line_words(SEED, 2, 5, 1079, 10)
    assert words[0].ctrl == 0xFF and words[0].lane(0)[1] == (0x01 << 24) | 1079
    assert all(words[0].lane(k)[1] == 0 for k in (1, 2, 3))
    assert len(words) == 1 + 3 + 1
    assert words[1].ctrl == 0x00
    assert words[1].lane(3)[1] == ref.pixel(SEED, 2, 5, 1079, 3)
    assert words[3].lane(2)[1] == 0
    assert words[-1].lane(0)[1] == 0x02 << 24 and words[-1].lane(3)[1] == 0


def test_pixel_is_30_bits_and_varies():
    values = {ref.pixel(SEED, link, 0, line, col) for link in range(4) for line in range(4) for col in range(64)}
    assert len(values) == 4 * 4 * 64
    assert max(values) <= ref.MASK30


# Deskew and framing


@pytest.mark.parametrize("delays", [[0, 0, 0, 0], [6, 0, 0, 0], [0, 6, 3, 1], [2, 4, 6, 0], [5, 5, 0, 5],
                                    [10, 0, 0, 0], [0, 10, 10, 3], [0, 0, 0, 10]])
def test_deskew_within_limit(delays):
    words = ref.skew_lanes(frame_stream(frames=2), delays)
    side = ref.run_link(words, trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)] * 2
    assert side.tags[5].words == expected_words(0, 1, 1, 0, 80)


@pytest.mark.parametrize("delays", [[12, 0, 0, 0], [0, 0, 13, 0], [0, 15, 0, 1], [0, 12, 12, 0]])
def test_deskew_beyond_limit_never_live(delays):
    words = ref.skew_lanes(frame_stream(frames=2), delays)
    side = ref.run_link(words, trim=0, width=80)
    assert side.tags == []
    assert ref.LIVE not in side.states


def test_live_only_from_line_zero():
    stream = frame_stream(frames=2)
    line_slot = 40
    side = ref.run_link(stream[5 + line_slot + 10:], trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)]
    assert side.tags[0].generation == 1


def test_valid_low_words_are_not_taken():
    stream = frame_stream()
    valid = [True] * len(stream)
    padded = []
    flags = []
    for t, word in enumerate(stream):
        padded.append(word)
        flags.append(True)
        if t % 7 == 3:
            padded.append(ref.uniform_word(ref.DATA, [0x1234, 0, 0, 0]))
            flags.append(False)
    side = ref.run_link(padded, trim=0, width=80, valid=flags)
    assert committed(side) == [(n, True) for n in range(4)]
    assert len(valid) == len(stream)


def test_bad_crc_rewinds_the_line():
    def corrupt(body):
        body[3] = ref.Word(body[3].ctrl, body[3].data ^ 1)
        return body

    side = ref.run_link(frame_stream(corrupt={0: {1: corrupt}}), trim=0, width=80)
    assert committed(side) == [(0, True), (1, False), (2, True), (3, True)]
    assert side.tags[2].start == side.tags[1].start == side.tags[0].start + 20


def test_short_line_is_bad():
    words = frame_stream(columns=80)
    side = ref.run_link(words, trim=4, width=80)
    assert committed(side) == [(n, False) for n in range(4)]


def test_destroyed_header_drops_only_that_line():
    def destroy(body):
        body[0] = ref.uniform_word(ref.DATA, [0, 0, 0, 0])
        return body

    side = ref.run_link(frame_stream(height=6, corrupt={0: {2: destroy}}), trim=0, width=80)
    assert committed(side) == [(0, True), (1, True), (3, True), (4, True), (5, True)]


def test_header_inside_line_ends_it_bad():
    def cut(body):
        return body[:6]

    stream = frame_stream(height=4, corrupt={0: {1: cut}})
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(0, True), (1, False), (2, True), (3, True)]


def header_again(idle_words):
    def edit(body):
        return [body[0]] + [ref.IDLE_WORD] * idle_words + body

    return edit


# A header, words idle on every lane or cycles with valid low, then the header of the same line
# again. The first line holds no word and leaves no tag.
@pytest.mark.parametrize("filler", ["idle", "valid_low"])
@pytest.mark.parametrize("length", [0, 1, 2, 5, 13, 20])
@pytest.mark.parametrize("delays", [[0, 0, 0, 0], [0, 10, 4, 0]])
def test_empty_line_leaves_no_tag(filler, length, delays):
    if filler == "idle":
        words = ref.skew_lanes(frame_stream(height=4, slot=80, corrupt={0: {2: header_again(length)}}), delays)
        valid = [True] * len(words)
    else:
        stream = ref.skew_lanes(frame_stream(height=4, slot=80, corrupt={0: {2: header_again(0)}}), delays)
        header_lane0 = ref.header_word(2).lane(0)
        at = [t for t, w in enumerate(stream) if w.lane(0) == header_lane0][0] + max(delays) + 1
        words = stream[:at] + [ref.payload_word([1, 2, 3, 4])] * length + stream[at:]
        valid = [True] * at + [False] * length + [True] * (len(stream) - at)
    side = ref.run_link(words, trim=0, width=80, valid=valid)
    assert committed(side) == [(n, True) for n in range(4)]
    assert side.tags[2].words == expected_words(0, 0, 2, 0, 80)


def test_empty_line_is_not_a_bad_line_in_a_row():
    def corrupt(body):
        body[-1] = ref.trailer_word(body[-1].lane(1)[1] ^ 0x80)
        return body

    def empty_then_corrupt(body):
        return header_again(3)(corrupt(body))

    edits = {1: corrupt, 2: corrupt, 3: empty_then_corrupt}
    side = ref.run_link(frame_stream(height=6, slot=60, corrupt={0: edits}), trim=0, width=80)
    assert committed(side) == [(0, True), (1, False), (2, False), (3, False), (4, True), (5, True)]
    assert ref.SEARCH not in side.states[side.states.index(ref.LIVE):]


def test_four_bad_lines_lose_the_link():
    def corrupt(body):
        body[-1] = ref.trailer_word(body[-1].lane(1)[1] ^ 0x80)
        return body

    stream = frame_stream(height=8, frames=2, corrupt={0: {n: corrupt for n in range(1, 5)}})
    side = ref.run_link(stream, trim=0, width=80)
    lines = committed(side)
    assert lines[:5] == [(0, True)] + [(n, False) for n in range(1, 5)]
    assert lines[5:] == [(n, True) for n in range(8)]


def lane_symbol(word, lane, symbol):
    ctrl = (word.ctrl & ~(3 << (2 * lane))) | (symbol << (2 * lane))
    return ref.Word(ctrl, word.data)


def test_single_bad_marker_is_ignored():
    stream = frame_stream(height=4)
    marker_at = [t for t, w in enumerate(stream) if w == ref.MARKER_WORD][2]
    stream[marker_at] = lane_symbol(stream[marker_at], 2, ref.DATA)
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)]


def test_two_bad_markers_in_a_row_lose_alignment():
    stream = frame_stream(height=4, frames=2)
    markers = [t for t, w in enumerate(stream) if w == ref.MARKER_WORD]
    for t in markers[1:3]:
        stream[t] = lane_symbol(stream[t], 1, ref.DATA)
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side)[:2] == [(0, True), (1, True)]
    assert committed(side)[2:] == [(n, True) for n in range(4)]
    assert side.tags[2].generation == 2


# The lanes share one write enable, so a corrupted idle is written on every lane
# and shifts none of them.
@pytest.mark.parametrize("symbol", [ref.DATA, ref.MARKER, ref.CONTROL])
@pytest.mark.parametrize("before_marker", [1, 3, 9, 14])
@pytest.mark.parametrize("delays", [[0, 0, 0, 0], [0, 3, 7, 10]])
def test_corrupted_idle_costs_no_line(symbol, before_marker, delays):
    stream = frame_stream(height=4)
    marker_at = [t for t, w in enumerate(stream) if w == ref.MARKER_WORD][2]
    stream[marker_at - before_marker] = lane_symbol(stream[marker_at - before_marker], 3, symbol)
    side = ref.run_link(ref.skew_lanes(stream, delays), trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)]


def test_lane_that_lost_its_marker_loses_no_line():
    stream = frame_stream(height=4)
    marker_at = [t for t, w in enumerate(stream) if w == ref.MARKER_WORD][1]
    stream[marker_at] = lane_symbol(stream[marker_at], 0, ref.IDLE)
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)]


def test_idle_symbol_inside_a_line_costs_that_line():
    def idle_lane(body):
        body[4] = lane_symbol(body[4], 2, ref.IDLE)
        return body

    stream = ref.skew_lanes(frame_stream(height=4, corrupt={0: {1: idle_lane}}), [0, 4, 0, 9])
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(0, True), (1, False), (2, True), (3, True)]
    assert side.tags[2].words == expected_words(0, 0, 2, 0, 80)


@pytest.mark.parametrize("position, length", [(1, 1), (4, 3), (20, 12), (21, 2)])
def test_idle_words_inside_a_line_are_dropped(position, length):
    def pause(body):
        return body[:position] + [ref.IDLE_WORD] * length + body[position:]

    stream = ref.skew_lanes(frame_stream(height=4, slot=60, corrupt={0: {2: pause}}), [0, 10, 4, 0])
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)]
    assert side.tags[2].words == expected_words(0, 0, 2, 0, 80)


@pytest.mark.parametrize("lead", [0, 1, 5, 12, 16])
@pytest.mark.parametrize("delays", [[0, 0, 0, 0], [0, 10, 2, 0], [7, 0, 0, 10]])
def test_marker_anywhere_in_the_gap(lead, delays):
    stream = ref.skew_lanes(frame_stream(slot=40, frames=2, marker_lead=lead), delays)
    side = ref.run_link(stream, trim=0, width=80)
    assert committed(side) == [(n, True) for n in range(4)] * 2
    assert side.tags[6].words == expected_words(0, 1, 2, 0, 80)


def test_idle_words_are_dropped_after_deskew():
    side = ref.run_link(frame_stream(height=2, frames=1), trim=0, width=80)
    assert committed(side) == [(0, True), (1, True)]
    assert all(not f for f in side.fifos)
    assert side.hold == 0


def test_lane_that_gives_up_its_marker_keeps_only_the_word_written():
    side = ref.LinkSide(trim=0, width=80, deskew_depth=12)
    side.step(True, ref.Word(ref.MARKER, 0))
    words = [ref.uniform_word(ref.DATA, [t] * 4) for t in range(1, 13)]
    for word in words[:-1]:
        side.step(True, word)
    assert len(side.fifos[0]) == 12 and side.fifos[0][0][0] == ref.MARKER

    side.step(True, words[-1])
    assert list(side.fifos[0]) == [words[-1].lane(0)]
    assert [len(f) for f in side.fifos[1:]] == [1, 1, 1]


# The link comes up just after lane 2's marker of the gap before line 3, so the lanes behind
# it wait at markers of that gap that lane 2 has passed, until their FIFOs are full. With no
# blanking the next marker row is the one before line 0 of the next frame.
@pytest.mark.parametrize("up_after", [3, 4, 5, 6])
def test_lanes_that_gave_up_align_at_the_next_marker_row(up_after):
    delays = [4, 8, 0, 4]
    stream = ref.skew_lanes(frame_stream(height=4, blank=0, frames=2) + [ref.IDLE_WORD] * 16, delays)
    lane2_markers = [t for t, w in enumerate(stream) if w.lane(2)[0] == ref.MARKER]
    side = ref.LinkSide(trim=0, width=80, deskew_depth=12)
    side.lock(False)
    for t, word in enumerate(stream):
        if t == lane2_markers[3] + up_after:
            side.lock(True)
        side.step(True, word)
        side.states.append(side.state)
    assert side.states.index(ref.ALIGNED) == lane2_markers[4] + max(delays) + 1
    assert committed(side) == [(n, True) for n in range(4)]
    assert side.tags[2].words == expected_words(0, 1, 2, 0, 80)


def test_link_coming_up_anywhere_aligns_at_the_first_whole_marker_row():
    generator = random.Random(0x5EED)
    for trial in range(200):
        delays = [generator.randint(0, 10) for _ in range(4)]
        lead = generator.randint(0, 17)
        up_at = generator.randint(0, 120)
        stream = ref.skew_lanes(frame_stream(height=4, blank=0, frames=2, marker_lead=lead), delays)
        markers = [[t for t, w in enumerate(stream) if w.lane(k)[0] == ref.MARKER] for k in range(4)]
        gap = next(g for g in range(8) if all(lane[g] >= up_at for lane in markers))
        side = ref.LinkSide(trim=0, width=80, deskew_depth=12)
        side.lock(False)
        for t, word in enumerate(stream):
            if t == up_at:
                side.lock(True)
            side.step(True, word)
            side.states.append(side.state)
        assert side.states.index(ref.ALIGNED) == max(lane[gap] for lane in markers) + 1, trial


# Lines cut by lost alignment, lock loss, link reset or the clock enable end bad
def test_lanes_that_move_in_a_line_cut_it_bad():
    stream = frame_stream(height=4, frames=2)
    moved = ref.skew_lanes(stream, [0, 3, 0, 0])
    at = 5 + 40 + 16 + 5
    side = ref.run_link(stream[:at] + moved[at:], trim=0, width=80)
    assert committed(side) == [(0, True), (1, False)] + [(n, True) for n in range(4)]
    assert side.tags[2].generation == 2


@pytest.mark.parametrize("control", ["lock", "link_reset", "clock_enable"])
def test_link_down_in_a_line_ends_it_bad(control):
    stream = frame_stream(height=4, frames=2)
    side = ref.LinkSide(trim=0, width=80)
    down_at = 5 + 40 + 16 + 8
    for t, word in enumerate(stream):
        if t == down_at:
            getattr(side, control)(control == "link_reset")
        if t == down_at + 20:
            getattr(side, control)(control != "link_reset")
        side.step(True, word)
    assert committed(side) == [(0, True), (1, False)] + [(n, True) for n in range(4)]
    assert side.tags[1].start == side.tags[2].start == side.tags[0].start + 20


def test_link_down_between_lines_leaves_no_tag():
    stream = frame_stream(height=4, frames=2)
    side = ref.LinkSide(trim=0, width=80)
    for t, word in enumerate(stream):
        if t == 5 + 40 + 3:
            side.lock(False)
        if t == 5 + 40 + 10:
            side.lock(True)
        side.step(True, word)
    assert committed(side) == [(0, True)] + [(n, True) for n in range(4)]


# Trim and repack


@pytest.mark.parametrize("trim", [0, 1, 2, 3, 4, 5, 7, 16, 17, 30, 31, 32])
def test_trim_offsets(trim):
    side = ref.run_link(frame_stream(columns=32 + 64, slot=50), trim=trim, width=64)
    assert committed(side) == [(n, True) for n in range(4)]
    for tag in side.tags:
        assert tag.words == expected_words(0, 0, tag.line, trim, 64)


def test_settings_taken_at_frame_start():
    words = frame_stream(columns=96, slot=50, frames=2)
    side = ref.LinkSide(trim=0, width=64)
    for t, word in enumerate(words):
        if t == 120:
            side.set_config(8, 64)
        side.step(True, word)
    assert [t.words == expected_words(0, 0, t.line, 0, 64) for t in side.tags[:4]] == [True] * 4
    assert [t.words == expected_words(0, 1, t.line, 8, 64) for t in side.tags[4:]] == [True] * 4


def test_ring_wraps():
    side = ref.run_link(frame_stream(height=8, columns=1472, slot=380, frames=1), trim=16, width=1440)
    assert [t.start for t in side.tags] == [(360 * n) % 1024 for n in range(8)]
    assert side.tags[3].words == expected_words(0, 0, 3, 16, 1440)


# Handoff, repeat, fill and frame start


def panel_run(corrupt=None, requests_offset=60, request_period=150, height=4, lock_drop=None,
              preambles=(5, 9, 14, 7), width=64, cycles=6000, control="lock", frame_period=1666667):
    commits = []
    live = []
    up = []
    for link in range(4):
        tx = ref.Transmitter(SEED, link, height, 32 + width, 50, 30, preambles[link])
        stream = tx.stream(2, (corrupt or {}).get(link))
        side = ref.LinkSide(trim=16, width=width)
        changes = []
        up_changes = []
        was_live = False
        was_up = False
        for t, word in enumerate(stream):
            count = len(side.tags)
            if lock_drop and lock_drop[0] == link and t == lock_drop[1]:
                getattr(side, control)(control == "link_reset")
            if lock_drop and lock_drop[0] == link and t == lock_drop[2]:
                getattr(side, control)(control != "link_reset")
            side.step(True, word)
            cycle = int(t * 26.658 / 10) + 4
            if (side.state == ref.LIVE) != was_live:
                was_live = side.state == ref.LIVE
                changes.append((cycle, was_live))
            if (side.state != ref.DOWN) != was_up:
                was_up = side.state != ref.DOWN
                up_changes.append((cycle, was_up))
            for tag in side.tags[count:]:
                commits.append((cycle, link, tag))
        live.append(changes)
        up.append(up_changes)
    panel = ref.PanelSide(width=width, height=height, safe_color=0x2AAAAAAA, fsync_wait=400,
                          frame_period=frame_period)
    syncs, _, _ = panel.run(cycles, commits, live, [], up)
    requests = [s + requests_offset + n * request_period for s in syncs for n in range(height)]
    syncs, served, slips = panel.run(cycles, commits, live, requests, up)
    panel_run.line_errors = panel.line_errors
    return syncs, served, slips


def stripe(words, link, width):
    return words[link * width // 4:(link + 1) * width // 4]


def test_all_lines_exact():
    syncs, served, slips = panel_run()
    assert len(syncs) == 2 and slips == [0, 0, 0, 0]
    for _, line, sources, words in served:
        for link in range(4):
            assert stripe(words, link, 64) == expected_words(link, 0 if _ < syncs[1] else 1, line, 16, 64)


def test_bad_line_is_repeated():
    def corrupt(body):
        body[5] = ref.Word(body[5].ctrl, body[5].data ^ 4)
        return body

    syncs, served, slips = panel_run(corrupt={2: {0: {2: corrupt}}})
    line2 = served[2][3]
    assert stripe(line2, 2, 64) == expected_words(2, 0, 1, 16, 64)
    assert stripe(line2, 1, 64) == expected_words(1, 0, 2, 16, 64)
    assert slips == [0, 0, 0, 0]


def test_bad_line_zero_is_filled_and_frame_starts():
    def corrupt(body):
        body[-1] = ref.trailer_word(0)
        return body

    syncs, served, slips = panel_run(corrupt={1: {0: {0: corrupt}}})
    assert len(syncs) == 2
    assert stripe(served[0][3], 1, 64) == [[0x2AAAAAAA] * 4] * 16
    assert stripe(served[0][3], 0, 64) == expected_words(0, 0, 0, 16, 64)
    assert stripe(served[1][3], 1, 64) == expected_words(1, 0, 1, 16, 64)


def test_request_before_commit_slips_and_repeats():
    syncs, served, slips = panel_run(requests_offset=1, request_period=70, cycles=4000)
    assert slips[0] > 0
    late = [s for s in served if s[2][0] is not None and s[2][0].line < s[1]]
    assert late


@pytest.mark.parametrize("control", ["lock", "link_reset", "clock_enable"])
def test_lost_link_filled_and_taken_back_at_frame_start(control):
    # down in the payload of line 1, so that line ends bad and counts in LINE_ERR
    syncs, served, slips = panel_run(lock_drop=(3, 100, 130), cycles=7000, control=control)
    assert len(syncs) == 2
    first_frame = [s for s in served if s[0] < syncs[1]]
    second_frame = [s for s in served if s[0] >= syncs[1]]
    assert any(s[2][3] is None for s in first_frame)
    assert all(s[2][3] is not None for s in second_frame)
    assert panel_run.line_errors == [0, 0, 0, 1]


def test_frame_timer_without_live_link():
    panel = ref.PanelSide(width=64, height=4, safe_color=5, frame_period=500)
    syncs, served, _ = panel.run(2100, [], [[], [], [], []], [600, 700, 800])
    assert syncs == [499, 999, 1499, 1999]
    assert all(words == [[5] * 4] * 64 for _, _, _, words in served)


# Link 0 is up (lock high, link reset clear, clock enable set) over the given cycles and never
# live. The first timer expiry that finds it up is let pass, once for each time it comes up.
@pytest.mark.parametrize("up, syncs", [
    ([(0, True)], [999, 1499, 1999]),
    ([(400, True)], [999, 1499, 1999]),
    ([(400, True), (1200, False)], [999, 1499, 1999]),
    ([(400, True), (1200, False), (1300, True)], [999, 1999]),
    ([(600, True)], [499, 1499, 1999]),
    ([(100, True), (300, False)], [499, 999, 1499, 1999]),
    ([(499, True), (500, False)], [999, 1499, 1999]),
])
def test_frame_timer_lets_one_period_pass_for_a_link_coming_up(up, syncs):
    panel = ref.PanelSide(width=64, height=4, frame_period=500)
    assert panel.run(2100, [], [[], [], [], []], [], [up, [], [], []])[0] == syncs


# Links that come up just before each expiry and go down just after it, so that every expiry
# finds one on its way back with its skip unspent. No two expiries in a row pass.
@pytest.mark.parametrize("up, syncs", [
    ([[(450, True), (550, False), (950, True), (1050, False), (1450, True), (1550, False), (1950, True),
       (2050, False)], [], [], []], [999, 1999]),
    ([[(450, True), (550, False)], [(950, True), (1050, False)], [(1450, True), (1550, False)],
      [(1950, True), (2050, False)]], [999, 1999]),
])
def test_frame_timer_never_lets_two_periods_pass_in_a_row(up, syncs):
    panel = ref.PanelSide(width=64, height=4, frame_period=500)
    assert panel.run(2100, [], [[], [], [], []], [], up)[0] == syncs


# Links going up and down at random, none ever live: a frame start at least every two periods
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_frame_timer_gap_with_links_bouncing(seed):
    rng = random.Random(seed)
    up = []
    for _ in range(4):
        changes, cycle, value = [], rng.randrange(0, 300), True
        while cycle < 20000:
            changes.append((cycle, value))
            cycle += rng.randrange(100, 300)
            value = not value
        up.append(changes)
    panel = ref.PanelSide(width=64, height=4, frame_period=500)
    syncs = panel.run(20000, [], [[], [], [], []], [], up)[0]
    assert syncs[0] <= 999
    assert max(b - a for a, b in zip(syncs, syncs[1:])) <= 1000
    assert 20000 - syncs[-1] <= 1000


# Link 2 takes lock at cycle 600. Its line 0 tag starts the frame at once, also in the period
# that the timer lets pass.
@pytest.mark.parametrize("live_at, syncs", [(1100, [499, 1200]), (1550, [499, 1499, 1650])])
def test_line_zero_of_a_link_coming_up_starts_the_frame(live_at, syncs):
    commits = [(live_at + 100, 2, tag(0, True, 1))]
    live = [[], [], [(live_at, True)], []]
    up = [[], [], [(600, True)], []]
    panel = ref.PanelSide(width=4, height=2, frame_period=500)
    assert panel.run(1700, commits, live, [], up)[0] == syncs


# The timer counts from the last frame start, also while a link is live. Link 1 is live from
# the start with no line 0 and is lost at cycle 700, with or without its lock.
@pytest.mark.parametrize("lock_kept, syncs", [(False, [700, 1200, 1700]), (True, [1200, 1700])])
def test_frame_timer_counts_from_the_last_frame_start(lock_kept, syncs):
    live = [[], [(0, True), (700, False)], [], []]
    up = [[], [(0, True)] if lock_kept else [(0, True), (700, False)], [], []]
    panel = ref.PanelSide(width=4, height=2, frame_period=500)
    assert panel.run(1800, [], live, [], up)[0] == syncs


def test_links_coming_up_take_the_first_frame():
    # every link is up from its first word and the timer expires before any is live
    syncs, served, slips = panel_run(frame_period=60, cycles=1200)
    assert len(syncs) == 2 and slips == [0, 0, 0, 0]
    assert all(source is not None for s in served for source in s[2])
    for _, line, _, words in served[:4]:
        for link in range(4):
            assert stripe(words, link, 64) == expected_words(link, 0, line, 16, 64)


def test_fsync_wait_limits_the_wait():
    syncs, served, _ = panel_run(preambles=(5, 9, 14, 7 + 200))
    assert len(syncs) >= 2
    first = served[0]
    assert first[2][3] is None and first[2][0] is not None


def tag(line, good, generation, words=None):
    return ref.Tag(line, good, 0, 0, words or [[line] * 4], 0, generation)


def test_late_requests_slip_only_past_the_last_four_tags():
    # Link 0 alone is live, lines 0 to 5 with line 3 bad, all committed before the first request.
    # The last four tags are 2 to 5, the two newest good lines 4 and 5.
    lines = [(0, True), (1, True), (2, True), (3, False), (4, True), (5, True)]
    commits = [(10 + 10 * n, 0, tag(n, good, 1)) for n, good in lines]
    panel = ref.PanelSide(width=4, height=6, safe_color=7)
    syncs, served, slips = panel.run(300, commits, [[(0, True)], [], [], []], [100 + 10 * n for n in range(6)])
    assert syncs == [10]
    assert [None if s[2][0] is None else s[2][0].line for s in served] == [None, None, None, None, 4, 5]
    assert served[0][3][0] == [7] * 4 and served[5][3][0] == [5] * 4
    assert slips == [2, 0, 0, 0]
    assert panel.line_errors == [1, 0, 0, 0]


def test_late_request_repeats_the_older_of_the_two_newest():
    lines = [(0, True), (1, True), (2, True), (3, False), (4, True)]
    commits = [(10 + 10 * n, 0, tag(n, good, 1)) for n, good in lines]
    panel = ref.PanelSide(width=4, height=5)
    syncs, served, slips = panel.run(300, commits, [[(0, True)], [], [], []], [100 + 10 * n for n in range(5)])
    assert [None if s[2][0] is None else s[2][0].line for s in served] == [None, None, 2, 2, 4]
    assert slips == [1, 0, 0, 0]


def test_no_slip_outside_the_frame():
    # link 1 is live but its line 0 comes after the frame start, so it is filled and never slips
    commits = [(10, 0, tag(0, True, 1)), (20, 0, tag(1, True, 1)), (40, 1, tag(1, True, 0))]
    panel = ref.PanelSide(width=4, height=2, fsync_wait=5)
    syncs, served, slips = panel.run(200, commits, [[(0, True)], [(0, True)], [], []], [100, 110])
    assert syncs == [15]
    assert [s[2][1] for s in served] == [None, None]
    assert slips == [0, 0, 0, 0]


def test_fsync_wait_resets_to_300_cycles():
    commits = [(100, 0, tag(0, True, 1)), (1000, 1, tag(0, True, 1))]
    panel = ref.PanelSide(width=4, height=2)
    syncs, _, _ = panel.run(1400, commits, [[(0, True)], [(0, True)], [], []], [])
    assert syncs == [400, 1300]


@pytest.mark.parametrize("later_tags, syncs", [(3, [500]), (4, [])])
def test_line_zero_held_while_among_the_last_four_tags(later_tags, syncs):
    # link 1 shows its line 0 after link 0 has shown line 0 and some later tags
    commits = [(100 + 10 * n, 0, tag(n, True, 1)) for n in range(1 + later_tags)] + [(500, 1, tag(0, True, 1))]
    panel = ref.PanelSide(width=4, height=2, fsync_wait=1000)
    assert panel.run(600, commits, [[(0, True)], [(0, True)], [], []], [])[0] == syncs


def test_workload_case_is_exact():
    streams, served, slips = ref.workload_expected()
    assert slips == [0, 0, 0, 0]
    assert len(served) == 12
    case = ref.WORKLOAD
    for index, (_, line, sources, words) in enumerate(served):
        frame = index // case["height"]
        for link in range(4):
            assert stripe(words, link, 1440) == ref.stored_line(case["seed"], link, frame, line, 16, 1440)


def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "srx_ref.py"), "cases", "--out", str(tmp_path)],
                   check=True)
    for name in os.listdir(tmp_path):
        with open(tmp_path / name) as fresh, open(os.path.join(ROOT, "tests", "cases", name)) as kept:
            assert fresh.read().splitlines()[1:] == kept.read().splitlines()[1:], name


# Registers


def test_registers_reset_values():
    registers = ref.Registers()
    assert registers.release == "1.1"
    expected = {ref.ID: 0x53525801, ref.CTRL: 0xF0, ref.WIDTH: 1440, ref.HEIGHT: 1080, ref.SAFE_COLOR: 0,
                ref.FSYNC_WAIT: 300, ref.FRAME_PERIOD: 1666667}
    expected.update({ref.TRIM + 4 * n: 16 for n in range(4)})
    expected.update({base + 4 * n: 0 for base in (ref.LINE_ERR, ref.LOCK_LOSS, ref.SLIP) for n in range(4)})
    for address, value in expected.items():
        assert registers.read(address) == value, hex(address)


def test_strobes_merge_ctrl_as_in_the_interface_example():
    registers = ref.Registers()
    registers.write(ref.CTRL, 0x000000F1)
    registers.write(ref.CTRL, 0x00000200, strobe=0b0010)
    assert registers.read(ref.CTRL) == 0x000002F1
    assert registers.link_reset(1) and registers.panel_enable()
    assert all(registers.clock_enable(n) for n in range(4))


@pytest.mark.parametrize("strobe, expected", [
    (0b0001, 0x123456A9), (0b0010, 0x1234CB78), (0b0100, 0x12ED5678), (0b1000, 0x3F345678),
    (0b0101, 0x12ED56A9), (0b1010, 0x3F34CB78), (0b1111, 0x3FEDCBA9),
])
def test_strobes_merge_bytes_of_safe_color(strobe, expected):
    registers = ref.Registers()
    registers.write(ref.SAFE_COLOR, 0x12345678)
    registers.write(ref.SAFE_COLOR, 0xFFEDCBA9, strobe=strobe)
    assert registers.read(ref.SAFE_COLOR) == expected


@pytest.mark.parametrize("address, before, data, strobe, read, used", [
    (ref.WIDTH, 1440, 0x00000100, 0b0010, 0x1A0, 416),
    (ref.WIDTH, 1440, 0x00000700, 0b0010, 0x7A0, 1440),
    (ref.WIDTH, 1440, 0x00000000, 0b0001, 0x500, 1280),
    (ref.WIDTH, 0x100, 0x00000000, 0b0010, 0x000, 4),
    (ref.HEIGHT, 1080, 0x00000000, 0b0001, 0x400, 1024),
    (ref.HEIGHT, 1080, 0x00000000, 0b0010, 0x038, 56),
    (ref.HEIGHT, 0x038, 0x00000000, 0b0001, 0x000, 1),
])
def test_strobes_merge_a_field_over_two_bytes_then_limit(address, before, data, strobe, read, used):
    registers = ref.Registers()
    registers.write(address, before)
    registers.write(address, data, strobe=strobe)
    assert registers.read(address) == read
    assert (registers.width() if address == ref.WIDTH else registers.height()) == used

    # the same as a whole-word write of the merged word
    whole = ref.Registers()
    whole.write(address, read)
    assert (whole.width(), whole.height()) == (registers.width(), registers.height())


def test_strobes_above_a_field_change_nothing():
    registers = ref.Registers()
    registers.write(ref.TRIM + 8, 0x0000001F)
    registers.write(ref.TRIM + 8, 0xFFFFFF00, strobe=0b1110)
    assert registers.read(ref.TRIM + 8) == 0x1F
    registers.write(ref.FSYNC_WAIT, 0xFFFF0000, strobe=0b1100)
    assert registers.read(ref.FSYNC_WAIT) == 300


def test_write_with_every_strobe_low_changes_nothing():
    registers = ref.Registers()
    for name in ("line_err", "lock_loss", "slip"):
        for link in range(4):
            registers.count(name, link, 5)
    before = {address: registers.read(address) for address in range(0, 0x60, 4)}
    for address in range(0, 0x100, 4):
        registers.write(address, 0xFFFFFFFF, strobe=0)
    assert {address: registers.read(address) for address in range(0, 0x60, 4)} == before


@pytest.mark.parametrize("base", [ref.LINE_ERR, ref.LOCK_LOSS, ref.SLIP])
@pytest.mark.parametrize("strobe", range(16))
def test_counter_cleared_only_with_a_strobe_in_its_field(base, strobe):
    registers = ref.Registers()
    name = ref.COUNTERS[base]
    registers.count(name, 2, 7)
    registers.write(base + 8, 0, strobe=strobe)
    assert registers.read(base + 8) == (0 if strobe & 0b0011 else 7)


def test_counter_event_in_the_clear_cycle_is_counted_and_counters_saturate():
    registers = ref.Registers()
    registers.count("line_err", 1, 0x10000)
    assert registers.read(ref.LINE_ERR + 4) == 0xFFFF
    registers.write(ref.LINE_ERR + 4, 0, strobe=0b0001, events=[("line_err", 1)])
    assert registers.read(ref.LINE_ERR + 4) == 1
    registers.write(ref.LINE_ERR + 4, 0, strobe=0b0100, events=[("line_err", 1)])
    assert registers.read(ref.LINE_ERR + 4) == 2


@pytest.mark.parametrize("release", ref.RELEASES)
@pytest.mark.parametrize("address", [ref.ID, ref.STATUS, 0x60, 0x9C, 0xFC])
def test_read_only_and_unmapped_writes_change_nothing(release, address):
    registers = ref.Registers(release)
    before = {a: registers.read(a) for a in range(0, 0x100, 4)}
    for strobe in range(16):
        registers.write(address, 0xFFFFFFFF, strobe=strobe)
    assert {a: registers.read(a) for a in range(0, 0x100, 4)} == before


def test_release_1_0_ignores_strobes():
    registers = ref.Registers("1.0")
    registers.write(ref.CTRL, 0x000000F1)
    registers.write(ref.CTRL, 0x00000200, strobe=0b0010)
    assert registers.read(ref.CTRL) == 0x00000200
    registers.write(ref.SAFE_COLOR, 0x01234567, strobe=0)
    assert registers.read(ref.SAFE_COLOR) == 0x01234567
    registers.write(ref.WIDTH, 0x00000700, strobe=0b0010)
    assert registers.read(ref.WIDTH) == 0x700 and registers.width() == 1440
    registers.count("slip", 3, 9)
    registers.write(ref.SLIP + 12, 0, strobe=0b1000)
    assert registers.read(ref.SLIP + 12) == 0


def test_releases_agree_on_whole_word_writes():
    releases = [ref.Registers("1.0"), ref.Registers("1.1")]
    data = 0x2468ACE1
    for step in range(400):
        data = (data * 1103515245 + 12345) & 0xFFFFFFFF
        address = (data >> 3) & 0x7C
        for registers in releases:
            registers.count("lock_loss", step % 4)
            registers.write(address, data)
        old, new = ([registers.read(a) for a in range(0, 0x60, 4)] for registers in releases)
        assert old == new, step


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        ref.Registers("1.2")


def test_write_and_read_in_one_cycle_read_the_old_value():
    registers = ref.Registers()
    assert registers.write_read(ref.HEIGHT, 16, 0b1111, ref.HEIGHT) == 1080
    assert registers.read(ref.HEIGHT) == 16


def test_status_live_needs_clock_enable_and_no_link_reset():
    registers = ref.Registers()
    registers.lock = [True, True, False, True]
    registers.live = [True] * 4
    registers.timer_running = True
    registers.write(ref.CTRL, 0x00000400, strobe=0b0010)
    registers.write(ref.CTRL, 0x00000070, strobe=0b0001)
    assert registers.read(ref.STATUS) == 0x100 | 0b0011 << 4 | 0b1011
