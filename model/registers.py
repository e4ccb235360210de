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


def stream_register(stream, offset):
    return STREAM_BASE + STREAM_STRIDE * stream + offset


def budget_address(stream, row):
    return BUDGET_BASE + BUDGET_STRIDE * stream + 4 * row


def template_address(entry, word):
    return TEMPLATE_BASE + TEMPLATE_ENTRY_BYTES * entry + 4 * word


def budget_word(budget_bytes, rate):
    assert 0 < budget_bytes < (1 << 20) and 0 <= rate < (1 << 12)
    return (rate << 20) | budget_bytes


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

    def budget(self, row):
        word = self.budgets[row]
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


def split_barriers(lines):
    """Split regs.hex values into (frame, writes) pieces; the first piece has frame 0."""
    pieces = [(0, [])]
    for value in lines:
        if value == END_OF_LIST:
            return pieces
        if value >> 32 == BARRIER_TAG:
            pieces.append((value & 0xFFFF_FFFF, []))
        else:
            pieces[-1][1].append((value >> 32, value & 0xFFFF_FFFF))
    raise ValueError("register list has no end line")


def settings_by_frame(pieces, stream, frames):
    """Settings of each frame 0..frames-1 of one stream under the barrier rule."""
    registers = RegisterFile()
    result = []
    piece = 0
    for frame in range(frames):
        while piece < len(pieces) and pieces[piece][0] <= frame:
            for address, data in pieces[piece][1]:
                registers.write(address, data)
            piece += 1
        result.append((registers.settings(stream), registers.mode_written[stream]))
    return result
