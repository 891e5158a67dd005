#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_sdc.py  Functional constraints for a level's timing views
# ----------------------------------------------------------------------------
import re
import sys

# The views are written from the constraints of the routed level without
# set_driving_cell, which names the slow library and adds its delay to
# every arc, and without the shift clocks. Layout times them on core_clk and
# on the receive root beside the functional clocks, which would relate the
# receive inputs to the core_clk pin in the views.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read().replace("\\\n", " ")
kept = [line for line in text.splitlines()
        if not line.startswith("set_driving_cell") and not re.search(r"\bscan_(clk|core)\b", line)]
open(target, "w").write("\n".join(kept) + "\n")
