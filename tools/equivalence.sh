#!/usr/bin/env bash
# Equivalence of the synthesized and the placed netlist with the RTL, on the jobs that synth.tcl writes
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
cd "$(realpath "$1")"
mkdir -p equivalence

# reference without scan_out, on the libraries of the job
libs=$(grep '^liberty_files:' synth/equivalence_placed.yml | grep -o "'[^']*'" | tr -d "'" | sed 's/^/--lib /')
[ -n "$libs" ] || { echo "equivalence: no libraries in synth/equivalence_placed.yml"; exit 1; }
gatesyn ref --top "$TOP" $libs --remove-port scan_out --ignore-assertions \
  --findings equivalence/reference.found -o equivalence/reference.v $RTL_FILES > equivalence/reference.log 2>&1 \
  || { tail -20 equivalence/reference.log; exit 1; }

# placed netlist without scan_out, which turns into a plain wire
awk '
  header && /^ *scan_out,$/ { dropped++; next }
  header && /\);/ { header = 0 }
  /^ *output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire"); declared++ }
  { print }
  END { if (dropped != 1 || declared != 1) { print "equivalence: scan_out not found in 4_place.v" > "/dev/stderr"; exit 1 } }
' header=1 4_place.v > equivalence/4_place.v

# Only exit 0 passes. Exit 2 (no answer within budget_wall_s) can hide a real difference.
status=0
for name in synth placed; do
  job=synth/equivalence.yml
  [ $name = synth ] || job=synth/equivalence_$name.yml
  log=equivalence/$name.log
  start=$(date +%s)
  if eqcheck --config $job > $log 2>&1; then
    result=pass
    grep -h 'Verdict: EQUIVALENT' $log || { result="FAIL (no verdict line)"; status=1; }
  else
    result="FAIL (exit $?)"
    status=1
    tail -20 $log
  fi
  echo "equivalence, $name netlist: $result in $(( $(date +%s) - start )) s, log in $log"
done
exit $status
