#!/usr/bin/env bash
# RTL of the image, packages first because Verilator needs them declared before use
set -euo pipefail
cd "$(dirname "$0")/.."

find rtl -name '*_pkg.sv' | sort | awk '$0 == "rtl/common/tbd_pkg.sv" { print; next } { rest = rest $0 "\n" } END { printf "%s", rest }'
find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
