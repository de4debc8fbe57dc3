"""Prints the number of SRAM macros that a design holds: NUM_CH channels of 32-bit metric words in the macro's word.

NUM_CH is the default of the top module's parameter, and the macro's word width is the number of A_DOUT pins in
its LEF. usage: python3 scripts/sram_count.py DESIGN.json MACRO.lef
"""
import json
import math
import re
import sys
from pathlib import Path

CHANNEL_WORD_BITS = 32


def channels(design):
    top = design["top"]
    for name in design["files"]:
        module = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", Path(name).read_text(), re.M | re.S)
        if module:
            found = re.findall(r"\bparameter\s+int\s+NUM_CH\s*=\s*(\d+)", module.group(1))
            if len(found) != 1:
                raise SystemExit(f"sram_count: {len(found)} NUM_CH parameters in module {top} of {name}")
            return int(found[0])
    raise SystemExit(f"sram_count: no module {top} in the design's files")


def word_bits(lef):
    pins = re.findall(r"^\s*PIN\s+A_DOUT\[\d+\]", Path(lef).read_text(), re.M)
    if not pins:
        raise SystemExit(f"sram_count: no A_DOUT pin in {lef}")
    return len(pins)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    design = json.loads(Path(sys.argv[1]).read_text())
    print(math.ceil(channels(design) * CHANNEL_WORD_BITS / word_bits(sys.argv[2])))


main()
