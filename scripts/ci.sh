#!/bin/bash
# Landing checks: tables, unit tests, bench and mutants under sign-off, flow to placement
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build/ci
passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci/$name.log"
    echo "ok $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "build/ci/$name.log"
    echo "FAILED $name"
  fi
}

# signoff exits non-zero on FAIL and ERROR; PARTIAL is the verdict of --only
signoff_step() {
  local out=$1
  shift
  signoff run signoff/quartzite_puc.toml --out "$out" -j 8 "$@"
}

run tables python3 model/gen_tables.py --check
run pacing python3 model/pacing.py --trials 100
run rate_vectors python3 tests/gen_rate_vectors.py --check
run rare_bins python3 tests/gen_rare_bins.py --check
run config_vectors python3 tests/gen_config_vectors.py --check
run lane make -C tests/lane
run control tests/ctrl/run.sh
run control_stream8 build/ctrl/stub/obj/Vtb_ctrl +test=stream8
run control_soak build/ctrl/stub/obj/Vtb_ctrl +test=soak
run four_state bash tests/xprop/run.sh
run proofs tests/proofs/run.sh build/ci/proofs --without-listed-miss
run signoff_function signoff_step build/signoff_ci --only lock,design,bench,coverage,mutants
run bench_hold bash scripts/bench_hold.sh build/ci/bench_hold
run flow make ci-flow

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
