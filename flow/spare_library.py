#!/usr/bin/env python3
"""Cells that synthesis may not use when it maps logic for a metal-only ECO: every cell of the given
Liberty files but the spare cells' masters (flow/spare_cells.tcl), the flops and clock gate that the
layout's registers already are, and the tie cells. Prints one name a line, for DONT_USE."""

import gzip
import re
import sys

# The spare set's logic masters; flops map to the spare SDFHx1 through their plain twin DFFHQNx1
ALLOWED = {
    "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R",
    "AO22x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
    "DFFHQNx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R",
    "TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R",
}

names = []
for path in sys.argv[1:]:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and match.group(1) not in ALLOWED:
                names.append(match.group(1))
if not names:
    sys.exit("spare_library: no cells read")
print("\n".join(sorted(set(names))))
