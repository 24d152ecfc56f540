#!/usr/bin/env python3
"""Copies one corner's Liberty model and constraints with the qtr_clk_out arc removed."""

import re
import shutil
import sys

views, target, corner = sys.argv[1:4]
with open(f'{views}/sts_{corner}.lib') as source:
    liberty = source.read()
pin = re.search(r'    pin\("qtr_clk_out"\) \{\n.*?\n    \}\n', liberty, re.S)
if not pin or 'timing()' not in pin.group(0):
    sys.exit(f'{views}/sts_{corner}.lib has no qtr_clk_out arc to remove')
stripped = re.sub(r'      timing\(\) \{\n.*?\n      \}\n', '', pin.group(0), flags=re.S)
with open(f'{target}/sts_{corner}.lib', 'w') as output:
    output.write(liberty[:pin.start()] + stripped + liberty[pin.end():])
shutil.copy(f'{views}/sts_{corner}.sdc', target)
