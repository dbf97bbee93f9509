#!/bin/bash
set -u

if [ $# -ne 8 ]; then
  echo "usage: tools/eqcheck_mutants.sh NAME TOP 'FILES' 'BLACKBOXES' PATCH NETLIST THREADS BUDGET_S" >&2
  exit 5
fi

name=$1
top=$2
files=$3
blackboxes=$4
patch_file=$5
netlist=$6
threads=$7
budget=$8

platform_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
liberty="$platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  liberty="$liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib"
done

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its working folder.
root=$(pwd)
build=${BUILD:-build}
work=$(realpath "$build")/mutants/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"

for input in $netlist $patch_file; do
  if [ ! -f "$input" ]; then
    echo "eqcheck_mutants: FAIL, missing $input"
    exit 5
  fi
done

# MUTATED RTL
# The patch names the RTL files that it changes. Those are copied and patched, and take the place
# of the originals in the list.
changed=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
for file in $changed; do
  mkdir -p "$work/rtl/$(dirname "$file")"
  cp "$file" "$work/rtl/$file"
done
if ! patch --silent -p1 -d "$work/rtl" < "$patch_file"; then
  echo "eqcheck_mutants: FAIL, $patch_file does not apply"
  exit 5
fi
mutated=""
for file in $files; do
  if [ -f "$work/rtl/$file" ]; then
    mutated="$mutated $work/rtl/$file"
  else
    mutated="$mutated $file"
  fi
done

# REFERENCES
# The mutated RTL is the golden side, and the synthesized netlist of the unchanged RTL the
# candidate. The unchanged RTL against the same netlist is the control job, which must pass
# before a verdict on the mutant means anything.
lib_words=""
for file in $liberty; do
  lib_words="$lib_words --lib $file"
done
box_words=""
for module in $blackboxes; do
  box_words="$box_words --blackbox $module"
done
for side in original mutant; do
  sources=$files
  [ $side = mutant ] && sources=$mutated
  if ! gatesyn ref --top "$top" $lib_words $box_words --remove-port scan_out --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" $sources > "$work/$side.ref.log" 2>&1; then
    tail -5 "$work/$side.ref.log"
    echo "eqcheck_mutants: FAIL, no reference of the $side RTL"
    exit 5
  fi
done

# The netlist's copy declares the scan outputs as wires, as in the equivalence of the flow.
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'SCRIPT'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("eqcheck_mutants: no single scan_out output declaration in " + source)
open(target, "w").write(text)
SCRIPT
[ $? -eq 0 ] || exit 5
cp -r "$(dirname "$netlist")/1_synth_stages" "$work/in/stages"

# JOBS
# Mode reset compares both sides at the ports after the same reset, with registers free to differ
# in number and place, so the verdict is one of sequential equivalence from reset. Registers
# without a reset power up alike on both sides. Test mode and scan are held off. The top's AXI clock
# comes from a divider and a multiplexer, so the control rule is off, as in the flow's equivalence,
# and pulses on clocks and clears go unchecked.
quoted=$(for file in $liberty; do printf "'%s', " "$file"; done | sed 's/, $//')
job() {
  local side=$1
  cat > "$work/$side.yaml" <<EOF
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/netlist.v', 'in/$side.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: reset
registers: free
coarse_cells: true
golden_x: free
clock: ['clk_core']
reset: {rst_n: 0}
reset_cycles: 16
constants: {scan_en: 0, test_mode: 0}
unset_registers: coupled
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: $side.json
log_file: $side.eqcheck.log
trace_vcd: $side.vcd
EOF
}

cd "$work"
verdict() {
  local side=$1
  local status=0
  job "$side"
  eqcheck --config "$side.yaml" > "$side.run.log" 2>&1 || status=$?
  echo "$name $side: eqcheck exit $status, $(grep -m1 'Verdict:' "$side.run.log" | sed 's/.*\] //')"
  return $status
}

verdict original
control=$?
if [ $control -ne 0 ]; then
  echo "eqcheck_mutants: FAIL, the control job did not prove the unchanged RTL equal (see $work/original.run.log)"
  exit 5
fi
verdict mutant
exit $?
