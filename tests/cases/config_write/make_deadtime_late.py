#!/usr/bin/env python3
# Dead time one pair late

import re

from mutant_patch import MutantPatch

patch = MutantPatch(__file__, "rtl/coincidence.sv", "deadtime_late.patch",
                    "Write the mutant patch that delays DEADTIME by one clock inside the coincidence block.")
original = patch.original

# Read a delayed copy in the module body
# Every use after the port list then reads the copy registered below, whatever the dead time logic
# looks like, so the mutant only needs the port line and the end of the port list. The port keeps
# its name for the instance in radio_trigger.sv.
port = re.compile(r"^\s*input\s+logic\s+\[15:0\]\s+cfg_deadtime\s*,")
ports = [number for number, line in enumerate(original) if port.match(line)]
if len(ports) != 1:
    patch.fail(f"{patch.source} has {len(ports)} port lines for cfg_deadtime, expected 1")
header_end = next((number for number in range(ports[0], len(original)) if original[number].strip() == ");"), None)
if header_end is None:
    patch.fail(f"{patch.source} has no ');' that closes the port list")

mutant = list(original)
uses = 0
for number in range(header_end + 1, len(mutant)):
    mutant[number], count = re.subn(r"\bcfg_deadtime\b", "cfg_deadtime_late", mutant[number])
    uses += count
if uses == 0:
    patch.fail(f"{patch.source} does not use cfg_deadtime after its port list")

# Register the dead time once more
# The reset value is that of the DEADTIME register.
mutant[header_end + 1:header_end + 1] = [
    "\n",
    "  logic [15:0] cfg_deadtime_late;\n",
    "\n",
    "  always_ff @(posedge clk or negedge rst_n) begin\n",
    "    if (!rst_n) begin\n",
    "      cfg_deadtime_late <= 16'd512;\n",
    "    end else begin\n",
    "      cfg_deadtime_late <= cfg_deadtime;\n",
    "    end\n",
    "  end\n",
]

patch.write(mutant)
