#!/usr/bin/env python3
"""Write the test cases of tests/cases/ from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tnr_model as model  # noqa: E402

ERROR_FLAGS = model.FRAME_ERR | model.WIDTH_ERR | model.OVERRUN_ERR | model.AXI_ERR


class Random:
    """splitmix64, so the cases do not depend on the Python version"""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & (2**64 - 1)
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & (2**64 - 1)
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & (2**64 - 1)
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, count):
        value = 0
        for shift in range(0, count, 64):
            value |= self.next() << shift
        return value & ((1 << count) - 1)


# pass setup

def register_writes(mode, pic, rect_origin, rect_size, base, stride, weights, base_junk=0):
    def pair(a, b):
        return a | (b << 16)

    writes = [
        (model.MODE, mode),
        (model.PIC_SIZE, pair(*pic)),
        (model.RECT_ORIGIN, pair(*rect_origin)),
        (model.RECT_SIZE, pair(*rect_size)),
        (model.REF_BASE_LO, (base & 0xFFFFFF80) | base_junk),
        (model.REF_BASE_HI, base >> 32),
        (model.REF_STRIDE, stride),
    ]
    writes += [(model.WEIGHT + 4 * n, weight) for n, weight in enumerate(weights)]
    return writes


def mode_value(chroma, shift):
    return chroma | (shift << 4)


def block_positions(config):
    return [(config.rect_x + n % config.rect_w, config.rect_y + n // config.rect_w)
            for n in range(config.rect_w * config.rect_h)]


# reference pictures

def smooth_picture(rng, width, height, cell=16, low=96, high=928, texture=2):
    """Bilinear value noise on a grid of cell samples plus a little texture."""
    grid_w = width // cell + 2
    grid_h = height // cell + 2
    grid = [[rng.between(low, high) for _ in range(grid_w)] for _ in range(grid_h)]
    picture = []
    for y in range(height):
        gy, fy = divmod(y, cell)
        row = []
        for x in range(width):
            gx, fx = divmod(x, cell)
            top = grid[gy][gx] * (cell - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (cell - fx) + grid[gy + 1][gx + 1] * fx
            value = (top * (cell - fy) + bottom * fy) // (cell * cell)
            row.append(model.clamp(value + rng.between(-texture, texture), 0, 1023))
        picture.append(row)
    return picture


def tile_rows(picture, tx, ty):
    return [picture[8 * ty + r][8 * tx:8 * tx + 8] for r in range(8)]


def picture_slots(config, picture, rng, filler=True):
    """Slot values of every tile of a picture, keyed by slot address."""
    slots = {}
    for ty in range(len(picture) // 8):
        for tx in range(len(picture[0]) // 8):
            rows = tile_rows(picture, tx, ty)
            slot = model.encode_tile(rows, filler=rng.bits(1024) if filler else 0)
            assert model.decode_tile(slot) == (rows, False, False)
            slots[model.slot_address(config, tx, ty)] = slot
    return slots


def fill_spare_slots(config, slots, rng, columns):
    """Put random bytes in the slots past the picture's right edge, to expose a wrong stride."""
    for ty in range(config.pic_h * 2):
        for tx in range(config.pic_w * 2, config.pic_w * 2 + columns):
            slots[model.slot_address(config, tx, ty)] = rng.bits(1024)


# current stream

def aligned_current(config, memory, bx, by, word, rng, amplitude):
    """Current beats of one block: the aligned reference plus noise of the given amplitude per row."""
    vx, vy = model.block_vector(config, word)
    tiles = {}

    def tile_at(tx, ty):
        address = model.slot_address(config, tx, ty)
        if address not in tiles:
            tiles[address] = model.decode_tile(memory.read_slot(address))[0]
        return tiles[address]

    reference = model.reference_block(config, tile_at, bx, by, vx, vy)
    samples = []
    for i in range(model.SPAN):
        a = amplitude(i)
        samples += [model.clamp(value + rng.between(-a, a), 0, 1023) for value in reference[i]]
    return samples


def block_beats(samples, rng, junk=False):
    beats = []
    for k in range(model.BEATS_IN):
        noise = [rng.below(64) for _ in range(4)] if junk else (0, 0, 0, 0)
        beats.append((int(k == model.BEATS_IN - 1), model.pack_samples(samples[4 * k:4 * k + 4], noise)))
    return beats


def random_beats(rng, count, last=False):
    beats = [(0, rng.bits(64)) for _ in range(count)]
    if last:
        beats[-1] = (1, beats[-1][1])
    return beats


def memory_image(base, slots, fetched):
    """Words from base to the end of the last fetched slot."""
    end = max(fetched) + model.SLOT_BYTES
    words = [0] * ((end - base) // 32)
    for address, slot in slots.items():
        first = (address - base) // 32
        if 0 <= first and first + 4 <= len(words):
            words[first:first + 4] = model.slot_words(slot)
    return model.Memory(base, words)


# case output

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(root, name, writes, vectors, beats, memory, error_slots=(), expect=0):
    result = model.run_pass(writes, vectors, beats, memory, set(error_slots))
    if result.beats_taken != len(beats):
        raise AssertionError(f"{name}: the pass takes {result.beats_taken} of {len(beats)} current beats")
    if result.status & ERROR_FLAGS != expect:
        raise AssertionError(f"{name}: status {result.status:#x}, expected errors {expect:#x}")
    missing = set(error_slots) - result.slots
    if missing:
        raise AssertionError(f"{name}: error slots outside every footprint: {sorted(missing)}")
    if not result.slots <= {memory.base + 32 * i for i in range(0, len(memory.words), 4)}:
        raise AssertionError(f"{name}: a fetched slot lies outside the memory image")

    sizes = [len(writes), len(vectors), len(beats), len(result.beats), len(memory.words),
             result.status, len(error_slots), 0]
    files = {
        "sizes.hex": hex_lines(sizes, 8),
        "regs.hex": hex_lines(((address << 32) | data for address, data in writes), 10),
        "mv.hex": hex_lines(vectors, 4),
        "cur.hex": hex_lines(((last << 64) | data for last, data in beats), 17),
        "out.hex": hex_lines(((last << 64) | data for last, data in result.beats), 17),
        "mem.hex": hex_lines(memory.words, 64),
        "errtiles.hex": hex_lines(sorted(error_slots) or [0], 10),
    }
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
    return result


def build_case(root, name, rng, writes, vectors, slots, amplitude, junk=False, error_slots=(), expect=0,
               stream=None):
    """Common tail of a case: memory image, current stream, model run and files."""
    config = model.configure(writes)
    positions = block_positions(config)
    fetched = set()
    for (bx, by), word in zip(positions, vectors):
        vx, vy = model.block_vector(config, word)
        fetched |= {model.slot_address(config, tx, ty) for tx, ty in model.footprint(config, bx, by, vx, vy)}
    memory = memory_image(config.ref_base, slots, fetched)

    blocks = []
    for n, ((bx, by), word) in enumerate(zip(positions, vectors)):
        samples = aligned_current(config, memory, bx, by, word, rng, lambda i: amplitude(n, i))
        blocks.append(block_beats(samples, rng, junk))
    beats = stream(blocks) if stream else [beat for block in blocks for beat in block]
    return write_case(root, name, writes, vectors, beats, memory, error_slots, expect)


# cases

def workload(root):
    rng = Random(0x5741)
    weights = [64, 60, 56, 48, 40, 32, 26, 20, 16, 12, 8, 6, 4, 2, 1, 0]
    base = 0x00_4000_0000
    writes = register_writes(mode_value(0, 2), (120, 3), (0, 1), (120, 1), base, 240, weights)
    config = model.configure(writes)
    picture = smooth_picture(rng, 1920, 48, cell=32, low=256, high=768, texture=1)
    slots = picture_slots(config, picture, rng)
    vectors = ([model.pack_vector(7, 0)] * 40 + [model.pack_vector(-12, 0)] * 40
               + [model.pack_vector(3, -5)] * 40)
    levels = [rng.between(0, 14) for _ in range(120)]
    return build_case(root, "workload", rng, writes, vectors, slots,
                      lambda n, i: model.clamp(levels[n] + (i % 6) - 2, 0, 16))


def chroma(root):
    rng = Random(0xC470)
    weights = [64, 56, 48, 40, 36, 32, 28, 24, 20, 16, 12, 10, 8, 4, 2, 0]
    base = 0x12_8000_0F80
    writes = register_writes(mode_value(1, 1), (4, 3), (0, 0), (4, 3), base, 9, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 64, 48, cell=8), rng)
    fill_spare_slots(config, slots, rng, 1)
    pairs = [(63, -63), (-64, 63), (-63, -64), (5, -7), (-3, 9), (1, -1),
             (-1, 1), (0, 0), (17, -33), (-64, -64), (63, 63), (-5, 3)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]
    return build_case(root, "chroma", rng, writes, vectors, slots, lambda n, i: (n + i) % 7)


def edges(root):
    rng = Random(0xED6E)
    weights = [64, 62, 58, 54, 50, 45, 40, 35, 30, 25, 20, 15, 10, 6, 3, 0]
    writes = register_writes(mode_value(0, 0), (3, 3), (0, 0), (3, 3), 0, 6, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 48, 48, cell=8, texture=6), rng)
    pairs = [(-64, -64), (0, -64), (63, -63),
             (-64, 0), (-63, 63), (63, 0),
             (-63, 63), (5, 63), (63, 63)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]
    return build_case(root, "edges", rng, writes, vectors, slots, lambda n, i: (n + i) % 4, junk=True)


def tiles(root):
    rng = Random(0x711E)
    weights = [64, 56, 48, 40, 34, 28, 24, 20, 16, 13, 10, 8, 6, 4, 2, 0]
    base = 0x00_0001_0000
    writes = register_writes(mode_value(0, 7), (4, 2), (0, 0), (4, 2), base, 8, weights)
    config = model.configure(writes)
    picture = smooth_picture(rng, 64, 32, cell=8)
    slots = picture_slots(config, picture, rng)

    def place(tx, ty, slot):
        slots[model.slot_address(config, tx, ty)] = slot

    def random_tile(low=0, high=1023):
        return [[rng.between(low, high) for _ in range(8)] for _ in range(8)]

    # every width 11, the largest legal tile
    place(1, 0, model.encode_tile(random_tile(), widths=[11] * 16, filler=rng.bits(1024)))
    # widths 12 to 15 without overrun
    place(2, 1, model.encode_tile(random_tile(), widths=[12, 13, 14, 15] * 3 + [12, 12, 13, 14]))
    # width 15 everywhere runs the last group past nibble 255
    place(5, 2, model.encode_tile(random_tile(), widths=[15] * 16))
    place(0, 3, 0)
    place(6, 0, 0)
    place(3, 3, rng.bits(1024))
    place(7, 1, rng.bits(1024))

    # header bits 11 and 10 set, samples wrapping through 1023 and 0
    wrap = [[(1020 + 3 * c - 2 * r) % 1024 for c in range(8)] for r in range(8)]
    place(4, 0, model.encode_tile(wrap, header=1021, spare=3))

    error_slots = [model.slot_address(config, 3, 1), model.slot_address(config, 6, 2)]
    pairs = [(0, 0), (-3, 2), (4, -6), (0, 0), (1, 1), (0, -5), (-7, 0), (0, 0)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]
    return build_case(root, "tiles", rng, writes, vectors, slots,
                      lambda n, i: (40 * n + 13 * i) % 300, error_slots=error_slots,
                      expect=model.WIDTH_ERR | model.OVERRUN_ERR | model.AXI_ERR)


def mixed(root):
    rng = Random(0x313D)
    weights = [rng.below(128) for _ in range(16)]
    shift = rng.below(6)
    base = 0x3F_FFF0_0000
    writes = register_writes(mode_value(0, shift), (6, 4), (1, 1), (4, 3), base, 13, weights, base_junk=0x5A)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 96, 64, cell=8, texture=4), rng)
    fill_spare_slots(config, slots, rng, 1)
    vectors = [model.pack_vector(rng.between(-64, 63), rng.between(-64, 63)) for _ in range(12)]
    levels = [rng.between(0, 40) for _ in range(12)]
    return build_case(root, "mixed", rng, writes, vectors, slots, lambda n, i: levels[n], junk=True)


def unframed(block):
    return [(0, data) for _, data in block]


def framing(root):
    rng = Random(0xF4A3)
    weights = [64, 58, 52, 46, 40, 34, 28, 24, 20, 16, 12, 9, 6, 4, 2, 0]
    writes = register_writes(mode_value(0, 2), (5, 2), (0, 0), (5, 2), 0x80, 10, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 80, 32, cell=8), rng)
    pairs = [(0, 0), (2, -1), (-4, 3), (6, 0), (0, 7), (-1, -1), (3, 3), (-5, 0), (1, -2), (-2, 4)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]

    # block 7 is never sent, because the overrun of block 6 fills its position
    def stream(blocks):
        early = unframed(blocks[1][:40])
        early[-1] = (1, early[-1][1])
        late = unframed(blocks[2]) + random_beats(rng, 2, last=True)
        lost = unframed(blocks[4])
        overrun = unframed(blocks[6]) + random_beats(rng, model.BEATS_IN) + random_beats(rng, 5, last=True)
        return (blocks[0] + early + late + blocks[3] + lost + blocks[5] + overrun + blocks[8] + blocks[9])

    return build_case(root, "framing", rng, writes, vectors, slots, lambda n, i: (3 * n + i) % 9,
                      expect=model.FRAME_ERR, stream=stream)


def lost_tlast(root):
    rng = Random(0x7145)
    weights = [64, 60, 54, 48, 42, 36, 30, 26, 22, 18, 14, 10, 7, 4, 2, 0]
    base = 0x01_2000_0000
    writes = register_writes(mode_value(0, 2), (30, 1), (0, 0), (30, 1), base, 60, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 480, 16, cell=16), rng)
    vectors = [model.pack_vector(rng.between(-6, 6), rng.between(-6, 6)) for _ in range(30)]

    def stream(blocks):
        return [beat for n, block in enumerate(blocks) for beat in (unframed(block) if n == 5 else block)]

    return build_case(root, "lost_tlast", rng, writes, vectors, slots, lambda n, i: (n + i) % 6,
                      expect=model.FRAME_ERR, stream=stream)


def short_first(root):
    rng = Random(0x5F1A)
    weights = [64, 57, 50, 44, 38, 32, 27, 22, 18, 14, 11, 8, 5, 3, 1, 0]
    base = 0x00_0800_0000
    writes = register_writes(mode_value(0, 2), (3, 1), (0, 0), (3, 1), base, 6, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 48, 16, cell=8), rng)
    vectors = [model.pack_vector(x, y) for x, y in [(2, -3), (-4, 5), (0, 0)]]

    # the first block of the pass ends on beat 40
    def stream(blocks):
        early = unframed(blocks[0][:40])
        early[-1] = (1, early[-1][1])
        return early + blocks[1] + blocks[2]

    return build_case(root, "short_first", rng, writes, vectors, slots, lambda n, i: (2 * n + i) % 5,
                      expect=model.FRAME_ERR, stream=stream)


def set_tiles(config, vectors, sets):
    """Tiles of the given tag sets in the footprints of a pass, block by block."""
    touched = {s: [] for s in sets}
    for (bx, by), word in zip(block_positions(config), vectors):
        for tx, ty in model.footprint(config, bx, by, *model.block_vector(config, word)):
            if 8 * (ty % 4) + tx % 8 in touched:
                touched[8 * (ty % 4) + tx % 8].append((tx, ty))
    return touched


def second(root):
    rng = Random(0x5EC0)
    weights = [48, 48, 44, 40, 36, 30, 24, 18, 14, 10, 7, 5, 3, 2, 1, 0]
    base = 0x07_0000_2000
    stride = 25
    writes = register_writes(mode_value(0, 1), (12, 8), (2, 1), (4, 8), base, stride, weights)
    config = model.configure(writes)
    slots = picture_slots(config, smooth_picture(rng, 192, 128, cell=8), rng)
    fill_spare_slots(config, slots, rng, 1)

    # First tiles of footprints of 3 x 3 tiles, each of which touches one of sets 1, 29 and 14 or none of them.
    # Set 1 fills its ways with (1, 8), (1, 0), (1, 4) and (9, 0), then (1, 8) comes back. Set 29 pins (5, 3) in
    # way 0 eight times, and its fifth tile (13, 3) comes while the blocks of (5, 7), (5, 3) and (5, 11) still
    # hold ways 1, 0 and 2. Set 14 takes (6, 9), (6, 5), (14, 9) and (6, 13), and its fifth tile (14, 13) comes
    # while ways 3, 2 and 0 are held. The second use of (6, 5) was chosen in simulation: with it, a way 2 pin
    # count that also rose on every other event of set 14 would be a multiple of 8 at that lookup.
    corners = [(0, 6), (0, 0), (0, 2), (7, 0), (0, 6),
               (3, 1), (3, 1), (3, 1), (3, 1), (3, 1), (3, 1), (3, 5), (3, 9), (3, 13), (3, 1), (3, 5), (3, 2),
               (3, 9), (11, 2),
               (6, 7), (4, 4), (12, 8), (6, 11), (4, 4), (6, 11), (12, 8), (6, 7), (14, 11),
               (2, 8), (2, 8), (2, 8), (2, 8)]
    vectors = [model.pack_vector(8 * tx0 + 1 - 16 * bx, 8 * ty0 + 1 - 16 * by)
               for (bx, by), (tx0, ty0) in zip(block_positions(config), corners)]
    pinned, second_way, third_way, spare = (5, 3), (5, 7), (5, 11), (5, 15)
    expected = {
        1: [(1, 8), (1, 0), (1, 4), (9, 0), (1, 8)],
        29: [pinned] * 6 + [second_way, third_way, spare, pinned, second_way, pinned, third_way, (13, 3)],
        14: [(6, 9), (6, 5), (14, 9), (6, 13), (6, 5), (6, 13), (14, 9), (6, 9), (14, 13)],
    }
    if set_tiles(config, vectors, expected) != expected:
        raise AssertionError("second: sets 1, 14 and 29 are not reached in the planned order")

    # Tag registers have no reset and load in reset from the fill registers, which then hold the tag of the last
    # block's first tile (2, 8), the tag of (1, 8) too. When the pass runs again after a reset, a way 3 whose tag
    # was not written would still answer the second lookup of (1, 8).
    if (corners[-1][0] >> 3, corners[-1][1] >> 2) != (1 >> 3, 8 >> 2):
        raise AssertionError("second: the last block's first tile does not share the tag of (1, 8)")
    return build_case(root, "second", rng, writes, vectors, slots, lambda n, i: (n + 2 * i) % 8)


def planes(root):
    rng = Random(0x9A4E)
    weights = [64, 56, 50, 44, 38, 32, 27, 22, 18, 14, 11, 8, 5, 3, 1, 0]
    pairs = [(0, 0), (5, -3), (-6, 2), (3, 4), (-2, -7), (7, 1)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]
    passes = [("luma", 0, 0x00_1000_0000), ("cb", 1, 0x00_1000_4000), ("cr", 1, 0x00_1000_8000),
              ("next", 0, 0x00_1000_0000)]

    # every pass covers the same tiles, each set holds fewer tiles than it has ways, so tile (0, 0) is still
    # cached when the next pass starts
    for name, chroma, base in passes:
        writes = register_writes(mode_value(chroma, 1), (3, 2), (0, 0), (3, 2), base, 6, weights)
        config = model.configure(writes)
        slots = picture_slots(config, smooth_picture(rng, 48, 32, cell=8), rng)
        result = build_case(root, "planes/" + name, rng, writes, vectors, slots, lambda n, i: (2 * n + i) % 7)
        tiles = [divmod((address - base) // model.SLOT_BYTES, 6)[::-1] for address in result.slots]
        sets = [(ty % 4, tx % 8) for tx, ty in tiles]
        if (0, 0) not in tiles or max(sets.count(s) for s in sets) > 4:
            raise AssertionError(f"planes/{name}: tile (0, 0) is not left in the cache")
    return result


def split_widths(widths, rng):
    """Pad the widths so that the last group starts at nibble 49 to 56 of a word and the group before it at
    nibble 48 or lower.

    The decoder steps a group that starts past nibble 48 only when the next word is present, so it can write the
    left half of row 7 while the right half waits for the next beat. A flat tile (every width 0) is left as it is.
    """
    if not any(widths):
        return None
    first = 3 + sum(1 + width for width in widths[:14])
    room = sum(model.MAX_WIDTH - width for width in widths[:14])
    for word in range(first // 64, 3):
        target = 64 * word + 49 + rng.below(8)
        width = max(widths[14], target - 64 * word - 49, target - 1 - first - room)
        start = target - 1 - width
        if width <= model.MAX_WIDTH and start >= first:
            padded = list(widths)
            padded[14] = width
            extra = start - first
            for group in range(14):
                step = min(model.MAX_WIDTH - padded[group], extra)
                padded[group] += step
                extra -= step
            return padded
    return None


def churn(root):
    rng = Random(0xC5A7)
    weights = [64, 60, 54, 48, 42, 36, 30, 25, 20, 16, 12, 9, 6, 4, 2, 0]
    base = 0x02_4000_3000
    stride = 81
    writes = register_writes(mode_value(0, 3), (40, 5), (2, 1), (36, 3), base, stride, weights)
    config = model.configure(writes)
    picture = smooth_picture(rng, 640, 80, cell=8, texture=5)

    # flat tiles code every width as 0, so their decoder is done with beat 0
    for ty in range(10):
        for tx in range(80):
            if rng.below(8) == 0:
                level = rng.between(0, 1023)
                for r in range(8):
                    picture[8 * ty + r][8 * tx:8 * tx + 8] = [level] * 8
    slots = picture_slots(config, picture, rng)
    for address in list(slots):
        tx, ty = ((address - base) // model.SLOT_BYTES) % stride, (address - base) // model.SLOT_BYTES // stride
        rows = tile_rows(picture, tx, ty)
        widths = split_widths(model.group_widths(rows), rng)
        if widths:
            slots[address] = model.encode_tile(rows, widths=widths, filler=rng.bits(1024))
            assert model.decode_tile(slots[address]) == (rows, False, False)
    fill_spare_slots(config, slots, rng, 1)

    # Random vectors bring back tiles of older footprints. A vertical vector of 8 k + 7 makes the last reference
    # row of a block row 7 of its bottom tiles.
    vectors = []
    for _ in range(config.rect_w * config.rect_h):
        vy = 8 * rng.between(-5, 4) + 7 if rng.below(2) else rng.between(-64, 63)
        vectors.append(model.pack_vector(rng.between(-64, 63), vy))
    levels = [rng.between(0, 30) for _ in range(len(vectors))]
    return build_case(root, "churn", rng, writes, vectors, slots, lambda n, i: levels[n] + i % 3)

def ways(root):
    rng = Random(0x3A7E)
    weights = [64, 61, 58, 54, 50, 46, 41, 36, 31, 26, 21, 16, 12, 8, 5, 2]
    base = 0x05_0000_6000
    stride = 16
    writes = register_writes(mode_value(0, 2), (8, 4), (1, 1), (4, 2), base, stride, weights)
    config = model.configure(writes)
    picture = smooth_picture(rng, 128, 64, cell=8, texture=4)
    slots = {}
    split = set()
    for ty in range(8):
        for tx in range(16):
            rows = tile_rows(picture, tx, ty)
            widths = split_widths(model.group_widths(rows), rng)
            slots[model.slot_address(config, tx, ty)] = model.encode_tile(rows, widths=widths, filler=rng.bits(1024))
            if widths:
                split.add((tx, ty))

    # Footprints of 3 x 3 tiles that share no tile: columns 0 to 2 and 8 to 10 of rows 0 to 2, then columns 0 to 2
    # and 6 to 8 of rows 4 to 6. Each holds one tile of set 16, so the fourth block's bottom right tile (8, 6) is
    # the fourth tile of that set and takes way 3, and the block reads its row 7 in full. The second block row
    # does the same for set 13, whose tiles keep their right half in bank 3: (5, 1), (13, 1) and (5, 5), then
    # (13, 5) as the last block's bottom right tile.
    pairs = [(-11, -13), (36, -13), (-43, 19), (-9, 23), (9, -31), (57, -31), (-23, -7), (31, -1)]
    vectors = [model.pack_vector(x, y) for x, y in pairs]
    footprints = [model.footprint(config, bx, by, *model.block_vector(config, word))
                  for (bx, by), word in zip(block_positions(config), vectors)]
    if len({tile for tiles in footprints[:4] for tile in tiles}) != 36 or footprints[3][-1] != (8, 6):
        raise AssertionError("ways: footprints overlap or the fourth block does not end on tile (8, 6)")
    if set_tiles(config, vectors, [13, 16]) != {13: [(5, 1), (13, 1), (5, 5), (13, 5)],
                                                  16: [(0, 2), (8, 2), (0, 6), (8, 6)]}:
        raise AssertionError("ways: sets 13 and 16 do not each take four tiles in the planned order")
    if footprints[7][-1] != (13, 5):
        raise AssertionError("ways: the last block does not end on tile (13, 5)")
    if not {(8, 6), (13, 5)} <= split:
        raise AssertionError("ways: the last group of tile (8, 6) or (13, 5) does not wait for a later beat")
    return build_case(root, "ways", rng, writes, vectors, slots, lambda n, i: (n + i) % 4)


CASES = [workload, chroma, edges, tiles, mixed, framing, lost_tlast, short_first, second, churn, ways, planes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    for case in CASES:
        result = case(args.out)
        print(f"{case.__name__:10s} status {result.status:#04x} out beats {len(result.beats)}")


if __name__ == "__main__":
    main()
