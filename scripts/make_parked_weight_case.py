#!/usr/bin/env python3
"""Write the markers case again with colour 1's top-right weight at 9.

The markers case of model/make_cases.py parks a px_sof beat that arrives in mid-row or
while a row is padded, and replays it as the first beat of the next frame, whose
configuration is then the one parked with it (u_ingress.parked_cfg). Its configuration
gives colour 1's top-right tap a weight of 7, so bit 3 of that weight is 0 in every run,
and a fault that holds the parked copy of that bit at 0 changes no output. This script
draws the case with the same seed, so that every beat, segment and pixel is the same,
and only sets colour 1's weights to 3, 9, 2 and 2 (the sum stays 16). The expected beats
come from the model, as for every case. The bench reads the folder through its
GB_CASES_DIR define.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gavelo_bin_model as model  # noqa: E402
import make_cases  # noqa: E402

COLOUR = 1
WEIGHTS = [3, 9, 2, 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder that gets markers/")
    args = parser.parse_args()

    draw = make_cases.Case.random_config
    changed = []

    def with_weight(self, width, ctrl, **options):
        config = draw(self, width, ctrl, **options)
        weights = [list(taps) for taps in config.weights]
        before = list(weights[COLOUR])
        weights[COLOUR] = list(WEIGHTS)
        changed.append(before)
        return model.Config(config.ctrl, config.width, weights, config.offset_x, config.offset_y)

    make_cases.Case.random_config = with_weight
    case = make_cases.case_markers()
    make_cases.Case.random_config = draw
    if case.name != "markers" or len(changed) != 1 or len(case.configs) != 1:
        sys.exit(f"the markers case changed shape: {len(changed)} drawn configurations, {len(case.configs)} kept")
    if case.configs[0].weights[COLOUR][1] & 8 == 0:
        sys.exit("the weight of the case does not set bit 3")
    case.write(args.out)
    folder = os.path.join(args.out, case.name)
    note = os.path.join(folder, "info.hex")
    print(f"markers case, seed {case.seed}: colour {COLOUR} weights {changed[0]} -> {WEIGHTS}, "
          f"beats {len(case.beats)}, planes {[len(p) for p in case.planes]}, segments {len(case.segments)}, "
          f"written to {folder} ({os.path.getsize(note)} bytes of info)")


if __name__ == "__main__":
    main()
