import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist


def main():
    view = sys.argv[1] if len(sys.argv) > 1 else "rtl"
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        sys.exit("reset_xcheck: SIMULATE is not set (the simulator command from the make include)")
    work = Path(f"build/reset_xcheck/{view}")
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    sources = [str(path) for path in sorted(Path("sim").glob("fakeram*.v"))]
    sources += [str(path) for path in sorted(Path("sim").glob("fakeregfile*.v"))]
    if view == "rtl":
        sources.append("sim/asap7_cells.v")
        sources += json.loads(Path("designs/nrb_top.json").read_text())["files"]
    elif view == "netlist":
        sources += [str(path) for path in netlist.write_cell_models(work / "models")]
        sources += [str(netlist.latest_netlist("nrb_top")), str(netlist.latest_netlist("nrb_chan"))]
    else:
        sys.exit(f"reset_xcheck: unknown view {view}, expected rtl or netlist")
    sources.append("scripts/reset_xcheck_tb.sv")
    for source in sources:
        if not Path(source).exists():
            sys.exit(f"reset_xcheck: missing {source}")
    (work / "files.f").write_text("\n".join(sources) + "\n")

    # SIMULATION
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run(simulate.split() + [str(work / "files.f"), "reset_xcheck_tb"],
                                stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    for line in text.splitlines():
        if "reset_xcheck" in line or "checked" in line or "FAIL" in line or "rror" in line:
            print(line)
    passed = result.returncode == 0 and "reset_xcheck: pass" in text
    print(f"reset_xcheck {view}: {'PASS' if passed else 'FAIL'} (log {log})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
