#!/usr/bin/env bash
# Every CI step runs even after an earlier one failed; the last line counts them.
#
# The steps run in lanes, one lane for each build folder, and up to CI_LANES lanes side by side.
# Steps within a lane run in order, since they share the lane's folder. Each lane's output is
# printed whole when it ends.
cd "$(dirname "$0")/.."

# make ci exports its own grade and derivative; each step names those it builds
unset GRADE CLK_EQ_PERIOD DERIVATIVE

jobs=${CI_JOBS:-4}
lanes=${CI_LANES:-4}
results=build/ci/lanes
rm -rf "$results"
mkdir -p "$results"

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  echo "run $name" >> "$results/$lane.status"
  if "$@"; then
    echo "pass $name" >> "$results/$lane.status"
    echo "--- $name: pass in $(( $(date +%s) - start )) s"
  else
    echo "FAIL $name" >> "$results/$lane.status"
    echo "--- $name: FAIL in $(( $(date +%s) - start )) s"
  fi
}

# reference model and the cases generated from it; bench on the RTL, its coverage, and the mutants
# that it must catch
lane_function() {
  step model python3 model/test_model.py
  step cases python3 model/gen_cases.py --check --out tests/cases
  step reset-reach-cases python3 scripts/test_reset_reach.py
  step reset-write-sim make reset-write-sim
  step function signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$jobs"
}

# flow through placement, with the stages' own checks; bench runs with the hand-off checks bound
# inside the design; the scan exit revision's patched copy, design description and configuration
lane_base() {
  step place make place
  step reset-reach make reset-reach
  step floorplan make check
  step equivalence make equivalence
  step early signoff run signoff/rre.toml --early build/rre/4_place.def --out build/ci/early -j "$jobs"
  step handoff-sim make handoff-sim
  step config-scan-exit bash -c 'make build/rre-scan-exit/design.json && signoff run signoff/rre-scan-exit.toml --only lock,design --out build/ci/config-scan-exit'
}

# the 1.25 GHz grade: its configuration (which includes the locked limits) with the design check, and
# its flow through placement. Without the lock folder beside the checkout the lock check has nothing to
# compare, so the design check keeps the step from judging nothing.
lane_1g25() {
  step config-1g25 signoff run signoff/rre-1g25.toml --only lock,design --out build/ci/config-1g25
  step place-1g25 make place GRADE=1g25
  step reset-reach-1g25 make reset-reach GRADE=1g25
  step early-1g25 signoff run signoff/rre-1g25.toml --early build/rre-1g25/4_place.def --out build/ci/early-1g25 -j "$jobs"
  step config-1g25-scan-exit bash -c 'make build/rre-1g25-scan-exit/design.json GRADE=1g25 && signoff run signoff/rre-1g25-scan-exit.toml --only lock,design --out build/ci/config-1g25-scan-exit'
}

# the compact derivative with its power gates: its patched copy, its configuration's checks and the
# bench on its RTL, its flow through placement, its floorplan held to the plan and the early checks
lane_compact() {
  step config-compact bash -c 'make build/rre-compact/design.json DERIVATIVE=compact && signoff run signoff/rre-compact.toml --only lock,design,bench --out build/ci/config-compact'
  step gate-mutants-compact make gate-mutants DERIVATIVE=compact GATE_MUTANT_JOBS="$jobs"
  step grid-blend-compact make grid-blend-sim DERIVATIVE=compact
  step place-compact make place DERIVATIVE=compact
  step reset-reach-compact make reset-reach DERIVATIVE=compact
  step gate-test-mutants-compact make gate-test-mutants DERIVATIVE=compact
  step floorplan-compact make check DERIVATIVE=compact
  step early-compact signoff run signoff/rre-compact.toml --early build/rre-compact/4_place.def --out build/ci/early-compact -j "$jobs"
}

# the memory derivative m128, the same way
lane_m128() {
  step config-m128 bash -c 'make build/rre-m128/design.json DERIVATIVE=m128 && signoff run signoff/rre-m128.toml --only lock,design,bench --out build/ci/config-m128'
  step gate-mutants-m128 make gate-mutants DERIVATIVE=m128 GATE_MUTANT_JOBS="$jobs"
  step place-m128 make place DERIVATIVE=m128
  step reset-reach-m128 make reset-reach DERIVATIVE=m128
  step gate-test-mutants-m128 make gate-test-mutants DERIVATIVE=m128
  step floorplan-m128 make check DERIVATIVE=m128
  step early-m128 signoff run signoff/rre-m128.toml --early build/rre-m128/4_place.def --out build/ci/early-m128 -j "$jobs"
}

# m128 at the 1.25 GHz grade: its configuration, its own synthesis and placement, the test-enable
# mutants on its placed netlist, its floorplan check and the early checks. Its RTL and bench are
# m128's, which the lane above runs.
lane_m128_1g25() {
  step config-m128-1g25 bash -c 'make build/rre-m128-1g25/design.json DERIVATIVE=m128-1g25 && signoff run signoff/rre-m128-1g25.toml --only lock,design --out build/ci/config-m128-1g25'
  step place-m128-1g25 make place DERIVATIVE=m128-1g25
  step reset-reach-m128-1g25 make reset-reach DERIVATIVE=m128-1g25
  step gate-test-mutants-m128-1g25 make gate-test-mutants DERIVATIVE=m128-1g25
  step floorplan-m128-1g25 make check DERIVATIVE=m128-1g25
  step early-m128-1g25 signoff run signoff/rre-m128-1g25.toml --early build/rre-m128-1g25/4_place.def --out build/ci/early-m128-1g25 -j "$jobs"
}

# Revision B of the memory derivative (release 1.8): its patched copy with the rail count patches, its
# configuration's lock, design and bench checks (the rail count cases among the bench runs), its own synthesis
# and placement at 1.125 GHz, the floorplan check and the early checks. The 1.25 GHz grade shares its RTL and
# bench, and its configuration's lock and design checks run.
lane_m128b() {
  step config-m128b bash -c 'make build/rre-m128b/design.json DERIVATIVE=m128b && signoff run signoff/rre-m128b.toml --only lock,design,bench --out build/ci/config-m128b'
  step config-m128b-1g25 bash -c 'make build/rre-m128b-1g25/design.json DERIVATIVE=m128b-1g25 && signoff run signoff/rre-m128b-1g25.toml --only lock,design --out build/ci/config-m128b-1g25'
  step place-m128b make place DERIVATIVE=m128b
  step reset-reach-m128b make reset-reach DERIVATIVE=m128b
  step reset-reach-m128b-1g25 make reset-reach DERIVATIVE=m128b-1g25
  step reset-write-sim-m128b make reset-write-sim DERIVATIVE=m128b
  step rails-bench make rails-bench DERIVATIVE=m128b
  step rails-bench-base make rails-bench-base DERIVATIVE=m128b
  step rails-mutants make rails-mutants DERIVATIVE=m128b
  step floorplan-m128b make check DERIVATIVE=m128b
  step early-m128b signoff run signoff/rre-m128b.toml --early build/rre-m128b/4_place.def --out build/ci/early-m128b -j "$jobs"
}

# Stuck-at test (release 1.9): the generator's own tests on the small netlists of tests/cases/atpg (a
# known redundant and a known undetected fault among them) and the engine's on its models, then a short
# pattern generation and pattern simulation on the packet unit's synthesized netlist with two chains.
# The capture constraints' early checks run in lane m128b, whose configuration has the mode.
lane_stuck_at() {
  step atpg-test make atpg-test
  step atpg-unit make atpg-unit
}

order="function base 1g25 compact m128 m128_1g25 m128b stuck_at"
for lane in $order; do
  while [ "$(jobs -rp | wc -l)" -ge "$lanes" ]; do wait -n; done
  ( "lane_$lane" > "$results/$lane.log" 2>&1 ) &
done
wait

passed=0
failed=0
failures=""
for lane in $order; do
  echo "##### lane $lane"
  cat "$results/$lane.log"
  if [ ! -s "$results/$lane.status" ]; then
    failed=$((failed + 1))
    failures="$failures lane-$lane"
    echo "lane $lane ran no step"
    continue
  fi
  # a step that started and gave no verdict (its lane was killed) counts as failed
  while read -r name; do
    case "$(grep -E "^(pass|FAIL) $name\$" "$results/$lane.status" | head -1)" in
      pass*) passed=$((passed + 1)) ;;
      FAIL*) failed=$((failed + 1)); failures="$failures $name" ;;
      *) failed=$((failed + 1)); failures="$failures $name"; echo "step $name gave no verdict" ;;
    esac
  done < <(awk '$1 == "run" { print $2 }' "$results/$lane.status")
done

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
