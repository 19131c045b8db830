# Move one pin of an abstract 2 um along its edge

import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN seq_gate\[3\]\n.*?^  END seq_gate\[3\]$", text, re.S | re.M)
if not pin:
    sys.exit("move_pin: the abstract has no pin seq_gate[3]")
rect = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x1 + 2:g} {y1:g} {x2 + 2:g} {y2:g} ;")
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
print(f"move_pin: seq_gate[3] moved from x = {(x1 + x2) / 2:g} to {(x1 + x2) / 2 + 2:g} um")
