#!/bin/bash
set -euo pipefail
stage=$1
dir=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The stamp is a digest of the inputs' content and the stage's settings. The
# previous stage's stamp is one of the inputs, so a change reruns every stage
# after it, and a stage whose digest matches its stamp is skipped.
mkdir -p "$dir"
sum=$( { for file in "${inputs[@]}"; do echo "== $file"; cat "$file"; done; echo "== settings"; echo "${STAGE_SETTINGS:-}"; } | sha256sum | cut -c1-32)
if [ -f "$dir/stamp" ] && [ "$(cat "$dir/stamp")" = "$sum" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$dir/stamp"
echo "$stage: running, log in $dir/$stage.log"
start=$(date +%s)
if ! "$@" > "$dir/$stage.log" 2>&1; then
  tail -30 "$dir/$stage.log"
  echo "$stage: failed"
  exit 1
fi
# A stage also fails on what the tools only warn about: a constraint that
# matches nothing, an unconstrained endpoint or an unconnected supply.
if [ -n "${STAGE_FATAL:-}" ] && grep -E "$STAGE_FATAL" "$dir/$stage.log" > "$dir/fatal.txt"; then
  head -20 "$dir/fatal.txt"
  echo "$stage: failed on the lines above"
  exit 1
fi
echo "$sum" > "$dir/stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
