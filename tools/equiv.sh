#!/bin/bash
set -euo pipefail
level=$1

# NETLIST
netlist=${2:-}
if [ -z "$netlist" ]; then
    netlist=$(ls -t build/signoff/$level/layout/final.v build/$level/final.v build/$level/5_route.v \
        build/$level/4_cts.v build/$level/3_place.v 2>/dev/null | head -1 || true)
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
    echo "equiv $level: no stitched netlist found" >&2
    exit 1
fi
stages=build/$level/synth/stages
if [ ! -d "$stages" ]; then
    echo "equiv $level: no synthesis stages in $stages" >&2
    exit 1
fi

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p build/equiv/$level
work=$(realpath build/equiv/$level)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# LIBRARIES AND CLOCKS
libs=$(tclsh <<'EOF'
source flow/platform.tcl
puts [concat [cell_libs SS] $macro_libs]
EOF
)
case $level in
    nrb_chan) clocks="'core_clk'"; boxes=(); ;;
    nrb_top) clocks="'core_clk', 'pclk', 'scan_clk'"; boxes=(--blackbox nrb_chan) ;;
    *) echo "equiv: unknown level $level" >&2; exit 1 ;;
esac
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")

# REFERENCE
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/out/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

# The scan outputs leave the netlist copy as they left the reference.
python3 - "$netlist" "$work/in/net.v" "$level" <<'EOF'
import re, sys
source, target, level = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(level) + r"\s*\(.*?\);", text, re.S)
ports = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*\))", "", header.group(0))
text = text[:header.start()] + ports + text[header.end():]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\])\s+scan_out;", r"wire \1 scan_out;", text)
if count != 1:
    sys.exit(f"scan_out declaration of {level} not found in {source}")
open(target, "w").write(text)
EOF

# JOB
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-3600}
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# PROOF
echo "equiv $level: $netlist against the RTL"
start=$(date +%s)
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/out/run.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
tail -5 "$work/out/run.log"
if [ $status -eq 0 ]; then
    echo "equiv $level: PASS in $seconds s"
else
    echo "equiv $level: FAIL (exit $status) after $seconds s, log $work/out/run.log"
fi
exit $status
