# Drop the VDD strap at x = 471 um from an abstract

import re
import sys

text = open(sys.argv[1]).read()
supply = re.search(r"^  PIN VDD\n.*?^  END VDD$", text, re.S | re.M)
if not supply:
    sys.exit("drop_strap: the abstract has no pin VDD")
kept = [line for line in supply.group(0).splitlines() if not re.match(r"\s*RECT +471 ", line)]
dropped = len(supply.group(0).splitlines()) - len(kept)
if dropped == 0:
    sys.exit("drop_strap: VDD has no strap at x = 471 um")
open(sys.argv[2], "w").write(text.replace(supply.group(0), "\n".join(kept)))
print(f"drop_strap: {dropped} shapes of the VDD strap at x = 471 um dropped")
