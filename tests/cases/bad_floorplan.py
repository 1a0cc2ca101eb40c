#!/usr/bin/env python3
"""Bad placed partition DEF"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Turn the second SRAM to face its pair
text = re.sub(r"(fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)

# Move one signal pin onto M4
text = re.sub(r"(- rec_valid \+ NET rec_valid .*?\+ LAYER )M5", r"\1M4", text, count=1, flags=re.S)

# Cut the first link of scan chain 0
text = re.sub(r"\( (\S+) SI \)", r"( \1 SE )", text, count=1)

with open(target, "w") as handle:
    handle.write(text)
print(f"bad_floorplan: wrote {target}")
