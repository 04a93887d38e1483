#!/bin/bash
usage() {
    echo "usage: scripts/check_reset_x.sh [--bad] [--out DIR]"
    echo "  --bad     leave rst_core_n high throughout, a bad input that must fail"
    echo "  --out DIR work folder (default build/reset_x)"
}

bad=0
out=build/reset_x
while [ $# -gt 0 ]; do
    case $1 in
        --bad) bad=1 ;;
        --out) [ $# -ge 2 ] || { usage; exit 2; }; out=$(realpath -m "$2"); shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
    shift
done

cd "$(dirname "$0")/.." || exit 1
mkdir -p "$out" || exit 1

fail() {
    echo "$1"
    echo "RESET-X FAIL"
    exit 1
}

# SOURCES
# The RTL list comes from design.json. The SRAM macros use the kit's
# behavioural models and the register file our own model.
for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json could not be read"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
bench=tests/reset_x/reset_x_tb.sv
for file in $bench rtl/models/fakeregfile_128x64.sv $kit/fakeram_256x64.v $kit/fakeram_256x128.v $files; do
    [ -f "$file" ] || fail "missing $file"
done

# Icarus cannot parse the edge-sensitive path in the kit models' specify
# blocks, which hold only zero-delay placeholders, so copies without them
# are simulated.
models=rtl/models/fakeregfile_128x64.sv
for macro in fakeram_256x64 fakeram_256x128; do
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' $kit/$macro.v > "$out/$macro.v" || fail "cannot copy $macro.v"
    grep -q "^module $macro" "$out/$macro.v" || fail "no module $macro in $kit/$macro.v"
    models="$models $out/$macro.v"
done

# COMPILE
# The bench goes first so that its timescale covers the RTL.
iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" $bench $models $files > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "sorry: constant selects in always_\* processes" "$out/compile.log"
    fail "Icarus could not compile the design"
fi

# SIMULATE
plusargs=""
if [ $bad -eq 1 ]; then
    plusargs=+drop_core_reset
fi
vvp -n "$out/reset_x.vvp" $plusargs > "$out/simulate.log" 2>&1
status=$?
grep -E "^(rst_core_n|resets released|RESET-X)|cycles|not sampled" "$out/simulate.log"
warnings=$(grep -c "^warning: " "$out/simulate.log")
if [ "$warnings" -gt 0 ]; then
    echo "$warnings warnings of the SRAM models, listed in $out/simulate.log"
fi
if [ $status -ne 0 ]; then
    fail "vvp ended with status $status"
fi
grep -q "^RESET-X PASS$" "$out/simulate.log" || exit 1
exit 0
