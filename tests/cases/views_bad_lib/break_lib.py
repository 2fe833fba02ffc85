"""Writes a copy of a Liberty view in which the setup constraint of pix_tlast is 0.2 ns larger."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pin = re.search(r'pin\("pix_tlast"\) \{.*?timing_type : setup_rising;.*?values\("([-0-9.]+)"\);', text, re.S)
if not pin:
    sys.exit(f"no setup arc on pix_tlast in {source}")
value = float(pin.group(1)) + 0.2
text = text[:pin.start(1)] + f"{value:.5f}" + text[pin.end(1):]

open(target, "w").write(text)
