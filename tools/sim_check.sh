#!/bin/bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_check.sh OUT PASS [--replace FILE]... -- SOURCES AND OPTIONS" >&2
  exit 2
fi

out=$1
pass=$2
shift 2

replacements=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --replace)
      replacements+=("$2")
      shift 2
      ;;
    *)
      echo "sim_check: unknown option $1" >&2
      exit 2
      ;;
  esac
done
[ $# -gt 0 ] && shift

mkdir -p "$out"
log=$out/sim.log

# SOURCES
# A replacement takes the place of the listed file named after the module that it
# declares, or is added.
module_of() {
  sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$1" | head -1
}

arguments=()
used=()
for argument in "$@"; do
  case $argument in
    *.sv|*.v)
      chosen=$argument
      for replacement in "${replacements[@]}"; do
        if [ -f "$replacement" ] && [ "$(module_of "$replacement")" = "$(basename "${argument%.*}")" ]; then
          chosen=$replacement
          used+=("$replacement")
        fi
      done
      if [ ! -f "$chosen" ]; then
        echo "sim_check: FAIL, missing source $chosen" | tee "$log"
        exit 1
      fi
      arguments+=("$chosen")
      ;;
    *)
      arguments+=("$argument")
      ;;
  esac
done

for replacement in "${replacements[@]}"; do
  if [ ! -f "$replacement" ]; then
    echo "sim_check: FAIL, missing replacement $replacement" | tee "$log"
    exit 1
  fi
  if [[ ! " ${used[*]} " == *" $replacement "* ]]; then
    arguments=("$replacement" "${arguments[@]}")
  fi
done

# RUN
if ! command -v poppy > /dev/null; then
  echo "sim_check: FAIL, poppy is not on PATH" | tee "$log"
  exit 1
fi

echo "poppy sim --threads 1 --build-threads 2 ${arguments[*]}" > "$out/command"
poppy sim --threads 1 --build-threads 2 "${arguments[@]}" > "$log" 2>&1
status=$?

# VERDICT
# Only exit 0 with the bench's own pass line and no error line passes.
if [ $status -ne 0 ]; then
  grep -E "FAIL|rror" "$log" | head -30
  echo "sim_check: FAIL, poppy exited with $status (log $log)"
  exit 1
fi
if grep -qE "FAIL|Error|error" "$log"; then
  grep -E "FAIL|Error|error" "$log" | head -30
  echo "sim_check: FAIL, the log reports errors (log $log)"
  exit 1
fi
if ! grep -q "$pass" "$log"; then
  tail -20 "$log"
  echo "sim_check: FAIL, no line '$pass' in $log"
  exit 1
fi

grep "$pass" "$log"
exit 0
