"""Writes a deliberately wrong copy of a view, for the checks to reject.

make_fault.py sdc|model IN OUT
"""

import re
import sys

kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "sdc":
    # The ADC inputs' late budget, 5 ps longer
    text, count = re.subn(r"(-max )300( \$adc_inputs)", r"\g<1>305\2", text, count=1)
elif kind == "model":
    # The first clk_q setup arc of cfg_data[0], 5 ps longer
    pin = text.index('pin("cfg_data[0]")')
    match = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)').search(text, pin)
    count = 0
    if match:
        text = text[:match.start(2)] + f"{float(match.group(2)) + 5:.5f}" + text[match.end(2):]
        count = 1
else:
    sys.exit(f"unknown fault {kind}")
if count != 1:
    sys.exit(f"FAIL nothing to change in {source}")
open(target, "w").write(text)
print(f"wrote {target}")
