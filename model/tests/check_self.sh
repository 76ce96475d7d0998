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

# Boot scene: reconfiguration, next image and flash contents
boot_dir=$build/self/boot
rm -rf "$boot_dir"
mkdir -p "$boot_dir"
"$model" generate "$(dirname "$0")/../../tests/cases/boot.scene" "$boot_dir" > /dev/null || result bad "generate boot"
for folder in boot0 boot1 boot3; do
  "$model" predict "$boot_dir/$folder" || result bad "predict boot $folder"
  cp "$boot_dir/$folder/predicted.txt" "$boot_dir/$folder/received.txt"
  cp "$boot_dir/$folder/boot_result.txt" "$boot_dir/$folder/boot_result.good"
  cp "$boot_dir/$folder/flash_out.txt" "$boot_dir/$folder/flash_out.good"
done
restore() {
  cp "$case_dir/predicted.txt" "$case_dir/received.txt"
  cp "$case_dir/boot_result.good" "$case_dir/boot_result.txt"
  cp "$case_dir/flash_out.good" "$case_dir/flash_out.txt"
}

case_dir=$boot_dir/boot0
expect_check pass "boot: model files"
high=$(awk '$1 == "boot_programn" { print $3 }' "$case_dir/expected.txt")
echo "programn $((high + 1))" > "$case_dir/boot_result.txt"
echo "next update" >> "$case_dir/boot_result.txt"
expect_check fail "boot: PROGRAMN after its window"
printf 'programn none\nnext update\n' > "$case_dir/boot_result.txt"
expect_check fail "boot: PROGRAMN never pulled"
restore
sed -i 's/^next update/next golden/' "$case_dir/boot_result.txt"
expect_check fail "boot: wrong image next"
restore
rm "$case_dir/boot_result.txt"
expect_check fail "boot: no boot_result.txt"
restore
awk 'NR == 1 { $2 = substr($2, 1, 9) (substr($2, 10, 1) == "0" ? "1" : "0") substr($2, 11) } { print }' \
  "$case_dir/flash_out.good" > "$case_dir/flash_out.txt"
expect_check fail "boot: one flash byte changed"
restore
{ cat "$case_dir/flash_out.good"; awk 'NR == 1 { $1 = "900000"; print }' "$case_dir/flash_out.good"; } \
  > "$case_dir/flash_out.txt"
expect_check fail "boot: one flash page too many"
restore
sed -i '1d' "$case_dir/flash_out.txt"
expect_check fail "boot: one flash page missing"
restore

case_dir=$boot_dir/boot1
printf 'programn 1000000\nnext golden\n' > "$case_dir/boot_result.txt"
expect_check fail "boot: PROGRAMN where none is expected"
restore

# The update's reply to REBOOT may be cut off, and no other reply may
case_dir=$boot_dir/boot3
awk '$4 !~ /^5443....8201000000000054/' "$case_dir/predicted.txt" > "$case_dir/received.txt"
[ "$(wc -l < "$case_dir/received.txt")" -eq "$(( $(wc -l < "$case_dir/predicted.txt") - 1 ))" ] \
  || result bad "boot: no reply to REBOOT in the prediction"
expect_check pass "boot: reply to REBOOT cut off"
sed '1d' "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "boot: another reply missing"
restore

# Mask: a read-back word, a MASK_STATUS bit, and an image that ignores the mask
case_dir=$build/self/mask
rm -rf "$case_dir"
mkdir -p "$case_dir"
"$model" generate "$(dirname "$0")/../../tests/cases/coast.scene" "$case_dir" > /dev/null || result bad "generate coast"
"$model" predict "$case_dir" || result bad "predict coast"
cp "$case_dir/predicted.txt" "$case_dir/received.txt"
expect_check pass "mask: model frames"
awk '$4 ~ /^5443....8110000000000064/ && !done { $4 = substr($4, 1, 120) (substr($4, 121, 1) == "5" ? "4" : "5") substr($4, 122); done = 1 } { print }' \
  "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "mask: read-back word changed"
awk '$4 ~ /^5443....8101000000000061/ && !done { $4 = substr($4, 1, 27) (substr($4, 28, 1) == "d" ? "c" : "d") substr($4, 29); done = 1 } { print }' \
  "$case_dir/predicted.txt" > "$case_dir/received.txt"
expect_check fail "mask: MASK_STATUS refusal bits changed"
cp "$case_dir/predicted.txt" "$case_dir/received.txt"
cp "$case_dir/expected.txt" "$case_dir/expected.good"
grep -v '^mask_row' "$case_dir/expected.good" > "$case_dir/expected.txt"
expect_check fail "mask: video of a masked scene against an unmasked model"
cp "$case_dir/expected.good" "$case_dir/expected.txt"

# Every committed scene generates and passes against its own prediction, a
# boot scene in each of its configurations
for scene in "$(dirname "$0")"/../../tests/cases/*.scene; do
  name=$(basename "$scene" .scene)
  scene_dir=$build/self/$name
  rm -rf "$scene_dir"
  mkdir -p "$scene_dir"
  if ! "$model" generate "$scene" "$scene_dir" > "$scene_dir/generate.log" 2>&1; then
    result bad "scene $name does not generate: $(tail -n 1 "$scene_dir/generate.log")"
    continue
  fi
  folders=$scene_dir
  [ -f "$scene_dir/boots.txt" ] && folders=$(awk -v dir="$scene_dir" '{ print dir "/" $3 }' "$scene_dir/boots.txt")
  for case_dir in $folders; do
    if "$model" predict "$case_dir"; then
      cp "$case_dir/predicted.txt" "$case_dir/received.txt"
      expect_check pass "scene $name $(basename "$case_dir") against its own prediction"
    else
      result bad "scene $name $(basename "$case_dir") has no prediction"
    fi
  done
done

# A preloaded scene is checked from its state files, so damaged ones must fail
case_dir=$build/self/preload
if [ -f "$case_dir/preload_b.hex" ]; then
  cp "$case_dir/preload_b.hex" "$case_dir/preload_b.good"
  cp "$case_dir/preload_tags.txt" "$case_dir/preload_tags.good"
  # Word addresses are seven hex digits, so they compare as text
  slots=$(awk '$1 == "az_bits" { a = $2 } $1 == "range_bits" { r = $2 }
               END { printf "%07x", 3 * 4 * 2 ^ (a + r) }' "$case_dir/preload_tags.txt")
  awk -v slots="$slots" '{ if (($1 "") < (slots "")) $2 = "00000000"; print }' \
    "$case_dir/preload_b.good" > "$case_dir/preload_b.hex"
  expect_check fail "preload: backpointers cleared"
  cp "$case_dir/preload_b.good" "$case_dir/preload_b.hex"
  head -n 20 "$case_dir/preload_tags.good" > "$case_dir/preload_tags.txt"
  expect_check fail "preload: tag file cut short"
  cp "$case_dir/preload_tags.good" "$case_dir/preload_tags.txt"
  expect_check pass "preload: state restored"
else
  result bad "preload: no state files"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
