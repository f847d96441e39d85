#!/usr/bin/env bash
# Equivalence of the synthesized and the placed netlist with the RTL, on the jobs that synth.tcl writes.
# NETLIST names another netlist of the folder in place of the placed one (a revision's ECO result), and
# RTL_DEFINES the RTL's defines (NAME=VALUE words, a derivative's memories and power gates).
set -euo pipefail
netlist=${NETLIST:-4_place.v}

# eqcheck refuses paths through links and inputs in its own folder
cd "$(realpath "$1")"
mkdir -p equivalence

# reference without scan_out, on the libraries of the job
libs=$(grep '^liberty_files:' synth/equivalence_placed.yml | grep -o "'[^']*'" | tr -d "'" | sed 's/^/--lib /')
[ -n "$libs" ] || { echo "equivalence: no libraries in synth/equivalence_placed.yml"; exit 1; }
defines=$(for define in ${RTL_DEFINES:-}; do printf -- '-D %s ' "$define"; done)
gatesyn ref --top "$TOP" $libs $defines --remove-port scan_out --ignore-assertions \
  --findings equivalence/reference.found -o equivalence/reference.v $RTL_FILES > equivalence/reference.log 2>&1 \
  || { tail -20 equivalence/reference.log; exit 1; }

# placed (or NETLIST's) netlist without scan_out, which turns into a plain wire
awk '
  header && /^ *scan_out,$/ { dropped++; next }
  header && /\);/ { header = 0 }
  /^ *output \[[0-9]+:0\] scan_out;$/ { sub(/output/, "wire"); declared++ }
  { print }
  END { if (dropped != 1 || declared != 1) { print "equivalence: scan_out not found in " netlist > "/dev/stderr"; exit 1 } }
' header=1 netlist="$netlist" "$netlist" > equivalence/4_place.v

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
