#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link, and inputs in its own working folder, so it
# runs in the resolved folder and reads everything from out/ below it.
work=$(readlink -f "$1")
netlist=$2
stages=$3
shift 3
rtl_files=("$@")

# The folder is emptied first, so anything but one of the check's own is refused.
case $work in
    */equivalence*|*/eqcheck*) ;;
    *) echo "eqcheck.sh: $work is not an equivalence folder" >&2; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/out"

# LIBRARIES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(cells.lib)
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/out/cells.lib"
for size in 64x64 256x64 512x64; do
    cp "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib" "$work/out/sram_$size.lib"
    libraries+=("sram_$size.lib")
done
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$work/out/$library")
done

# REFERENCE
remove_options=()
for port in $REMOVED_PORTS; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${lib_options[@]}" "${remove_options[@]}" --threads "$THREADS" \
    --findings "$work/out/findings.txt" -o "$work/out/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# The scan outputs leave the port list and become plain wires named PORT_stub, so a port buffer
# that the flow put on them drives a wire that nothing reads.
sed_options=()
for port in $REMOVED_PORTS; do
    sed_options+=(-e "/^ *$port,\$/d" -e "s/^\( *\)output\( *\(\[[0-9:]*\]\)\? *\)$port;\$/\1wire\2${port}_stub;/"
        -e "s/\b$port\[/${port}_stub[/g")
done
sed "${sed_options[@]}" "$netlist" > "$work/out/net.v"
for port in $REMOVED_PORTS; do
    if grep -qw "$port" "$work/out/net.v"; then
        echo "eqcheck.sh: $port is still in the netlist copy" >&2
        exit 1
    fi
done

cp -r "$stages" "$work/out/stages"

# JOB
quoted() {
    local list="" item
    for item in "$@"; do list+="${list:+, }'$item'"; done
    echo "[$list]"
}
constants=""
for pair in $HELD; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# The inferred clock gates stand for register enables of the RTL, as the synthesis hints ask.
# The gated clk_cfg makes a second clock, which the control rule cannot take, so glitches and
# crossings are left to timing sign-off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['out/ref.v', 'out/ref.v.boxes']
  - ['out/net.v', 'out/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quoted "${libraries[@]/#/out/}")
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: $(quoted $CLOCKS)
control_rule: off
constants: {$constants}
hints: ['out/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
cd "$work"
status=0
eqcheck --config job.yaml > log.txt 2>&1 || status=$?
grep -i 'verdict' log.txt || tail -20 log.txt
exit $status
