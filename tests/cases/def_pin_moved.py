import re
import sys
from pathlib import Path

# The broken DEF is the level's layout with dac_data[37] one M4 track (0.048 um) further north, still
# on the east edge, so only a comparison of places can find it.
SHIFT = 48

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = re.search(r"^    - dac_data\[37\] \+ NET .*?;\n", text, flags=re.M | re.S)
if not pin:
    sys.exit(f"no pin dac_data[37] in {source}")


def shift(place):
    return f"{place.group(1)} ( {place.group(2)} {int(place.group(3)) + SHIFT} )"


moved, count = re.subn(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", shift, pin.group(0))
if count != 1:
    sys.exit(f"dac_data[37] has {count} places in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"dac_data[37]: moved {SHIFT} nm north in {target}")
