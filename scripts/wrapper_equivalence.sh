#!/usr/bin/env bash
set -euo pipefail

# $1 wrapper (fbc_ram_64x64_1r1w or fbc_ram_256x128), $2 work folder,
# $3 release 1.1 source folder, $4 patched source folder (each with rtl/ and tb/)
wrapper=$1
work=$(realpath -m "$2")
released=$(realpath "$3")
patched=$(realpath "$4")
formal=$(realpath "$(dirname "$0")/../tests/formal")

case $wrapper in
  fbc_ram_64x64_1r1w) miter=ram_64x64_miter; memory=fakeregfile_64x64 ;;
  fbc_ram_256x128) miter=ram_256x128_miter; memory=fakeram_256x128 ;;
  *) echo "no miter for $wrapper"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work"
sed "s/^module $wrapper\b/module ${wrapper}_released/" "$released/rtl/$wrapper.sv" > "$work/${wrapper}_released.sv"
grep -q "^module ${wrapper}_released" "$work/${wrapper}_released.sv"

# the register file: a miter of the two wrappers with equal contents and read data asserted at
# every step, by k-induction, with the memories mapped to registers, because the base case did not
# finish in 30 minutes on the solver's arrays; two steps cover the latch of the clock gate
if [ $wrapper = fbc_ram_64x64_1r1w ]; then
  cat > "$work/$miter.sby" <<SBY
[options]
mode prove
depth 3
multiclock on

[engines]
smtbmc --nounroll yices

[script]
read_slang --top $miter $miter.sv ${wrapper}_released.sv $wrapper.sv fbc_clock_gate.sv ICGx2_ASAP7_75t_L.sv $memory.sv
prep -top $miter
memory_map
opt -fast

[files]
$formal/$miter.sv
$work/${wrapper}_released.sv
$patched/rtl/$wrapper.sv
$patched/rtl/fbc_clock_gate.sv
$patched/tb/cells/ICGx2_ASAP7_75t_L.sv
$patched/rtl/macro_models/$memory.sv
SBY
  cd "$work"
  TMPDIR=/tmp sby -f "$miter.sby" > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
  grep -q "DONE (PASS" sby.log
  tail -1 sby.log
  exit 0
fi

# the write buffer RAM, eight times as large, where that induction did not finish in 90 minutes:
# every bit of the two wrappers' contents and read data paired by name and proved equal from equal
# values one step before, with the clocks as logic of a global clock; the memory's own clock pin is
# kept apart, so that the gated wrapper keeps its gate, and the two start from equal contents
sed "s/^module $wrapper\b/module ${wrapper}_gated/" "$patched/rtl/$wrapper.sv" > "$work/${wrapper}_gated.sv"
for side in released gated; do
  test $side = released && scan= || scan=".scan_en(scan_en), "
  cat > "$work/${side}_top.sv" <<TOP
module ${side}_top (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
  ${wrapper}_${side} u_wrap (.clk(clk), ${scan}.enable(enable), .write_enable(write_enable), .address(address),
    .write_data(write_data), .read_data(read_data));
endmodule
TOP
done
echo "u_wrap.u_ram.clk" > "$work/apart.txt"
cat > "$work/equivalence.ys" <<YS
read_slang --top released_top released_top.sv ${wrapper}_released.sv $patched/rtl/macro_models/$memory.sv
proc; flatten; memory -nomap; memory_map; opt_clean; clk2fflogic; opt_clean
rename released_top released
design -stash released
read_slang --top gated_top gated_top.sv ${wrapper}_gated.sv $patched/rtl/fbc_clock_gate.sv $patched/tb/cells/ICGx2_ASAP7_75t_L.sv $patched/rtl/macro_models/$memory.sv
proc; flatten; memory -nomap; memory_map; opt_clean; clk2fflogic; opt_clean
rename gated_top gated
design -stash gated
design -copy-from released -as released released
design -copy-from gated -as gated gated
equiv_make -blacklist apart.txt released gated equivalence
hierarchy -top equivalence
equiv_simple -seq 2
equiv_status -assert
YS
cd "$work"
yosys -q -l equivalence.log equivalence.ys > /dev/null 2>&1 || { tail -5 equivalence.log; exit 1; }
grep -E "Equivalence successfully proven|are proven and 0 are unproven" equivalence.log
