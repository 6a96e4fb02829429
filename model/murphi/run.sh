#!/bin/bash
# Model checks of the reference tracker, then the planted faults each model must catch
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/../.." && pwd)/build/murphi
threads=4
limit=300
failed=0
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

# generated checkers build in parallel, then run one at a time with $threads threads
names=()
sources=()

add() {
  names+=("$1")
  sources+=("$2")
}

build() {
  local name=$1 source=$2
  rumur --threads $threads --deadlock-detection off --output "$out/$name.c" "$source" \
    > "$out/$name.rumur.log" 2>&1 \
    && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.rumur.log" 2>&1 \
    || rm -f "$out/$name"
}

run() {
  local name=$1
  [ -x "$out/$name" ] || { echo "build failed, see $out/$name.rumur.log" > "$out/$name.log"; return 2; }
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
}

explored() {
  grep -E "states, .* rules fired" "$1" | tail -1 | sed 's/^[[:space:]]*//'
}

# planted faults
# Each copy changes one rule and must fail with the named property.
expects=()
mutant() {
  local name=mutant_$1 model=$2 edit=$3
  sed -e "$edit" "$here/$model.m" > "$out/$name.m"
  if cmp -s "$out/$name.m" "$here/$model.m"; then
    echo "FAIL $name: edit did not apply to $model.m"
    failed=1
    return
  fi
  add $name "$out/$name.m"
  expects+=("$4")
}

add tracker_msgs "$here/tracker_msgs.m"
add tracker_pipe "$here/tracker_pipe.m"
expects+=("" "")

mutant wait_early tracker_msgs \
  's/if stream\[s\].counter = 0 & stream\[s\].wait_pending then/if stream[s].wait_pending \& (stream[s].counter = 0 | i = stream[s].pc) then/' \
  "fence completed before an earlier reference"
mutant retry_first tracker_msgs \
  's/use_retry := !last_retry;/use_retry := true;/' \
  "queue head passed over by a second retry"
mutant fail_decrement tracker_msgs \
  's/^    stream\[s\].retry_wait := true;/    stream[s].retry_wait := true;\n    stream[s].counter := stream[s].counter - 1;/' \
  "counter equals the slots in use"
mutant no_hold tracker_msgs \
  's/elsif is_sync(x.op) & stream\[s\].sync_out then/elsif false then/' \
  "one synchronizing reference per stream"
mutant reset_keeps_gen tracker_msgs \
  's/^  gen := 1 - gen;/  gen := gen;/' \
  "every message of this generation belongs to the slot that sent it"
mutant both_reset_keeps_network tracker_msgs \
  '/^rule "reset of both domains"/,/^end;/{/discard_network();/d}' \
  "every message of this generation belongs to the slot that sent it"

mutant pipe_fail_decrement tracker_pipe \
  's/^        n.tracker\[s\].retry_wait := true;/        n.tracker[s].retry_wait := true;\n        freed[s] := true;/' \
  "counter equals the slots in use"
mutant pipe_wait_early tracker_pipe \
  's/if freed\[t\] & counter_next\[t\] = 0 & m.tracker\[t\].wait_pending then/if freed[t] \& m.tracker[t].wait_pending then/' \
  "fence completed before an earlier reference"
mutant pipe_retry_first tracker_pipe \
  's/use_retry := !m.last_retry;/use_retry := true;/' \
  "queue head passed over by a second retry"
mutant pipe_transit_without_pipe tracker_pipe \
  's/& m.transit + (m.rel.valid ? 1 : 0) < TRANSIT_LIMIT;/\& m.transit < TRANSIT_LIMIT;/' \
  "response FIFO full when the input register pushes"
mutant pipe_load_over_result tracker_pipe \
  's/elsif is_load(op) & result_now then/elsif false then/' \
  "result and load data meet on wb_reg"
mutant pipe_pick_free_1 tracker_pipe \
  's/^  PICK_FREE: 2;/  PICK_FREE: 1;/' \
  "request queue full at P10"
mutant pipe_drain_old_counter tracker_pipe \
  's/if counter_next\[s\] != 0 then/if m.tracker[s].counter != 0 then/' \
  "every stream in flight is owed a completion"
mutant pipe_hold_old_sync tracker_pipe \
  's/if is_sync(x.op) & m.tracker\[s\].sync_out & !sync_done\[s\] then/if is_sync(x.op) \& m.tracker[s].sync_out then/' \
  "every stream in flight is owed a completion"

# build
for j in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
    wait -n
  done
  build "${names[$j]}" "${sources[$j]}" &
done
wait

# check
for j in "${!names[@]}"; do
  name=${names[$j]}
  expect=${expects[$j]}
  log="$out/$name.log"
  run $name
  rc=$?
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no decision within $limit s"
    failed=1
  elif [ -z "$expect" ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $(explored "$log")"
    else
      echo "FAIL $name (exit $rc), see $log"
      grep -E "failed|violated|not hit|rror" "$log" | grep -v "^[[:space:]]*thread" | head -5
      failed=1
    fi
  elif [ $rc -ne 0 ] && grep -q "$expect" "$log"; then
    echo "PASS $name caught: $expect"
  else
    echo "FAIL $name (exit $rc) not caught as \"$expect\", see $log"
    failed=1
  fi
done

exit $failed
