#!/usr/bin/env python3
"""March BIST of shiso_ckpt requested and read through the TAP, after its IDCODE.

The RTL of design.json runs by default; --netlist runs netlists in its place.
With --fault-instance, one macro's model copy under the output folder gets a
read bit stuck at 0 in that instance, and only that macro's flag may be set.
"""
import argparse
import glob
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from icarus import rtl_sources, simulate  # noqa: E402
from results import Results, die, need_files  # noqa: E402

CHECK = "bist_netlist"
MACROS_PER_LANE = 12
FLAG_COUNT = 50
READ_OUTPUT = re.compile(r"^(\s*)(\w+_out)\s*<=\s*(memory\[\w+\]);", re.M)


def faulty_models(models, module, out):
    """Copy the models, with a stuck read bit in the named module that only the selected instance uses."""
    copies = []
    found = False
    os.makedirs(out, exist_ok=True)
    for path in models:
        with open(path) as handle:
            text = handle.read()
        if re.search(rf"^module\s+{re.escape(module)}\b", text, re.M):
            text, count = READ_OUTPUT.subn(
                r"\1\2 <= \3 & ~({$bits(\2){faulty}} & ($bits(\2))'(1) << `CHECK_STUCK_BIT);", text)
            if count != 1:
                raise ValueError(f"{path}: no single read of memory into an output")
            declaration = ("\n  logic faulty;\n\n"
                           "  initial begin\n"
                           "    faulty = $sformatf(\"%m\") == `CHECK_STUCK_INSTANCE;\n"
                           "    if (faulty) $display(\"BIST FAULT %m\");\n"
                           "  end\n")
            text = re.sub(r"(\);\n)", r"\1" + declaration.replace("\\", "\\\\"), text, count=1)
            found = True
        copy = os.path.join(out, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if not found:
        raise ValueError(f"no model of {module}")
    return copies


def flag_name(index):
    if index >= MACROS_PER_LANE * 4:
        return f"table macro {index - MACROS_PER_LANE * 4}"
    lane, macro = divmod(index, MACROS_PER_LANE)
    bank, role = divmod(macro, 3)
    return f"lane {lane} bank {bank} {('state bank', 'value ring', 'meta ring')[role]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", action="append", default=[], help="top netlist, then the lane netlist")
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault-module", help="macro whose model copy gets the stuck bit")
    parser.add_argument("--fault-instance", help="instance path as %%m prints it")
    parser.add_argument("--fault-flag", type=int, help="the flag that the fault must set, 0 to 49; without it every flag must stay clear")
    parser.add_argument("--fault-bit", type=int, default=5)
    parser.add_argument("--idcode", type=lambda text: int(text, 16), default=0x25C4B001, help="expected IDCODE, hex")
    parser.add_argument("--polls", type=int, default=200)
    parser.add_argument("--scan-chains", type=int, default=36)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    results = Results(CHECK)
    os.makedirs(arguments.out, exist_ok=True)
    faulted = arguments.fault_module is not None
    if faulted and arguments.fault_instance is None:
        die(results, "a fault needs --fault-instance")

    if arguments.netlist:
        if not need_files(results, arguments.netlist):
            return results.close()
        sources = arguments.netlist
    else:
        if not need_files(results, [arguments.design]):
            return results.close()
        try:
            sources = rtl_sources(arguments.design, arguments.out, None)
        except (OSError, ValueError, KeyError) as error:
            die(results, f"cannot read the design's files: {error}")

    models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    defines = [f"BIST_SCAN_CHAINS={arguments.scan_chains}", f"BIST_POLLS={arguments.polls}"]
    if faulted:
        model_copy = os.path.join(arguments.out, "models")
        shutil.rmtree(model_copy, ignore_errors=True)
        try:
            models = faulty_models(models, arguments.fault_module, model_copy)
        except (OSError, ValueError) as error:
            die(results, f"faulty model not written: {error}")
        defines += [f'CHECK_STUCK_INSTANCE="{arguments.fault_instance}"', f"CHECK_STUCK_BIT={arguments.fault_bit}"]

    log = simulate(results, arguments, sources, defines, "scripts/sim/bist_tap_tb.sv", "bist_tap_tb", "bist", models)
    if "BIST END" not in log:
        die(results, f"the bench did not finish: {log.splitlines()[-1] if log else 'no output'}")

    source = "netlist " + " ".join(arguments.netlist) if arguments.netlist else "RTL of " + arguments.design
    print(f"{CHECK}: {source}" + (f", read bit {arguments.fault_bit} of {arguments.fault_instance} stuck at 0" if faulted else ""))
    if faulted:
        placed = re.findall(r"^BIST FAULT (.+)$", log, re.M)
        results.item(len(placed) == 1, "fault placed", " ".join(placed) or "no instance matched the path")

    idcode = re.findall(r"^BIST IDCODE ([01xz]{32})$", log, re.M)
    expected_idcode = f"0x{arguments.idcode:08X}"
    if not idcode:
        results.item(False, "IDCODE", f"no IDCODE read through the TAP, expected {expected_idcode}")
    elif re.fullmatch("[01]+", idcode[0]) is None:
        results.item(False, "IDCODE", f"read {idcode[0]} (binary), expected {expected_idcode}")
    else:
        read_idcode = f"0x{int(idcode[0], 2):08X}"
        results.item(read_idcode == expected_idcode, "IDCODE", f"read {read_idcode}, expected {expected_idcode}")

    polls = re.findall(r"^BIST STATUS (\d+) ([01xz]{53})$", log, re.M)
    if not polls:
        die(results, "no status read through the TAP")
    count, bits = polls[-1]
    status = bits[::-1]
    busy, done, fail = status[0], status[1], status[2]
    flags = status[3:3 + FLAG_COUNT]
    results.item(done == "1", "done through the TAP", f"after {int(count) + 1} status reads, busy {busy}")
    if done != "1":
        return results.close()

    expected = {arguments.fault_flag} if arguments.fault_flag is not None else set()
    results.item(fail == ("1" if expected else "0"), "fail bit", f"{fail}, expected {1 if expected else 0}")
    groups = [(f"lane {lane} flags", range(lane * MACROS_PER_LANE, (lane + 1) * MACROS_PER_LANE)) for lane in range(4)]
    groups.append(("table flags", range(4 * MACROS_PER_LANE, FLAG_COUNT)))
    for name, indices in groups:
        wrong = [index for index in indices if flags[index] != ("1" if index in expected else "0")]
        set_flags = [flag_name(index) for index in indices if flags[index] == "1"]
        detail = "set: " + ", ".join(set_flags) if set_flags else "all clear"
        if wrong:
            detail += "; wrong: " + ", ".join(f"{flag_name(index)} reads {flags[index]}" for index in wrong)
        results.item(not wrong, name, detail)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
