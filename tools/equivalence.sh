#!/usr/bin/env bash
# Equivalence of the synthesized and the placed netlist with the RTL, on the jobs that synth.tcl writes.
# RTL_DEFINES gives the RTL's defines (NAME=VALUE words, a derivative's memories and power gates).
# NETLIST names a functional ECO's result (8_final.v of a revision) in place of the placed netlist. Its
# gates come from two syntheses (the base's and the patched RTL's), which the hints of neither describe,
# and its direct proof against the RTL ran out of its 300 s budget on both grades. It is proved in two
# steps instead: the patched RTL against its synthesis (the synth job), then that synthesis against the
# ECO's netlist, gate level against gate level without hints (the eco job).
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

# the eco job: the placed job's settings, with the synthesized netlist (scan_out a plain wire there too)
# as the golden side and no hints
jobs="synth placed"
if [ -n "${NETLIST:-}" ]; then
  jobs="synth eco"
  sed -e '2s/ scan_out,//' -e 's/^  output \[7:0\] scan_out;$/  wire [7:0] scan_out;/' synth/rre.v > equivalence/synth.v
  grep -q '^  wire \[7:0\] scan_out;$' equivalence/synth.v && ! sed -n 2p equivalence/synth.v | grep -q scan_out \
    || { echo "equivalence: scan_out not found in synth/rre.v"; exit 1; }
  awk '
    /^input_paths:/ { print; print "  - [\x27equivalence/synth.v\x27, \x27equivalence/reference.v.boxes\x27]"; \
      print "  - [\x27equivalence/4_place.v\x27, \x27equivalence/reference.v.boxes\x27]"; skip = 1; next }
    skip && /^  - / { next }
    { skip = 0 }
    /^hints:/ { next }
    /^report_json:/ { print "report_json: \x27equivalence/eco.json\x27"; next }
    { print }
  ' synth/equivalence_placed.yml > synth/equivalence_eco.yml
fi

# Only exit 0 passes. Exit 2 (no answer within budget_wall_s) can hide a real difference.
status=0
for name in $jobs; do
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
  echo "equivalence, $name job: $result in $(( $(date +%s) - start )) s, log in $log"
done
exit $status
