# Drop the pulse-sync multicycle path from a plain constraints file

import sys

COMMAND = "set_multicycle_path -setup 2 -from [get_ports {smp_sync}]"

lines = open(sys.argv[1]).read().split("\n")
kept = []
dropped = 0
index = 0
while index < len(lines):
    end = index
    while lines[end].endswith("\\"):
        end += 1
    command = " ".join(line.rstrip("\\").strip() for line in lines[index:end + 1])
    if command == COMMAND:
        dropped += 1
    else:
        kept.extend(lines[index:end + 1])
    index = end + 1
if dropped != 1:
    sys.exit(f"drop_exception: found '{COMMAND}' {dropped} times")
open(sys.argv[2], "w").write("\n".join(kept))
print(f"drop_exception: wrote {sys.argv[2]} without '{COMMAND}'")
