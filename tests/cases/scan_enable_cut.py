import re
import sys
from pathlib import Path

# The first scan flop of the netlist gets its SE pin tied low, so in shift mode it captures D and
# its chain loses the pattern. The chain itself is stitched as before.
source, target = sys.argv[1:3]
text = Path(source).read_text()
flop = re.search(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\(.*?\);", text, flags=re.M | re.S)
if not flop:
    sys.exit("no scan flop in " + source)
cut, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(0))
if count != 1:
    sys.exit("no SE pin on " + flop.group(1))
Path(target).write_text(text[:flop.start()] + cut + text[flop.end():])
print("SE tied low on " + flop.group(1))
