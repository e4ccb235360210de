# Stream ingest and packetizers

from dataclasses import dataclass, field

from coding import encode_slice
from registers import MODE_CODED, MODE_OFF, MODE_RAW

SLICE_PIXELS_MAX = 1920
PAYLOAD_HEADER_BYTES = 8
# Beats kept clear of slice starts on both sides of a budget write that lands in mid-frame
LATE_WRITE_GUARD = 64
SOF = 1
EOL = 2


def stream_encoders(num_encoders, stream):
    return num_encoders // 4 + (1 if stream < num_encoders % 4 else 0)


def split_beat(data):
    # Return (Y0, Cb, Y1, Cr)
    return data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF, (data >> 30) & 0x3FF


def slice_layout(width, encoders):
    """Return (pixels per encoder line, slices per line)."""
    if width % (12 * encoders) or width > 3840:
        raise ValueError(f"width {width} is not legal for {encoders} encoders")
    pixels = width // encoders
    if pixels <= SLICE_PIXELS_MAX:
        return pixels, 1
    if pixels % 24:
        raise ValueError(f"{pixels} pixels per encoder cannot be split into two slices")
    return pixels, 2


@dataclass
class Frame:
    number: int
    settings: object
    epoch: int
    lines: list = field(default_factory=list)
    cut: bool = False
    cut_short: bool = False

    def beats_per_line(self):
        return self.settings.width // 2

    def complete(self):
        return len(self.lines) == self.settings.height and len(self.lines[-1]) == self.beats_per_line()


@dataclass
class Packet:
    payload: bytes
    frame: int
    marker: object


def ingest(beats, settings_of):
    """Cut a stream's beats into frames by the ingest's counting rules.

    settings_of(n) gives (settings, mode epoch) of the n-th start of frame on the stream.
    Frames in mode off are dropped. A start of frame before the last beat cuts the frame. If the
    mode was written since the cut frame started, the new frame is dropped as well, and the stream
    starts again at the next start of frame once it has drained.
    """
    frames = []
    current = None
    sof_count = -1

    for tuser, data in beats:
        # Open a frame at every start of frame
        if tuser & SOF:
            sof_count += 1
            settings, epoch = settings_of(sof_count)
            restart_at_cut = False
            if current is not None and not current.complete():
                current.cut = current.cut_short = True
                restart_at_cut = epoch != current.epoch
            current = Frame(sof_count, settings, epoch) if settings.mode != MODE_OFF else None
            if restart_at_cut:
                current = None
            if current is not None:
                frames.append(current)

        # Discard beats outside a frame
        if current is None or (current.lines and current.complete()):
            continue

        # Count the beat into its line
        if not current.lines or len(current.lines[-1]) == current.beats_per_line():
            current.lines.append([])
        current.lines[-1].append(data)

    if current is not None and not current.complete():
        current.cut = True
    return frames


def pgroup(data):
    y0, cb, y1, cr = split_beat(data)
    return bytes((
        cb >> 2,
        (cb & 3) << 6 | y0 >> 4,
        (y0 & 0xF) << 4 | cr >> 6,
        (cr & 0x3F) << 2 | y1 >> 8,
        y1 & 0xFF,
    ))


def raw_packets(frame):
    settings = frame.settings
    if settings.width % 2 or settings.width > 3840 or not 1 <= settings.raw_pgroups <= 290:
        raise ValueError("raw settings out of range")
    packets = []

    for line_number, line in enumerate(frame.lines):
        for start in range(0, len(line), settings.raw_pgroups):
            chunk = line[start:start + settings.raw_pgroups]
            body = b"".join(pgroup(data) for data in chunk)
            header = bytes(2)
            header += len(body).to_bytes(2, "big")
            header += (line_number & 0x7FFF).to_bytes(2, "big")
            header += ((2 * start) & 0x7FFF).to_bytes(2, "big")
            packets.append(Packet(header + body, frame.number, False))

    # Mark the frame's last packet, whole, partial or closed just before a cut
    if packets:
        packets[-1].marker = True
    return packets


def encoder_line(line, encoders, index, half, halves, line_beats):
    # Return (y, cb, cr) of one encoder's share of a line, one half of it if split
    # A partial line keeps the shares of a whole one, so a half can get fewer beats or none.
    beats = line[index::encoders]
    share = line_beats // encoders // halves
    y, cb, cr = [], [], []
    for data in beats[half * share:(half + 1) * share]:
        y0, cb0, y1, cr0 = split_beat(data)
        y += [y0, y1]
        cb.append(cb0)
        cr.append(cr0)
    return y, cb, cr


def slice_budget(frame, row, index, half, encoders, halves):
    """Budget bytes and R of one slice, from the beat of the frame at which it starts."""
    share = frame.beats_per_line() // encoders // halves
    first_beat = row * frame.settings.slice_lines * frame.beats_per_line() + index + encoders * half * share
    for beat, _, _ in frame.settings.late_budgets:
        if beat - LATE_WRITE_GUARD < first_beat <= beat + LATE_WRITE_GUARD:
            raise ValueError(f"slice of row {row} starts at beat {first_beat}, within {LATE_WRITE_GUARD} beats "
                             f"of a budget write after beat {beat}")
    return frame.settings.budget(row, first_beat)


def coded_slices(frame, encoders):
    """Code a compressed frame; yield (row, encoder, half, lines, slice bytes, recon, steps).

    A frame cut in the middle of a line codes the samples of that line that each encoder took.
    """
    settings = frame.settings
    pixels, halves = slice_layout(settings.width, encoders)
    rows = (len(frame.lines) + settings.slice_lines - 1) // settings.slice_lines

    for row in range(rows):
        row_lines = frame.lines[row * settings.slice_lines:(row + 1) * settings.slice_lines]
        for index in range(encoders):
            for half in range(halves):
                budget_bytes, rate = slice_budget(frame, row, index, half, encoders, halves)
                shares = [encoder_line(line, encoders, index, half, halves, frame.beats_per_line())
                          for line in row_lines]
                data, recon, steps = encode_slice(
                    shares, budget_bytes, rate, settings.qmin, settings.qmax, settings.qinit)
                yield row, index, half, shares, data, recon, steps


def coded_packets(frame, encoders):
    settings = frame.settings
    if not 1 <= settings.coded_bytes <= 1452:
        raise ValueError("coded bytes per packet out of range")
    packets = []

    for row, index, half, _, data, _, _ in coded_slices(frame, encoders):
        count = (len(data) + settings.coded_bytes - 1) // settings.coded_bytes
        for number in range(count):
            body = data[number * settings.coded_bytes:(number + 1) * settings.coded_bytes]
            flags = (number == 0) << 7 | (number == count - 1) << 6 | index << 2 | half << 1
            header = bytes((0, 0, flags, row & 0xFF))
            header += number.to_bytes(2, "big") + len(body).to_bytes(2, "big")
            # Leave the marker open because the slice that closes last depends on timing
            packets.append(Packet(header + body, frame.number, None))
    return packets


def stream_packets(frames, num_encoders, stream):
    """Payloads of a stream in canonical order: frames in turn, raw in send order,
    compressed by slice row, encoder index, half and packet index."""
    packets = []
    for frame in frames:
        if frame.settings.mode == MODE_RAW:
            packets += raw_packets(frame)
        elif frame.settings.mode == MODE_CODED:
            packets += coded_packets(frame, stream_encoders(num_encoders, stream))
    return packets
