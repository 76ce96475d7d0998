#!/usr/bin/env bash
# Lint the whole image, with the primitive models standing in for the black boxes
set -euo pipefail
cd "$(dirname "$0")/.."

mapfile -t sources < <(flow/sources.sh)
primitives=()
for model in sim/primitives/*.v; do
  primitives+=(-v "$model")
done

# No top is named, so a module that tbd_top does not instantiate yet is
# linted as a top of its own rather than skipped.
verilator --lint-only -Wall -Wno-MULTITOP --timescale 1ns/1ps flow/lint.vlt "${primitives[@]}" "${sources[@]}"
echo "lint: PASS, ${#sources[@]} files"
