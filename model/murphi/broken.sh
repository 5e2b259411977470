#!/bin/sh
# Each model, with one rule broken, must fail with the expected message.
set -u
BUILD=${BUILD:-/var/cache/gable/murphi}
THREADS=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$BUILD/broken"
status=0

check() {
  name=$1 model=$2 edit=$3 message=$4
  copy=$BUILD/broken/$name.m
  sed "$edit" "$here/$model.m" > "$copy"
  if cmp -s "$here/$model.m" "$copy"; then
    echo "$name: edit does not apply"; status=1; return
  fi
  rumur --threads "$THREADS" --deadlock-detection off --output "$BUILD/broken/$name.c" "$copy" &&
    gcc -O2 -mcx16 -o "$BUILD/broken/$name.bin" "$BUILD/broken/$name.c" -lpthread || { status=1; return; }
  if timeout 300 "$BUILD/broken/$name.bin" > "$BUILD/broken/$name.log" 2>&1; then
    echo "$name: passed, expected a failure"; status=1
  elif grep -q "$message" "$BUILD/broken/$name.log"; then
    echo "$name: fails with \"$(grep -o -m1 "$message" "$BUILD/broken/$name.log")\""
  else
    echo "$name: failed for another reason, see $BUILD/broken/$name.log"; status=1
  fi
}

# memory protocol
check no_drain memory \
  's/IsDataPort(p) & Blocked(p) & request\[p\].waited >= GUARD$/false/' \
  'core request waits too long'
check one_cycle_drain memory \
  's/Blocked(p) & request\[p\].waited >= GUARD$/Blocked(p) \& request[p].waited = GUARD/' \
  'core request waits too long'
check no_load_hazard memory \
  's/^       & !Hazard(c, core\[c\].mem.row)$/       \& true/' \
  'load passed an older store of its core'
check no_fence memory \
  's/if !StoresPending(k) then/if true then/' \
  'fence litmus gives both loads 0'

# pipeline
# The held WB shows up first either at the write-back register or at the
# dependent add, depending on the order in which the threads search.
check two_older_stores pipeline \
  's/^          & OlderStores() <= 1 then/          then/' \
  'write-back register captured read data that is not valid\|operand from a load still in WB'
check no_repeat pipeline \
  's/load_request.repeat := alone;/load_request.repeat := false;/' \
  'write-back register captured read data that is not valid'
check compare_while_alone pipeline \
  's/flush := mismatch & !alone;/flush := mismatch;/' \
  'replay committed nothing before the next flush'
check no_load_hazard_core pipeline \
  's/^          & !Hazard(program\[mem_stage.index\].address)$/          \& true/' \
  'commit with a wrong value'
check no_load_use_stall pipeline \
  's/id_steps := !LoadUse(id_stage.index);/id_steps := true;/' \
  'operand from a load still in MEM'

exit $status
