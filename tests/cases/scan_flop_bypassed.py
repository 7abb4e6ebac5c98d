import re
import sys
from pathlib import Path

# The SI pin of one scan flop moves to the net that feeds the SI pin of the flop before it, so that
# flop hangs off the chain and the chain is one flop short.
source, target = sys.argv[1:3]
text = Path(source).read_text()
flops = {}
for flop in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", flop.group(2)))
    flops[pins["QN"]] = (flop, pins)
for flop, pins in flops.values():
    if pins["SI"] in flops:
        before = flops[pins["SI"]][1]
        moved = re.sub(r"\.SI\([^)]*\)", f".SI({before['SI']})", flop.group(0))
        Path(target).write_text(text[:flop.start()] + moved + text[flop.end():])
        print(f"SI of {flop.group(1)} moved from {pins['SI']} to {before['SI']}")
        sys.exit(0)
sys.exit("no flop whose SI is driven by another flop's QN directly")
