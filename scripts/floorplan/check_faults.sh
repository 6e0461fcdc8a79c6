#!/usr/bin/env bash
# Usage: check_faults.sh CHECK_SCRIPT OUT_DIR CASE:RULE ..., with CHECK_DB and the check's settings in the environment
set -uo pipefail

check=$1
out=$2
shift 2
mkdir -p "$out"

run_check() {
  CHECK_DB=$1 CHECK_FLOORPLAN_DB=$2 openroad -exit -no_init -threads 4 "$check" > "$3" 2>&1
}

# Rule name and verdict of every rule line
verdicts() {
  sed -nE 's/^(PASS|FAIL|NOT JUDGED) rule ([^ ]+).*/\2 \1/p' "$1"
}

# GOOD DATABASE
good=$CHECK_DB
good_floorplan=${CHECK_FLOORPLAN_DB:-}
if [[ ! -f $good ]]; then
  echo "FAIL no database at $good"
  exit 1
fi
run_check "$good" "$good_floorplan" "$out/good.log"

# ONE FAULT A CASE
caught=0
missed=0
for entry in "$@"; do
  case=${entry%%:*}
  rule=${entry#*:}
  bad=$out/$case.odb
  bad_floorplan=$out/$case.floorplan.odb
  rm -f "$bad" "$bad_floorplan"

  # A case may break the floorplan database instead of the placed one
  FAULT_IN=$good FAULT_OUT=$bad FAULT_FLOORPLAN_IN=$good_floorplan FAULT_FLOORPLAN_OUT=$bad_floorplan \
    openroad -exit -no_init -threads 4 "tests/cases/floorplan/$case.tcl" > "$out/$case.fault.log" 2>&1
  if [[ ! -f $bad ]]; then
    echo "MISSED $case: no database written, see $out/$case.fault.log"
    missed=$((missed + 1))
    continue
  fi

  floorplan=$good_floorplan
  if [[ -f $bad_floorplan ]]; then
    floorplan=$bad_floorplan
  fi
  run_check "$bad" "$floorplan" "$out/$case.log"
  status=$?
  before=$(verdicts "$out/good.log" | awk -v rule="$rule" '$1 == rule {print $2}')
  after=$(verdicts "$out/$case.log" | awk -v rule="$rule" '$1 == rule {print $2}')
  others=$(diff <(verdicts "$out/good.log" | grep -v "^$rule ") <(verdicts "$out/$case.log" | grep -v "^$rule "))
  summary=$(tail -n 1 "$out/$case.log")

  if [[ $before != PASS ]]; then
    echo "MISSED $case: rule $rule is '${before:-absent}' on the good database"
    missed=$((missed + 1))
  elif [[ $status -eq 0 || $after != FAIL || ! $summary =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]]; then
    echo "MISSED $case: exit $status, rule $rule '${after:-absent}', see $out/$case.log"
    missed=$((missed + 1))
  elif [[ -n $others ]]; then
    echo "MISSED $case: other rules changed too, see $out/$case.log"
    missed=$((missed + 1))
  else
    echo "CAUGHT $case: $(grep -m 1 "^FAIL rule $rule " "$out/$case.log")"
    caught=$((caught + 1))
  fi
done

echo "$caught caught, $missed missed"
[[ $missed -eq 0 && $caught -gt 0 ]]
