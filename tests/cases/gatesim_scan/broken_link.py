#!/usr/bin/env python3
# ============================================================================
# broken_link.py : partition netlist with one scan link cut
# ============================================================================
# Usage: broken_link.py GOOD_NETLIST BAD_NETLIST
# The SCD pin of the 1000th scan flop in file order is left unconnected, as a
# missed link of the stitcher would leave it.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 1000:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[999]
pins, count = re.subn(r"\s*\.SCD\([^)]*\),?", "", flop.group(2))
if count != 1:
    sys.exit(f"no SCD connection on {flop.group(1)}")
open(target, "w").write(text[:flop.start(2)] + pins.rstrip().rstrip(",") + text[flop.end(2):])
print(f"SCD of {flop.group(1)} disconnected")
