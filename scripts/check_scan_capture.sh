#!/bin/bash
usage() {
    echo "usage: scripts/check_scan_capture.sh [--bad] [--chains FILE] [--out DIR] [DATABASE]"
    echo "  DATABASE      routed database with stitched chains (default build/csm/8_final.odb)"
    echo "  --chains FILE chain listing of the flow (default reports/scan_chains_tree.txt beside DATABASE)"
    echo "  --bad         force the read-data clock gate enable to access, a bad input that must fail"
    echo "  --out DIR     work folder (default build/scan_capture)"
}

bad=0
database=""
listing=""
out=""
jobs=2
while [ $# -gt 0 ]; do
    case $1 in
        --bad) bad=1 ;;
        --chains) [ $# -ge 2 ] || { usage; exit 2; }; listing=$(realpath -m "$2"); shift ;;
        --out) [ $# -ge 2 ] || { usage; exit 2; }; out=$(realpath -m "$2"); shift ;;
        -h|--help) usage; exit 0 ;;
        -*) usage; exit 2 ;;
        *) [ -z "$database" ] || { usage; exit 2; }; database=$(realpath -m "$1") ;;
    esac
    shift
done

cd "$(dirname "$0")/.." || exit 1
database=${database:-$(realpath -m build/csm/8_final.odb)}
listing=${listing:-$(dirname "$database")/reports/scan_chains_tree.txt}
out=${out:-$(realpath -m build/scan_capture)}
mkdir -p "$out" || exit 1
start=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN-CAPTURE FAIL"
    exit 1
}

for tool in openroad yosys verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$database" "$listing" rtl/csm_pkg.sv rtl/csm_regs.sv tests/scan_capture/capture_pattern.py \
    tests/scan_capture/scan_capture_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# NETLIST
netlist=$out/csm.v
rm -f "$netlist"
cat > "$out/write_netlist.tcl" <<END
read_db {$database}
write_verilog {$netlist}
END
timeout 600 openroad -no_init -no_splash -exit -threads $jobs "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; fail "openroad could not write the netlist"; }
grep -q "^module csm" "$netlist" || fail "no module csm in $netlist"

# CELL MODELS
# As in the scan shift check: Liberty logic for every threshold flavor,
# macros as ports with their outputs low.
flavors=$(grep -oE '_ASAP7_75t_(SL|L|R)\b' "$netlist" | sort -u | sed 's/.*_//')
[ -n "$flavors" ] || fail "no ASAP7 cells in $netlist"
cell_libraries=""
for flavor in $flavors; do
    for group in AO_211120.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz INVBUF_220122.lib.gz SEQ_220123.lib; do
        cell_libraries="$cell_libraries $libraries/asap7sc7p5t_${group%%_*}_${flavor}VT_SS_nldm_${group#*_}"
    done
done
macro_libraries=""
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
    macro_libraries="$macro_libraries $libraries/$macro.lib"
done
for file in $cell_libraries $macro_libraries; do
    [ -f "$file" ] || fail "missing $file"
done
{
    for file in $cell_libraries; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $out/cells.v"
    echo "design -reset"
    for file in $macro_libraries; do
        echo "read_liberty -lib $file"
    done
    echo "write_verilog -noattr -blackboxes $out/macros.v"
} > "$out/models.ys"
timeout 600 yosys -q -l "$out/models.log" -s "$out/models.ys" > /dev/null 2>&1 \
    || { tail -5 "$out/models.log"; fail "yosys could not build the cell models"; }
sed -i -E 's/^  output (\[[0-9]+:0\] )?(\w+);/&\n  assign \2 = 0;/' "$out/macros.v"

# The Liberty describes the clock gate by a statetable, which read_liberty
# leaves out, so its latch and AND are written here.
{
    for gate in $(grep -oE '\bICGx\w+_ASAP7_75t_(SL|L|R)\b' "$netlist" | sort -u); do
        printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$gate"
        printf '  logic enable;\n'
        printf '  always_latch if (!CLK) enable = ENA | SE;\n'
        printf '  assign GCLK = CLK & enable;\n'
        printf 'endmodule\n\n'
    done

    # Tap cells and other cells without signal pins
    for cell in $(grep -oE '^ \w+ \S+ +\(\);' "$netlist" | awk '{print $1}' | sort -u); do
        grep -q "^module $cell(" "$out/cells.v" || printf 'module %s;\nendmodule\n\n' "$cell"
    done
} > "$out/gates.sv"

# PATTERN
rm -f "$out/shift.hex" "$out/checks.txt" "$out/mutant_enable.svh"
timeout 600 python3 tests/scan_capture/capture_pattern.py "$netlist" "$listing" \
    --models "$out/cells.v" "$out/macros.v" "$out/gates.sv" --package rtl/csm_pkg.sv --registers rtl/csm_regs.sv \
    --shift "$out/shift.hex" --checks "$out/checks.txt" --mutant "$out/mutant_enable.svh" > "$out/pattern.log" 2>&1
status=$?
cat "$out/pattern.log"
[ $status -eq 0 ] || fail "the capture pattern could not be built"

# COMPILE
obj=$out/obj_$([ $bad -eq 1 ] && echo bad || echo good)
defines=""
[ $bad -eq 1 ] && defines="-DMUTANT"
rm -rf "$obj"
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $defines -I"$out" \
    --top-module scan_capture_tb -Mdir "$obj" -o scan_capture -j $jobs --build-jobs $jobs -CFLAGS -O0 \
    tests/scan_capture/scan_capture_tb.sv "$out/gates.sv" "$out/cells.v" "$out/macros.v" "$netlist" \
    > "$out/compile.log" 2>&1
[ $? -eq 0 ] || { grep -m5 "%Error" "$out/compile.log"; fail "Verilator could not build the simulation"; }

# SIMULATE
timeout 120 "$obj/scan_capture" +shift="$out/shift.hex" +checks="$out/checks.txt" > "$out/simulate.log" 2>&1
status=$?
grep "^check " "$out/simulate.log"
echo "run time $(($(date +%s) - start)) s"
[ $status -eq 0 ] || { tail -3 "$out/simulate.log"; fail "the simulation ended with status $status"; }
[ "$(grep -c -E '^check .* (PASS|FAIL)' "$out/simulate.log")" -eq 5 ] || fail "the simulation did not report 5 groups"
failed=$(awk '/^check .* FAIL/ { print $2 }' "$out/simulate.log" | paste -sd ' ')
[ -z "$failed" ] || fail "wrong after the capture: $failed"
grep -q "^SCAN-CAPTURE PASS$" "$out/simulate.log" || fail "the simulation gave no pass"
echo "SCAN-CAPTURE PASS"
exit 0
