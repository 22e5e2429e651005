import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import gavelo_bin_model as model  # noqa: E402


def ramp_image(rows, width):
    return [[(r * width + q) % 4096 for q in range(width)] for r in range(rows)]


def flat_image(rows, width, value):
    return [[value] * width for _ in range(rows)]


def config(**fields):
    return model.Config(width=fields.pop("width", 64), **fields)


# 2x2 PIXELS BY HAND

def test_bin2_weights_and_rounding():
    image = ramp_image(8, 64)
    weights = [[1, 2, 3, 10], [4, 4, 4, 4], [4, 4, 4, 4], [4, 4, 4, 4]]
    # 1*0 + 2*2 + 3*128 + 10*130 = 1688, (1688 + 8) >> 4 = 106
    assert model.bin2_pixel(image, config(weights=weights), 0, 0) == 106


def test_bin2_offsets_and_edge_taps():
    image = ramp_image(8, 64)
    weights = [[1, 2, 3, 10], [4, 4, 4, 4], [4, 4, 4, 4], [4, 4, 4, 4]]
    cfg = config(weights=weights, offset_x=[1, 0, 0, 0], offset_y=[1, 0, 0, 1])
    # Color 0 at Y=2, X=0: r0=2, q0=-2, so column -2 reads column 0.
    # 1*128 + 2*128 + 3*256 + 10*256 = 3712, (3712 + 8) >> 4 = 232
    assert model.bin2_pixel(image, cfg, 2, 0) == 232
    # Color 3 at Y=1, X=1: r0=-1 reads row 1, taps 65, 67, 65, 67.
    # 4 * 264 = 1056, (1056 + 8) >> 4 = 66
    assert model.bin2_pixel(image, cfg, 1, 1) == 66


def test_bin2_rounds_half_up():
    image = flat_image(4, 64, 0)
    image[0][0] = 1
    assert model.bin2_pixel(image, config(weights=[[8, 0, 0, 0]] + [[4] * 4] * 3), 0, 0) == 1
    assert model.bin2_pixel(image, config(weights=[[7, 0, 0, 0]] + [[4] * 4] * 3), 0, 0) == 0


def test_bin2_saturation():
    bright = flat_image(4, 64, 4095)
    # 124 * 4095 = 507780 needs 19 bits before saturation
    assert model.bin2_pixel(bright, config(weights=[[31] * 4] * 4), 0, 0) == 4095
    assert model.bin2_pixel(bright, config(weights=[[8] * 4] * 4), 1, 1) == 4095
    assert model.bin2_pixel(flat_image(4, 64, 4000), config(), 0, 0) == 4000


# 4x4 PIXELS BY HAND

def test_bin4_sum_and_rounding():
    top = [0] * 32
    bottom = [0] * 32
    top[0], top[2], bottom[0], bottom[2] = 1, 2, 3, 4
    top[1], top[3], bottom[1], bottom[3] = 1, 2, 3, 3
    rows = {0: top, 2: bottom}
    out = model.bin4_row(rows, 64, 0)
    assert out[0] == 3   # (10 + 2) >> 2
    assert out[1] == 2   # (9 + 2) >> 2


# ROWS AND BEATS

def run_frame(cfg, rows, value=100):
    engine = model.Engine(cfg)
    beats = cfg.width // 4
    for r in range(rows):
        for k in range(beats):
            engine.beat([value] * 4, sof=(r == 0 and k == 0), eol=(k == beats - 1))
    return engine


def test_rows_per_plane():
    engine = run_frame(config(), 8)
    assert len(engine.out[model.FULLRES]) == 8 * 8
    assert len(engine.out[model.BIN2]) == 4 * 4
    assert len(engine.out[model.BIN4]) == 2 * 2
    assert [b[0] for b in engine.out[model.BIN4]] == [1, 0, 0, 0]
    assert [b[1] for b in engine.out[model.BIN4]] == [0, 1, 0, 1]
    assert all(b[2] == model.beat_word([100] * 4) | (model.beat_word([100] * 4) << 48)
               for b in engine.out[model.BIN2])


def test_bin2_rows_follow_input_rows():
    assert [model.bin2_row_made_by(r) for r in range(12)] == [None, None, 0, 1, None, None, 2, 3,
                                                              None, None, 4, 5]
    assert [model.bin4_row_made_by(y) for y in range(8)] == [None, None, 0, 1, None, None, 2, 3]


def test_disabled_plane_sends_nothing():
    engine = run_frame(config(ctrl=0b100), 8)
    assert engine.out[model.FULLRES] == [] and engine.out[model.BIN2] == []
    assert len(engine.out[model.BIN4]) == 4


# MARKERS

def test_early_eol_pads_with_zeros():
    engine = model.Engine(config())
    engine.beat([1, 2, 3, 4], sof=True, eol=True)
    assert engine.errors == model.EOL_EARLY
    first = engine.out[model.FULLRES][0]
    assert first[0] == 1 and first[2] == model.beat_word([1, 2, 3, 4])
    assert len(engine.out[model.FULLRES]) == 8


def test_late_eol_discards_until_eol():
    engine = model.Engine(config())
    for k in range(16):
        engine.beat([7] * 4, sof=(k == 0))
    assert engine.errors == model.EOL_LATE
    engine.beat([9] * 4)
    engine.beat([9] * 4, eol=True)
    engine.beat([5] * 4)
    assert len(engine.out[model.FULLRES]) == 8
    assert engine.row == [5] * 4


def test_sof_midrow_pads_and_restarts():
    engine = model.Engine(config())
    engine.beat([1] * 4, sof=True)
    engine.beat([2] * 4, sof=True)
    assert engine.errors == model.SOF_MIDROW
    assert engine.frame_count == 2
    assert engine.out[model.FULLRES][0][2] == model.beat_word([1] * 4) | (model.beat_word([0] * 4) << 48)
    assert engine.row == [2] * 4


def test_pad_beats_of_each_beat():
    engine = model.Engine(config())
    engine.beat([1] * 4, sof=True)
    assert engine.pad_beats == 0
    engine.beat([1] * 4, eol=True)
    assert engine.pad_beats == 14
    engine.beat([1] * 4)
    engine.beat([2] * 4, sof=True)
    assert engine.pad_beats == 15
    engine.beat([2] * 4, sof=True, eol=True)
    assert engine.pad_beats == 15 + 15


def test_beats_before_sof_are_discarded():
    engine = model.Engine(config())
    engine.beat([3] * 4, eol=True)
    assert engine.errors == 0 and engine.frame_count == 0 and engine.out[model.FULLRES] == []


def test_frame_takes_configuration_at_sof():
    engine = model.Engine(config(ctrl=1))
    engine.beat([1] * 4, sof=True)
    engine.load(config(ctrl=0))
    for k in range(1, 16):
        engine.beat([1] * 4, eol=(k == 15))
    assert len(engine.out[model.FULLRES]) == 8


# REGISTERS

def test_register_rules():
    regs = model.Registers()
    assert regs.read(model.REG_ID) == (False, model.ID_VALUE)
    assert regs.write(model.REG_WIDTH, 100) is True
    assert regs.read(model.REG_WIDTH) == (False, 0x800)
    assert regs.write(model.REG_WEIGHT[2], 0xFFFFFFFF) is False
    assert regs.read(model.REG_WEIGHT[2]) == (False, 0x1F1F1F1F)
    assert regs.write(model.REG_STATUS, 1) is True
    assert regs.read(0x024)[0] is True
