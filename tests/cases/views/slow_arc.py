# Delay one clock-to-output arc of a Liberty view by 0.4 ns

import re
import sys

PORT = "scan_out[1]"
DELAY_NS = 0.4

text = open(sys.argv[1]).read()
pin = re.search(r'^    pin\("' + re.escape(PORT) + r'"\) \{\n.*?^    \}$', text, re.S | re.M)
if not pin:
    sys.exit(f"slow_arc: the view has no pin {PORT}")

# Find the late arc, the rising_edge group without an sdf_cond
late = None
for arc in re.finditer(r"^      timing\(\) \{\n.*?^      \}$", pin.group(0), re.S | re.M):
    if "timing_type : rising_edge;" in arc.group(0) and "sdf_cond" not in arc.group(0):
        late = arc.group(0)
        break
if late is None:
    sys.exit(f"slow_arc: {PORT} has no late clock-to-output arc")


# Add the delay to both of its delay tables
def delayed(table):
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + DELAY_NS:.5f}",
                    table.group(2))
    return table.group(1) + values + table.group(3)


changed = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\n\s*values\()(.*?)(\);)", delayed, late, flags=re.S)
text = text.replace(pin.group(0), pin.group(0).replace(late, changed))
open(sys.argv[2], "w").write(text)
print(f"slow_arc: late clock-to-output of {PORT} delayed by {DELAY_NS} ns")
