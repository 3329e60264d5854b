#!/usr/bin/env python3
"""Deliberate bad input for revision C's spare-cell check: C's netlist with the D input of the
cfg_clk synchronizer's first stage on its own reset net instead of a copy of rst_n.
reset_from_cfg.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
stage = re.search(r"\\u_cfg_reset_sync\.stage1_q\$_DFF_PN0_\s*\(.*?\);", text, re.S)
if not stage:
    raise SystemExit("the cfg_clk synchronizer's first stage was not found")
reset = re.search(r"\.RESET_B\((\S+?)\)", stage.group(0)).group(1)
moved = re.sub(r"\.D\([^)]*\)", f".D({reset})", stage.group(0))
open(sys.argv[2], "w").write(text[:stage.start()] + moved + text[stage.end():])
print(f"moved D of the first stage to {reset}")
