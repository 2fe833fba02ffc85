"""Writes a copy of the abstract LEF with one pixel pin a track off and one record pin on the wrong layer."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def pin_block(name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in {source}")
    return match


# pix_tdata[5] moves 0.48 um north along the west edge
block = pin_block("pix_tdata[5]")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda rect: f"RECT {rect[1]} {float(rect[2]) + 0.48:.3f} {rect[3]} {float(rect[4]) + 0.48:.3f} ;",
               block.group(0))
text = text[:block.start()] + moved + text[block.end():]

# rec_tlast is drawn on Metal2 in place of Metal3
block = pin_block("rec_tlast")
text = text[:block.start()] + block.group(0).replace("LAYER Metal3", "LAYER Metal2") + text[block.end():]

open(target, "w").write(text)
