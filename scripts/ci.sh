#!/bin/bash
# Runs every CI check, four groups side by side, and prints one closing count.
# Each check's log is in build/ci/<name>.log.
set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
mkdir -p "$CI_DIR"
rm -f "$CI_DIR"/*.status

# check NAME COMMAND...: runs the command, logs it and records its exit status
check() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$CI_DIR/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" >"$CI_DIR/$name.status"
  if ((status == 0)); then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $CI_DIR/$name.log:"
    tail -n 15 "$CI_DIR/$name.log" | sed 's/^/    /'
  fi
  return $status
}

# signoff_ok LOG: the run's verdict line must be PARTIAL or OPEN, never FAIL or ERROR
signoff_ok() {
  grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS) ' "$1"
}

signoff_run() {
  local name=$1
  shift
  signoff run "$@" && signoff_ok "$CI_DIR/$name.log"
}

# FUNCTION: bench, mutants and coverage on every level
function_group() {
  for level in atcam_top lookup_slice key_builder; do
    check "bench-$level" signoff_run "bench-$level" signoff/$level.toml \
      --only lock,design,bench,mutants,coverage -j 5 --out "$CI_DIR/signoff/$level.function"
  done
}

# FLOW: lookup_slice through global placement, its floorplan check and early run
flow_group() {
  check flow-lookup_slice make ci-lookup_slice-place FLOW_THREADS=8 || return
  check floorplan-lookup_slice make check-floorplan-lookup_slice
  check early-lookup_slice signoff_run early-lookup_slice signoff/lookup_slice.toml \
    --early build/flow/lookup_slice/results/asap7/lookup_slice/ci/3_3_place_gp.odb \
    -j 2 --out "$CI_DIR/signoff/lookup_slice.early"
}

# SYNTHESIS: key builder and top netlists for their early runs
synthesis_group() {
  check synth-key_builder make key_builder-synth FLOW_VARIANT=ci FLOW_THREADS=2 &&
    check early-key_builder signoff_run early-key_builder signoff/key_builder.toml \
      --early build/flow/key_builder/results/asap7/key_builder/ci/1_2_yosys.v \
      -j 2 --out "$CI_DIR/signoff/key_builder.early"
  check synth-atcam_top make atcam_top-ci-synth &&
    check early-atcam_top signoff_run early-atcam_top signoff/atcam_top.toml \
      --early build/ci/atcam_top/atcam_top.v \
      -j 2 --out "$CI_DIR/signoff/atcam_top.early"
}

# REVISION B: the patched copy, then lock, design and bench of each level
revision_b_group() {
  check eco-rtl make eco-rtl || return
  for level in atcam_top lookup_slice key_builder; do
    check "bench-${level}_revb" signoff_run "bench-${level}_revb" signoff/${level}_revb.toml \
      --only lock,design,bench -j 2 --out "$CI_DIR/signoff/${level}_revb.bench"
  done
}

# REVISION C: its copy, lock, design and bench of the key builder and top, and
# mutants and coverage of the key builder, the one level that it changes
revision_c_group() {
  check eco-rtl-revc make eco-rtl-revc || return
  check bench-key_builder_revc signoff_run bench-key_builder_revc signoff/key_builder_revc.toml \
    --only lock,design,bench,mutants,coverage -j 3 --out "$CI_DIR/signoff/key_builder_revc.function"
  check bench-atcam_top_revc signoff_run bench-atcam_top_revc signoff/atcam_top_revc.toml \
    --only lock,design,bench -j 2 --out "$CI_DIR/signoff/atcam_top_revc.bench"
}

function_group &
flow_group &
synthesis_group &
{ revision_b_group; revision_c_group; } &
wait

passed=0
failed=0
for status in "$CI_DIR"/*.status; do
  if [[ $(cut -d' ' -f1 "$status") == 0 ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
((failed == 0))
