#!/usr/bin/env bash
cd "$(dirname "$0")/.." || exit 1

# The cases are drawn on the 237.6 um die with its notch from 118.8 um.
notch_corner=118.8
die_side=237.6
layers=("$@")
if [ ${#layers[@]} -eq 0 ]; then
  layers=(M1 M2 M3 M4 M5 M6 M7 M8 M9)
fi

# CASES
# Each case with the text that its FAIL line must hold, or PASS
cases=(
  "abstract_l.lef|PASS"
  "abstract_square.lef|FAIL OBS LAYER M1 RECT 0 0 237.6 237.6: in the notch"
  "abstract_pin_in_notch.lef|FAIL PIN ovf_data[0] LAYER M4 RECT 120 121.728 120.24 121.752: in the notch"
  "abstract_supply_in_notch.lef|FAIL PIN VDD LAYER M9 RECT 223.36 2.151 224.96 235.449: in the notch"
  "abstract_layer_gap.lef|FAIL OBS LAYER M3: 2233.44 um2 of the L not covered"
  "abstract_layer_missing.lef|FAIL OBS LAYER M8: 42340.32 um2 of the L not covered"
  "abstract_unparsed.lef|FAIL unparsed line"
  "abstract_no_obs.lef|FAIL 0 OBS sections, expected one"
  "abstract_size.lef|FAIL SIZE 237.6 BY 118.8, expected 237.6 BY 237.6"
  "abstract_no_macro.lef|check_abstract: FAIL no MACRO"
  "abstract_absent.lef|check_abstract: FAIL cannot read"
)

# RUNS
wrong=0
for case in "${cases[@]}"; do
  file=tests/cases/${case%%|*}
  expected=${case#*|}
  output=$(python3 scripts/check_abstract.py "$file" $notch_corner $die_side --macro campion_mwpm --layers "${layers[@]}" 2>&1)
  status=$?
  if [ "$expected" = PASS ]; then
    [ $status -eq 0 ] && grep -q "^check_abstract: PASS" <<< "$output"
  else
    [ $status -eq 1 ] && grep -qF "$expected" <<< "$output"
  fi
  if [ $? -eq 0 ]; then
    echo "CASE ${file##*/} $(grep -m1 -E "PASS|FAIL" <<< "$output")"
  else
    wrong=$((wrong + 1))
    echo "CASE ${file##*/} WRONG: exit status $status, expected $expected"
    sed 's/^/  /' <<< "$output"
  fi
done

if [ $wrong -ne 0 ]; then
  echo "check_abstract_cases: FAIL $wrong of ${#cases[@]} cases"
  exit 1
fi
echo "check_abstract_cases: PASS ${#cases[@]} cases"
