import os
import re
import subprocess
from pathlib import Path

LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def run_tool(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise CheckError(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}: " + " | ".join(tail))


# Typical Liberty of every Vt that the masters use. The SEQ files are plain
# text, the others are compressed.
def liberty_files(masters):
    vts = sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(\w+)$", master))})
    files = []
    for vt in vts:
        if vt not in VT_NAMES:
            raise CheckError(f"no Liberty for Vt {vt}")
        for group, date in LIBRARY_GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = LIBRARY_DIR / f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_{date}{suffix}"
            if not path.is_file():
                raise CheckError(f"no Liberty {path}")
            files.append(path)
    return files


# Cell models from read_liberty. It leaves out the clock gate, whose model is
# tests/cases/ICGx1_ASAP7_75t_R.sv.
def write_models(masters, models, work):
    files = liberty_files(masters)
    models.unlink(missing_ok=True)
    script = work / "cell_models.ys"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in files]
    commands.append(f"write_verilog -noattr {models.resolve()}")
    script.write_text("\n".join(commands) + "\n")
    run_tool(["yosys", "-q", "-s", str(script)], work / "cell_models.log", 600)
    return files


def netlist_masters(netlist):
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
