"""Bit-exact reference model of one Staffa-TNR pass."""

from dataclasses import dataclass, field

MODE = 0x10
PIC_SIZE = 0x14
RECT_ORIGIN = 0x18
RECT_SIZE = 0x1C
REF_BASE_LO = 0x20
REF_BASE_HI = 0x24
REF_STRIDE = 0x28
WEIGHT = 0x40

DONE = 1 << 1
FRAME_ERR = 1 << 3
WIDTH_ERR = 1 << 4
OVERRUN_ERR = 1 << 5
AXI_ERR = 1 << 6

BLOCK = 16
SPAN = BLOCK + 2
BEATS_IN = SPAN * SPAN // 4
BEATS_OUT = BLOCK * BLOCK // 4
TILE = 8
SLOT_BYTES = 128
MAX_WIDTH = 11
TAPS = (1, 2, 1)


@dataclass
class Config:
    chroma: int = 0
    shift: int = 0
    pic_w: int = 0
    pic_h: int = 0
    rect_x: int = 0
    rect_y: int = 0
    rect_w: int = 0
    rect_h: int = 0
    ref_base: int = 0
    ref_stride: int = 0
    weights: list = field(default_factory=lambda: [0] * 16)


@dataclass
class Result:
    beats: list
    status: int
    beats_taken: int
    slots: set


def pair(data):
    return data & 0x1FF, (data >> 16) & 0x1FF


def configure(writes):
    config = Config()
    for address, data in writes:
        address &= 0xFC
        if address == MODE:
            config.chroma = data & 1
            config.shift = (data >> 4) & 15
        elif address == PIC_SIZE:
            config.pic_w, config.pic_h = pair(data)
        elif address == RECT_ORIGIN:
            config.rect_x, config.rect_y = pair(data)
        elif address == RECT_SIZE:
            config.rect_w, config.rect_h = pair(data)
        elif address == REF_BASE_LO:
            config.ref_base = (config.ref_base & ~0xFFFFFFFF) | (data & 0xFFFFFF80)
        elif address == REF_BASE_HI:
            config.ref_base = (config.ref_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif address == REF_STRIDE:
            config.ref_stride = data & 0x7FF
        elif WEIGHT <= address < WEIGHT + 64:
            config.weights[(address - WEIGHT) >> 2] = min(data & 0x7F, 64)
    return config


# vectors

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_vector(x, y):
    return ((x & 0x7F) << 7) | (y & 0x7F)


def unpack_vector(word):
    return signed(word >> 7, 7), signed(word, 7)


def halve(value):
    return -(-value // 2) if value < 0 else value // 2


# current stream

def unpack_samples(data):
    return [(data >> (16 * q)) & 0x3FF for q in range(4)]


def pack_samples(samples, junk=(0, 0, 0, 0)):
    return sum(((junk[q] << 10) | samples[q]) << (16 * q) for q in range(4))


def frame_blocks(beats, count):
    """Split the current stream into count blocks of 324 samples."""
    blocks = []
    error = False
    position = 0
    resync = False

    def take():
        nonlocal position
        if position >= len(beats):
            raise ValueError(f"current stream ends inside block {len(blocks)}")
        position += 1
        return beats[position - 1]

    while len(blocks) < count:
        samples = []
        for number in range(1, BEATS_IN + 1):
            last, data = take()
            samples += unpack_samples(data)
            if last:
                break

        if number < BEATS_IN:
            error = True
            if resync:
                # the tail of a block that ran past beat 81: dropped, and the block is taken again
                resync = False
                continue
            samples += [samples[-1]] * (SPAN * SPAN - len(samples))
        elif not last:
            error = True
            resync = True
        else:
            resync = False
        blocks.append(samples)
    return blocks, error, position


# tiles

def slot_value(words):
    return sum(word << (256 * beat) for beat, word in enumerate(words))


def slot_words(slot):
    return [(slot >> (256 * beat)) & ((1 << 256) - 1) for beat in range(4)]


def decode_tile(slot):
    """Return (rows, width_error, overrun_error) for a 1024-bit slot value."""
    assert 0 <= slot < 1 << 1024

    # bits past the slot end read as zero because slot is below 2**1024
    header = slot & 0x3FF
    pointer = 3
    residuals = []
    width_error = False
    overrun_error = False
    for group in range(16):
        width = (slot >> (4 * pointer)) & 15
        width_error |= width > MAX_WIDTH
        overrun_error |= pointer + 1 + width > 256
        packed = slot >> (4 * (pointer + 1))
        for q in range(4):
            residuals.append(signed(packed >> (width * q), width) if width else 0)
        pointer += 1 + width

    rows = []
    above = [header] * TILE
    for r in range(TILE):
        above = [(above[c] + residuals[TILE * r + c]) % 1024 for c in range(TILE)]
        rows.append(above)
    return rows, width_error, overrun_error


def width_of(values):
    width = 0
    while any(not -(1 << width) <= 2 * v < (1 << width) for v in values):
        width += 1
    return width


def encode_tile(rows, widths=None, header=None, spare=0, filler=0):
    """Code an 8x8 tile into a 1024-bit slot value.

    widths forces the width of each group (at least the smallest that fits), spare fills
    header bits 11 and 10, and filler fills the slot bits past the last group.
    """
    if header is None:
        header = (min(rows[0]) + max(rows[0])) // 2
    residuals = []
    above = [header] * TILE
    for r in range(TILE):
        residuals += [signed(rows[r][c] - above[c], 10) for c in range(TILE)]
        above = rows[r]

    slot = header | (spare << 10)
    pointer = 3
    for group in range(16):
        values = residuals[4 * group:4 * group + 4]
        width = width_of(values) if widths is None else widths[group]
        if width < width_of(values):
            raise ValueError(f"group {group} needs width {width_of(values)}, not {width}")
        slot |= width << (4 * pointer)
        for q in range(4):
            slot |= (values[q] & ((1 << width) - 1)) << (4 * (pointer + 1) + width * q)
        pointer += 1 + width
    slot |= filler << (4 * pointer)
    return slot & ((1 << 1024) - 1)


def group_widths(rows, header=None):
    """Smallest width of each group, as encode_tile chooses them."""
    if header is None:
        header = (min(rows[0]) + max(rows[0])) // 2
    residuals = []
    above = [header] * TILE
    for r in range(TILE):
        residuals += [signed(rows[r][c] - above[c], 10) for c in range(TILE)]
        above = rows[r]
    return [width_of(residuals[4 * group:4 * group + 4]) for group in range(16)]


class Memory:
    """Memory image of 256-bit words from base; anything outside reads as zero."""

    def __init__(self, base, words):
        self.base = base
        self.words = words

    def read_slot(self, address):
        first = (address - self.base) // 32
        return slot_value(self.words[first + beat] if 0 <= first + beat < len(self.words) else 0
                          for beat in range(4))


# reference and footprint

def clamp(value, low, high):
    return max(low, min(high, value))


def block_vector(config, word):
    vx, vy = unpack_vector(word)
    if config.chroma:
        vx, vy = halve(vx), halve(vy)
    return vx, vy


def slot_address(config, tx, ty):
    return (config.ref_base + (ty * config.ref_stride + tx) * SLOT_BYTES) & ((1 << 40) - 1)


def footprint(config, bx, by, vx, vy):
    x_max = BLOCK * config.pic_w - 1
    y_max = BLOCK * config.pic_h - 1
    x = BLOCK * bx + vx
    y = BLOCK * by + vy
    columns = range(clamp(x - 1, 0, x_max) // TILE, clamp(x + BLOCK, 0, x_max) // TILE + 1)
    rows = range(clamp(y - 1, 0, y_max) // TILE, clamp(y + BLOCK, 0, y_max) // TILE + 1)
    return [(tx, ty) for ty in rows for tx in columns]


def reference_block(config, tile_at, bx, by, vx, vy):
    """18x18 reference samples R(i, j); tile_at(tx, ty) gives a decoded tile."""
    x_max = BLOCK * config.pic_w - 1
    y_max = BLOCK * config.pic_h - 1
    block = []
    for i in range(SPAN):
        y = clamp(BLOCK * by - 1 + i + vy, 0, y_max)
        row = []
        for j in range(SPAN):
            x = clamp(BLOCK * bx - 1 + j + vx, 0, x_max)
            row.append(tile_at(x // TILE, y // TILE)[y % TILE][x % TILE])
        block.append(row)
    return block


# filter

def filter_sample(config, current, reference, r, c):
    sad = 0
    weighted = 0
    for i in range(r, r + 3):
        for j in range(c, c + 3):
            sad += abs(current[i][j] - reference[i][j])
            weighted += TAPS[i - r] * TAPS[j - c] * reference[i][j]
    weight = config.weights[min(sad >> config.shift, 15)]
    smooth = (weighted + 8) >> 4
    x = current[r + 1][c + 1]
    return clamp(x + (weight * (smooth - x) + 32) // 64, 0, 1023)


def filter_block(config, current, reference):
    beats = []
    for m in range(BEATS_OUT):
        r, c = m // 4, 4 * (m % 4)
        samples = [filter_sample(config, current, reference, r, c + q) for q in range(4)]
        beats.append((int(m == BEATS_OUT - 1), pack_samples(samples)))
    return beats


# pass

def run_pass(writes, vectors, beats, memory, error_slots=()):
    """Run one pass; vectors are 14-bit link words, beats (tlast, tdata) pairs."""
    config = configure(writes)
    count = config.rect_w * config.rect_h
    if count == 0:
        return Result([], DONE, 0, set())
    if len(vectors) < count:
        raise ValueError(f"{count} blocks need {count} vectors, got {len(vectors)}")

    blocks, frame_error, taken = frame_blocks(beats, count)
    status = DONE | (FRAME_ERR if frame_error else 0)

    tiles = {}

    def tile_at(tx, ty):
        return tiles[slot_address(config, tx, ty)]

    out = []
    for n in range(count):
        bx = config.rect_x + n % config.rect_w
        by = config.rect_y + n // config.rect_w
        vx, vy = block_vector(config, vectors[n])

        for tx, ty in footprint(config, bx, by, vx, vy):
            address = slot_address(config, tx, ty)
            if address in tiles:
                continue
            tiles[address], width_error, overrun_error = decode_tile(memory.read_slot(address))
            status |= WIDTH_ERR if width_error else 0
            status |= OVERRUN_ERR if overrun_error else 0
            status |= AXI_ERR if address in error_slots else 0

        samples = blocks[n]
        current = [samples[SPAN * i:SPAN * i + SPAN] for i in range(SPAN)]
        reference = reference_block(config, tile_at, bx, by, vx, vy)
        out += filter_block(config, current, reference)
    return Result(out, status, taken, set(tiles))
