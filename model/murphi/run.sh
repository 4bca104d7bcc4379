#!/bin/bash
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../.." && pwd)
OUT=$ROOT/build/murphi
mkdir -p "$OUT"
command -v rumur >/dev/null 2>&1 || { echo "run.sh: rumur missing (apt-get install -y rumur)" >&2; exit 2; }
# A mutation run passes when it finds its counterexample. Each run is cut off after five minutes.
LIMIT=300

# name  model  expected  const-overrides (NAME=VALUE, comma separated)
RUNS_QUICK="
messages         messages pass -
pipeline_nq2     pipeline pass NQ=2
pipeline_nq3     pipeline pass NQ=3
"
RUNS_MUT="
messages_r5      messages fail STALE_IN_FLIGHT=1
pipeline_nobub   pipeline pass NQ=3,BUBBLE=0
pipeline_wakein  pipeline pass NQ=3,WAKE_IN=1
mut_a            pipeline fail NQ=2,MUT_A=1
mut_b            pipeline fail NQ=2,MUT_B=1
mut_b_nq3        pipeline fail NQ=3,MUT_B=1
mut_b_nobub      pipeline pass NQ=3,MUT_B=1,BUBBLE=0
mut_c1           pipeline fail NQ=2,MUT_C1=1
mut_c1_nobub     pipeline pass NQ=3,MUT_C1=1,BUBBLE=0
mut_c2           pipeline fail NQ=2,MUT_C2=1
mut_c3           pipeline fail NQ=2,MUT_C3=1
mut_d            pipeline fail NQ=2,MUT_D=1
mut_e1           pipeline fail NQ=2,MUT_E1=1
mut_e2           pipeline fail NQ=2,MUT_E2=1
"
if [ "${1:-}" = quick ]; then RUNS=$RUNS_QUICK; else RUNS="$RUNS_QUICK$RUNS_MUT"; fi

one() {  # name model expected overrides
  n=$1; m=$2; exp=$3; ov=$4
  cp "$HERE/$m.m" "$OUT/$n.m"
  if [ "$ov" != - ]; then
    for kv in $(echo "$ov" | tr ',' ' '); do
      k=${kv%%=*}; v=${kv#*=}
      grep -q "^  $k *: " "$OUT/$n.m" || { echo "$n: no constant $k" > "$OUT/$n.res"; return; }
      sed -i "s/^  $k *: [0-9]*;/  $k : $v;/" "$OUT/$n.m"
    done
  fi
  ( cd "$OUT" && rumur --colour off "$n.m" --output "$n.c" > "$n.rumur.log" 2>&1 &&
    gcc -O2 -mcx16 -o "$n" "$n.c" -lpthread > "$n.gcc.log" 2>&1 ) ||
    { echo "$n: build failed" > "$OUT/$n.res"; return; }
  t0=$(date +%s)
  ( cd "$OUT" && timeout $LIMIT "./$n" > "$n.log" 2>&1 )
  t1=$(date +%s)
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$OUT/$n.log" | tail -1 | cut -d' ' -f1)
  # a cover that is never hit counts as an error for rumur; here it is only noted
  if grep -q 'Assertion failed\|Invariant .*failed\|invariant .*violated\|deadlock\|undefined value' "$OUT/$n.log"; then got=fail
  elif grep -q "No error found\|error(s) found" "$OUT/$n.log"; then got=pass
  else got=timeout; fi
  nothit=$(grep -c 'not hit' "$OUT/$n.log")
  why=$(grep -o 'Assertion failed: [^:]*:[0-9.-]*: .*\|Invariant .* failed\|deadlock\|read of undefined value.*' "$OUT/$n.log" | head -1 | sed 's/Assertion failed: [^:]*:[0-9.-]*: //')
  if [ "$got" = "$exp" ]; then ok=ok; else ok=UNEXPECTED; fi
  printf '%-16s %-8s expected %-4s got %-7s %10s states %4ss  %s %s\n' "$n" "$m" "$exp" "$got" "${states:-?}" $((t1 - t0)) "$ok" "$why" > "$OUT/$n.res"
  [ "$nothit" = 0 ] || grep 'not hit' "$OUT/$n.log" | sed "s/^[[:space:]]*/    $n: /" >> "$OUT/$n.res"
}

running=0
while read -r n m exp ov; do
  [ -n "$n" ] || continue
  rm -f "$OUT/$n.res"
  one "$n" "$m" "$exp" "$ov" &
  running=$((running + 1))
  # at most three verifiers at a time; each uses every core
  if [ $running -ge 3 ]; then wait -n; running=$((running - 1)); fi
done <<< "$RUNS"
wait
rc=0
: > "$OUT/summary.txt"
while read -r n m exp ov; do
  [ -n "$n" ] || continue
  if [ -f "$OUT/$n.res" ]; then cat "$OUT/$n.res"; else echo "$n: no result UNEXPECTED"; fi
done <<< "$RUNS" | tee "$OUT/summary.txt"
grep -q 'UNEXPECTED\|build failed\|no constant' "$OUT/summary.txt" && rc=1
if [ $rc = 0 ]; then echo "run.sh: every run gave its expected result"; fi
exit $rc
