#!/usr/bin/env python3
"""Counts the top's own cells in a netlist: no macros, and no buffers, which the flow
removes after synthesis."""

import collections
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

areas = dict(re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', open(LIBERTY).read()))
counts = collections.Counter(re.findall(r"^\s*(sg13g2_\w+|zrtr_\w+|RM_\w+)\s+\S+\s*\(", open(sys.argv[1]).read(), re.M))

own = {cell: n for cell, n in counts.items() if cell.startswith("sg13g2_") and not cell.startswith("sg13g2_buf_")}
flops = sum(n for cell, n in own.items() if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", cell))
area = sum(n * float(areas.get(cell, 0)) for cell, n in own.items())
print(f"own cells without buffers: {sum(own.values())} ({flops} flip-flops and latches), {area:.0f} um2")
print(f"buffers: {sum(n for cell, n in counts.items() if cell.startswith('sg13g2_buf_'))}")
print("macros: " + ", ".join(f"{n} {cell}" for cell, n in sorted(counts.items()) if not cell.startswith("sg13g2_")))
