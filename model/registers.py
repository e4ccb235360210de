# Register map and frame settings

from dataclasses import dataclass, field

MODE_OFF = 0
MODE_RAW = 1
MODE_CODED = 2

STREAM_BASE = 0x0100
STREAM_STRIDE = 0x40
MODE = 0x00
GEOMETRY = 0x04
CODING = 0x08
PACKET = 0x0C
FRAME_NS = 0x10
FRAME_FRAC = 0x14
TRS = 0x18
TRO = 0x1C
START_NS = 0x20
START_SEC_LO = 0x24
START_SEC_HI = 0x28

BUDGET_BASE = 0x1000
BUDGET_STRIDE = 0x400
TEMPLATE_BASE = 0x2000
TEMPLATE_ENTRY_BYTES = 32

END_OF_LIST = 0xFFFF_FFFFFFFF
BARRIER_TAG = 0xFFFE
BEAT_BARRIER_TAG = 0xFFFD


def stream_register(stream, offset):
    return STREAM_BASE + STREAM_STRIDE * stream + offset


def budget_address(stream, row):
    return BUDGET_BASE + BUDGET_STRIDE * stream + 4 * row


def template_address(entry, word):
    return TEMPLATE_BASE + TEMPLATE_ENTRY_BYTES * entry + 4 * word


def budget_word(budget_bytes, rate):
    assert 0 < budget_bytes < (1 << 20) and 0 <= rate < (1 << 12)
    return (rate << 20) | budget_bytes


def beat_barrier_word(stream, frame, beat):
    assert 0 <= stream < 4 and 0 <= frame < 64 and 0 <= beat < (1 << 24)
    return stream << 30 | frame << 24 | beat


def budget_row(stream, address):
    # Row of a budget window address of the stream, or None
    offset = address - BUDGET_BASE - BUDGET_STRIDE * stream
    if 0 <= offset < BUDGET_STRIDE and offset % 4 == 0:
        return offset // 4
    return None


@dataclass
class StreamSettings:
    mode: int = MODE_OFF
    width: int = 0
    height: int = 0
    slice_lines: int = 1
    qmin: int = 0
    qmax: int = 0
    qinit: int = 0
    raw_pgroups: int = 0
    coded_bytes: int = 0
    frame_ns: int = 0
    frame_frac: int = 0
    trs: int = 0
    tro: int = 0
    start_ns: int = 0
    start_sec: int = 0
    budgets: list = field(default_factory=lambda: [0] * 256)
    template: bytes = bytes(64)
    late_budgets: list = field(default_factory=list)

    def budget(self, row, first_beat=0):
        """Budget bytes and R of a slice of the row that starts at first_beat of the frame. A
        budget write that lands at a beat before it counts, one at a later beat does not."""
        word = self.budgets[row]
        for beat, written_row, written in self.late_budgets:
            if written_row == row and beat < first_beat:
                word = written
        return word & 0xFFFFF, word >> 20


class RegisterFile:
    def __init__(self):
        self.words = {}
        self.budgets = [[0] * 256 for _ in range(4)]
        self.templates = [bytes(32)] * 64
        self.staging = [0] * 8
        self.mode_written = [0] * 4

    def write(self, address, data):
        data &= 0xFFFF_FFFF

        # Budget window
        if BUDGET_BASE <= address < BUDGET_BASE + 4 * BUDGET_STRIDE:
            offset = address - BUDGET_BASE
            self.budgets[offset // BUDGET_STRIDE][(offset % BUDGET_STRIDE) // 4] = data
            return

        # Template window, committed by word 7
        if TEMPLATE_BASE <= address < TEMPLATE_BASE + 64 * TEMPLATE_ENTRY_BYTES:
            offset = address - TEMPLATE_BASE
            entry = offset // TEMPLATE_ENTRY_BYTES
            word = (offset % TEMPLATE_ENTRY_BYTES) // 4
            self.staging[word] = data
            if word == 7:
                self.templates[entry] = b"".join(w.to_bytes(4, "little") for w in self.staging)
            return

        # Stream registers
        self.words[address] = data
        for stream in range(4):
            if address == stream_register(stream, MODE):
                self.mode_written[stream] += 1

    def read(self, stream, offset):
        return self.words.get(stream_register(stream, offset), 0)

    def settings(self, stream):
        mode = self.read(stream, MODE) & 3
        geometry = self.read(stream, GEOMETRY)
        coding = self.read(stream, CODING)
        packet = self.read(stream, PACKET)
        return StreamSettings(
            mode=mode if mode != 3 else MODE_OFF,
            width=geometry & 0x1FFF,
            height=(geometry >> 16) & 0x1FFF,
            slice_lines=max(coding & 0xFF, 1),
            qmin=(coding >> 8) & 0xF,
            qmax=(coding >> 12) & 0xF,
            qinit=(coding >> 16) & 0xF,
            raw_pgroups=packet & 0x1FF,
            coded_bytes=(packet >> 16) & 0x7FF,
            frame_ns=self.read(stream, FRAME_NS),
            frame_frac=self.read(stream, FRAME_FRAC) & 0xFFFF,
            trs=self.read(stream, TRS),
            tro=self.read(stream, TRO),
            start_ns=self.read(stream, START_NS) & 0x3FFF_FFFF,
            start_sec=(self.read(stream, START_SEC_HI) & 0xFFFF) << 32 | self.read(stream, START_SEC_LO),
            budgets=list(self.budgets[stream]),
            template=self.templates[16 * stream] + self.templates[16 * stream + 1],
        )


@dataclass
class Piece:
    """Writes after a barrier. A beat barrier names the stream and the beat of the frame after
    which its writes land, in the middle of that frame."""
    frame: int
    writes: list = field(default_factory=list)
    stream: int = None
    beat: int = None


def split_barriers(lines):
    """Split regs.hex values into pieces at frame and beat barriers; the first piece has frame 0."""
    pieces = [Piece(0)]
    for value in lines:
        if value == END_OF_LIST:
            break
        tag, data = value >> 32, value & 0xFFFF_FFFF
        if tag == BARRIER_TAG:
            pieces.append(Piece(data))
        elif tag == BEAT_BARRIER_TAG:
            pieces.append(Piece((data >> 24) & 0x3F, stream=data >> 30, beat=data & 0xFF_FFFF))
        else:
            pieces[-1].writes.append((tag, data))
    else:
        raise ValueError("register list has no end line")

    # Beat barriers carry budget writes of their own stream only, and barriers come in frame order
    for before, after in zip(pieces, pieces[1:]):
        if after.frame < before.frame:
            raise ValueError(f"barrier of frame {after.frame} after one of frame {before.frame}")
    for piece in pieces:
        if piece.beat is not None and any(budget_row(piece.stream, address) is None for address, _ in piece.writes):
            raise ValueError(f"a beat barrier of stream {piece.stream} is followed by a write that is not its budget")
    return pieces


def settings_by_frame(pieces, stream, frames):
    """Settings of each frame 0..frames-1 of one stream under the barrier rule. The writes of a
    beat barrier in frame F reach the slices of F that start after its beat, and every later frame."""
    registers = RegisterFile()
    result = []
    piece = 0
    for frame in range(frames):
        late = []
        while piece < len(pieces) and pieces[piece].frame <= frame:
            current = pieces[piece]
            if current.beat is not None and current.frame == frame:
                late.append(current)
            else:
                for address, data in current.writes:
                    registers.write(address, data)
            piece += 1

        # Take the frame's settings, then land the writes made during it
        settings = registers.settings(stream)
        for current in late:
            for address, data in current.writes:
                registers.write(address, data)
                if current.stream == stream:
                    settings.late_budgets.append((current.beat, budget_row(stream, address), data))
        result.append((settings, registers.mode_written[stream]))
    return result
