#!/usr/bin/env python3
import re
from pathlib import Path

# The bad cases are written by this script. good.lef holds eight signal pins, the supply
# pins and the OBS of release 1.0's abstract as the abstract writer wrote them, and taps.txt
# is release 1.0's tap list.
here = Path(__file__).parent
good = (here / "good.lef").read_text()
taps = (here / "taps.txt").read_text()
stamp = "# Written by make_cases.py from good.lef\n"


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    assert match, f"good.lef has no PIN {name}"
    return match


def replace_once(text, old, new):
    assert text.count(old) == 1, f"'{old}' is not found exactly once"
    return text.replace(old, new)


# MOVED RECTANGLE
# px_data[3] one 0.48 um track east along the south edge
block = pin_block(good, "px_data[3]")
moved = replace_once(block.group(0), "RECT  1206.14 0 1206.34 0.72 ;", "RECT  1206.62 0 1206.82 0.72 ;")
(here / "moved_rect.lef").write_text(stamp + good[:block.start()] + moved + good[block.end():])

# RENAMED PIN
block = pin_block(good, "px_valid")
renamed = block.group(0).replace("PIN px_valid\n", "PIN px_vld\n").replace("END px_valid\n", "END px_vld\n")
(here / "renamed_pin.lef").write_text(stamp + good[:block.start()] + renamed + good[block.end():])

# CUT OFF
# The file ends after the LAYER line of px_ready's PORT, so the PIN is never closed.
block = pin_block(good, "px_ready")
layer = block.group(0).index("      LAYER Metal2 ;\n") + len("      LAYER Metal2 ;\n")
(here / "cut_off.lef").write_text(stamp + good[:block.start() + layer])

# MOVED TAP
# the second south VSS tap 10 um east
moved_taps = replace_once(taps, '["TopMetal2", 672.48, 22.24]', '["TopMetal2", 682.48, 22.24]')
(here / "taps_moved.txt").write_text("# Written by make_cases.py from taps.txt\n" + moved_taps)
