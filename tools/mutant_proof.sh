#!/bin/bash
# usage: tools/mutant_proof.sh PATCH FOLDER RTL_FILES..
# needs THREADS, SLOW_LIB, SRAM_LIB and BUDGET in the environment
set -euo pipefail

patch_file=$(realpath "$1")
folder=$2
shift 2
slow_lib=$(realpath "$SLOW_LIB")
sram_lib=$(realpath "$SRAM_LIB")

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/mutant/rtl"
cp "$@" "$work/mutant/rtl/"
(cd "$work/mutant" && patch -s -p1 < "$patch_file")
if diff -rq --exclude='*.orig' rtl "$work/mutant/rtl" > /dev/null; then
    echo "$patch_file changed nothing"
    exit 1
fi

# reference of the RTL as written
gatesyn ref --threads "$THREADS" --top trk_top --lib "$slow_lib" --lib "$sram_lib" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" 2> "$work/ref.log" \
    || { cat "$work/ref.log"; exit 1; }

# The mutated RTL becomes a netlist of Yosys's gate cells, since eqcheck takes a reference
# only as the golden design. Its x values are set to 0. The golden keeps its x values free,
# and the check must hold for every value they take, so this cannot make a pass.
mutated=()
for file in "$@"; do
    mutated+=("$work/mutant/rtl/$(basename "$file")")
done
cat > "$work/mutant/gates.ys" <<YOSYS
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
read_slang --ignore-assertions --ignore-timing ${mutated[*]}
hierarchy -top trk_top
proc
memory
flatten
chformal -remove
delete t:\$print t:\$scopeinfo
opt_expr -mux_undef -mux_bool
opt_clean
techmap
opt -fast
setundef -zero
opt_clean
write_verilog -noattr -noexpr $work/in/mutant.v
YOSYS
yosys -q -l "$work/mutant/gates.log" "$work/mutant/gates.ys" > /dev/null

# Both designs start from the same state and take the same inputs, with both resets held
# for four ticks and scan off, as in the functional modes.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'trk_top'
verilog_design2_top: 'trk_top'
liberty_files: ['$slow_lib', '$sram_lib']
mode: reset
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
unset_registers: coupled
coarse_cells: true
fine_cells: both
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: $BUDGET
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

# Only 0 is a proof. Exit 2 is no answer, and a real difference can end there too.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log || tail -5 run.log
exit $status
