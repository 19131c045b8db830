# Turn the first AND gate of a netlist into an OR

import sys

text = open(sys.argv[1]).read()
if "sg13g2_and2_1 " not in text:
    sys.exit("and_to_or: the netlist has no sg13g2_and2_1")
open(sys.argv[2], "w").write(text.replace("sg13g2_and2_1 ", "sg13g2_or2_1 ", 1))
print("and_to_or: one AND gate turned into an OR")
