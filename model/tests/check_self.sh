#!/bin/sh
# The checker must pass the model's own frames and fail on damaged ones
set -u
build=${1:-../build/model}
model=$build/tbd_model
case_dir=$build/self/smoke
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "FAIL $2"; fi
}

expect_check() {
  want=$1
  label=$2
  "$model" check "$case_dir" > "$case_dir/check.log" 2>&1
  status=$?
  tail -n 1 "$case_dir/check.log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$' || { result bad "$label: no closing line"; return; }
  if [ "$want" = pass ] && [ $status -eq 0 ]; then result ok "$label"
  elif [ "$want" = fail ] && [ $status -ne 0 ]; then result ok "$label"
  else result bad "$label: check exit $status"; fi
}

rm -rf "$case_dir"
mkdir -p "$case_dir"
"$model" generate "$(dirname "$0")/../../tests/cases/smoke.scene" "$case_dir" > /dev/null || result bad "generate smoke"
"$model" predict "$case_dir" || result bad "predict smoke"

cp "$case_dir/predicted.txt" "$case_dir/received.txt"
expect_check pass "model frames"

# One video byte changed
awk 'NR == 40 { $4 = substr($4, 1, 60) (substr($4, 61, 1) == "1" ? "2" : "1") substr($4, 62) } { print }' \
  "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "one video byte changed"

# One frame lost on one port
sed '50d' "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "one frame missing"

# One frame sent twice
sed '50p' "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "one frame repeated"

# A plot record changed
awk '/ 7001 54420101/ && !done { $4 = substr($4, 1, 30) "ff" substr($4, 33); done = 1 } { print }' \
  "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "plot record changed"

# A reply with a wrong register value
awk '/ 7000 / && !done { $4 = substr($4, 1, length($4) - 1) "9"; done = 1 } { print }' \
  "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "reply value changed"

# A line that does not parse
{ cat "$case_dir/predicted.txt"; echo "12 c 7001 zz"; } > "$case_dir/received.txt"
expect_check fail "unparsed line"

: > "$case_dir/received.txt"
expect_check fail "empty received.txt"

rm -f "$case_dir/received.txt"
expect_check fail "missing received.txt"

# Every committed scene generates and passes against its own prediction
for scene in "$(dirname "$0")"/../../tests/cases/*.scene; do
  name=$(basename "$scene" .scene)
  case_dir=$build/self/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  if "$model" generate "$scene" "$case_dir" > "$case_dir/generate.log" 2>&1 && "$model" predict "$case_dir"; then
    cp "$case_dir/predicted.txt" "$case_dir/received.txt"
    expect_check pass "scene $name against its own prediction"
  else
    result bad "scene $name does not generate: $(tail -n 1 "$case_dir/generate.log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
