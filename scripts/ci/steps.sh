#!/usr/bin/env bash
# Runs each named check; a failure listed by name in signoff/pending is a known miss.
set -uo pipefail

pending_file=signoff/pending
passed=0
failed=0
listed=0
steps=${1:-scripts/ci/steps.txt}
label=$(basename "$steps" .txt)
[[ $label == steps ]] && label=ci
log_folder=build/$label
mkdir -p "$log_folder"

while read -r name command; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  echo "=== $name: $command"
  start=$(date +%s)
  if bash -c "$command" >"$log_folder/$name.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  elif [[ -f "$pending_file" ]] && grep -qE "^$name[[:space:]]" "$pending_file"; then
    result="listed miss ($(grep -E "^$name[[:space:]]" "$pending_file" | sed -E 's/^[^[:space:]]+[[:space:]]+//'))"
    listed=$((listed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  tail -n 15 "$log_folder/$name.log"
  echo "=== $name: $result in $(( $(date +%s) - start )) s"
done < "$steps"

echo "unlisted failures: $failed, listed misses: $listed"
echo "$label: $passed passed, $((failed + listed)) failed"
[[ $failed -eq 0 ]]
