#!/bin/bash
set -uo pipefail

database=${1:?database}
case_file=${2:-}
case_name=$(basename "$database" .odb)
if [ -n "$case_file" ]; then
    case_name=$(basename "$case_file" .tcl)
fi
build_dir=build/own_checks/scan_shift/$case_name
models=build/own_checks/models/cells.v

rm -rf "$build_dir"
mkdir -p "$build_dir"
if [ ! -f "$database" ]; then
    echo "scan_shift: missing database $database"
    echo "FAIL"
    exit 2
fi

# CHAINS AND NETLIST
# The chain lengths come from the database. A case from tests/cases/scan_shift
# then breaks only the netlist that is simulated.
SCAN_DB="$database" SCAN_OUT_DIR="$build_dir" \
    openroad -no_init -no_splash -exit scripts/scan_chains.tcl > "$build_dir/chains.log" 2>&1
grep '^scan_chains:' "$build_dir/chains.log"
if [ ! -s "$build_dir/chains.txt" ] || grep -q '^scan_chains: .*\(missing\|branches\|ends at\|no scan_in\)' "$build_dir/chains.log"; then
    echo "FAIL"
    exit 2
fi

env ${case_file:+NETLIST_CASE=$case_file} NETLIST_DB="$database" NETLIST_FILE="$build_dir/netlist.v" \
    openroad -no_init -no_splash -exit scripts/sim_netlist.tcl > "$build_dir/netlist.log" 2>&1
if [ ! -s "$build_dir/netlist.v" ]; then
    grep -v 'INFO ODB' "$build_dir/netlist.log"
    echo "FAIL"
    exit 2
fi

plusargs=(+chains=$(wc -l < "$build_dir/chains.txt"))
while read -r chain length inverted; do
    plusargs+=(+length_$chain=$length +inverted_$chain=$inverted)
done < "$build_dir/chains.txt"

# COMPILE
iverilog -g2012 -o "$build_dir/scan.vvp" -s xbar_slice_scan_tb tests/scan_shift/xbar_slice_scan_tb.sv \
    "$build_dir/netlist.v" "$models" macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v \
    > "$build_dir/compile.log" 2>&1 || { cat "$build_dir/compile.log"; echo "FAIL"; exit 2; }

# SIMULATE
timeout 1200 vvp -n "$build_dir/scan.vvp" "${plusargs[@]}" > "$build_dir/scan.log" 2>&1
grep -v '\$finish called' "$build_dir/scan.log"

# Status 1 is a chain that shifts wrongly and 2 a run that could not be made,
# so a case can expect exactly 1.
if grep -q '^SCAN SHIFT PASS' "$build_dir/scan.log"; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
if grep -q '^SCAN SHIFT FAIL' "$build_dir/scan.log" && grep -q '^FIGURE scan_shift_failed_chains [1-9]' "$build_dir/scan.log"; then
    exit 1
fi
exit 2
