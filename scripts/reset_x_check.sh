#!/bin/bash
set -uo pipefail

patch_file=${1:-}
case_name=rtl
if [ -n "$patch_file" ]; then
    case_name=$(basename "$patch_file" .patch)
fi
build_dir=build/reset_x/$case_name
rtl_dir=rtl

rm -rf "$build_dir"
mkdir -p "$build_dir"

# PATCHED COPY
# A planted fault from tests/cases/reset_x is applied to a copy, never to rtl/.
if [ -n "$patch_file" ]; then
    cp -r rtl "$build_dir/rtl" || exit 2
    patch -s -p1 -d "$build_dir" < "$patch_file" || exit 2
    rtl_dir=$build_dir/rtl
fi

# COMPILE
iverilog -g2012 -o "$build_dir/reset_x.vvp" -s xbar_reset_x_tb \
    tests/reset_x/xbar_reset_x_tb.v \
    "$rtl_dir"/lib/*.v "$rtl_dir"/slice/*.v "$rtl_dir"/spine/*.v "$rtl_dir"/xbar.v \
    macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v sim/cells.v \
    > "$build_dir/compile.log" 2>&1 || { cat "$build_dir/compile.log"; exit 2; }

# SIMULATE
timeout 300 vvp -n "$build_dir/reset_x.vvp" > "$build_dir/reset_x.log" 2>&1 || { cat "$build_dir/reset_x.log"; exit 2; }
grep -v '\$finish called' "$build_dir/reset_x.log"

# Status 1 is an unknown output and 2 a run that could not be made, so a case can expect exactly 1.
if grep -q '^RESET X PASS' "$build_dir/reset_x.log"; then
    exit 0
fi
if grep -q '^RESET X FAIL' "$build_dir/reset_x.log"; then
    exit 1
fi
exit 2
