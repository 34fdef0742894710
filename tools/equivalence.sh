#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck, scan held off
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with every input one folder below.
# Only exit 0 passes: 1 is a difference and 2 or more is no answer.
# Both test inputs are held at their functional value. With test_mode free
# the reset bypass of the synchronisers reads as a control hazard and the
# proof ends without an answer.

set -eu

for name in EQ_TOP EQ_RTL EQ_NETLIST EQ_WORK EQ_LIBERTY EQ_BUDGET_S EQ_THREADS GATESYN EQCHECK; do
    eval "value=\${$name:-}"
    if [ -z "$value" ]; then
        echo "equivalence: $name is not set" >&2
        exit 1
    fi
done
if [ ! -s "$EQ_NETLIST" ]; then
    echo "equivalence: no netlist $EQ_NETLIST" >&2
    exit 1
fi

stages="${EQ_STAGES:-}"
mkdir -p "$EQ_WORK"
work=$(cd "$EQ_WORK" && pwd -P)
rm -rf "$work/reference" "$work/candidate" "$work/hints"
mkdir -p "$work/reference" "$work/candidate"

lib_options=""
lib_list=""
for liberty in $EQ_LIBERTY; do
    lib_options="$lib_options --lib $liberty"
    lib_list="$lib_list'$liberty', "
done

# Reference without the scan outputs, which the RTL ties low
# shellcheck disable=SC2086
"$GATESYN" ref --top "$EQ_TOP" $lib_options --remove-port scan_out \
    --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" $EQ_RTL

# Candidate without the scan outputs: the port becomes an inner wire
tclsh "$(dirname "$0")/without_scan_out.tcl" "$EQ_NETLIST" "$work/candidate/candidate.v"

hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" "$work/hints"
    hints="hints: ['hints']"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['candidate/candidate.v', 'reference/reference.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $EQ_BUDGET_S
threads: $EQ_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?
case $status in
    0) echo "equivalence: PASS $EQ_NETLIST" ;;
    1) echo "equivalence: FAIL $EQ_NETLIST differs from the RTL" >&2 ;;
    *) echo "equivalence: FAIL no answer for $EQ_NETLIST (exit $status)" >&2 ;;
esac
exit $status
