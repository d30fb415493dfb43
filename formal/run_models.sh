#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/model/formal
threads=2
limit=300
mkdir -p "$work"

if ! command -v rumur >/dev/null && [[ $(id -u) -eq 0 ]]; then
  apt-get install -y -q rumur >/dev/null || { apt-get update -q >/dev/null && apt-get install -y -q rumur >/dev/null; }
fi
for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found (apt-get install rumur)"; exit 1; }
done

# check NAME MODEL DEADLOCK_MODE EXPECT [CONSTANT]
# EXPECT is "pass", or for a broken variant the text that the verifier must print.
failures=0
check() {
  local name=$1 model=$2 mode=$3 expect=$4 constant=${5:-}
  local source=$work/$name.m
  cp "formal/$model.m" "$source"
  if [[ -n $constant ]]; then
    sed -i "s/^  $constant: false;/  $constant: true;/" "$source"
    if ! grep -q "^  $constant: true;" "$source"; then
      echo "FAIL $name: constant $constant not found in formal/$model.m"
      failures=$((failures + 1))
      return
    fi
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection "$mode" \
      --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: could not build the verifier (see $work/$name.rumur.log, $work/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  local status=0 start=$SECONDS
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1 || true)
  if [[ $status -eq 124 ]]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$work/$name.log"; then
      echo "pass $name: $states in ${took} s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$work/$name.log" | tr -s '\t\n' '  ')"
      failures=$((failures + 1))
    fi
  elif [[ $status -ne 0 ]] && grep -q "$expect" "$work/$name.log"; then
    echo "pass $name: fails as expected ($expect) after $states in ${took} s"
  else
    echo "FAIL $name: expected \"$expect\", exit $status (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# MODELS
check scheduler masan_scheduler stuck pass
check messages masan_messages stuttering pass

# BROKEN VARIANTS
check scheduler_count_on_pin masan_scheduler stuck "order: forced pointer differs" COUNT_ON_PIN
check scheduler_unequal_registers masan_scheduler stuck "order: forced pointer differs" UNEQUAL_REGISTERS
check scheduler_pre_delta_zero masan_scheduler stuck "order: forced pointer differs" PRE_DELTA_ZERO
check scheduler_pre_on_domain_cycle masan_scheduler stuck "order: forced pointer differs" PRE_ON_DOMAIN_CYCLE
check scheduler_skip_readiness masan_scheduler stuck "data: forced pointer passed" SKIP_READINESS
check scheduler_freeze_live masan_scheduler stuck "liveness property .* violated" FREEZE_LIVE
check scheduler_full_at_cycle0 masan_scheduler stuck "liveness property .* violated" FULL_AT_CYCLE0
check messages_shared_ring masan_messages stuttering "deadlock" SHARED_RING
check messages_freeze_sync masan_messages stuttering "deadlock" FREEZE_SYNC
check messages_full_at_cycle0 masan_messages stuttering "deadlock" FULL_AT_CYCLE0
check messages_resting_lanes masan_messages stuttering "deadlock" RESTING_LANES
check messages_force_late masan_messages stuttering "order: a replayed domain cycle differs" FORCE_LATE
check messages_no_readiness masan_messages stuttering "data: read of an entry not yet written" NO_READINESS

if [[ $failures -ne 0 ]]; then
  echo "MODELS FAIL: $failures check(s)"
  exit 1
fi
echo "MODELS PASS"
