#!/bin/sh
set -eu
level=$1
top=$2
files=$3
netlist=$4
threads=$5
work_name=${6:-eqcheck}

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
work=$(realpath "$build")/$level/$work_name
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs come from the stitched chains in the netlist and from the lockup latches alone
# in the RTL, so both sides lose them. The scan enable is held at 0 in the job.
lib_words=""
for file in $liberty; do
  lib_words="$lib_words --lib $file"
done
gatesyn ref --top "$top" $lib_words --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" $files > "$work/reference.log" 2>&1

# NETLIST
# The netlist's copy declares the scan outputs as wires.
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
    sys.exit("eqcheck: no single scan_out output declaration in " + source)
open(target, "w").write(text)
SCRIPT
cp -r "$build/$level/1_synth_stages" "$work/in/stages"

# JOB
quoted=$(for file in $liberty; do printf "'%s', " "$file"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$quoted|" -e "s|@CLOCKS@|'clk_core'|" -e "s|@THREADS@|$threads|" \
  "$root/tools/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: exit $status (0 is equal, 1 not equal, 2 no answer), see $work/run.log" >&2
fi
exit $status
