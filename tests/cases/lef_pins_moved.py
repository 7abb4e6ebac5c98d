import re
import sys
from pathlib import Path

# The broken views are the good ones with the LEF's tx_valid pin mirrored from the west edge to the
# east edge, on its own layer. Every other view is linked, not copied.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for view in source.iterdir():
    link = target / view.name
    if view.name in ("lef", "logs") or link.exists() or link.is_symlink():
        continue
    link.symlink_to(view.resolve())

lef = next((source / "lef").glob("*.lef"))
text = lef.read_text()
width = float(re.search(r"SIZE\s+(\S+)\s+BY", text).group(1))
pin = re.search(r"^  PIN tx_valid\n.*?^  END tx_valid\n", text, flags=re.M | re.S)
if not pin:
    sys.exit(f"no pin tx_valid in {lef}")


def mirror(rect):
    left, bottom, right, top = map(float, rect.group(1).split())
    return f"RECT  {width - right:.3f} {bottom:.3f} {width - left:.3f} {top:.3f} ;"


moved = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", mirror, pin.group(0))
(target / "lef").mkdir(exist_ok=True)
(target / "lef" / lef.name).write_text(text[:pin.start()] + moved + text[pin.end():])
print(f"tx_valid moved to the east edge in {target / 'lef' / lef.name}")
