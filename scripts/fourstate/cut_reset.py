#!/usr/bin/env python3
import re
import sys

# A copy of a netlist with the asynchronous reset of the named reset flops
# tied off. Both stages of a synchronizer must be cut, because either stage
# alone still passes the reset on.
source, target, pattern = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
cell = re.compile(r"(DFFASRHQNx\d_ASAP7_75t_\w+\s+(\S+)\s*\()(.*?)(\);)", re.S)
cut = []


def tie(match):
    if pattern not in match.group(2):
        return match.group(0)
    cut.append(match.group(2))
    pins = re.sub(r"\.RESETN\([^)]*\)", ".RESETN(1'b1)", match.group(3))
    return match.group(1) + pins + match.group(4)


text = cell.sub(tie, text)
if not cut:
    sys.exit(f"no reset flop matches {pattern}")
open(target, "w").write(text)
for name in cut:
    print(f"reset cut: {name}")
