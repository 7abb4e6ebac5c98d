import re
import sys
from pathlib import Path

# The broken LEF is the hand-off LEF with tx_valid two M4 tracks (0.192 um) further south, still on
# the west edge, so only a comparison of positions can find it.
SHIFT = 0.192

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = re.search(r"^  PIN tx_valid\n.*?^  END tx_valid\n", text, flags=re.M | re.S)
if not pin:
    sys.exit(f"no pin tx_valid in {source}")


def shift(rect):
    left, bottom, right, top = map(float, rect.group(1).split())
    return f"RECT  {left:.3f} {bottom - SHIFT:.3f} {right:.3f} {top - SHIFT:.3f} ;"


moved, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, pin.group(0))
if not count:
    sys.exit(f"tx_valid has no rectangle in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"tx_valid: {count} rectangles moved {SHIFT} um south in {target}")
