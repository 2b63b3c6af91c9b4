#!/usr/bin/env bash
# Sign-off's DRC on more seeds
# Usage: scripts/drc_seeds.sh LEVEL OUT_DIR JOBS SEED [SEED ...]
set -u

level=$1
out_dir=$2
jobs=$3
shift 3
mkdir -p "$out_dir"

# Run the drc check alone for each seed, a few at a time, each into its own folder
run_seed() {
  local seed=$1
  signoff run "signoff/sts_corr_$level.toml" --only drc --seed "$seed" -j 3 --out "$out_dir/seed$seed" \
    >"$out_dir/seed$seed.log" 2>&1
  local verdict
  verdict=$(grep -E '^(PASS|FAIL|OPEN|ERROR) +drc ' "$out_dir/seed$seed.log" | tail -1)
  echo "drc seeds: $level seed $seed: ${verdict:-no drc line in $out_dir/seed$seed.log}"
}
export -f run_seed
export level out_dir
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_seed {}'

# Count the seeds whose drc check passed
failed=0
for seed in "$@"; do
  if ! grep -qE '^PASS +drc ' "$out_dir/seed$seed.log"; then
    echo "drc seeds: $level seed $seed did not pass"
    failed=1
  fi
done
if [ $failed = 0 ]; then echo "DRC SEEDS PASS: $level, $# seeds"; else echo "DRC SEEDS FAIL: $level"; exit 1; fi
