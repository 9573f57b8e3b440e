from dataclasses import dataclass, field

import numpy as np

from .arith import Saturation, isqrt, sat16u, sat8u, to_signed16
from .engine import OUTPUTS, SIZE, compress_block

PING_SAMPLES = 2439
LINE_LENGTH = 2048
PORT_BLOCKS = [257 * j for j in range(8)]
STARBOARD_BLOCKS = [257 * j - 129 for j in range(9)]
SLANT_LIMIT = 32752

# the ID register's low byte and the IDCODE version field give the revision:
# 1 for releases 1.0 to 1.4, 2 for release 1.5
REVISIONS = (1, 2)
DESIGN_ID = 0x524C5000

FLAGS_ADDRESS = 0x0003
PING_DONE = 1 << 0
LINE_OVERRUN = 1 << 2
SAT = 1 << 3
ACCESS_ERR = 1 << 4
BLOCK_DROP = 1 << 5

REGISTER_ADDRESS = {
    "ctrl": 0x0001,
    "irq_enable": 0x0004,
    "fwd_scale": 0x0005,
    "inv_scale": 0x0006,
    "threshold": 0x0007,
    "gate": 0x0008,
    "blank": 0x0009,
    "track_shift": 0x000A,
    "miss_limit": 0x000B,
    "line_shift": 0x000C,
}

REGISTER_MASK = {
    "ctrl": 0x1,
    "irq_enable": 0x3F,
    "fwd_scale": 0x1FF,
    "inv_scale": 0x1FF,
    "threshold": 0xFFFF,
    "gate": 0x7FF,
    "blank": 0x7FF,
    "track_shift": 0x7,
    "miss_limit": 0xFF,
    "line_shift": 0xF,
}

SETUP_REGISTERS = [
    "fwd_scale", "inv_scale", "threshold", "gate",
    "blank", "track_shift", "miss_limit", "line_shift",
]

TWIDDLE_BASE = 0x1000
REPLICA_BASE = 0x2000
GAIN_BASE = 0x3000


@dataclass
class Registers:
    ctrl: int = 0
    irq_enable: int = 0
    fwd_scale: int = 0x1FF
    inv_scale: int = 0
    threshold: int = 0x1000
    gate: int = 64
    blank: int = 0
    track_shift: int = 2
    miss_limit: int = 4
    line_shift: int = 8


@dataclass
class Memories:
    twiddle: list = field(default_factory=lambda: [0] * 256)
    replica: list = field(default_factory=lambda: [0] * 512)
    gain: list = field(default_factory=lambda: [0] * 256)

    def twiddle_table(self):
        re = np.array([to_signed16(word >> 16) for word in self.twiddle], dtype=np.int64)
        im = np.array([to_signed16(word) for word in self.twiddle], dtype=np.int64)
        return re, im

    def replica_table(self, side):
        words = self.replica[256 * side:256 * side + 256]
        halves = [word & 0xFFFFFFFF for word in words] + [word >> 32 for word in words]
        re = np.array([to_signed16(half >> 16) for half in halves], dtype=np.int64)
        im = np.array([to_signed16(half) for half in halves], dtype=np.int64)
        return re, im

    def gain_table(self):
        return np.array(self.gain, dtype=np.int64)


@dataclass
class Tracker:
    altitude: int = 0
    misses: int = 0
    full: int = 1

    def window(self, registers):
        if self.full:
            return registers.blank, LINE_LENGTH - 1
        whole = self.altitude >> 4
        low = max(registers.blank, whole - registers.gate)
        high = min(LINE_LENGTH - 1, whole + registers.gate)
        return low, high

    def update(self, detection, registers):
        if detection is not None:
            if self.full:
                self.altitude = detection << 4
                self.full = 0
            else:
                self.altitude += ((detection << 4) - self.altitude) >> registers.track_shift
            self.misses = 0
        elif not self.full:
            self.misses = min(255, self.misses + 1)
            if self.misses >= max(1, registers.miss_limit):
                self.full = 1


def search(line, low, high, threshold):
    if low > high:
        return None
    above = np.nonzero(line[low:high + 1] > threshold)[0]
    if above.size == 0:
        return None
    return low + int(above[0])


def magnitude(y_re, y_im):
    a_re = np.abs(y_re)
    a_im = np.abs(y_im)
    larger = np.maximum(a_re, a_im)
    smaller = np.minimum(a_re, a_im)
    return larger + (smaller >> 2) + (smaller >> 3)


def slant_indices(height):
    return [isqrt(256 * (g * g + height * height)) for g in range(LINE_LENGTH)]


def resample(line, slant, line_shift):
    padded = np.append(line, 0)
    output = np.zeros(LINE_LENGTH, dtype=np.int64)
    shift = min(8, line_shift)
    for g, s in enumerate(slant):
        if s > SLANT_LIMIT:
            continue
        i = s >> 4
        f = s & 15
        value = (int(padded[i]) * (16 - f) + int(padded[i + 1]) * f) >> 4
        output[g] = value >> shift
    return sat8u(output)


@dataclass
class Early:
    """Blocks of the next ping that reach the line memory while this ping's lines wait.

    The writes are made, and the line reads whatever its words hold when it
    passes them (Interface chapter, section Collisions). ground_from is the
    first ground index that the waiting line forms after the writes: 0 when
    the first write lands before the line starts, which then carries the
    overrun bit itself. Otherwise the side's next line carries it, and it
    does so as well when later writes land after the line has started, ahead
    of the resampler (after_start).
    """
    port: np.ndarray
    starboard: np.ndarray
    blocks: tuple = ((), ())
    ground_from: tuple = (0, 0)
    after_start: tuple = (False, False)


@dataclass
class PingResult:
    number: int
    lines: list
    full: int
    window: tuple
    detections: list
    detected: int
    altitude: int
    saturation: int
    clips: int
    clip_steps: dict
    line_bytes: list


class Chip:
    def __init__(self, revision=1):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.revision = revision
        self.registers = Registers()
        self.memories = Memories()
        self.tracker = Tracker()
        self.line_memory = [np.zeros(LINE_LENGTH, dtype=np.int64) for side in range(2)]
        self.pings = 0
        self.line_number = 0
        self.flags = 0
        self.overrun = [0, 0]
        self.carried = Saturation()

    def window_open(self, address):
        inside = any(base <= address < base + size for base, size in
                     ((TWIDDLE_BASE, 256), (REPLICA_BASE, 1024), (GAIN_BASE, 256)))
        # between pings the engine is idle, so RUN alone closes the windows
        if inside and self.registers.ctrl & 1:
            self.flags |= ACCESS_ERR
            return False
        return True

    def write(self, address, data):
        if address == FLAGS_ADDRESS:
            self.flags &= ~data
            return
        for name, register_address in REGISTER_ADDRESS.items():
            if address == register_address:
                setattr(self.registers, name, data & REGISTER_MASK[name])
                return
        if not self.window_open(address):
            return
        if TWIDDLE_BASE <= address < TWIDDLE_BASE + 256:
            self.memories.twiddle[address - TWIDDLE_BASE] = data & 0xFFFFFFFF
        elif REPLICA_BASE <= address < REPLICA_BASE + 1024:
            word, half = divmod(address - REPLICA_BASE, 2)
            old = self.memories.replica[word]
            keep = 0xFFFFFFFF << (32 * (1 - half))
            self.memories.replica[word] = (old & keep) | ((data & 0xFFFFFFFF) << (32 * half))
        elif GAIN_BASE <= address < GAIN_BASE + 256:
            self.memories.gain[address - GAIN_BASE] = data & 0xFFFF

    def read(self, address):
        if address == 0x0000:
            return DESIGN_ID | self.revision
        if address == FLAGS_ADDRESS:
            return self.flags
        if address == 0x000D:
            return self.tracker.altitude
        if address == 0x000E:
            return self.pings & 0xFFFF
        for name, register_address in REGISTER_ADDRESS.items():
            if address == register_address:
                return getattr(self.registers, name)
        if not self.window_open(address):
            return 0
        if TWIDDLE_BASE <= address < TWIDDLE_BASE + 256:
            return self.memories.twiddle[address - TWIDDLE_BASE]
        if REPLICA_BASE <= address < REPLICA_BASE + 1024:
            word, half = divmod(address - REPLICA_BASE, 2)
            return (self.memories.replica[word] >> (32 * half)) & 0xFFFFFFFF
        if GAIN_BASE <= address < GAIN_BASE + 256:
            return self.memories.gain[address - GAIN_BASE]
        return 0

    def takes_number(self, side, blocks):
        """Whether the side's blocks give the header its ping number.

        Starboard block 0 does in every revision, port block 0 from
        revision 2 on.
        """
        if side == 0 and self.revision < 2:
            return False
        return blocks is None or 0 in blocks

    def compress_side(self, side, samples, saturation, blocks=None):
        twiddle = self.memories.twiddle_table()
        replica = self.memories.replica_table(side)
        gain = self.memories.gain_table()
        line = self.line_memory[side]

        # samples before x[0] enter as zero
        padded = np.zeros(129 + PING_SAMPLES, dtype=np.complex128)
        padded[129:] = samples[:PING_SAMPLES]
        x_re = np.real(padded).astype(np.int64)
        x_im = np.imag(padded).astype(np.int64)

        bases = PORT_BLOCKS if side == 0 else STARBOARD_BLOCKS
        for index, base in enumerate(bases):
            if blocks is not None and index not in blocks:
                continue
            start = base + 129
            y_re, y_im = compress_block(
                x_re[start:start + SIZE], x_im[start:start + SIZE],
                twiddle, replica,
                self.registers.fwd_scale, self.registers.inv_scale, saturation)
            r = np.arange(base, base + OUTPUTS)
            valid = (r >= 0) & (r < LINE_LENGTH)
            r = r[valid]
            mag = magnitude(y_re[valid], y_im[valid])
            line[r] = sat16u((mag * gain[r >> 3] + 128) >> 8)

    def ping(self, port, starboard, blocks=(None, None), early=None):
        """One ping of at least 2,439 samples a side; None when RUN is 0.

        blocks gives, for each side, the block numbers that reach the line
        memory (None for all), so that a block lost to a hold or replaced by
        the next block of its side can be left out. early holds blocks of
        the next ping written before this ping's lines are formed (Early).
        Blocks that an earlier call wrote early must be left out here.
        """
        if not self.registers.ctrl & 1:
            return None
        for samples in (port, starboard) + ((early.port, early.starboard) if early else ()):
            if len(samples) < PING_SAMPLES:
                raise ValueError("a ping needs 2,439 samples a side")
            parts = np.concatenate([np.real(samples), np.imag(samples)])
            if (parts < -32768).any() or (parts > 32767).any() or (parts != np.round(parts)).any():
                raise ValueError("samples must be 16-bit integers")

        saturation = self.carried
        self.carried = Saturation()
        for side, samples in enumerate((port, starboard)):
            self.compress_side(side, np.asarray(samples), saturation, blocks[side])

        # The header's ping number is taken when a block 0 leaves the engine,
        # so a ping without one sends the number taken last.
        if any(self.takes_number(side, blocks[side]) for side in range(2)):
            self.line_number = self.pings & 0xFF
        number = self.line_number

        full = self.tracker.full
        low, high = self.tracker.window(self.registers)
        detections = [search(self.line_memory[side], low, high, self.registers.threshold)
                      for side in range(2)]
        found = [d for d in detections if d is not None]
        detection = min(found) if found else None
        self.tracker.update(detection, self.registers)

        altitude = self.tracker.altitude
        slant = slant_indices(altitude >> 4)
        saturated = 1 if saturation.count else 0
        self.flags |= PING_DONE | (SAT if saturated else 0)

        # the next ping's clips count for that ping
        before = [line.copy() for line in self.line_memory]
        overrun = self.overrun
        self.overrun = [0, 0]
        if early is not None:
            for side, samples in enumerate((early.port, early.starboard)):
                if not early.blocks[side]:
                    continue
                self.compress_side(side, np.asarray(samples), self.carried, early.blocks[side])
                self.flags |= LINE_OVERRUN
                if self.takes_number(side, early.blocks[side]):
                    self.line_number = (self.pings + 1) & 0xFF
                if early.ground_from[side] == 0:
                    overrun[side] = 1
                if early.ground_from[side] > 0 or early.after_start[side]:
                    self.overrun[side] = 1

        line_bytes = []
        for side in range(2):
            flags = ((side << 7) | (overrun[side] << 6) | ((detection is not None) << 5) | (full << 4)
                     | (saturated << 3))
            header = [flags, number, altitude >> 8, altitude & 0xFF]
            body = resample(self.line_memory[side], slant, self.registers.line_shift)
            if early is not None and early.ground_from[side] > 0:
                start = early.ground_from[side]
                body[:start] = resample(before[side], slant, self.registers.line_shift)[:start]
            line_bytes.append(header + [int(value) for value in body])

        result = PingResult(
            number=self.pings,
            lines=[line.copy() for line in before],
            full=full,
            window=(low, high),
            detections=detections,
            detected=int(detection is not None),
            altitude=altitude,
            saturation=saturated,
            clips=saturation.count,
            clip_steps=dict(saturation.by_step),
            line_bytes=line_bytes,
        )
        self.pings += 1
        return result
