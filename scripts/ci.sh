#!/usr/bin/env bash
# Every CI step runs even after an earlier one failed; the last line counts them.
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL in $(( $(date +%s) - start )) s"
  fi
}

# reference model and the cases generated from it
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check --out tests/cases

# bench on the RTL, its coverage, and the mutants that it must catch
step function signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$jobs"

# bench runs with the hand-off checks bound inside the design
step handoff-sim make handoff-sim

# flow through placement, with the stages' own checks
step place make place
step floorplan make check
step equivalence make equivalence
step early signoff run signoff/rre.toml --early build/rre/4_place.def --out build/ci/early -j "$jobs"

# the 1.25 GHz grade: its configuration (which includes the locked limits) with the design check, and
# its flow through placement. Without the lock folder beside the checkout the lock check has nothing to
# compare, so the design check keeps the step from judging nothing.
step config-1g25 signoff run signoff/rre-1g25.toml --only lock,design --out build/ci/config-1g25
step place-1g25 make place GRADE=1g25
step early-1g25 signoff run signoff/rre-1g25.toml --early build/rre-1g25/4_place.def --out build/ci/early-1g25 -j "$jobs"

# the scan exit revision of both grades: its patched copy and design description, then its
# configuration's lock and design checks
step config-scan-exit bash -c 'make build/rre-scan-exit/design.json && signoff run signoff/rre-scan-exit.toml --only lock,design --out build/ci/config-scan-exit'
step config-1g25-scan-exit bash -c 'make build/rre-1g25-scan-exit/design.json GRADE=1g25 && signoff run signoff/rre-1g25-scan-exit.toml --only lock,design --out build/ci/config-1g25-scan-exit'

# the compact derivative with its power gates: its patched copy, its configuration's checks and the
# bench on its RTL, its flow through placement, its floorplan held to the plan and the early checks
step config-compact bash -c 'make build/rre-compact/design.json DERIVATIVE=compact && signoff run signoff/rre-compact.toml --only lock,design,bench --out build/ci/config-compact'
step gate-mutants-compact make gate-mutants DERIVATIVE=compact
step grid-blend-compact make grid-blend-sim DERIVATIVE=compact
step place-compact make place DERIVATIVE=compact
step gate-test-mutants-compact make gate-test-mutants DERIVATIVE=compact
step floorplan-compact make check DERIVATIVE=compact
step early-compact signoff run signoff/rre-compact.toml --early build/rre-compact/4_place.def --out build/ci/early-compact -j "$jobs"

# the memory derivative m128: its configuration's checks and the bench on its RTL, its flow through
# placement, its floorplan held to the plan and the early checks
step config-m128 bash -c 'make build/rre-m128/design.json DERIVATIVE=m128 && signoff run signoff/rre-m128.toml --only lock,design,bench --out build/ci/config-m128'
step gate-mutants-m128 make gate-mutants DERIVATIVE=m128
step place-m128 make place DERIVATIVE=m128
step gate-test-mutants-m128 make gate-test-mutants DERIVATIVE=m128
step floorplan-m128 make check DERIVATIVE=m128
step early-m128 signoff run signoff/rre-m128.toml --early build/rre-m128/4_place.def --out build/ci/early-m128 -j "$jobs"

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
