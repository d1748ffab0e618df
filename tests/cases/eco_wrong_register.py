#!/usr/bin/env python3
import sys

# The status read is qualified by the compare stage's lookup bit instead of its configuration bit.
source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()
wrong = text.replace("qn:u_result.compare_cfg$_DFF_P_", "qn:u_result.compare_lookup$_DFF_P_", 1)
if wrong == text:
    sys.exit(f"eco_wrong_register: no compare_cfg reference in {source}")
with open(target, "w") as stream:
    stream.write(wrong)
print(f"eco_wrong_register: compare_cfg replaced by compare_lookup in {target}")
