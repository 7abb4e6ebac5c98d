import re
import sys
from pathlib import Path

# The saturation flag's register (a scan flop after layout, a plain one in synthesis) takes its own
# output as its next state, so it holds whatever it holds and no clip can set it.
source, target = sys.argv[1:3]
text = Path(source).read_text()
flop = re.search(r"^\s*(?:SDFHx\d|DFFHQNx\d)_ASAP7_75t_\w+\s+\\u_ring\.saturated_q\S*\s*\(.*?\);", text, flags=re.M | re.S)
if not flop:
    sys.exit("no saturated_q register in " + source)
output = re.search(r"\.QN\(([^)]*)\)", flop.group(0))
held, count = re.subn(r"\.D\([^)]*\)", ".D(" + output.group(1) + ")", flop.group(0))
if count != 1:
    sys.exit("no D pin on saturated_q")
Path(target).write_text(text[:flop.start()] + held + text[flop.end():])
print("saturated_q holds its state")
