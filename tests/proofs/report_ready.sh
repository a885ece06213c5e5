#!/usr/bin/env bash
# Report ready path and equivalence

set -uo pipefail
cd "$(dirname "$0")/../.." || exit 1

reference=3f5452c
report_file=${1:-rtl/report.sv}
queue_file=${2:-rtl/report_queue.sv}
work=build/proofs/report_ready
status=0

rm -rf "$work"
mkdir -p "$work"
echo "report_ready: revised unit is $report_file and $queue_file"

# Check that report_ready only selects the next state of free-clocked registers
# Every cell that reads report_ready must be a multiplexer that takes it as its
# select, and every such multiplexer must drive only the D pins of registers on
# clk. That leaves no gate between the pin and the registers, and no clock gate
# enable behind the pin.
cat > "$work/structure.ys" <<SCRIPT
read_slang --top report rtl/clock_gate.sv tests/unit/top/sg13g2_slgcp_1.sv $report_file $queue_file
proc
flatten
opt_clean
cd report
select -set selects w:report_ready %co1:+[S] w:* %d
select -set selected @selects %co1:+[Y] w:* %i
select -set registers @selected %co1:+[D] w:* %d
select -assert-none w:report_ready %co1:-[S] w:* %d
select -assert-none @selects t:\$mux %d
select -assert-none @selected %co1:-[D] w:* %d
select -assert-none @registers t:\$adff t:\$aldff %u %d
select -assert-none @registers %ci1:+[CLK] w:* %i w:clk %d
select -assert-none @registers %co1:+[Q] w:* %i w:report_data w:report_valid w:holding_valid w:u_queue.read_pointer w:u_queue.count %u %u %u %u %d
select -assert-count 5 @registers %co1:+[Q] w:* %i
SCRIPT
echo "report_ready: checking the select structure, log in $work/structure.log"
if yosys -q -l "$work/structure.log" "$work/structure.ys" > /dev/null 2>&1; then
    echo "report_ready: structure PASS, the pin selects report_data, report_valid, holding_valid," \
        "u_queue.read_pointer and u_queue.count and nothing else"
else
    grep -m 3 -A 6 "ERROR" "$work/structure.log" | sed 's/^/report_ready:     /'
    echo "report_ready: structure FAIL, see $work/structure.log"
    status=1
fi

# Take the reference from its commit under new module names
echo "report_ready: reference is rtl/report.sv and rtl/report_queue.sv at commit $reference"
git show "$reference:rtl/report.sv" \
    | sed -e 's/^module report (/module report_reference (/' -e 's/\breport_queue\b/report_queue_reference/g' \
    > "$work/report_reference.sv"
git show "$reference:rtl/report_queue.sv" \
    | sed -e 's/^module report_queue #(/module report_queue_reference #(/' \
    > "$work/report_queue_reference.sv"
for name in report_reference report_queue_reference; do
    if ! grep -q "^module $name " "$work"/report_reference.sv "$work"/report_queue_reference.sv; then
        echo "report_ready: proof FAIL, module $name was not written"
        exit 1
    fi
done

# Prove the revised unit equal to the reference
# Both units expose every register as an output, so the miter compares the
# registers of the same name along with the ports, and induction closes without
# further invariants. The clock gates are the latch and AND of the cell model,
# and clk2fflogic times every register, gated or not, on edges of a free clock
# input. The reset state is all zeros in both units.
cat > "$work/proof.ys" <<SCRIPT
read_slang --top report_reference --top report \
    rtl/clock_gate.sv tests/unit/top/sg13g2_slgcp_1.sv \
    $work/report_reference.sv $work/report_queue_reference.sv $report_file $queue_file
proc
flatten -nocleanup
opt_clean
select -set latches t:\$dlatch %co:+[Q] w:* %i
select -set registers report_reference/w:* report/w:* %u @latches %d
expose -dff @registers
miter -equiv -flatten -make_outputs report_reference report miter
hierarchy -top miter
clk2fflogic
opt_clean
sat -tempinduct -prove trigger 0 -set-init-zero -maxsteps 12 -verify -show-ports miter
SCRIPT
echo "report_ready: proving, log in $work/proof.log"
if yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 \
    && grep -q "Induction step proven: SUCCESS" "$work/proof.log"; then
    ports=$(grep -c "^New module port: report/" "$work/proof.log")
    grep -E "^\[(base case|induction step) [0-9]+\]|Induction step proven" "$work/proof.log" | sed 's/^/report_ready:     /'
    echo "report_ready: proof PASS, equal at every port and at $ports paired register names, from reset and by induction"
else
    grep -E "^ERROR|proof finished|^\[(base case|induction step) [0-9]+\]" "$work/proof.log" | tail -n 4 \
        | sed 's/^/report_ready:     /'
    # Name what parts at the last step of the counterexample, and the clock and ready before it
    awk '/proof finished - model found/ { found = 1 }
        found && $1 ~ /^[0-9]+$/ { last = $1; value[$1, $2] = $4; if ($2 ~ /^\\gold_/) names[substr($2, 7)] = 1 }
        END {
            if (!found) exit
            for (name in names) if (value[last, "\\gold_" name] != value[last, "\\gate_" name])
                printf "report_ready:     step %d: %s is %s in the reference and %s in the revised unit\n", \
                    last, name, value[last, "\\gold_" name], value[last, "\\gate_" name]
            clock = ""; ready = ""
            for (step = 1; step <= last; step++) { clock = clock value[step, "\\in_clk"]; ready = ready value[step, "\\in_report_ready"] }
            printf "report_ready:     steps 1 to %d: clk %s, report_ready %s\n", last, clock, ready
        }' "$work/proof.log"
    echo "report_ready: proof FAIL, see $work/proof.log"
    status=1
fi

exit $status
