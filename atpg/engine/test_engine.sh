#!/bin/bash
# Engine tests: known answers, reference checks, repeatability, simulate mode and bad inputs.
set -u

build=${1:?usage: test_engine.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/atpg/engine
check="python3 $here/check_engine.py"
mkdir -p "$build"
build=$(cd "$build" && pwd)
engine=$build/atpg-engine
work=$build/engine-tests
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
pass() { passed=$((passed + 1)); }
fail() { failed=$((failed + 1)); echo "FAIL $*"; }

# build
if ! g++ -O2 -std=c++17 -pthread -o "$engine" "$here"/*.cpp; then
    echo "FAIL build"
    echo "0 passed, 1 failed"
    exit 1
fi

# known answers: PODEM with SAT behind it, PODEM alone, and SAT alone (no backtrack allowed),
# each once without and once after random patterns
for model in "$cases"/*.model; do
    name=$(basename "$model" .model)
    case $name in bad_* | shift_*) continue ;; esac
    configs=("--backtracks 100" "--backtracks 100 --sat-conflicts 0" "--backtracks 0")
    [ -f "$cases/$name.args" ] && configs=("$(cat "$cases/$name.args")")
    for config in "${!configs[@]}"; do
        for batches in 0 1000; do
            out=$work/$name-$config-$batches
            mkdir -p "$out"
            if ! "$engine" --model "$model" --out "$out" ${configs[$config]} --seed 1 --threads 2 \
                --random-batches $batches 2>"$out/stderr"; then
                fail "$name (${configs[$config]}, $batches random batches): engine exit, $(tail -1 "$out/stderr")"
                continue
            fi
            if $check check "$model" "$out" --expect "$cases/$name.expect"; then
                pass
            else
                fail "$name (${configs[$config]}, $batches random batches): results differ from the expected answers"
            fi
        done
    done
done

# the checker must reject a wrong answer
sed 's/^consensus\/0 UR$/consensus\/0 DT/' "$cases/reconvergent.expect" >"$work/wrong.expect"
if $check check "$cases/reconvergent.model" "$work/reconvergent-0-0" --expect "$work/wrong.expect" >/dev/null; then
    fail "checker accepted a wrong expected answer"
else
    pass
fi

# random small models against exhaustive simulation, in the same three configurations
for seed in $(seq 1 50); do
    model=$work/random$seed.model
    $check random "$model" --seed $seed --gates $((10 + seed % 30))
    for config in "--random-batches 0 --backtracks 1000 --sat-conflicts 0" "--random-batches 0 --backtracks 0" \
        "--backtracks 100"; do
        out=$work/random$seed-$(echo $config | tr -dc '0-9')
        mkdir -p "$out"
        if ! "$engine" --model "$model" --out "$out" $config --seed $seed --threads 2 2>"$out/stderr"; then
            fail "random$seed ($config): engine exit, $(tail -1 "$out/stderr")"
        elif $check check "$model" "$out" >"$out/check"; then
            pass
        else
            fail "random$seed ($config): $(head -1 "$out/check")"
        fi
    done
done

# same seed gives the same files, whatever the thread count
model=$work/repeat.model
$check random "$model" --seed 1000 --gates 400
for run in t1 t4 t4again t8; do
    mkdir -p "$work/repeat-$run"
    "$engine" --model "$model" --out "$work/repeat-$run" --backtracks 50 --seed 7 --threads ${run:1:1} 2>/dev/null
done
for run in t4 t4again t8; do
    if cmp -s "$work/repeat-t1/patterns.txt" "$work/repeat-$run/patterns.txt" &&
        cmp -s "$work/repeat-t1/faults.txt" "$work/repeat-$run/faults.txt"; then
        pass
    else
        fail "repeat run $run differs from the single-thread run"
    fi
done
mkdir -p "$work/repeat-seed"
"$engine" --model "$model" --out "$work/repeat-seed" --backtracks 50 --seed 8 --threads 4 2>/dev/null
if cmp -s "$work/repeat-t1/patterns.txt" "$work/repeat-seed/patterns.txt"; then
    fail "another seed gave the same patterns"
else
    pass
fi

# simulate mode gives back the good values and first detections of the generated patterns
for name in reconvergent constraint xsource xor_tree mux; do
    out=$work/$name-simulate
    mkdir -p "$out"
    if ! "$engine" --model "$cases/$name.model" --out "$out" --simulate "$work/$name-0-0/patterns.txt" --threads 2 2>"$out/stderr"; then
        fail "$name simulate: engine exit, $(tail -1 "$out/stderr")"
        continue
    fi
    expected=$(awk 'NR > 1 { print $1, ($2 == "DT" ? "DT " $3 : "ND -") }' "$work/$name-0-0/faults.txt")
    if cmp -s "$work/$name-0-0/patterns.txt" "$out/patterns.txt" &&
        [ "$expected" = "$(tail -n +2 "$out/faults.txt")" ]; then
        pass
    else
        fail "$name simulate: results differ from generation"
    fi
done

# bad model files: exit 2 and the expected message
for model in "$cases"/bad_*.model; do
    name=$(basename "$model" .model)
    message=$(sed -n 's/^# error: //p' "$model")
    mkdir -p "$work/$name"
    "$engine" --model "$model" --out "$work/$name" --backtracks 10 2>"$work/$name/stderr"
    status=$?
    if [ $status -eq 2 ] && [ -n "$message" ] && grep -qF "$message" "$work/$name/stderr"; then
        pass
    else
        fail "$name: exit $status, $(head -1 "$work/$name/stderr")"
    fi
done

# bad pattern file in simulate mode
mkdir -p "$work/bad_held"
"$engine" --model "$cases/constraint.model" --out "$work/bad_held" --simulate "$cases/bad_held.patterns" 2>"$work/bad_held/stderr"
status=$?
if [ $status -eq 2 ] && grep -q "does not hold its value" "$work/bad_held/stderr"; then
    pass
else
    fail "bad_held.patterns: exit $status"
fi

# chain test shift simulation: known answers with and without the start value of a holding cell
# enumerated, the same file on one and four threads, and bad test files
for name in split plain; do
    for threads in 1 4; do
        out=$work/shift-$name-$threads
        mkdir -p "$out"
        if ! "$engine" --model "$cases/shift_chain.model" --out "$out" --shift "$cases/shift_$name.test" \
            --threads $threads >"$out/stdout" 2>"$out/stderr"; then
            fail "shift_$name ($threads threads): engine exit, $(tail -1 "$out/stderr")"
        elif cmp -s "$out/shift.txt" "$cases/shift_$name.expect"; then
            pass
        else
            fail "shift_$name ($threads threads): results differ from the expected answers"
        fi
    done
done
for test in "$cases"/bad_shift_*.test; do
    name=$(basename "$test" .test)
    message=$(sed -n 's/^# error: //p' "$test")
    mkdir -p "$work/$name"
    "$engine" --model "$cases/shift_chain.model" --out "$work/$name" --shift "$test" 2>"$work/$name/stderr"
    status=$?
    if [ $status -eq 2 ] && [ -n "$message" ] && grep -qF "$message" "$work/$name/stderr"; then
        pass
    else
        fail "$name: exit $status, $(head -1 "$work/$name/stderr")"
    fi
done

# missing arguments
if "$engine" --model "$cases/mux.model" --out "$work" 2>/dev/null; then
    fail "engine ran without --backtracks"
else
    pass
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
