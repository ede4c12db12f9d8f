#!/bin/sh
# Run one rumur check of the flow-control models; called by mk/model.mk.
#   check.sh NAME MODEL.m EXPECT ERRPAT "SWITCHES" "WHAT IT CHECKS"
# EXPECT is pass or fail.  For fail, ERRPAT (grep -E) must match rumur's
# error line, so that a variant fails for the intended reason.  SWITCHES
# is a list of CONST=VALUE: the model's "  CONST : v;" line is rewritten in
# a generated copy under the build directory (MODEL_BUILD).
# MODEL_THREADS (optional) fixes the verifier's thread count; with 1 the
# search is a plain breadth-first search and its counterexample is a
# shortest one, the same on every run.
# Exit status 0 iff the verdict is as expected.
set -u
name=$1 model=$2 expect=$3 errpat=$4 switches=$5 what=$6
out=${MODEL_BUILD:?MODEL_BUILD not set}
limit=${MODEL_TIME_LIMIT:-280}
src=$out/$name.m
cp "$model" "$src"
for sw in $switches; do
  k=${sw%%=*} v=${sw#*=}
  grep -Eq "^  $k +: [0-9]+;" "$src" || { echo "model: $name: no const $k in $model" >&2; exit 2; }
  sed -i -E "s/^(  $k +: )[0-9]+;/\1$v;/" "$src"
done
echo "model: $name ($(basename "$model")${switches:+, $switches}): checks $what; must $expect"
rumur -q ${MODEL_THREADS:+--threads $MODEL_THREADS} -o "$out/$name.c" "$src" || exit 2
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 2
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
secs=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$out/$name.log" | tail -1 | sed -E 's/^[[:space:]]*([0-9]+) states.*/\1/')
err=$(awk '/error trace for the error/{getline; getline; sub(/^[ \t]+/, ""); print; exit}' "$out/$name.log")
[ -n "$err" ] || err=$(grep -m1 -E 'failed|Assertion|deadlock|violated' "$out/$name.log" | sed -E 's/^[[:space:]]+//')
err=$(echo "$err" | sed -E "s#[^ ]*/$name\.m:#$(basename "$model"):#")
if [ $rc -eq 124 ]; then
  got="timeout after ${limit}s (no verdict)"; res=none
elif [ $rc -eq 0 ]; then
  got="pass, ${states:-?} states, ${secs}s"; res=pass
else
  got="FAIL: ${err:-exit $rc}, ${states:-?} states, ${secs}s"; res=fail
fi
if [ "$res" = "$expect" ] && { [ "$res" = pass ] || echo "$err" | grep -Eq "$errpat"; }; then
  echo "model: $name: $got: verdict OK (as expected)"
  exit 0
fi
echo "model: $name: $got: verdict WRONG (must $expect${errpat:+ with /$errpat/}); log $out/$name.log"
exit 1
