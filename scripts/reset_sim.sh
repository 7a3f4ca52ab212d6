#!/usr/bin/env bash
# Four-state reset simulation of one level in Icarus Verilog.
#
# Usage: scripts/reset_sim.sh LEVEL [--replace RTL_FILE=COPY]... [--out DIR]
#   LEVEL      meq_lane or meq_top; the RTL files are those of designs/LEVEL.json
#   --replace  simulate COPY in place of RTL_FILE (a mutant kept under build/)
#   --out      work folder, default build/resetsim/LEVEL
#
# Every register starts unknown. The inputs of each domain are unknown until its
# reset pin is released (pb_valid and pb_data until pb_ready is 1, since a source
# may hold a transfer while the port is not ready) and idle after. At the top,
# div_sync comes first, because the divided clocks have no phase before it. All
# three pins then pulse together for their minimum width (3, 6 and 12 ns at the
# top; two edges of their own clock at the lane, whose pins come from the top's
# registers), and then each pin alone. The testbench checks that every ready
# output is 0 on the edge that the specification's reset table gives, that every
# register that a domain's reset clears is known on the last edge of that reset
# at the lane's logic (with one pin alone, also every register of that clock
# without reset whose name marks control state), and, 32 clk_qtr cycles later,
# that every output port and every register is known. Data registers without
# reset may stay unknown (counted, and listed as RESETSIM DATA-X after the first
# reset), and so may an output that the interface specification leaves undefined
# (tap_rdata before the first snapshot, axi_rdata while axi_rvalid is low, printed
# as RESETSIM NOTE). Registers are
# listed by scripts/reset_regs.py from Yosys's flattened view of the same RTL.
# The kit's cell models give ICGx1_ASAP7_75t_R and DFFHQNx1_ASAP7_75t_R, and
# tb/fakeram_256x64.sv the SRAM. Exit 0 only on "RESETSIM PASS".
#
# Failing case, run once: build/resetsim/mutant/meq_capture.sv is rtl/meq_capture.sv
# with the reset of cap_valid_q removed (the register then loads pb_valid on every edge).
#   scripts/reset_sim.sh meq_lane --replace rtl/meq_capture.sv=build/resetsim/mutant/meq_capture.sv \
#     --out build/resetsim/mutant_lane
# printed
#   RESETSIM FAIL core alone: control register u_capture.cap_valid_q is unknown
#   RESETSIM FAIL meq_lane: 1 errors
#   reset_sim: FAIL meq_lane (log build/resetsim/mutant_lane/sim.log)
# and exited 1. With all three pins together the unknown bit was flushed before the
# check, so only the pulse of rst_core_n alone catches this mutant.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [[ $level != meq_lane && $level != meq_top ]]; then
  echo "usage: scripts/reset_sim.sh meq_lane|meq_top [--replace RTL_FILE=COPY]... [--out DIR]" >&2
  exit 2
fi
shift
out=build/resetsim/$level
declare -A replace=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --replace)
      replace[${2%%=*}]=${2#*=}
      shift 2
      ;;
    --out)
      out=$2
      shift 2
      ;;
    *)
      echo "reset_sim: unknown argument $1" >&2
      exit 2
      ;;
  esac
done

platform=/opt/orfs/flow/platforms/asap7
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "reset_sim: FAIL, $tool not found" >&2; exit 1; }
done
[[ -f $cells ]] || { echo "reset_sim: FAIL, no cell models at $cells" >&2; exit 1; }

# design files, with any replacement
files=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json); do
  if [[ -n ${replace[$file]:-} ]]; then
    echo "reset_sim: $file replaced by ${replace[$file]}"
    copy=${replace[$file]}
    unset "replace[$file]"
    file=$copy
  fi
  [[ -f $file ]] || { echo "reset_sim: FAIL, no file $file" >&2; exit 1; }
  files+=("$file")
done
if [[ ${#replace[@]} -gt 0 ]]; then
  echo "reset_sim: FAIL, not a file of $level: ${!replace[*]}" >&2
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# registers and their resets, from the flattened RTL; kit cells and the SRAM are black boxes
cat > "$out/black_boxes.v" << 'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
EOF
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $out/black_boxes.v; \
  read_slang ${files[*]} --top $level --extern-modules --no-implicit-memories; \
  hierarchy -top $level; proc; opt_expr; opt_clean; opt_dff; opt_clean; write_json $out/design.json"

defines=()
sources=(tb/meq_reset_tb.sv "$cells")
if [[ $level == meq_top ]]; then
  defines+=(-DMEQ_RESET_TOP)
  sources+=(tb/fakeram_256x64.sv)
fi
sources+=("${files[@]}")

# the simulator's own count of unpacked dimensions for every register, then the checks
python3 scripts/reset_regs.py "$out/design.json" "$out/reset_regs.svh"
iverilog -g2012 -o "$out/probe.vvp" -s meq_reset_tb -I "$out" "${defines[@]}" -DRESET_PROBE "${sources[@]}" \
  > "$out/probe_compile.log" 2>&1 || { cat "$out/probe_compile.log"; echo "reset_sim: FAIL, probe does not compile"; exit 1; }
vvp -n "$out/probe.vvp" > "$out/dimensions.txt"
python3 scripts/reset_regs.py "$out/design.json" "$out/reset_regs.svh" "$out/dimensions.txt"

iverilog -g2012 -o "$out/sim.vvp" -s meq_reset_tb -I "$out" "${defines[@]}" "${sources[@]}" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "reset_sim: FAIL, bench does not compile"; exit 1; }
status=0
vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E "^RESETSIM (FAIL|PASS|NOTE|level)|^RESETSIM [a-z ]+: " "$out/sim.log" | grep -v "DATA-X" || true
if [[ $status -ne 0 ]] || ! grep -q "^RESETSIM PASS $level" "$out/sim.log" || grep -q "^RESETSIM FAIL" "$out/sim.log"; then
  echo "reset_sim: FAIL $level (log $out/sim.log)"
  exit 1
fi
echo "reset_sim: PASS $level (log $out/sim.log)"
