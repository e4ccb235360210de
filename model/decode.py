#!/usr/bin/env python3
# Slice decoder and case self-check

import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import registers as reg
from coding import (ESCAPE_BITS, ESCAPE_ZEROS, FIRST_LEFT, PAD_RATE_LIMIT, STEP_SKIP, RateControl, line_floor,
                    line_rate, unfold)
from stream import PAYLOAD_HEADER_BYTES, SOF, Packet, ingest, slice_budget, slice_layout, stream_encoders
from transmit import build_frame, ones_complement_sum, schedule


class CheckError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckError(message)


class BitReader:
    def __init__(self, data):
        self.value = int.from_bytes(data, "big")
        self.length = 8 * len(data)
        self.position = 0

    def take(self, count):
        expect(self.position + count <= self.length, "slice bits run past the budget")
        self.position += count
        return (self.value >> (self.length - self.position)) & ((1 << count) - 1)

    def rest_is_zero(self):
        return self.value & ((1 << (self.length - self.position)) - 1) == 0


def read_level(reader):
    """Return (level, bits used, escape) of one prefix code."""
    zeros = 0
    while zeros < ESCAPE_ZEROS and reader.take(1) == 0:
        zeros += 1
    if zeros == ESCAPE_ZEROS:
        folded = reader.take(ESCAPE_BITS)
        expect(folded >= 31, f"escape carries {folded}, which has a short code")
        return unfold(folded), ESCAPE_ZEROS + ESCAPE_BITS, True
    folded = ((1 << zeros) | reader.take(zeros)) - 1
    return unfold(folded), 2 * zeros + 1, False


def decode_slice(data, pixels, line_count, settings, budget_bytes, rate, last_pairs=None):
    """Decode one slice; returns planes[component][line][index], the step of every
    sample in the same layout, counts of skipped groups, pad bits and escapes, and the
    rate controller rebuilt from the group sizes read. last_pairs gives the pixel pairs of a
    partial last line, which can end inside a group."""
    reader = BitReader(data)
    control = RateControl(budget_bytes, rate, settings.qmin, settings.qmax, settings.qinit)
    widths = (pixels, pixels // 2, pixels // 2)
    planes = [[[0] * width for _ in range(line_count)] for width in widths]
    steps = [[[0] * width for _ in range(line_count)] for width in widths]
    counts = {"groups": 0, "skipped": 0, "pad_bits": 0, "escapes": 0}

    # List the samples in coding order
    order = []
    for line in range(line_count):
        pairs = last_pairs if line == line_count - 1 and last_pairs is not None else pixels // 2
        for pair in range(pairs):
            order += [(line, 0, 2 * pair), (line, 1, pair), (line, 0, 2 * pair + 1), (line, 2, pair)]

    for group in range((len(order) + 2) // 3):
        step, pad = control.decision(group)
        counts["groups"] += 1
        counts["skipped"] += step == STEP_SKIP
        counts["pad_bits"] += pad
        expect(reader.take(pad) == 0 if pad else True, f"group {group} pad is not zero")
        size = pad

        for line, component, index in order[3 * group:3 * group + 3]:
            plane = planes[component]

            # Take neighbours from the reconstructed planes
            if line == 0:
                left = plane[0][index - 1] if index else FIRST_LEFT
                above = above_left = left
            elif index == 0:
                left = above = above_left = plane[line - 1][0]
            else:
                left = plane[line][index - 1]
                above = plane[line - 1][index]
                above_left = plane[line - 1][index - 1]
            prediction = sorted((left, above, left + above - above_left))[1]

            # Rebuild the sample
            if step == STEP_SKIP:
                value = prediction
            else:
                level, used, escape = read_level(reader)
                size += used
                counts["escapes"] += escape
                value = min(max(prediction + level * (1 << step), 0), 1023)
            plane[line][index] = value
            steps[component][line][index] = step

        control.report(group, size)

    expect(reader.rest_is_zero(), "final filler is not zero")
    counts["coded_bits"] = reader.position
    return planes, steps, counts, control


def check_line(control, counts, budget_bytes, rate):
    """Hold the running count to the bounds of the rate controller's line."""
    groups = counts["groups"]
    spare = 8 * budget_bytes - counts["coded_bits"]
    expect(spare >= 0, f"slice codes {-spare} bits past its budget")

    # A slice with no skipped group and a rate that pads can follow stays above the floor
    if counts["skipped"] or rate > PAD_RATE_LIMIT or rate > line_rate(budget_bytes, groups):
        return False
    expect(control.lowest_error >= line_floor(rate),
           f"count {-control.lowest_error} bits below the line at R = {rate}, floor {-line_floor(rate)}")
    return True


def read_hex(path):
    return [int(text, 16) for text in path.read_text().split()]


def unpack_pgroup(data):
    # Return the 40-bit beat word of a 5-byte pgroup
    blue = data[0] << 2 | data[1] >> 6
    y0 = (data[1] & 0x3F) << 4 | data[2] >> 4
    red = (data[2] & 0xF) << 6 | data[3] >> 2
    y1 = (data[3] & 3) << 8 | data[4]
    return y0 | blue << 10 | y1 << 20 | red << 30


def check_raw(frame, packets):
    """Check one raw frame's packets against its beats; returns the packets used."""
    used = 0
    for line_number, line in enumerate(frame.lines):
        offset = 0
        while offset < len(line):
            expect(used < len(packets), f"raw frame {frame.number} runs out of packets")
            payload = packets[used]
            used += 1
            length = int.from_bytes(payload[2:4], "big")
            expect(payload[0:2] == bytes(2), "sequence bytes are not written as 00")
            expect(length == len(payload) - PAYLOAD_HEADER_BYTES and length % 5 == 0, "raw length field")
            expect(int.from_bytes(payload[4:6], "big") == line_number, "raw line number")
            expect(int.from_bytes(payload[6:8], "big") == 2 * offset, "raw pixel offset")
            expect(length // 5 <= frame.settings.raw_pgroups, "raw packet exceeds its pgroup count")
            for position in range(PAYLOAD_HEADER_BYTES, len(payload), 5):
                word = unpack_pgroup(payload[position:position + 5])
                expect(word == line[offset], f"raw line {line_number} beat {offset} differs")
                offset += 1
    return used


def check_coded(frame, packets, encoders, totals):
    """Decode one compressed frame's slices and check them; returns the packets used."""
    settings = frame.settings
    pixels, halves = slice_layout(settings.width, encoders)
    slice_pixels = pixels // halves
    rows = (len(frame.lines) + settings.slice_lines - 1) // settings.slice_lines
    used = 0

    for row in range(rows):
        row_lines = frame.lines[row * settings.slice_lines:(row + 1) * settings.slice_lines]
        for index in range(encoders):
            for half in range(halves):
                budget_bytes, rate = slice_budget(frame, row, index, half, encoders, halves)
                # Gather the slice's packets
                data = b""
                number = 0
                while True:
                    expect(used < len(packets), f"frame {frame.number} row {row} runs out of packets")
                    payload = packets[used]
                    used += 1
                    flags = payload[2]
                    expect(payload[0:2] == bytes(2), "sequence bytes are not written as 00")
                    expect(bool(flags >> 7) == (number == 0), "first-packet flag")
                    expect((flags >> 2) & 3 == index and (flags >> 1) & 1 == half, "encoder or half field")
                    expect(flags & 0x31 == 0 and payload[3] == row & 0xFF, "reserved bits or slice row")
                    expect(int.from_bytes(payload[4:6], "big") == number, "packet index")
                    body = payload[PAYLOAD_HEADER_BYTES:]
                    expect(int.from_bytes(payload[6:8], "big") == len(body), "coded byte count field")
                    data += body
                    number += 1
                    if flags & 0x40:
                        break
                    expect(len(body) == settings.coded_bytes, "a packet before the last is not full")
                expect(len(data) == budget_bytes, f"slice of {len(data)} bytes against a budget of {budget_bytes}")

                # Decode and compare with the input samples
                share = frame.beats_per_line() // encoders // halves
                last_pairs = len(row_lines[-1][index::encoders][half * share:(half + 1) * share])
                planes, steps, counts, control = decode_slice(data, slice_pixels, len(row_lines), settings,
                                                              budget_bytes, rate, last_pairs)
                floor_checked = check_line(control, counts, budget_bytes, rate)
                for key in ("groups", "skipped", "pad_bits", "escapes"):
                    totals[key] = totals.get(key, 0) + counts[key]
                totals["floor_checked"] = totals.get("floor_checked", 0) + floor_checked
                totals["least_spare_bits"] = min(totals.get("least_spare_bits", 1 << 30),
                                                 8 * budget_bytes - counts["coded_bits"])
                totals["lowest_error"] = min(totals.get("lowest_error", 0), control.lowest_error)
                totals["highest_error"] = max(totals.get("highest_error", 0), control.highest_error)
                for line_number, line in enumerate(row_lines):
                    beats = line[index::encoders]
                    for pair, word in enumerate(beats[half * share:(half + 1) * share]):
                        samples = ((0, 2 * pair, word & 0x3FF), (1, pair, (word >> 10) & 0x3FF),
                                   (0, 2 * pair + 1, (word >> 20) & 0x3FF), (2, pair, (word >> 30) & 0x3FF))
                        for component, position, sample in samples:
                            step = steps[component][line_number][position]
                            if step == STEP_SKIP:
                                continue
                            error = abs(planes[component][line_number][position] - sample)
                            totals["max_error"] = max(totals.get("max_error", 0), error)
                            expect(error <= (1 << step) >> 1,
                                   f"row {row} encoder {index} sample off by {error} at step {step}")
                totals["slices"] = totals.get("slices", 0) + 1
    return used


def check_headers(frames, packets, settings_of):
    # Build every frame's headers and check lengths and the IPv4 checksum
    for packet, (sequence, _, _, _, stamp) in zip(packets, schedule(frames, packets)):
        settings = settings_of[packet.frame]
        frame = build_frame(settings.template, packet.payload, sequence, stamp, bool(packet.marker))
        expect(ones_complement_sum(frame[14:34]) == 0xFFFF, "IPv4 checksum does not verify")
        expect(int.from_bytes(frame[16:18], "big") == len(frame) - 14, "IPv4 total length")
        expect(int.from_bytes(frame[38:40], "big") == len(frame) - 34, "UDP length")


def check_case(folder):
    meta = read_hex(folder / "meta.hex")
    expect(len(meta) == 9, f"meta.hex holds {len(meta)} words, not 9")
    expect(meta[7] or not meta[8], "meta.hex gives blank lines without a line time")
    num_encoders = meta[0]
    pieces = reg.split_barriers(read_hex(folder / "regs.hex"))
    frame_counts = []
    cut_streams = 0

    for stream in range(4):
        # Read the stream's beats and expected payloads
        words = read_hex(folder / f"vid{stream}.hex")
        expect(words and words[-1] == (1 << 42) - 1, f"vid{stream}.hex has no end line")
        beats = [(word >> 40, word & ((1 << 40) - 1)) for word in words[:-1]]
        pauses = folder / f"gap{stream}.hex"
        if pauses.exists():
            gaps = read_hex(pauses)
            expect(gaps and gaps[-1] == 0xFFFF, f"gap{stream}.hex has no end line")
            expect(len(gaps) == len(beats) + 1, f"gap{stream}.hex gives {len(gaps) - 1} pauses for {len(beats)} beats")
        payload = bytes(read_hex(folder / f"exp{stream}.hex"))
        lengths = read_hex(folder / f"exp{stream}_len.hex")
        expect(lengths and lengths[-1] == 0xFFFF, f"exp{stream}_len.hex has no end line")
        lengths = lengths[:-1]
        expect(sum(lengths) == len(payload), f"stream {stream} lengths do not add up to the payload bytes")
        expect(len(lengths) == meta[2 + stream], f"stream {stream} packet count against meta.hex")
        packets = []
        start = 0
        for length in lengths:
            packets.append(payload[start:start + length])
            start += length

        # Frame the beats as the ingest does
        frame_count = sum(tuser & SOF for tuser, _ in beats)
        frame_counts.append(frame_count)
        by_frame = reg.settings_by_frame(pieces, stream, frame_count)
        frames = ingest(beats, lambda number: by_frame[number])

        # Check each frame's packets in canonical order
        totals = {}
        used = 0
        records = []
        for frame in frames:
            if frame.settings.mode == reg.MODE_RAW:
                count = check_raw(frame, packets[used:])
            else:
                count = check_coded(frame, packets[used:], stream_encoders(num_encoders, stream), totals)
            records += [Packet(p, frame.number, False) for p in packets[used:used + count]]
            used += count
        expect(used == len(packets), f"stream {stream} has {len(packets) - used} packets left over")
        check_headers(frames, records, {f.number: f.settings for f in frames})

        if packets:
            text = ", ".join(f"{key} {value}" for key, value in sorted(totals.items()))
            print(f"  stream {stream}: {len(frames)} frames, {len(packets)} packets" + (f", {text}" if text else ""))
        cut_streams |= any(frame.cut_short for frame in frames) << stream

    expect(meta[1] == max(frame_counts), "frame count in meta.hex")
    expect(meta[6] == cut_streams, "streams with a frame cut short in meta.hex")


def main():
    parser = argparse.ArgumentParser(description="Decode every case's slices and check them against the input.")
    parser.add_argument("cases", type=Path, nargs="*", help="case folders; every folder of tests/cases if none")
    arguments = parser.parse_args()

    # Take the named folders, or the project's cases
    folders = arguments.cases
    if not folders:
        root = Path(__file__).resolve().parent.parent / "tests" / "cases"
        if not root.is_dir():
            parser.error(f"no case folder given and {root} does not exist")
        folders = sorted(folder for folder in root.iterdir() if folder.is_dir())

    failures = 0
    for folder in folders:
        print(f"case {folder.name}")
        if not folder.is_dir():
            print(f"  FAIL {folder.name}: {folder} is not a folder")
            failures += 1
            continue
        try:
            check_case(folder)
            print(f"  PASS {folder.name}")
        except (CheckError, ValueError) as error:
            print(f"  FAIL {folder.name}: {error}")
            failures += 1
    print(f"{failures} failing case(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
