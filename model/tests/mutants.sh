#!/bin/sh
# Builds copies of the model with one planted fault each and requires the
# unit tests to fail on every copy
set -u
build=$(cd "${1:-../build/model}" && pwd)/mutants
source=$(cd "$(dirname "$0")/.." && pwd)
caught=0
missed=0

plant() {
  name=$1 file=$2 from=$3 to=$4
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r "$source/../tests/cases" "$copy/tests/"
  cp -r "$source" "$copy/model"
  python3 - "$copy/model/$file" "$from" "$to" <<'PY' || { echo "MISSED $name: line not found"; missed=$((missed + 1)); return; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if old not in text:
    sys.exit(1)
open(path, "w").write(text.replace(old, new, 1))
PY
  if ! make -s -C "$copy/model" BUILD="$copy/build" "$copy/build/unit_tests" > "$copy/build.log" 2>&1; then
    echo "MISSED $name: does not build"
    missed=$((missed + 1))
    return
  fi
  if "$copy/build/unit_tests" > "$copy/test.log" 2>&1; then
    echo "MISSED $name"
    missed=$((missed + 1))
  else
    echo "caught $name: $(tail -n 1 "$copy/test.log")"
    caught=$((caught + 1))
  fi
}

plant tie core.cpp "bool larger = value > best_at[r];" "bool larger = value >= best_at[r];"
plant recip core.cpp "return 65536u / uint32_t(sweeps);" "return (65535u + uint32_t(sweeps)) / uint32_t(sweeps);"
plant table_step core.cpp "{261, 87, 87, 261}" "{261, 88, 88, 261}"
plant sequence registers.cpp "<= 32767" "<= 32768"
plant local_maximum core.cpp "bool before = d < 0 || (d == 0 && f < 0);" "bool before = d < 0;"
plant slot core.cpp "      int slot = slot_of(t);" "      int slot = (slot_of(t) + 1) % 3;"
plant clutter_shift core.cpp "(difference >> settings.clutter_shift)" "int32_t(uint32_t(difference) >> settings.clutter_shift)"
plant window_plane core.cpp "int plane = loaded ? load.plane : select_[b];" "int plane = loaded ? 1 - load.plane : select_[b];"
plant rotation_wrap core.cpp "return int(((rotation % 3) + 3) % 3);" "return int(((rotation & 0xFFFF) + 3) % 3);"
plant mask_keeps_clutter core.cpp "        clutter_row[r] = 0;
        continue;" "        continue;"
plant cmin_seed core.cpp "seeded || stored < CLUTTER_MIN ?" "seeded ?"
plant held_page mask.cpp "held_ = old_page != int(in_use_ & MASK_PAGE_FIELD) ? old_page : 0;" "held_ = 0;"
plant one_switch mask.cpp "if (!waiting_ || pending_report_) return false;" "if (!waiting_) return false;"
plant loss_keeps_setting mask.cpp "  in_use_ = 0;
  waiting_ = false;
  open_page_ = -1;" "  waiting_ = false;
  open_page_ = -1;"
plant q_saturation core.cpp "uint32_t q = std::min<uint32_t>(65535, (uint32_t(x) * 256) / divisor);" "uint32_t q = (uint32_t(x) * 256) / divisor;"
plant m1_blanked_once figures.cpp "if (!silent) experiment.silent[2].last_scan = -1;" "if (!silent) experiment.silent[2].last_scan = 0;"
plant m1_unmask_late figures.cpp "for (int scan = 0; scan < UNMASK_SCAN; scan++)" "for (int scan = 0; scan <= UNMASK_SCAN; scan++)"
plant followed_sign figures.cpp "range_m > naz * std::fabs(cross) / (4.0 * M_PI)" "range_m > naz * cross / (4.0 * M_PI)"
plant followed_axis figures.cpp "cell >= 0 && cell < nr &&" "cell >= 0 && cell <= nr &&"
plant threshold_pick figures.cpp "if (point.second <= target) return point.first;" "if (point.second < target) return point.first;"
plant ramp_step figures.cpp "(end - start) * (scan - from) / (to - from)" "(end - start) * (scan - from + 1) / (to - from)"

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
