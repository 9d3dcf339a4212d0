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

# the memories are mapped to registers, because the base case did not finish in 30 minutes
# on the solver's arrays; two steps cover the latch of the clock gate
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
