#!/usr/bin/env python3
# Delay and pre-trigger copies that follow their registers

import re

from mutant_patch import MutantPatch

patch = MutantPatch(__file__, "rtl/run_control.sv", "copies_follow.patch",
                    "Write the mutant patch that inverts the condition under which the run control copies DELAY "
                    "and PRETRIG.")
original = patch.original

# Find the branch that loads both copies
# The copies are the only registers loaded from the cfg_delay and cfg_pretrig ports, so the
# branch is the nearest else-if above both loads, whatever its condition reads.
loads = {}
for name in ("cfg_delay", "cfg_pretrig"):
    lines = [number for number, line in enumerate(original) if re.search(rf"<=\s*{name}\s*;", line)]
    if len(lines) != 1:
        patch.fail(f"{patch.source} loads {name} in {len(lines)} places, expected 1")
    loads[name] = lines[0]
branch = re.compile(r"^(\s*end\s+else\s+if\s*)\((.*)\)(\s*begin\s*)$")
above = [number for number in range(min(loads.values()) - 1, -1, -1) if branch.match(original[number])]
if not above:
    patch.fail(f"{patch.source} has no else-if branch above the loads of cfg_delay and cfg_pretrig")
number = above[0]
between = original[number + 1:max(loads.values())]
if any(re.search(r"\b(if|else|end)\b", line) for line in between):
    patch.fail(f"{patch.source} loads cfg_delay and cfg_pretrig in different branches")

# Invert the condition
mutant = list(original)
head, condition, tail = branch.match(original[number].rstrip("\n")).groups()
mutant[number] = f"{head}(!({condition})){tail}\n"

patch.write(mutant, f", condition '{condition}' inverted")
