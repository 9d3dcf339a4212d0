#!/usr/bin/env bash
set -euo pipefail

# $1 work folder, $2 source folder (with rtl/), then the defines of the revision
work=$(realpath -m "$1")
source=$(realpath "$2")
shift 2
formal=$(realpath "$(dirname "$0")/../tests/formal")
cells=$(realpath "$(dirname "$0")/../tb/cells")
defines=
for name in "$@"; do
  defines+="-D $name "
done

# the coder with free inputs and its clock gates' latches, after a reset: by k-induction, and a
# base case deep enough for a tile to reach S6, so that a wrong bit ends in a trace
files="fbc_pkg.sv fbc_clock_gate.sv fbc_stage_register.sv fbc_front_end.sv fbc_start_plane.sv fbc_codebook_fit.sv
  fbc_error_sum.sv fbc_packer.sv fbc_reconstruct.sv fbc_candidate_coder.sv fbc_two_level.sv fbc_select.sv fbc_coder.sv"

rm -rf "$work"
mkdir -p "$work"
{
  printf '[options]\nmode prove\ndepth 20\nmulticlock on\n\n'
  printf '[engines]\nsmtbmc --nounroll yices\n\n'
  printf '[script]\nread_slang %s--top frame_start_check %s ICGx2_ASAP7_75t_L.sv frame_start_check.sv\n' "$defines" "$(echo $files)"
  printf 'prep -top frame_start_check\nopt -fast\n\n'
  printf '[files]\n'
  for file in $files; do
    echo "$source/rtl/$file"
  done
  echo "$cells/ICGx2_ASAP7_75t_L.sv"
  echo "$formal/frame_start_check.sv"
} > "$work/frame_start.sby"

cd "$work"
status=0
TMPDIR=/tmp sby -f frame_start.sby > sby.log 2>&1 || status=$?
grep -E "summary: +failed assertion|DONE" sby.log | sed 's/^SBY *[0-9:]* //'
exit $status
