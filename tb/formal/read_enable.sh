#!/bin/bash
# Run from the project's root: tb/formal/read_enable.sh [FOLDER]
set -u
out=${1:-build/formal/read_enable}
formal=tb/formal
status=0

fail() {
  echo "FAIL $1"
  status=1
}

rm -rf "$out"
mkdir -p "$out/src"

# RTL COPIES
# The proofs run on one clock, so each register behind a clock gate becomes
# an enable register on clk with the gate's enable, as synthesis reads it.
grep -q '\.enable      (window)' rtl/tap_pipe.sv || fail "tap_pipe: datapath gate enable is not window"
grep -q '\.enable      (map_req_valid)' rtl/group_map_port.sv || fail "group_map_port: request gate enable is not map_req_valid"
cp rtl/nme_pkg.sv "$out/src/"
cp "$formal/nme_icg_enable.sv" "$out/src/nme_icg.sv"
sed 's/always_ff @(posedge datapath_clk) begin/always_ff @(posedge clk) if (window | scan_en) begin/' \
  rtl/tap_pipe.sv > "$out/src/tap_pipe.sv"
sed 's/always_ff @(posedge request_clk) begin/always_ff @(posedge clk) if (map_req_valid | scan_en) begin/' \
  rtl/group_map_port.sv > "$out/src/group_map_port.sv"
[ "$(grep -c 'if (window | scan_en) begin' "$out/src/tap_pipe.sv")" = 6 ] || fail "tap_pipe: not 6 gated blocks"
[ "$(grep -c 'if (map_req_valid | scan_en) begin' "$out/src/group_map_port.sv")" = 1 ] || fail "group_map_port: not 1 gated block"
grep -q 'posedge datapath_clk\|posedge request_clk' "$out/src/tap_pipe.sv" "$out/src/group_map_port.sv" && fail "a gated clock is left"

# $1 task, $2 unit (pipe or port), $3 RTL file, $4 expected status
prove() {
  local task=$1 unit=$2 rtl=$3 expected=$4 folder="$out/$1"
  mkdir -p "$folder"
  cp "$formal/${unit}_unknown_reads.sv" "$formal/${unit}_unknown_reads_check.sv" "$folder/"
  if [ "$expected" = FAIL ]; then
    # unknown read data in every cycle, which must reach an output
    sed -i -E "s/= read_q(\[tap\])? \?/= 1'b0 ?/" "$folder/${unit}_unknown_reads.sv"
    grep -q "= 1'b0 ?" "$folder/${unit}_unknown_reads.sv" || fail "$task: the read condition was not found"
  fi
  cat > "$folder/$task.sby" <<SBY
[options]
mode prove
aigsmt z3
timeout 3600

[engines]
abc pdr

[script]
read_slang nme_pkg.sv nme_icg.sv $rtl ${unit}_unknown_reads.sv --top ${unit}_unknown_reads
hierarchy -top ${unit}_unknown_reads
proc
memory
flatten
opt_clean
xprop -split-outputs -assume-def-inputs -required
read_verilog -formal ${unit}_unknown_reads_check.sv
hierarchy -top ${unit}_unknown_reads_check
prep -top ${unit}_unknown_reads_check

[files]
../src/nme_pkg.sv
../src/nme_icg.sv
../src/$rtl
${unit}_unknown_reads.sv
${unit}_unknown_reads_check.sv
SBY
  (cd "$folder" && sby -f "$task.sby" > sby.log 2>&1)
  local result
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/sby.log" | tail -1)
  if [ "$result" = "$expected" ]; then
    echo "PASS $task: $result as expected"
  else
    fail "$task: ${result:-no result}, expected $expected (see $folder/sby.log)"
  fi
}

prove port port group_map_port.sv PASS
prove port_unknown_always port group_map_port.sv FAIL
prove pipe_unknown_always pipe tap_pipe.sv FAIL
prove pipe pipe tap_pipe.sv PASS
exit $status
