"""The clock report must fail on a register that no clock reaches.

The routed top's netlist is copied with one register's clock pin tied low,
the clock report is run on that copy and the partition's final layout, and
this script passes only if the report fails and names that register. The
real report is left alone: the copy's report goes to build/flat/bad_input.
"""
import os
import re
import shutil
import subprocess
import sys

REGISTER = r"\u_apb/copy_lost[44]$_DFF_P_"
STAGE = "bad_clock"


def main():
    top = "build/nrb_top"
    for name in ("final.v", "final.spef"):
        if not os.path.exists(os.path.join(top, name)):
            print(f"clock_report_bad_input: {top}/{name} is missing")
            return 1
    text = open(os.path.join(top, "final.v")).read()
    start = text.find(REGISTER + " ")
    if start < 0:
        print(f"clock_report_bad_input: {REGISTER} not found in the top's netlist")
        return 1
    end = text.index(";", start)
    statement = text[start:end]
    broken, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(1'b0)", statement)
    if count != 1:
        print(f"clock_report_bad_input: {REGISTER} has {count} clock pins")
        return 1
    with open(os.path.join(top, STAGE + ".v"), "w") as out:
        out.write(text[:start] + broken + text[end:])
    shutil.copyfile(os.path.join(top, "final.spef"), os.path.join(top, STAGE + ".spef"))

    report = "build/flat/bad_input/clock_report.txt"
    env = dict(os.environ, TOP_STAGE=STAGE, REPORT=report)
    with open("build/flat/bad_input.log" if os.path.isdir("build/flat") else os.devnull, "w") as log:
        result = subprocess.run(os.environ["PNR"].split() + ["scripts/clock_report.tcl"], env=env,
                                stdout=log, stderr=subprocess.STDOUT)
    name = REGISTER.lstrip("\\")
    expected = f"FAIL {name}/CLK: a register that no clock reaches"
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    found = expected in lines
    print(f"clock report on the bad input: exit {result.returncode}, "
          f"{'names' if found else 'does not name'} {name}")
    return 0 if result.returncode != 0 and found else 1


if __name__ == "__main__":
    sys.exit(main())
