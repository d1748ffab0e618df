#!/usr/bin/env python3
"""A copy of a final DEF with one spare moved by a site and another spare's input wired to a logic net."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

moved = re.search(r"(- spare_g000_inv2_0 \S+ .*?\( )(\d+) (\d+)( \))", text)
if not moved:
    sys.exit("no spare_g000_inv2_0 in " + source)
text = text[:moved.start(2)] + str(int(moved.group(2)) + 54) + text[moved.end(2):]

pin = "( spare_g001_nand2_0 A )"
if pin not in text:
    sys.exit("no " + pin + " in " + source)
text = text.replace(pin, "", 1)
nets = text.index("\nNETS ")
logic = re.compile(r"\n\s*- (_\d+_)( \( \S+ \S+ \))").search(text, nets)
if not logic:
    sys.exit("no logic net in " + source)
text = text[:logic.end(2)] + " " + pin + text[logic.end(2):]
open(target, "w").write(text)
print(f"moved spare_g000_inv2_0 by a site and put spare_g001_nand2_0/A on {logic.group(1)}")
