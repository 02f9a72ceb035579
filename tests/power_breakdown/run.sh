#!/bin/bash
# A small typed-in run must give the expected table rows, and runs with one line that cannot be
# read, an instance without power, a flop without activity or a misnamed tree buffer must fail.
set -u -o pipefail

work=${POWER_BUILD:-build/power}/test
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
passed=0
failures=0

# library
good=$work/good
mkdir -p "$good/power" "$good/activity" "$good/layout"
cat > "$work/cells.lib" <<'LIBERTY'
library (small) {
  time_unit : "1ns";
  cell (buf) {
    area : 1;
    pin (A) { direction : input; capacitance : 0.001; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (nand2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (dff) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; clear : "RESET_B'"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (gate) {
    clock_gating_integrated_cell : "latch_posedge";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (ram) {
    memory () { type : ram; address_width : 2; word_width : 2; }
    pin (CLK) { direction : input; clock : true; }
    bus (D) { bus_type : word; direction : input; }
    bus (Q) { bus_type : word; direction : output; }
  }
  cell (diode) {
    pin (A) { direction : input; }
  }
  cell (fill) {
    area : 1;
  }
}
LIBERTY
echo "set ::so::libs [list \"$PWD/$work/cells.lib\"]" > "$good/power/power.tcl"

# netlist
cat > "$good/layout/final.v" <<'VERILOG'
module small (clk, rst_n, din, dout);
 input clk;
 input rst_n;
 input din;
 output dout;

 wire clknet_0;
 wire clknet_1;
 wire clknet_2;
 wire gated;
 wire rst;
 wire rst2;
 wire rst3;
 wire n1;
 wire n2;
 wire \gen_line[0].u_line.history[0][3] ;
 wire \gen_line[0].u_line.history[1][3] ;
 wire \gen_line[0].u_estimator.window[0] ;
 wire [1:0] ram_q;

 buf clkbuf_0_clk (.A(clk), .X(clknet_0));
 buf clkbuf_leaf_1_clk (.A(clknet_0), .X(clknet_1));
 buf clkbuf_leaf_2_clk (.A(clknet_0), .X(clknet_2));
 buf core_reset_tree_0_0 (.A(rst_n), .X(rst));
 buf hold5 (.A(rst), .X(rst2));
 buf fanout7 (.A(rst), .X(rst3));
 diode ANTENNA_1 (.A(din));
 dff \gen_line[0].u_line.history[0][3]$_DFF_P_  (.CLK(clknet_1), .D(din), .RESET_B(rst),
    .Q(\gen_line[0].u_line.history[0][3] ));
 dff \gen_line[0].u_line.history[1][3]$_DFF_P_  (.CLK(clknet_1), .D(\gen_line[0].u_line.history[0][3] ),
    .RESET_B(rst2), .Q(\gen_line[0].u_line.history[1][3] ));
 inv _000102_ (.A(din), .Y(n2));
 nand2 _000101_ (.A(\gen_line[0].u_line.history[1][3] ), .B(n2), .Y(n1));
 gate \gen_line[0].u_estimator.u_window_gate.u_cell  (.CLK(clknet_2), .GATE(\gen_line[0].u_line.history[0][3] ),
    .GCLK(gated));
 dff \gen_line[0].u_estimator.window[0]$_DFF_P_  (.CLK(gated), .D(n1), .RESET_B(rst3),
    .Q(\gen_line[0].u_estimator.window[0] ));
 ram \gen_line[0].u_line.u_bank_even.u_macro  (.CLK(clknet_1), .D({n2, rst2}), .Q(ram_q));
 buf rebuffer1 (.A(\gen_line[0].u_estimator.window[0] ), .X(dout));
endmodule
VERILOG

# power, in W
{
    printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
    while read -r instance cell total; do
        printf '%s\t%s\t%s\t0.0\t0.0\t%s\n' "$instance" "$cell" "$total" "$total"
    done <<'POWER'
clkbuf_0_clk buf 0.00015
clkbuf_leaf_1_clk buf 0.0001
clkbuf_leaf_2_clk buf 0.0002
core_reset_tree_0_0 buf 0.00002
gen_line[0].u_line.history[0][3]$_DFF_P_ dff 0.001
gen_line[0].u_line.history[1][3]$_DFF_P_ dff 0.001
_000102_ inv 0.00002
_000101_ nand2 0.00004
gen_line[0].u_estimator.u_window_gate.u_cell gate 0.00005
gen_line[0].u_estimator.window[0]$_DFF_P_ dff 0.0003
gen_line[0].u_line.u_bank_even.u_macro ram 0.0005
rebuffer1 buf 0.00001
hold5 buf 0.00002
fanout7 buf 0.00001
ANTENNA_1 diode 0.000005
FILLER_0_0 fill 0.0
POWER
} > "$good/power/instances.tsv"

# activity, in transitions per second
{
    while read -r pin rate duty; do
        printf 'set "::so::activity(%s)" {%s %s}\n' "$(printf '%s' "$pin" | sed 's/[][$]/\\&/g')" "$rate" "$duty"
    done <<'ACTIVITY'
clk 2.22e+08 0.5
gen_line[0].u_line.history[0][3]$_DFF_P_.CLK 2.22e+08 0.5
gen_line[0].u_line.history[0][3]$_DFF_P_.Q 1.11e+08 0.5
gen_line[0].u_line.history[1][3]$_DFF_P_.CLK 2.22e+08 0.5
gen_line[0].u_line.history[1][3]$_DFF_P_.Q 5.55e+07 0.5
gen_line[0].u_estimator.window[0]$_DFF_P_.CLK 2.22e+07 0.05
gen_line[0].u_estimator.window[0]$_DFF_P_.Q 1.11e+06 0.5
ACTIVITY
    echo 'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {'
    echo '}'
} > "$good/activity/activity.tcl"

expect() {
    local expected=$1 name=$2 run=$3
    shift 3
    "$python" scripts/power_breakdown.py --output "$work/$name.rst" "$run" > "$work/$name.log" 2>&1
    local status=$?
    local missing=""
    cat "$work/$name.rst" "$work/$name.log" 2>/dev/null | tr -s ' ' > "$work/$name.text"
    for text in "$@"; do
        grep -qF -- "$text" "$work/$name.text" || missing="$text"
    done
    if [ "$status" -eq "$expected" ] && [ -z "$missing" ]; then
        echo "PASS $name: exit $status"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expected${missing:+, no line with '$missing'}"
        tail -5 "$work/$name.log"
        failures=$((failures + 1))
    fi
}

# a copy of the good run with one file changed by a sed script
broken() {
    local name=$1 file=$2 script=$3
    cp -r "$good" "$work/$name"
    sed -i -e "$script" "$work/$name/$file"
}

# Expected rows, with runs of spaces taken as one. The inverter serves both units, and the
# rebuffer only drives a port, so it goes with its driver. The hold buffer serves a reset pin
# and the SRAM, so it goes with the SRAM's unit alone, the fanout buffer serves a reset pin
# only, and the diode hangs on an input port.
expect 0 good "$good" \
    "line units 2.000 0.100 0.000 0.500 0.030 2.630" \
    "motion estimators 0.300 0.200 0.050 0.000 0.060 0.610" \
    "reset and scan 0.000 0.000 0.000 0.000 0.030 0.030" \
    "clock tree, shared 0.000 0.150 0.000 0.000 0.000 0.150" \
    "other 0.000 0.000 0.000 0.000 0.005 0.005" \
    "total 2.300 0.450 0.050 0.500 0.125 3.425" \
    "equal to the sum of \`\`total_w\`\`" \
    "line unit history 2 2.000 1.000 0.750" \
    "motion estimator window 1 0.300 0.100 0.010"

broken garbled_power power/instances.tsv '/^_000101_/s/0.00004$/0.0000x/'
expect 1 garbled_power "$work/garbled_power" "instances.tsv:9: cannot read"

broken not_a_number power/instances.tsv '/^rebuffer1/s/0.00001$/nan/'
expect 1 not_a_number "$work/not_a_number" "instances.tsv:13: cannot read"

broken garbled_activity activity/activity.tcl '3s/{.*}/{5.55e+07}/'
expect 1 garbled_activity "$work/garbled_activity" "activity.tcl:3: cannot read"

broken garbled_netlist layout/final.v 's/^ inv _000102_ (/ inv _000102_ ((/'
expect 1 garbled_netlist "$work/garbled_netlist" "final.v:32: cannot read the connections of _000102_"

broken missing_power power/instances.tsv '/^rebuffer1/d'
expect 1 missing_power "$work/missing_power" "have no power, rebuffer1 first"

broken missing_activity activity/activity.tcl '/window\\\[0\\\]\\\$_DFF_P_.Q/d'
expect 1 missing_activity "$work/missing_activity" "no activity for gen_line[0].u_estimator.window[0]\$_DFF_P_.Q"

broken tree_name layout/final.v 's/rebuffer1/clkbuf_9_data/'
sed -i 's/^rebuffer1/clkbuf_9_data/' "$work/tree_name/power/instances.tsv"
expect 1 tree_name "$work/tree_name" "carry no clock, clkbuf_9_data first"

echo "power_breakdown test: $passed passed, $failures failed"
[ "$failures" -eq 0 ]
