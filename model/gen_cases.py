#!/usr/bin/env python3
# Test case generator

import argparse
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import registers as reg
from coding import FIRST_LEFT, line_rate, med_predict, neighbours
from stream import EOL, SOF, ingest, stream_packets

NUM_ENCODERS = 4
CODED_BYTES = 1200
RAW_PGROUPS = 40
VIDEO_END = (1 << 42) - 1
LENGTH_END = 0xFFFF
PAUSE_END = 0xFFFF

# Shaper timing of every stream
# The frame period is kept below the time a frame takes to arrive, so that no packet waits
# for its due time long enough to fill the slots. Frame 1 rolls into the next second.
FRAME_NS = 100
FRAME_FRAC = 0x8000
TRS = 0x180
START_NS = 999_999_900
START_SEC = 0x6553_F100

# Paced input of the flat case
# One encoder takes a 1920-pixel line in 3,840 cycles, so a 4,400-cycle line leaves 560 cycles
# of blanking. The link is paced at the clock of the released design.
CLOCK_PS = 709
LINE_CYCLES = 4400
BLANK_LINES = 1
SCHEDULE_MARGIN_NS = 1480
CODING_DELAY_NS = 250

# Ticks of the 90 kHz media clock are 11,111.1 ns apart
RTP_TICK_NS = 11_111


def clamp(value):
    return min(max(int(value), 0), 1023)


def natural_picture(width, lines, seed):
    """Gradients with a few hard edges and light noise; returns picture[line][x] = (Y, Cb, Cr)."""
    rng = random.Random(seed)
    edges = sorted(rng.randrange(width) for _ in range(4))
    steps = [rng.choice((-1, 1)) * rng.randint(90, 220) for _ in edges]
    slope = rng.uniform(-0.5, 0.5)
    picture = []
    for line in range(lines):
        row = []
        for x in range(width):
            luma = 180 + 560 * x / width + 40 * line / max(lines, 1)
            for edge, step in zip(edges, steps):
                if x >= edge + slope * line * 8:
                    luma += step
            luma += rng.randint(-1, 1)
            blue = 420 + 180 * x / width - 30 * line / max(lines, 1) + rng.randint(-1, 1)
            red = 620 - 150 * x / width + (60 if x >= edges[1] else 0) + rng.randint(-1, 1)
            row.append((clamp(luma), clamp(blue), clamp(red)))
        picture.append(row)
    return picture


def flat_picture(width, lines):
    return [[(400, 512, 512)] * width for _ in range(lines)]


def noise_picture(width, lines, seed):
    rng = random.Random(seed)
    return [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024)) for _ in range(width)]
            for _ in range(lines)]


def detail_top_picture(width, lines, slice_lines, seed):
    # Flat picture with noise on the first line of every slice row
    picture = flat_picture(width, lines)
    noise = noise_picture(width, lines, seed)
    for line in range(0, lines, slice_lines):
        picture[line] = noise[line]
    return picture


def escape_picture(width, lines, seed):
    """One-line slices whose every sample lies 16 or more from its left neighbour, so each group
    coded at step 0 takes three escapes (48 bits)."""
    rng = random.Random(seed)
    picture = []
    for _ in range(lines):
        planes = ([0] * width, [0] * (width // 2), [0] * (width // 2))
        for component, plane in enumerate(planes):
            for index in range(len(plane)):
                prediction = med_predict(*neighbours(plane, None, index))
                value = rng.randrange(1024)
                while abs(value - prediction) < 16:
                    value = rng.randrange(1024)
                plane[index] = value
        picture.append([(planes[0][x], planes[1][x // 2], planes[2][x // 2]) for x in range(width)])
    return picture


def template_image(stream):
    # Build Ethernet, IPv4, UDP and RTP headers with zero lengths, checksums and RTP fields
    ethernet = bytes((0x01, 0x00, 0x5E, 0x0A, 0x00, 0x10 + stream))
    ethernet += bytes((0x02, 0x56, 0x54, 0x58, 0x00, 0x20 + stream)) + b"\x08\x00"
    ipv4 = bytes((0x45, 0x00, 0, 0, 0, 0, 0x40, 0x00, 64, 17, 0, 0))
    ipv4 += bytes((192, 168, 10, 10 + stream)) + bytes((239, 10, 0, 1 + stream))
    udp = (50000 + stream).to_bytes(2, "big") + (5004 + 2 * stream).to_bytes(2, "big") + bytes(4)
    rtp = bytes((0x80, 96 + stream)) + bytes(6) + (0x5654_0000 + stream).to_bytes(4, "big")
    image = ethernet + ipv4 + udp + rtp
    return image + bytes(64 - len(image))


class Case:
    def __init__(self, name, num_encoders=NUM_ENCODERS, line_cycles=0, blank_lines=0):
        self.name = name
        self.num_encoders = num_encoders
        self.writes = []
        self.beats = [[] for _ in range(4)]
        self.pauses = [[] for _ in range(4)]
        self.paused = False
        self.line_cycles = line_cycles
        self.blank_lines = blank_lines

    def write(self, address, data):
        self.writes.append(address << 32 | data)

    def barrier(self, frame):
        self.writes.append(reg.BARRIER_TAG << 32 | frame)

    def beat_barrier(self, stream, frame, beat):
        self.writes.append(reg.BEAT_BARRIER_TAG << 32 | reg.beat_barrier_word(stream, frame, beat))

    def setup_stream(self, stream, mode, width, lines, slice_lines=2, steps=(0, 9, 2),
                     budget=None, raw_pgroups=RAW_PGROUPS, coded_bytes=CODED_BYTES, timing=None,
                     budgets=None):
        """Write a stream's template, budgets and settings, mode last."""
        image = template_image(stream)
        for half in range(2):
            for word in range(8):
                chunk = image[32 * half + 4 * word:32 * half + 4 * word + 4]
                self.write(reg.template_address(16 * stream + half, word), int.from_bytes(chunk, "little"))

        if budget is not None:
            rows = (lines + slice_lines - 1) // slice_lines
            budgets = [budget] * rows
        for row, word in enumerate(budgets or []):
            self.write(reg.budget_address(stream, row), reg.budget_word(*word))

        qmin, qmax, qinit = steps
        frame_ns, frame_frac, trs, tro, start_ns = timing or (FRAME_NS, FRAME_FRAC, TRS, 20 + 4 * stream, START_NS)
        self.write(reg.stream_register(stream, reg.GEOMETRY), lines << 16 | width)
        self.write(reg.stream_register(stream, reg.CODING), qinit << 16 | qmax << 12 | qmin << 8 | slice_lines)
        self.write(reg.stream_register(stream, reg.PACKET), coded_bytes << 16 | raw_pgroups)
        self.write(reg.stream_register(stream, reg.FRAME_NS), frame_ns)
        self.write(reg.stream_register(stream, reg.FRAME_FRAC), frame_frac)
        self.write(reg.stream_register(stream, reg.TRS), trs)
        self.write(reg.stream_register(stream, reg.TRO), tro)
        self.write(reg.stream_register(stream, reg.START_NS), start_ns)
        self.write(reg.stream_register(stream, reg.START_SEC_LO), START_SEC & 0xFFFF_FFFF)
        self.write(reg.stream_register(stream, reg.START_SEC_HI), START_SEC >> 32)
        self.write(reg.stream_register(stream, reg.MODE), mode)

    def reshape(self, stream, width, lines, slice_lines, budgets, steps=(0, 9, 2)):
        """Give a running compressed stream new geometry, coding and per-row budgets."""
        for row, budget in enumerate(budgets):
            self.write(reg.budget_address(stream, row), reg.budget_word(*budget))
        qmin, qmax, qinit = steps
        self.write(reg.stream_register(stream, reg.GEOMETRY), lines << 16 | width)
        self.write(reg.stream_register(stream, reg.CODING), qinit << 16 | qmax << 12 | qmin << 8 | slice_lines)

    def set_mode(self, stream, mode):
        self.write(reg.stream_register(stream, reg.MODE), mode)

    def add_frame(self, stream, picture, lines_sent=None, beats_cut=0):
        lines = picture[:lines_sent] if lines_sent is not None else picture
        for line_number, row in enumerate(lines):
            pairs = len(row) // 2
            sent = pairs - beats_cut if line_number == len(lines) - 1 else pairs
            for pair in range(sent):
                y0, blue, red = row[2 * pair]
                y1 = row[2 * pair + 1][0]
                tuser = (SOF if line_number == 0 and pair == 0 else 0) | (EOL if pair == pairs - 1 else 0)
                data = y0 | blue << 10 | y1 << 20 | red << 30
                self.beats[stream].append((tuser, data))
                self.pauses[stream].append(0)

    def pause(self, stream, beat, cycles):
        """Hold the source idle for cycles after beat (an index into the stream's beats)."""
        assert 0 <= cycles < PAUSE_END
        self.pauses[stream][beat] = cycles
        self.paused = True


def budget_for(pixels_per_slice, bits_per_pixel):
    # Return (budget bytes, R) with R the same rate per three-sample group
    budget_bytes = pixels_per_slice * bits_per_pixel // 8
    groups = 2 * pixels_per_slice // 3
    return budget_bytes, min(budget_bytes * 8 * 64 // groups, 4095)


def case_workload():
    case = Case("workload")
    for stream in range(4):
        case.setup_stream(stream, reg.MODE_CODED, 1920, 4, budget=budget_for(1920 * 2, 4))
        case.add_frame(stream, natural_picture(1920, 4, 100 + stream))
    return case


def case_raw():
    # Four raw streams at one beat a cycle bring 20 bytes a cycle to an 8-byte link, so each
    # stream gets one frame of eight one-packet lines, which its eight slots can hold.
    case = Case("raw")
    for stream in range(4):
        case.setup_stream(stream, reg.MODE_RAW, 192, 8, raw_pgroups=96)
        case.add_frame(stream, natural_picture(192, 8, 200 + 10 * stream))
    return case


def case_mixed():
    case = Case("mixed")
    case.setup_stream(0, reg.MODE_RAW, 192, 4)
    case.add_frame(0, natural_picture(192, 4, 300))

    case.setup_stream(1, reg.MODE_CODED, 192, 4, budget=budget_for(96 * 2, 4))
    case.add_frame(1, flat_picture(192, 4))

    # Give stream 2 the smallest legal budget so that most groups are skipped
    case.setup_stream(2, reg.MODE_CODED, 192, 4, budget=(24, 96))
    case.add_frame(2, natural_picture(192, 4, 302))

    # Hold stream 3 at step 0 on noise so that long codes and escapes appear
    case.setup_stream(3, reg.MODE_CODED, 192, 4, steps=(0, 0, 0), budget=(1400, 4095))
    case.add_frame(3, noise_picture(192, 4, 303))
    return case


def case_modechange():
    case = Case("modechange")
    case.setup_stream(0, reg.MODE_CODED, 96, 4, budget=budget_for(48 * 2, 8), raw_pgroups=20)
    # Frame 4 starts while frame 3 is cut short and the mode is changing, so it is dropped;
    # frame 5 shows that the stream starts again.
    modes = (reg.MODE_CODED, reg.MODE_RAW, reg.MODE_CODED, reg.MODE_RAW, reg.MODE_CODED, reg.MODE_CODED)
    for frame, mode in enumerate(modes):
        if frame > 0:
            case.barrier(frame)
            case.set_mode(0, mode)
        # Cut frame 3 in the middle of its second line, inside an open packet, so that the
        # partial packet carries the frame's marker.
        lines_sent = 2 if frame == 3 else None
        beats_cut = 10 if frame == 3 else 0
        case.add_frame(0, natural_picture(96, 4, 400 + frame), lines_sent, beats_cut)
    return case


def case_coded():
    case = Case("coded")
    # Noise reaches every sample bit of the line stores, and uneven slice heights and
    # widths move the line ends and slice ends against the encoder words.
    case.setup_stream(0, reg.MODE_CODED, 1920, 6, slice_lines=3, steps=(0, 0, 0), budget=(31000, 4095))
    case.add_frame(0, noise_picture(1920, 6, 500))

    case.setup_stream(1, reg.MODE_CODED, 1440, 8, slice_lines=4, budget=budget_for(1440 * 4, 3))
    case.add_frame(1, natural_picture(1440, 8, 501))

    case.setup_stream(2, reg.MODE_CODED, 960, 6, steps=(0, 9, 5), budget=budget_for(960 * 2, 6))
    for frame in range(2):
        case.add_frame(2, noise_picture(960, 6, 502 + frame))

    case.setup_stream(3, reg.MODE_CODED, 1920, 4, slice_lines=1, budget=budget_for(1920, 5))
    for frame in range(2):
        case.add_frame(3, natural_picture(1920, 4, 504 + frame))

    # Widths over 1920 pixels code two halves per line. Every row has a budget of its own, so a
    # budget taken from the wrong row or from another stream's fetch changes a slice length.
    case.barrier(1)
    case.reshape(0, 2400, 5, 2, [budget_for(1200 * 2, bits) for bits in (4, 6, 3)])
    case.add_frame(0, natural_picture(2400, 5, 506))
    case.reshape(1, 3840, 3, 1, [budget_for(1920, bits) for bits in (5, 3, 7)], steps=(1, 8, 3))
    case.add_frame(1, noise_picture(3840, 3, 507))

    # Stream 2 runs its rows four times as fast as stream 3 and sits in the filler of its last
    # row while stream 3 moves on, so the two streams fetch different rows of their budget
    # memories. Stream 2's last row holds a slice of over 64 KiB, and stream 3 keeps two lines
    # per slice so that its halves wait on each other at every line end.
    case.barrier(2)
    case.reshape(2, 384, 6, 2, [budget_for(384 * 2, 5), budget_for(384 * 2, 3), (65_600, 4095)])
    case.add_frame(2, natural_picture(384, 6, 508))
    case.reshape(3, 1968, 6, 2, [budget_for(984 * 2, bits) for bits in (4, 6, 3)], steps=(2, 9, 4))
    case.add_frame(3, natural_picture(1968, 6, 509))
    return case


def case_interleave():
    case = Case("interleave")
    # Lines over 1920 pixels code two halves, and small packets make each half close several
    # packets per line, so the two open slices of a stream take turns on the link.
    case.setup_stream(0, reg.MODE_CODED, 3840, 4, slice_lines=4, budget=budget_for(1920 * 4, 4),
                      coded_bytes=400)
    case.add_frame(0, natural_picture(3840, 4, 600))
    case.setup_stream(1, reg.MODE_CODED, 2400, 4, slice_lines=2, budget=budget_for(1200 * 2, 6),
                      coded_bytes=300)
    case.add_frame(1, noise_picture(2400, 4, 601))
    case.setup_stream(2, reg.MODE_RAW, 192, 4, raw_pgroups=96)
    case.add_frame(2, natural_picture(192, 4, 602))
    return case


def case_interleave8():
    case = Case("interleave8", num_encoders=8)
    # Two encoders per stream code their slices in parallel.
    case.setup_stream(0, reg.MODE_CODED, 1920, 4, slice_lines=4, budget=budget_for(960 * 4, 4),
                      coded_bytes=400)
    case.add_frame(0, natural_picture(1920, 4, 610))
    case.setup_stream(1, reg.MODE_CODED, 3840, 2, slice_lines=2, budget=budget_for(1920 * 2, 5),
                      coded_bytes=500)
    case.add_frame(1, noise_picture(3840, 2, 611))
    case.setup_stream(2, reg.MODE_RAW, 192, 4, raw_pgroups=96)
    case.add_frame(2, natural_picture(192, 4, 612))
    case.setup_stream(3, reg.MODE_CODED, 480, 4, budget=budget_for(240 * 2, 6), coded_bytes=100)
    case.add_frame(3, natural_picture(480, 4, 613))
    return case


def case_modecut():
    case = Case("modecut")
    # Stream 0 codes two halves per line in four-line slices and is cut after line 6, two lines
    # into slice row 1, while MODE waits at raw. The cutting frame is dropped and two raw frames
    # follow.
    case.setup_stream(0, reg.MODE_CODED, 1944, 12, slice_lines=4, budget=budget_for(972 * 4, 4),
                      coded_bytes=500, raw_pgroups=96)
    case.add_frame(0, natural_picture(1944, 12, 620), lines_sent=6)

    # Give the other streams frames that run through the wait
    case.setup_stream(1, reg.MODE_CODED, 960, 8, slice_lines=4, budget=budget_for(960 * 4, 3))
    case.setup_stream(2, reg.MODE_RAW, 192, 4, raw_pgroups=96)
    case.setup_stream(3, reg.MODE_CODED, 480, 6, budget=budget_for(480 * 2, 5), coded_bytes=200)
    for frame in range(3):
        case.add_frame(1, natural_picture(960, 8, 630 + frame))
        case.add_frame(2, natural_picture(192, 4, 640 + frame))
        case.add_frame(3, natural_picture(480, 6, 650 + frame))

    case.barrier(1)
    case.write(reg.stream_register(0, reg.GEOMETRY), 4 << 16 | 192)
    case.set_mode(0, reg.MODE_RAW)
    for frame in range(1, 4):
        case.add_frame(0, natural_picture(192, 4, 620 + frame))
    return case


def case_cutline():
    case = Case("cutline")
    # Stream 0 is cut in the first half of line 3 and goes on compressed. Stream 1 is cut in the
    # second half of line 2 while MODE waits at raw, so its next frame is dropped.
    for stream in range(2):
        case.setup_stream(stream, reg.MODE_CODED, 1944, 6, slice_lines=2, budget=budget_for(972 * 2, 4),
                          coded_bytes=400, raw_pgroups=96)
    case.add_frame(0, natural_picture(1944, 6, 660), lines_sent=4, beats_cut=972 - 300)
    case.add_frame(1, natural_picture(1944, 6, 670), lines_sent=3, beats_cut=972 - 700)
    case.setup_stream(2, reg.MODE_RAW, 192, 4, raw_pgroups=96)
    for frame in range(3):
        case.add_frame(2, natural_picture(192, 4, 680 + frame))

    case.barrier(1)
    case.add_frame(0, natural_picture(1944, 6, 661))
    case.write(reg.stream_register(1, reg.GEOMETRY), 4 << 16 | 192)
    case.set_mode(1, reg.MODE_RAW)
    for frame in range(1, 4):
        case.add_frame(1, natural_picture(192, 4, 670 + frame))
    return case


def case_rawcut():
    case = Case("rawcut")
    # A 192-pixel line is cut into packets of 40, 40 and 16 pgroups. Stream 0 is cut exactly at
    # the boundary 80 beats into line 1, streams 1 and 2 one beat before and after it, and
    # stream 3 at the end of line 0. A whole frame follows each cut one.
    cuts = ((2, 16), (2, 17), (2, 15), (1, 0))
    for stream, (lines_sent, beats_cut) in enumerate(cuts):
        case.setup_stream(stream, reg.MODE_RAW, 192, 2)
        case.add_frame(stream, natural_picture(192, 2, 690 + 10 * stream), lines_sent, beats_cut)
        case.add_frame(stream, natural_picture(192, 2, 691 + 10 * stream))
    return case


def paced_timing(lines, packets):
    """Shaper registers for a stream whose lines arrive every LINE_CYCLES cycles; returns
    (FRAME_NS, FRAME_FRAC, TRS, TRO, START_NS)."""
    line_ps = LINE_CYCLES * CLOCK_PS
    frame_ps = (lines + BLANK_LINES) * line_ps
    frame_ns, frame_rest = divmod(frame_ps, 1000)
    trs = lines * line_ps * 256 // (1000 * packets)
    tro = trs // 256 + CODING_DELAY_NS
    return frame_ns, frame_rest * 65536 // 1000, trs, tro, 500_000_000


def case_flat():
    # Four-line slices of 1920 pixels at 4 bits per pixel, six packets per slice, and lines that
    # arrive at the pace of a real source. Stream 0 is flat, streams 1 and 2 carry noise on the
    # top line of every slice (qmax 9 and 6), stream 3 is a natural picture.
    case = Case("flat", line_cycles=LINE_CYCLES, blank_lines=BLANK_LINES)
    width, lines, slice_lines, coded_bytes = 1920, 8, 4, 640
    budget_bytes = width * slice_lines * 4 // 8
    groups = 2 * width * slice_lines // 3
    packets = (lines // slice_lines) * -(-budget_bytes // coded_bytes)
    timing = paced_timing(lines, packets)
    pictures = (
        lambda frame: flat_picture(width, lines),
        lambda frame: detail_top_picture(width, lines, slice_lines, 600 + frame),
        lambda frame: detail_top_picture(width, lines, slice_lines, 610 + frame),
        lambda frame: natural_picture(width, lines, 620 + frame),
    )
    for stream, steps in enumerate(((0, 9, 2), (0, 9, 2), (0, 6, 2), (0, 9, 2))):
        case.setup_stream(stream, reg.MODE_CODED, width, lines, slice_lines, steps,
                          budget=(budget_bytes, line_rate(budget_bytes, groups)), coded_bytes=coded_bytes,
                          timing=timing)
        for frame in range(2):
            case.add_frame(stream, pictures[stream](frame))
    return case


def case_reserve():
    # Every coded group takes 48 bits. Rows 0 to 35 sweep the budget from 24 bytes through six
    # turns of 8B mod 48, rows 36 to 41 repeat the first turn with the largest R so that pads
    # meet the reserve, and rows 42 to 67 place the count 88, 96 or 104 bits below the budget with
    # three or four groups left.
    case = Case("reserve")
    width = 96
    groups = 2 * width // 3
    budgets = [(size, line_rate(size, groups)) for size in range(24, 60)]
    budgets += [(size, 4095) for size in range(24, 30)]
    budgets += [(size, line_rate(size, groups)) for size in range(366, 392)]
    case.setup_stream(0, reg.MODE_CODED, width, len(budgets), slice_lines=1, steps=(0, 0, 0), budgets=budgets)
    case.add_frame(0, escape_picture(width, len(budgets), 700))
    return case


def case_budgetrow():
    # Stream 0 codes two halves of 972 pixels in one-line slice rows. In frame 0 row 1 is rewritten
    # halfway through its first half, so its second half takes the new word, and row 2 halfway
    # through its second half, so both of its halves keep the old one. Frame 1 takes both new words,
    # and each new word changes the packet count of its slices.
    case = Case("budgetrow")
    width, lines, coded_bytes = 1944, 3, 200
    half_pixels = width // 2
    line_beats = width // 2
    half_beats = line_beats // 2
    case.setup_stream(0, reg.MODE_CODED, width, lines, slice_lines=1, coded_bytes=coded_bytes,
                      budgets=[budget_for(half_pixels, bits) for bits in (4, 3, 5)])
    case.beat_barrier(0, 0, line_beats + half_beats // 2)
    case.write(reg.budget_address(0, 1), reg.budget_word(*budget_for(half_pixels, 6)))
    case.beat_barrier(0, 0, 2 * line_beats + half_beats + half_beats // 2)
    case.write(reg.budget_address(0, 2), reg.budget_word(*budget_for(half_pixels, 4)))
    for frame in range(2):
        case.add_frame(0, natural_picture(width, lines, 720 + frame))
    return case


def link_cycles(payloads):
    # Cycles that the link needs for the packets, with an allowance of 8 idle cycles each
    return sum(-(-(54 + len(payload)) // 8) + 8 for payload in payloads)


def case_rawgap():
    # Raw sources that pause right after the beat that closes a packet inside a line, while the
    # packer holds that packet for the next word, and at other places of the line. Frame 0 of
    # every stream is the frame of case raw at one beat a cycle. Each later frame has two lines and
    # at most eight packets, and a frame's last beat is followed by twice the time that the link
    # needs for the frame's packets of all four streams, so no stream runs out of slots. Frame 3
    # of stream 1 is cut right after its first packet closes, and the start of frame that cuts it
    # comes five cycles later.
    case = Case("rawgap")
    rng = random.Random(900)
    layouts = ((96, 16), (120, 25), (96, 12), (144, 20))
    frames = 5
    cut_stream, cut_frame = 1, 3
    short = (1, 2, 3, 4, 5, 6)
    long = (12, 30, 75, 160)
    for stream in range(4):
        case.setup_stream(stream, reg.MODE_RAW, 192, 8, raw_pgroups=96)
        case.add_frame(stream, natural_picture(192, 8, 200 + 10 * stream))

    case.barrier(1)
    for stream, (width, pgroups) in enumerate(layouts):
        case.write(reg.stream_register(stream, reg.GEOMETRY), 2 << 16 | width)
        case.write(reg.stream_register(stream, reg.PACKET), CODED_BYTES << 16 | pgroups)

    ends = [[len(case.beats[stream]) - 1] for stream in range(4)]
    for frame in range(1, frames):
        for stream, (width, pgroups) in enumerate(layouts):
            first = len(case.beats[stream])
            line_beats = width // 2
            picture = natural_picture(width, 2, 900 + 10 * stream + frame)
            if (stream, frame) == (cut_stream, cut_frame):
                case.add_frame(stream, picture, lines_sent=1, beats_cut=line_beats - pgroups)
            else:
                case.add_frame(stream, picture)
            sent = len(case.beats[stream]) - first
            lines = -(-sent // line_beats)

            # Pause after packets that close inside a line, 1 to 6 cycles in turn, some longer, some not at all
            closes = [first + line * line_beats + end - 1 for line in range(lines)
                      for end in range(pgroups, line_beats, pgroups) if line * line_beats + end < sent]
            for index, beat in enumerate(closes):
                turn = index + 3 * stream + 5 * frame
                if turn % 7 == 6:
                    cycles = long[turn // 7 % len(long)]
                elif turn % 11 == 10:
                    cycles = 0
                else:
                    cycles = short[turn % len(short)]
                case.pause(stream, beat, cycles)

            # and elsewhere: inside a packet, just before a close, after a line end and after the start of frame
            for line in range(lines):
                start = first + line * line_beats
                inside = [start + b for b in range(line_beats) if (b + 1) % pgroups not in (0, pgroups - 1)
                          and start + b < first + sent - 1]
                for beat in rng.sample(inside, min(2, len(inside))):
                    case.pause(stream, beat, rng.choice(short + (9,)))
                if start + pgroups - 2 < first + sent - 1:
                    case.pause(stream, start + pgroups - 2, rng.choice(short))
            case.pause(stream, first, rng.choice(short))
            if sent > line_beats:
                case.pause(stream, first + line_beats - 1, rng.choice(short + long[:2]))
            ends[stream].append(len(case.beats[stream]) - 1)

    # Let the link send every packet of a frame before the next frame starts, but release the
    # cut frame's held packet by the start of frame five cycles after it
    frame_packets = [[] for _ in range(frames)]
    for _, packets in run_model(case.writes, case.beats, case.num_encoders):
        for packet in packets:
            frame_packets[packet.frame].append(packet.payload)
    for stream in range(4):
        for frame, beat in enumerate(ends[stream][:-1]):
            case.pause(stream, beat, 2 * link_cycles(frame_packets[frame]))
    case.pause(cut_stream, ends[cut_stream][cut_frame], 5)
    return case


def mode_library(name, frame_ns=FRAME_NS, frame_frac=FRAME_FRAC):
    # Each stream sends three pictures compressed, raw, raw, then raw, compressed, compressed. These
    # six frames hold every frame that a mode change from either side can give, and the testbench
    # sends the pictures again and again, checking each frame against its copy in the mode it took.
    # The coded packet size differs by stream, so the last packet of a slice opens at another time
    # against the raw packets of the next frame.
    case = Case(name)
    width, lines = 96, 2
    modes = (reg.MODE_CODED, reg.MODE_RAW, reg.MODE_RAW, reg.MODE_RAW, reg.MODE_CODED, reg.MODE_CODED)
    for stream, coded_bytes in enumerate((40, 32, 24, 48)):
        case.setup_stream(stream, reg.MODE_CODED, width, lines, budget=budget_for(width * 2, 4), raw_pgroups=16,
                          coded_bytes=coded_bytes, timing=(frame_ns, frame_frac, TRS, 20 + 4 * stream, START_NS))
    for frame, mode in enumerate(modes):
        if frame > 0 and mode != modes[frame - 1]:
            case.barrier(frame)
            for stream in range(4):
                case.set_mode(stream, mode)
        for stream in range(4):
            case.add_frame(stream, natural_picture(width, lines, 740 + 10 * stream + frame % 3))
    return case


def case_modeedge():
    return mode_library("modeedge")


def case_framenum():
    # The frames of modeedge with a frame period of one 90 kHz tick and a nanosecond, so that
    # frames 0, 1 and 2 of a stream never share an RTP timestamp
    return mode_library("framenum", frame_ns=RTP_TICK_NS + 1, frame_frac=0)


def case_modeback():
    # Stream 0 sends pictures 0 to 2 compressed, then the same pictures raw. Picture 1 is one beat
    # long and is cut by picture 2. The budget is far above the target, so the final filler of a
    # compressed picture keeps the coded bus busy for hundreds of cycles after its last beat.
    case = Case("modeback")
    width, lines = 96, 2
    _, target = budget_for(width * 2, 4)
    case.setup_stream(0, reg.MODE_CODED, width, lines, budget=(3000, target), raw_pgroups=16,
                      timing=(RTP_TICK_NS + 1, 0, TRS, 20, START_NS))
    for frame in range(6):
        if frame == 3:
            case.barrier(3)
            case.set_mode(0, reg.MODE_RAW)
        picture = natural_picture(width, lines, 790 + frame % 3)
        if frame % 3 == 1:
            case.add_frame(0, picture, lines_sent=1, beats_cut=width // 2 - 1)
        else:
            case.add_frame(0, picture)
    return case


CASES = (case_workload, case_raw, case_mixed, case_modechange, case_coded, case_interleave, case_interleave8,
         case_modecut, case_cutline, case_rawcut, case_flat, case_reserve, case_budgetrow, case_rawgap,
         case_modeedge, case_framenum, case_modeback)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def run_model(writes, beats, num_encoders):
    """Run the model on a case's register writes and beats; return frames and packets per stream."""
    pieces = reg.split_barriers(writes + [reg.END_OF_LIST])
    result = []
    for stream in range(4):
        frame_count = sum(tuser & SOF for tuser, _ in beats[stream])
        by_frame = reg.settings_by_frame(pieces, stream, frame_count)
        frames = ingest(beats[stream], lambda number: by_frame[number])
        result.append((frames, stream_packets(frames, num_encoders, stream)))
    return result


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    files = {}

    # Write the register list and the video
    files["regs.hex"] = hex_lines(case.writes + [reg.END_OF_LIST], 12)
    for stream in range(4):
        words = [tuser << 40 | data for tuser, data in case.beats[stream]]
        files[f"vid{stream}.hex"] = hex_lines(words + [VIDEO_END], 11)

    # Write the expected payloads
    frames_per_stream = []
    packet_counts = []
    cut_streams = 0
    for stream, (frames, packets) in enumerate(run_model(case.writes, case.beats, case.num_encoders)):
        payload = b"".join(packet.payload for packet in packets)
        lengths = [len(p.payload) for p in packets]
        files[f"exp{stream}.hex"] = hex_lines(payload, 2)
        files[f"exp{stream}_len.hex"] = hex_lines(lengths + [LENGTH_END], 4)
        frames_per_stream.append(sum(tuser & SOF for tuser, _ in case.beats[stream]))
        packet_counts.append(len(packets))
        cut_streams |= any(frame.cut_short for frame in frames) << stream
        if packets:
            modes = "/".join("raw" if f.settings.mode == reg.MODE_RAW else "coded" for f in frames)
            print(f"  stream {stream}: frames {modes}, {len(packets)} packets, {len(payload)} payload bytes")

    meta = [case.num_encoders, max(frames_per_stream)] + packet_counts
    meta += [cut_streams, case.line_cycles, case.blank_lines]
    files["meta.hex"] = hex_lines(meta, 8)
    if case.paused:
        for stream in range(4):
            files[f"gap{stream}.hex"] = hex_lines(case.pauses[stream] + [PAUSE_END], 4)
    files["README.txt"] = f"Written by model/gen_cases.py (case {case.name}); change the generator, not these files.\n"

    # Replace the folder's files, leaving none from an older run
    for old in folder.iterdir():
        if old.name not in files:
            old.unlink()
    for name, text in files.items():
        (folder / name).write_text(text)
    return sum(len(text) for text in files.values())


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    started = time.monotonic()
    total = 0
    for builder in CASES:
        case = builder()
        print(f"case {case.name}")
        size = write_case(case, arguments.out)
        print(f"  {size} bytes written")
        total += size
    print(f"{len(CASES)} cases, {total} bytes, {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
