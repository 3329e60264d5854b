#!/usr/bin/env bash
# One task of the ready proof on a copy of the RTL, held to its expected result
#
# usage: run_proof.sh SOURCE_ROOT WORK TASK pass|trace|no-pass [PATCH]
#
# SOURCE_ROOT holds the rtl/ tree (revision B's patched sources for B). A trace means FAIL
# with a counterexample, and no-pass means FAIL or UNKNOWN. Any other result fails, a
# missing status file or a solver error included. PROOF names the folder of formal/ and its
# .sby file, ready_between_frames/ready_proof by default.
set -u

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: $0 SOURCE_ROOT WORK TASK EXPECT [PATCH]" >&2
  exit 2
fi
source_root=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
task=$3
expect=$4
patch_file=${5:-}
here=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$work"
mkdir -p "$work"
cp -r "$source_root/rtl" "$work/rtl"
cp -r "$here/formal" "$work/formal"
if [ -n "$patch_file" ]; then
  patch -d "$work" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" || {
    echo "proof $task: the patch $patch_file does not apply"; cat "$work/patch.log"; exit 1; }
fi

# sby takes the paths of its [files] from the folder that it runs in.
proof=${PROOF:-ready_between_frames/ready_proof}
(cd "$work/formal/$(dirname "$proof")" && sby -f -d "$work/run" "$(basename "$proof").sby" "$task") > "$work/sby.log" 2>&1
if [ ! -f "$work/run/status" ]; then
  tail -n 20 "$work/sby.log"
  echo "proof $task: no status written (see $work/sby.log)"
  exit 1
fi
status=$(cut -d' ' -f1 "$work/run/status")
grep "summary:" "$work/sby.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'

case "$expect:$status" in
  pass:PASS)
    echo "proof $task: PASS, as expected" ;;
  trace:FAIL)
    # A bounded run's trace is the solver's witness (trace.aiw) or a VCD.
    frame=$(grep -ho "asserted in frame [0-9]*" "$work"/run/engine_*/logfile.txt 2>/dev/null | head -n 1)
    if ls "$work"/run/engine_*/trace*.aiw "$work"/run/engine_*/trace*.vcd 2> /dev/null | grep -q .; then
      echo "proof $task: FAIL with a trace${frame:+ (property $frame)}, as expected"
    else
      echo "proof $task: FAIL without a trace"
      exit 1
    fi ;;
  no-pass:FAIL|no-pass:UNKNOWN)
    echo "proof $task: $status, as expected (the proof does not go through)" ;;
  *)
    echo "proof $task: $status, expected $expect"
    exit 1 ;;
esac
