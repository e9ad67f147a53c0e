#!/bin/bash
set -euo pipefail

kit_dir=${1:?kit folder}
out_file=${2:?model file}
mkdir -p "$(dirname "$out_file")"
work_file=$out_file.tmp

# LOGIC AND FLOPS
# Yosys turns each Liberty function and ff group into a zero-delay model. The
# typical corner serves, because only the functions are read.
libraries=$(echo "$kit_dir"/lib/asap7sc7p5t_*_TT_nldm_*.lib)
yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work_file"

# CLOCK GATES
# Liberty gives a clock gate no function, so every drive and threshold
# variant takes the project's own model of the gate.
for name in $(grep -h '^MACRO ICG' "$kit_dir"/lef/asap7sc7p5t_28_*_1x_220121a.lef | awk '{print $2}'); do
    sed "s/ICGx1_ASAP7_75t_R/$name/" sim/cells.v | grep -v '^//' >> "$work_file"
done

# PHYSICAL CELLS
# Taps, fill and decap have no signal pins.
for name in $(grep -h '^MACRO' "$kit_dir"/lef/asap7sc7p5t_28_*_1x_220121a.lef | awk '{print $2}' | grep -E '^(TAPCELL|FILLER|DECAP)'); do
    printf 'module %s;\nendmodule\n' "$name" >> "$work_file"
done

test "$(grep -c '^module ICG' "$work_file")" -gt 0
mv "$work_file" "$out_file"
