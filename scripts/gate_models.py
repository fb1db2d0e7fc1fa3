import os
import re
import subprocess
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SCRIPTS = Path(__file__).resolve().parent


class CannotMeasure(Exception):
    pass


def run(command, log, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"{Path(command[0]).name} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotMeasure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return result.stdout


def cell_models(work):
    # The kit ships regular-Vt models only. The LVT and SLVT cells behave
    # alike, so run-time copies are made with the module names renamed.
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [CELL_MODELS / "empty.v"]
    if len(files) < 6 or not all(path.exists() for path in files):
        raise CannotMeasure(f"the cell models are missing from {CELL_MODELS}")
    copies = []
    for suffix in ("L", "SL"):
        for source in files:
            target = work / "cells" / f"{source.stem}_{suffix}.v"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text()))
            copies.append(target)
    return files + copies


def netlist_of(path, work, timeout=600):
    if path.suffix != ".odb":
        return path
    netlist = work / f"{path.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path}\nsource {SCRIPTS / 'sim_names.tcl'}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", work, timeout)
    return netlist
