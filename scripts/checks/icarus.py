"""Icarus runs of the project's RTL or netlists with the kit's cells and the macro models."""
import glob
import json
import os
import shutil
import sys

from results import die, kit_flavours, last_error, run_logged


def rtl_sources(design, out, patch):
    """design.json's files, with the TAP's state enum cast for Icarus and an optional patch applied to a copy."""
    with open(design) as handle:
        files = json.load(handle)["files"]
    copy_root = os.path.join(out, "src")
    if patch:
        for path in files:
            os.makedirs(os.path.join(copy_root, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(path, os.path.join(copy_root, path))
        code, log = run_logged(["patch", "-p1", "-d", copy_root, "-i", os.path.abspath(patch)], os.path.join(out, "patch.log"), 60)
        if code != 0:
            raise OSError(f"patch {patch} does not apply: {last_error(log)}")
        files = [os.path.join(copy_root, path) for path in files]

    return list(files)


def simulate(results, arguments, sources, defines, bench, top, tag, models=None):
    """Compile and run one bench with the kit cells and macro models; return the log text."""
    cells = os.path.join(arguments.out, "asap7_cells.v")
    code, log = run_logged([sys.executable, "scripts/sim/kit_cells.py", "--kit", arguments.kit,
                            "--flavours", ",".join(kit_flavours(sources)), "--out", cells],
                           os.path.join(arguments.out, "cells.log"), 300)
    if code != 0:
        die(results, f"cell models not written: {last_error(log)}")
    if models is None:
        models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    if not models:
        die(results, f"no macro models in {arguments.models}")
    image = os.path.join(arguments.out, f"{tag}.vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", image] + [f"-D{define}" for define in defines] + [bench, cells] + models + sources
    code, log = run_logged(command, os.path.join(arguments.out, f"{tag}_compile.log"), arguments.timeout)
    if code != 0:
        die(results, f"iverilog failed ({'time-out' if code is None else code}): {last_error(log)}")
    code, log = run_logged(["vvp", "-n", image], os.path.join(arguments.out, f"{tag}_simulate.log"), arguments.timeout)
    if code != 0:
        die(results, f"simulation failed ({'time-out' if code is None else code}): {last_error(log)}")
    return log
