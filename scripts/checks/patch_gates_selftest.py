"""patch_gates.py must refuse each gate list in which one gate has the wrong master.

usage: patch_gates_selftest.py NETLIST SYNTH_LOG SWAPS FOLDER
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/shiso_ckpt_eco"))
import patch_gates  # noqa: E402

netlist, synth_log, swaps_path, folder = sys.argv[1:5]
os.makedirs(folder, exist_ok=True)
with open(swaps_path) as file:
    swaps = [line.split() for line in file if line.strip() and not line.startswith("#")]
if not swaps:
    raise SystemExit("patch_gates_selftest: %s lists no swap" % swaps_path)

gate = patch_gates.Patch.gate
failed = []
for name, master in swaps:
    seen = []

    def swapped(self, gate_name, gate_master, **pins):
        if gate_name == name:
            seen.append(gate_name)
            gate_master = master
        return gate(self, gate_name, gate_master, **pins)

    patch_gates.Patch.gate = swapped
    sys.argv = ["patch_gates.py", netlist, synth_log, os.path.join(folder, "gates.txt"),
                os.path.join(folder, "patch.rpt")]
    try:
        patch_gates.main()
    except SystemExit as refusal:
        if seen and "differs" in str(refusal):
            print("patch_gates_selftest: %s as %s refused: %s" % (name, master, refusal))
        else:
            failed.append("%s as %s stopped for another reason: %s" % (name, master, refusal))
        continue
    failed.append("%s as %s %s" % (name, master, "passed" if seen else "is not a gate of the patch"))
patch_gates.Patch.gate = gate
if failed:
    raise SystemExit("FAIL patch_gates_selftest: " + "; ".join(failed))
print("patch_gates_selftest: all %d swapped gates refused" % len(swaps))
