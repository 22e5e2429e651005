#!/usr/bin/env python3

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gavelo_bin_model as model  # noqa: E402

MAGIC = 0x6A7E0001
GAP_MAX = 4095

# Sizes of the testbench's arrays, which every run must fit.
MAX_BEATS = 16384
MAX_PLANE_BEATS = 8192
MAX_CONFIGS = 32
MAX_SEGMENTS = 64
MAX_ROWS = 1024
MAX_APB = 512

SEG_FRESH = 1
SEG_CLEAR_AFTER = 2

# A stimulus beat with this bit set starts at least PAD_FLAGGED pad beats, during which px_ready must be low.
PAD_BIT = 50
PAD_FLAGGED = 3


class Case:
    """One run's data: configurations, segments of beats and their expected beats."""

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.beats = []
        self.pad_flags = []
        self.planes = ([], [], [])
        self.configs = []
        self.segments = []
        self.rows = []
        self.apb = []
        self.engine = None

    def config(self, config):
        self.configs.append(config)
        return len(self.configs) - 1

    def segment(self, beats, config_index, fresh=False, clear_after=False, engine=None, reuse=None,
                abort=False, pad_gap=None):
        """Runs beats through the model and records them as one segment.

        A fresh segment starts from the state after a pixel reset. The engine
        may be given, to branch from a saved state. With reuse, the segment
        takes the beats of an earlier one and adds none to the stimulus. An
        aborted segment starts after a memory BIST, which keeps the counts.
        With pad_gap, the beat after one that starts padding waits the gap
        that pad_gap returns, so that no beat is offered in the cycle where
        the block parks one.
        """
        if reuse is not None:
            first, last = self.segments[reuse][0:2]
            beats = self.beats[first:last]
        if engine is not None:
            self.engine = engine
        elif fresh or self.engine is None:
            self.engine = model.Engine(self.configs[config_index])
        self.engine.load(self.configs[config_index])
        engine = self.engine
        if abort:
            engine.abort_frame()

        beat_first = len(self.beats)
        plane_first = [len(p) for p in self.planes]
        emitted = [len(engine.out[p]) for p in range(3)]
        rows_before = len(engine.rows_done)
        extra_gap = 0
        for gap, sof, eol, pixels in beats:
            engine.beat(pixels, sof, eol)
            if reuse is not None:
                rows_before = len(engine.rows_done)
                continue
            self.beats.append((max(gap, extra_gap), sof, eol, pixels))
            self.pad_flags.append(engine.pad_beats >= PAD_FLAGGED)
            extra_gap = pad_gap() if pad_gap is not None and engine.pad_beats > 0 else 0
            while len(engine.rows_done) > rows_before:
                counts = engine.rows_done[rows_before]
                self.rows.append((len(self.beats),
                                  [plane_first[p] + counts[p] - emitted[p] for p in range(3)]))
                rows_before += 1
        for p in range(3):
            self.planes[p].extend(engine.out[p][emitted[p]:])

        flags = (SEG_FRESH if fresh else 0) | (SEG_CLEAR_AFTER if clear_after else 0)
        if reuse is not None:
            beat_first = first
        self.segments.append([beat_first, beat_first + len(beats), config_index]
                             + plane_first + [len(p) for p in self.planes]
                             + [engine.errors, engine.frame_count, flags])
        if clear_after:
            engine.clear_errors()
        return len(self.segments) - 1

    def branch(self):
        return copy.deepcopy(self.engine)

    # STIMULUS HELPERS

    def pixels(self, bright=False):
        low = 3800 if bright else 0
        return [self.rng.randrange(low, 4096) for _ in range(4)]

    def frame(self, width, rows, row_gap=0, frame_gap=0, beat_gap=None, bright=False, sof=True):
        beats = []
        per_row = width // 4
        for r in range(rows):
            for k in range(per_row):
                gap = 0
                if k == 0:
                    gap = frame_gap if r == 0 else row_gap
                elif beat_gap is not None:
                    gap = beat_gap(k)
                beats.append((gap, sof and r == 0 and k == 0, k == per_row - 1, self.pixels(bright)))
        return beats

    def row(self, count, eol_at=None, sof_at=None, gap=0):
        return [(gap if k == 0 else 0, k == sof_at, k == eol_at, self.pixels()) for k in range(count)]

    def junk(self, count):
        return [(0, False, k == 1, self.pixels()) for k in range(count)]

    def random_config(self, width, ctrl, sum16=True, offsets=True):
        weights = []
        for _ in range(4):
            if sum16:
                cuts = sorted(self.rng.randrange(17) for _ in range(3))
                taps = [cuts[0], cuts[1] - cuts[0], cuts[2] - cuts[1], 16 - cuts[2]]
            else:
                taps = [self.rng.randrange(32) for _ in range(4)]
            weights.append(taps)
        offset_x = [self.rng.randrange(2) if offsets else 0 for _ in range(4)]
        offset_y = [self.rng.randrange(2) if offsets else 0 for _ in range(4)]
        return model.Config(ctrl, width, weights, offset_x, offset_y)

    # OUTPUT

    def write(self, root):
        assert len(self.beats) <= MAX_BEATS and len(self.configs) <= MAX_CONFIGS
        assert all(len(p) <= MAX_PLANE_BEATS for p in self.planes)
        assert len(self.segments) <= MAX_SEGMENTS and len(self.rows) <= MAX_ROWS
        assert len(self.apb) <= MAX_APB
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// Generated by model/make_cases.py (seed {self.seed}); do not edit.\n"

        def dump(file_name, lines):
            with open(os.path.join(folder, file_name), "w") as out:
                out.write(header)
                out.write("".join(line + "\n" for line in lines))

        info = [MAGIC, len(self.beats)] + [len(p) for p in self.planes]
        info += [len(self.configs), len(self.segments), len(self.rows), len(self.apb), self.seed]
        dump("info.hex", [f"{word:08x}" for word in info])

        stimulus = []
        for (gap, sof, eol, pixels), pad in zip(self.beats, self.pad_flags):
            assert gap <= GAP_MAX
            word = (gap << 52) | (int(pad) << PAD_BIT) | (int(eol) << 49) | (int(sof) << 48) | model.beat_word(pixels)
            stimulus.append(f"{word:016x}")
        dump("stimulus.hex", stimulus)

        for p in range(3):
            dump(f"plane{p}.hex", [f"{(tuser << 97) | (tlast << 96) | data:025x}"
                                   for tuser, tlast, data in self.planes[p]])

        config_words = []
        for config in self.configs:
            config_words += [f"{word:08x}" for word in config.registers() + [0]]
        dump("configs.hex", config_words)

        segment_words = []
        for segment in self.segments:
            segment_words += [f"{word:08x}" for word in segment]
        dump("segments.hex", segment_words)

        dump("rows.hex", [f"{beat:08x}{counts[0]:08x}{counts[1]:08x}{counts[2]:08x}"
                          for beat, counts in self.rows])

        dump("apb.hex", [f"{flags:08x}{address:08x}{data:08x}{mask:08x}"
                         for flags, address, data, mask in self.apb])


# RUNS

def case_workload():
    case = Case("workload", 101)
    config = case.config(case.random_config(2048, 0x7))
    case.segment(case.frame(2048, 16), config)
    return case


def case_latency():
    case = Case("latency", 102)
    config = case.config(case.random_config(256, 0x1))

    def word_gap(k):
        return case.rng.choice([0, 0, 1, 2, 3, 7]) if k % 2 == 0 else 0

    case.segment(case.frame(256, 8, row_gap=20, beat_gap=word_gap), config)
    return case


def case_backpressure():
    case = Case("backpressure", 103)
    config = case.config(case.random_config(256, 0x7))
    case.segment(case.frame(256, 16), config)
    case.segment(case.frame(256, 16), config)
    return case


def case_blanking():
    case = Case("blanking", 104)
    config = case.config(case.random_config(256, 0x7))

    def jitter(k):
        return case.rng.choice([0] * 8 + [1, 2])

    for _ in range(2):
        case.segment(case.frame(256, 12, row_gap=150, frame_gap=2500, beat_gap=jitter), config)
    return case


def case_commits():
    case = Case("commits", 105)
    plan = [
        (case.random_config(128, 0x7), 8, False),
        (case.random_config(256, 0x3, sum16=False), 8, False),
        (case.random_config(64, 0x5), 12, False),
        (case.random_config(96, 0x6, sum16=False), 8, False),
        (case.random_config(160, 0x1), 4, False),
        (case.random_config(192, 0x0), 4, False),
        (model.Config(0x7, 128, case.random_config(128, 7).weights, [1] * 4, [1] * 4), 8, False),
        (case.random_config(224, 0x7, sum16=False), 8, True),
        (model.Config(0x7, 64, [[31] * 4] * 4), 8, True),
    ]
    for config, rows, bright in plan:
        case.segment(case.frame(config.width, rows, bright=bright), case.config(config))

    # a frame that starts while STATUS.BUSY is high: old or new configuration
    old = case.config(case.random_config(128, 0x7))
    new = case.config(case.random_config(128, 0x6, sum16=False))
    case.segment(case.frame(128, 8), old)
    saved = case.branch()
    either = case.segment(case.frame(128, 8), old)
    case.segment(None, new, engine=saved, reuse=either)
    case.segment(case.frame(128, 8), new)
    return case


def case_markers():
    case = Case("markers", 106)
    config = case.config(case.random_config(64, 0x7))

    def rows(count):
        return case.frame(64, count, sof=False)

    # junk before the first px_sof, then a clean frame
    case.segment(case.junk(3) + case.frame(64, 8), config, clear_after=True)
    # early px_eol on beat 5 of row 2
    case.segment(case.frame(64, 2) + case.row(6, eol_at=5) + rows(5), config, clear_after=True)
    # late px_eol: 20 beats, marker on the last
    case.segment(case.frame(64, 3) + case.row(20, eol_at=19) + rows(4), config, clear_after=True)
    # missing px_eol: the next row is discarded with it
    case.segment(case.frame(64, 4) + case.row(16) + rows(1) + rows(3), config, clear_after=True)
    # px_sof on beat 7 of row 5
    case.segment(case.frame(64, 5) + case.row(7) + case.frame(64, 8), config, clear_after=True)
    # px_sof together with px_eol
    case.segment(case.row(1, eol_at=0, sof_at=0) + rows(7), config, clear_after=True)
    # px_sof while beats are being discarded after a late px_eol
    case.segment(case.frame(64, 4) + case.row(16) + case.row(3) + case.frame(64, 8), config,
                 clear_after=True)
    # two errors on consecutive beats: EOL_LATE, then EOL_EARLY from px_sof with px_eol
    case.segment(case.frame(64, 4) + case.row(16) + case.row(1, eol_at=0, sof_at=0) + rows(7), config,
                 clear_after=True)
    # px_sof on the first beat of a row is legal mid-frame
    case.segment(case.frame(64, 3) + case.frame(64, 8), config, clear_after=True)
    # px_sof on the first half of a word in mid-row
    case.segment(case.frame(64, 1) + case.row(4) + case.frame(64, 8), config, clear_after=True)
    # px_sof with px_eol in mid-row: SOF_MIDROW and EOL_EARLY
    case.segment(case.frame(64, 2) + case.row(9) + case.row(1, eol_at=0, sof_at=0) + rows(7), config,
                 clear_after=True)
    # every marker case mixed at random, row by row, with a gap after some of the beats that start padding
    beats = case.frame(64, 1)
    kinds = ["good"] * 6 + ["early", "late", "missing", "sof_midrow", "sof_eol", "sof_row"]
    for _ in range(60):
        kind = case.rng.choice(kinds)
        if kind == "good":
            beats += case.row(16, eol_at=15)
        elif kind == "early":
            count = case.rng.randrange(1, 15)
            beats += case.row(count, eol_at=count - 1)
        elif kind == "late":
            count = case.rng.randrange(17, 24)
            beats += case.row(count, eol_at=count - 1)
        elif kind == "missing":
            beats += case.row(16)
        elif kind == "sof_midrow":
            beats += case.row(case.rng.randrange(1, 15)) + case.row(16, eol_at=15, sof_at=0)
        elif kind == "sof_eol":
            beats += case.row(1, eol_at=0, sof_at=0)
        else:
            beats += case.row(16, eol_at=15, sof_at=0)
    case.segment(beats, config, clear_after=True, pad_gap=lambda: case.rng.choice([0, 1, 2]))
    return case


def case_widths():
    case = Case("widths", 107)
    for width, rows in ((64, 16), (2048, 8), (64, 8)):
        config = case.config(case.random_config(width, 0x7))
        case.segment(case.frame(width, rows), config)
    return case


def case_resets():
    case = Case("resets", 108)
    first = case.config(case.random_config(128, 0x7))
    second = case.config(case.random_config(128, 0x7, sum16=False))
    third = case.config(case.random_config(96, 0x5))
    fourth = case.config(case.random_config(96, 0x3))
    reset = case.config(model.Config())

    # pixel reset mid-frame after one COMMIT, with EOL_EARLY already set
    case.segment(case.frame(128, 1) + case.row(10, eol_at=9) + case.frame(128, 10, sof=False), first)
    case.segment(case.junk(5) + case.frame(128, 8), first, fresh=True)
    # pixel reset mid-frame after two COMMITs
    case.segment(case.frame(128, 12), second)
    case.segment(case.junk(5) + case.frame(128, 8), second, fresh=True)
    # register reset mid-frame, then a frame after it
    case.segment(case.frame(128, 16), second)
    case.segment(case.frame(128, 8), second)
    case.segment(case.frame(96, 8), third)
    # register reset during a configuration transfer: the old or the new configuration
    saved = case.branch()
    either = case.segment(case.frame(96, 8), third)
    case.segment(None, fourth, engine=saved, reuse=either)
    # both resets mid-frame
    case.segment(case.frame(96, 12), third)
    case.segment(case.junk(5) + case.frame(2048, 4), reset, fresh=True)
    return case


def case_reset_sweep():
    case = Case("reset_sweep", 109)
    old = case.config(case.random_config(64, 0x7))
    new = case.config(case.random_config(64, 0x3, sum16=False))
    reset = case.config(model.Config())
    case.segment(case.junk(4), old, fresh=True)
    check = case.segment(case.frame(64, 8), old, fresh=True)
    case.segment(None, new, fresh=True, reuse=check)
    case.segment(case.frame(2048, 3), reset, fresh=True)
    return case


def case_apb():
    case = Case("apb", 110)
    regs = model.Registers()
    write_flag, error_flag = 1, 2

    def write(address, data):
        error = regs.write(address, data)
        case.apb.append((write_flag | (error_flag if error else 0), address, data, 0))

    # While pix_rst_n is held, the register side waits to send the snapshot again, so STATUS.BUSY is high.
    def read(address, loaded=True):
        error, data = regs.read(address, {model.REG_STATUS: 0x2 if loaded else 0x1})
        case.apb.append(((error_flag if error else 0), address, data, 0 if error else 0xFFFFFFFF))

    # reset values with pix_rst_n held, where a COMMIT is refused, then the rest with the pixel side loaded
    mapped = sorted(model.RESET_VALUES)
    for address in mapped:
        read(address, loaded=False)
    regs.busy = True
    write(model.REG_COMMIT, 0x1)
    write(model.REG_COMMIT, 0x2)
    read(model.REG_STATUS, loaded=False)
    regs.busy = False
    release_flag = 4
    read(model.REG_STATUS)
    case.apb[-1] = (case.apb[-1][0] | release_flag,) + case.apb[-1][1:]
    for address in sorted(model.RW_MASKS):
        for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000040, 0x00000800):
            write(address, pattern)
            read(address)
    for width in (64, 2048, 96, 1024, 0, 32, 65, 100, 2080, 4096, 0xFFF, 0x1000, 0x820, 2016):
        write(model.REG_WIDTH, width)
        read(model.REG_WIDTH)
    for address in model.READ_ONLY:
        write(address, 0xFFFFFFFF)
        read(address)
    for address in (0x001, 0x002, 0x003, 0x006, 0x024, 0x028, 0x03C, 0x041, 0x054, 0x058, 0x080,
                    0x100, 0x400, 0x800, 0xFFC):
        read(address)
        write(address, 0xFFFFFFFF)
    write(model.REG_COMMIT, 0)
    read(model.REG_STATUS)
    read(model.REG_COMMIT)
    for address in mapped:
        read(address)
    return case


def case_bist():
    case = Case("bist", 111)
    first = case.config(case.random_config(128, 0x7))
    second = case.config(case.random_config(64, 0x7, sum16=False))
    # BIST entry mid-frame, exit after done
    case.segment(case.frame(128, 12), first)
    case.segment(case.junk(4) + case.frame(128, 8), first, abort=True)
    # COMMIT with BIST entry close behind, exit before done
    case.segment(case.junk(4) + case.frame(64, 8), second, abort=True)
    # pixel reset during BIST
    case.segment(case.junk(4) + case.frame(64, 8), second, fresh=True)
    # BIST left again during its entry
    case.segment(case.junk(4) + case.frame(64, 8), second, abort=True)
    return case


def case_clock_gating():
    case = Case("clock_gating", 113)
    # one drained frame of eight rows for each CTRL value, with a pixel reset before the 0x3 frame
    for ctrl in (0x7, 0x0, 0x1, 0x3, 0x5, 0x7):
        config = case.config(case.random_config(128, ctrl))
        case.segment(case.frame(128, 8, frame_gap=20), config, fresh=ctrl == 0x3)
    # four frames cut by a BIST entry during their 4x4 rows, then one after the last BIST exit
    sweep = case.config(case.random_config(128, 0x5))
    cut = case.segment(case.frame(128, 8, frame_gap=20), sweep)
    for _ in range(3):
        case.segment(None, sweep, reuse=cut, abort=True)
    case.segment(case.frame(128, 8, frame_gap=20), sweep, abort=True)
    return case


CASES = [case_workload, case_latency, case_backpressure, case_blanking, case_commits, case_markers,
         case_widths, case_resets, case_reset_sweep, case_apb, case_bist, case_clock_gating]


def main():
    parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected beats.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    args = parser.parse_args()
    total = 0
    for make in CASES:
        case = make()
        case.write(args.out)
        folder = os.path.join(args.out, case.name)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        print(f"{case.name:12s} beats {len(case.beats):6d}  planes {[len(p) for p in case.planes]}"
              f"  segments {len(case.segments):3d}  {size / 1024:7.1f} KiB")
    print(f"total {total / 1024:.1f} KiB")


if __name__ == "__main__":
    main()
