#!/usr/bin/env bash
# Four-state reset simulation of tcc in Icarus, on the RTL or on a netlist
set -u -o pipefail

usage() {
    echo "usage: $0 rtl [--rtl-dir DIR] [--out DIR]"
    echo "       $0 netlist FILE [--out DIR]"
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
run_timeout=${RESET_X_TIMEOUT:-900}

[ $# -ge 1 ] || usage
mode=$1
shift
netlist=""
rtl_dir=$root/rtl
out=""
case $mode in
    rtl) ;;
    netlist)
        [ $# -ge 1 ] || usage
        netlist=$1
        shift
        ;;
    *) usage ;;
esac
while [ $# -gt 0 ]; do
    case $1 in
        --rtl-dir) rtl_dir=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) usage ;;
    esac
done
out=${out:-$root/build/reset_x/$mode}

# The output folder is emptied, so it must lie under build/
mkdir -p "$out" && out=$(cd "$out" && pwd) || { echo "cannot create $out"; exit 2; }
case $out in
    "$root"/build/*) ;;
    *) echo "the output folder must lie under $root/build"; exit 2 ;;
esac

fail() {
    echo "reset-x $mode: FAIL ($*)"
    exit 1
}

# tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
bench=$root/tests/reset_x/tcc_reset_x_tb.sv
cells=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cell_lib=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
for file in "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Icarus rejects the SRAM model's use of its memory ahead of the declaration,
# so a run-time copy declares it first.
sram_copy=$out/$(basename "$sram_model")
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\( *parameter T_HOLD = .*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
    "$sram_model" > "$sram_copy"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$sram_copy")" = 1 ] && ! cmp -s "$sram_model" "$sram_copy" \
    || fail "the SRAM model's memory declaration was not found"

# design under test
if [ $mode = rtl ]; then
    command -v yosys > /dev/null || fail "yosys not found"
    [ -f "$cell_lib" ] || fail "missing $cell_lib"
    sources=$(ls "$rtl_dir"/*.sv "$rtl_dir"/sky130/*.sv 2> /dev/null)
    [ -n "$sources" ] || fail "no RTL under $rtl_dir"
    grep -q "^module tcc\b" $sources || fail "no module tcc under $rtl_dir"

    # Icarus does not parse the RTL's assignment patterns with member names, so
    # the simulation runs on the plain Verilog that read_slang elaborates from it.
    # Initial values are dropped, because silicon has none.
    design=$out/tcc_rtl.v
    cat > "$out/rtl_copy.ys" <<EOF
read_liberty -lib $cell_lib
read_verilog -lib $sram_model
read_slang --keep-hierarchy --ignore-assertions --top tcc $(echo $sources)
hierarchy -top tcc
setattr -unset init
bwmuxmap
write_verilog -noattr $design
EOF
    yosys -q -l "$out/rtl_copy.log" "$out/rtl_copy.ys" > /dev/null 2>&1 \
        || fail "read_slang could not elaborate the RTL, see $out/rtl_copy.log"
    [ -s "$design" ] || fail "no plain Verilog copy in $design"
    echo "design: RTL from $rtl_dir, elaborated by read_slang into $design"
else
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    design=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
    echo "design: netlist $design"
fi

# build
# The flops' unit delay keeps zero-delay clock buffers from racing the data.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tcc_reset_x_tb -o "$out/tcc_reset_x.vvp" \
    "$bench" "$design" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_copy" \
    > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "error" "$out/compile.log"; then
    grep -i -m 10 "error" "$out/compile.log"
    fail "compile error, see $out/compile.log"
fi

# run
start=$(date +%s)
timeout "$run_timeout" vvp -n "$out/tcc_reset_x.vvp" > "$out/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation passed its ${run_timeout} s limit"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/simulation.log"
grep -q "^RESET_X TIMEOUT" "$out/simulation.log" && fail "watchdog fired, see $out/simulation.log"
grep -q "^RESET_X END" "$out/simulation.log" || fail "simulation did not finish, see $out/simulation.log"
grep -E "^((core_rst_n|hresetn) released|scan_out bits)" "$out/simulation.log"

# verdict
failed=0
for item in hit0_ready hit1_ready cluster_valid ahb_hreadyout ahb_hresp scan_out ahb_read; do
    lines=$(grep -c "^RESULT $item " "$out/simulation.log")
    line=$(grep -m 1 "^RESULT $item " "$out/simulation.log" | sed 's/^RESULT //')
    if [ "$lines" -ne 1 ]; then
        echo "FAIL $item: $lines result lines"
        failed=$((failed + 1))
    elif [[ $line =~ ^$item\ PASS ]]; then
        echo "PASS ${line/ PASS/:}"
    else
        echo "FAIL ${line/ FAIL/:}"
        failed=$((failed + 1))
    fi
done
unparsed=$(grep "^RESULT " "$out/simulation.log" | grep -cvE "^RESULT (hit0_ready|hit1_ready|cluster_valid|ahb_hreadyout|ahb_hresp|scan_out|ahb_read) ")
if [ "$unparsed" -ne 0 ]; then
    echo "FAIL $unparsed result lines not understood"
    failed=$((failed + 1))
fi

[ $failed -eq 0 ] || fail "$failed of 7 items failed, simulation ${seconds} s"
echo "reset-x $mode: PASS (6 control outputs known after reset, STATUS read, simulation ${seconds} s)"
