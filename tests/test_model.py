import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import tnr_model as model  # noqa: E402


def slot_from_nibbles(nibbles):
    return sum(value << (4 * n) for n, value in enumerate(nibbles))


def block_stream(samples, last=True):
    beats = [(0, model.pack_samples(samples[4 * k:4 * k + 4])) for k in range(model.BEATS_IN)]
    beats[-1] = (int(last), beats[-1][1])
    return beats


def ramp(start):
    return [(start + n) % 1024 for n in range(324)]


def grid(size, value=0):
    return [[value] * size for _ in range(size)]


# tiles

def test_tile_decoded_by_hand():
    # header 0xC05: sample 5, bits 11 and 10 ignored
    # group 0: width 2, residuals 1, -1, 0, -2 packed as 0x8D
    # group 1: width 0
    # group 2: width 4, residuals 7, -8, 3, -1
    # groups 3 to 15: width 0
    nibbles = [0x5, 0x0, 0xC, 0x2, 0xD, 0x8, 0x0, 0x4, 0x7, 0x8, 0x3, 0xF] + [0] * 13
    rows, width_error, overrun_error = model.decode_tile(slot_from_nibbles(nibbles))
    assert rows[0] == [6, 4, 5, 3, 5, 5, 5, 5]
    for r in range(1, 8):
        assert rows[r] == [13, 1020, 8, 2, 5, 5, 5, 5]
    assert not width_error
    assert not overrun_error


def test_width_eleven_is_legal_and_twelve_is_not():
    legal = [0, 0, 0] + ([11] + [0] * 11) * 16
    assert model.decode_tile(slot_from_nibbles(legal))[1:] == (False, False)
    wide = [0, 0, 0, 12] + [0] * 12 + [0] * 15
    assert model.decode_tile(slot_from_nibbles(wide))[1:] == (True, False)


def test_overrun_reads_zero_past_nibble_255():
    # header 0x801 and every width 15, so group 15 sits at nibble 243 and its residual 3
    # covers slot bits 1021 to 1035, of which only bit 1023 is set
    nibbles = [1, 0, 8] + ([15] + [0] * 15) * 16
    slot = slot_from_nibbles(nibbles[:256]) | (1 << 1023)
    rows, width_error, overrun_error = model.decode_tile(slot)
    assert width_error and overrun_error
    assert rows[7] == [1, 1, 1, 1, 1, 1, 1, 5]
    assert all(sample == 1 for row in rows[:7] for sample in row)


def test_encoder_round_trip():
    rows = [[(1019 + 5 * r + 3 * c) % 1024 for c in range(8)] for r in range(8)]
    for widths in (None, [11] * 16):
        assert model.decode_tile(model.encode_tile(rows, widths=widths, spare=2, filler=0xABC)) == \
            (rows, False, False)


# vectors

def test_chroma_halving_toward_zero():
    assert [model.halve(v) for v in (-64, -63, -1, 0, 1, 63)] == [-32, -31, 0, 0, 0, 31]
    config = model.Config(chroma=1)
    assert model.block_vector(config, model.pack_vector(-63, -64)) == (-31, -32)
    assert model.block_vector(model.Config(), model.pack_vector(-63, -64)) == (-63, -64)


def test_footprint_at_corners():
    config = model.Config(pic_w=3, pic_h=3)
    assert model.footprint(config, 0, 0, -64, -64) == [(0, 0)]
    assert model.footprint(config, 2, 2, 63, 63) == [(5, 5)]
    assert len(model.footprint(config, 1, 1, 0, 0)) == 16
    assert model.footprint(config, 1, 1, 7, 0)[:3] == [(2, 1), (3, 1), (4, 1)]


# configuration

def test_configuration_fields():
    writes = [(model.WEIGHT, 100), (model.WEIGHT + 4, 64), (model.WEIGHT + 8, 0xFF), (model.WEIGHT + 12, 63),
              (model.REF_BASE_LO, 0x12345FFF), (model.REF_BASE_HI, 0x1AB), (model.MODE, 0x51),
              (model.PIC_SIZE + 2, 0x0003_0078)]
    config = model.configure(writes)
    assert config.weights[:4] == [64, 64, 64, 63]
    assert config.ref_base == 0xAB_1234_5F80
    assert (config.chroma, config.shift) == (1, 5)
    assert (config.pic_w, config.pic_h) == (120, 3)


# filter

def test_filter_value_by_hand():
    config = model.Config(shift=2, weights=[64 - 4 * n for n in range(16)])
    current = grid(18, 100)
    current[1][1] = 104
    reference = grid(18)
    reference[0][:3] = [90, 92, 94]
    reference[1][:3] = [96, 98, 100]
    reference[2][:3] = [102, 104, 100]
    # SAD 40, index 10, weight 24, smoothed (1562 + 8) >> 4 = 98
    # 104 + floor((24 * (98 - 104) + 32) / 64) = 104 + floor(-112 / 64) = 102
    assert model.filter_sample(config, current, reference, 0, 0) == 102


def test_pass_output_layout():
    writes = [(model.PIC_SIZE, 0x0001_0001), (model.RECT_SIZE, 0x0001_0001)]
    samples = ramp(200)
    result = model.run_pass(writes, [0], block_stream(samples), model.Memory(0, []))
    assert result.status == model.DONE
    assert len(result.beats) == 64
    assert [last for last, _ in result.beats] == [0] * 63 + [1]
    # weights 0 pass the current sample through
    for m, (_, data) in enumerate(result.beats):
        r, c = m // 4, 4 * (m % 4)
        assert model.unpack_samples(data) == [samples[18 * (r + 1) + c + q + 1] for q in range(4)]
        assert data & ~0x03FF_03FF_03FF_03FF == 0


def test_empty_rectangle_is_done_at_once():
    result = model.run_pass([(model.PIC_SIZE, 0x0001_0001), (model.RECT_SIZE, 0x0001_0000)], [], [], None)
    assert (result.beats, result.status) == ([], model.DONE)


def test_axi_error_only_inside_footprint():
    writes = [(model.PIC_SIZE, 0x0001_0002), (model.RECT_SIZE, 0x0001_0001), (model.REF_STRIDE, 4)]
    memory = model.Memory(0, [])
    stream = block_stream(ramp(0))
    assert model.run_pass(writes, [0], stream, memory, {3 * 128}).status == model.DONE
    assert model.run_pass(writes, [0], stream, memory, {2 * 128}).status == model.DONE | model.AXI_ERR


# framing

def test_correct_framing():
    blocks, error, taken = model.frame_blocks(block_stream(ramp(0)) + block_stream(ramp(7)), 2)
    assert blocks == [ramp(0), ramp(7)]
    assert not error and taken == 162


def test_early_tlast_pads_with_last_sample():
    early = block_stream(ramp(0))[:40]
    early[-1] = (1, early[-1][1])
    blocks, error, taken = model.frame_blocks(early + block_stream(ramp(9)), 2)
    assert blocks[0] == ramp(0)[:160] + [159] * 164
    assert blocks[1] == ramp(9)
    assert error and taken == 121


def test_late_tlast_discards_up_to_it():
    late = block_stream(ramp(0), last=False) + [(0, 0x1234), (1, 0x5678)]
    blocks, error, taken = model.frame_blocks(late + block_stream(ramp(9)), 2)
    assert blocks == [ramp(0), ramp(9)]
    assert error and taken == 164


def test_missing_tlast_keeps_the_next_block():
    missing = block_stream(ramp(0), last=False) + block_stream(ramp(3)) + block_stream(ramp(9))
    blocks, error, taken = model.frame_blocks(missing, 3)
    assert blocks == [ramp(0), ramp(3), ramp(9)]
    assert error and taken == 243


def test_missing_tlast_twice_keeps_both_blocks():
    missing = block_stream(ramp(0), last=False) + block_stream(ramp(3), last=False) + block_stream(ramp(5))
    blocks, error, taken = model.frame_blocks(missing + block_stream(ramp(9)), 4)
    assert blocks == [ramp(0), ramp(3), ramp(5), ramp(9)]
    assert error and taken == 324


def test_long_overrun_takes_a_block_and_drops_the_rest():
    overrun = block_stream(ramp(0), last=False) + block_stream(ramp(3), last=False) + [(0, 7)] * 29 + [(1, 7)]
    blocks, error, taken = model.frame_blocks(overrun + block_stream(ramp(9)), 3)
    assert blocks == [ramp(0), ramp(3), ramp(9)]
    assert error and taken == 273


def test_early_tlast_after_a_missing_one_is_not_padded():
    short = block_stream(ramp(5))[:20]
    short[-1] = (1, short[-1][1])
    stream = block_stream(ramp(0), last=False) + short + block_stream(ramp(9))
    blocks, error, taken = model.frame_blocks(stream, 2)
    assert blocks == [ramp(0), ramp(9)]
    assert error and taken == 182


def test_discard_ends_with_the_pass():
    stream = block_stream(ramp(0)) + block_stream(ramp(9), last=False) + [(0, 0)] * 5
    blocks, error, taken = model.frame_blocks(stream, 2)
    assert blocks == [ramp(0), ramp(9)]
    assert error and taken == 162
