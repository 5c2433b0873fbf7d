#!/usr/bin/env python3
"""DEF with one non-default rule at the layers' default widths"""

import re
import sys

DEFAULT_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
                 "TopMetal1": 1640, "TopMetal2": 2000}

if len(sys.argv) != 4:
    sys.exit("usage: narrow_rule.py IN.def OUT.def RULE")
source, target, rule = sys.argv[1:]
text = open(source).read()
start = text.find(f"\n    - {rule}\n")
if start < 0:
    sys.exit(f"narrow-rule: {source} has no non-default rule {rule}")
end = text.index(";", start)

# Give every layer of the rule its default width, and keep the spacing
layers = re.findall(r"\+ LAYER (\S+) WIDTH \d+", text[start:end])
if sorted(layers) != sorted(DEFAULT_WIDTH):
    sys.exit(f"narrow-rule: rule {rule} has layers {layers}")
narrowed = re.sub(r"(\+ LAYER (\S+) WIDTH )\d+", lambda match: match.group(1) + str(DEFAULT_WIDTH[match.group(2)]),
                  text[start:end])
open(target, "w").write(text[:start] + narrowed + text[end:])
print(f"narrow-rule: wrote {target}, rule {rule} at default widths on {len(layers)} layers")
