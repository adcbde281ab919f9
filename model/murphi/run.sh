#!/bin/bash
# usage: run.sh [mutants]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
threads=2
limit=300
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (Debian package rumur)"
  exit 2
fi

# generate, compile and run one model; the verifier exits non-zero on a counterexample
check() {
  local name=$1 model=$2
  rumur --threads $threads --deadlock-detection stuttering --output "$out/$name.c" "$model" || return 2
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 2
  ( ulimit -v 6000000; /usr/bin/time -f "elapsed %e s, max resident %M kB" \
      timeout $limit "$out/$name" ) > "$out/$name.log" 2>&1
  local status=$?
  grep -A2 -E '^(Status|State Space Explored):' "$out/$name.log" | grep -v '^--$'
  grep -E '^elapsed' "$out/$name.log"
  if [ $status -eq 124 ]; then
    echo "$name: timed out after $limit s"
  fi
  return $status
}

failed=0

if [ "${1:-}" != mutants ]; then
  for name in stlb_protocol stlb_bank_rmw; do
    echo "== $name"
    if check $name "$here/$name.m"; then
      echo "$name: passed"
    else
      echo "$name: FAILED"
      failed=1
    fi
  done
  exit $failed
fi

# each copy breaks one rule and must give a counterexample
mkdir -p "$out/mutants"

mutant() {
  local name=$1 model=$2
  shift 2
  local copy="$out/mutants/$name.m"
  sed "$@" "$here/$model.m" > "$copy"
  if cmp -s "$copy" "$here/$model.m"; then
    echo "$name: the edit matched nothing"
    failed=1
    return
  fi
  echo "== $name"
  check mutants/$name "$copy"
  local status=$?
  if [ $status -eq 1 ]; then
    grep -A3 'error trace for the error' "$out/mutants/$name.log" | grep -v '^\s*$' | sed -n 2p
    echo "$name: counterexample found"
  else
    echo "$name: NOT CAUGHT"
    failed=1
  fi
}

mutant credit_check_removed stlb_protocol \
  -e 's/if !busy\[k\] & lookups_in_flight(k) + retry\[k\].count < RETRY_SIZE then/if !busy[k] then/'
mutant walks_not_marked stlb_protocol \
  -e '/table\[k\].no_install := true;/d'
mutant done_before_marked_walks stlb_protocol \
  -e 's/endforall) & !marked_walk then/endforall) then/'
mutant done_without_drain stlb_protocol \
  -e 's/^  DRAIN_CYCLES: 1;/  DRAIN_CYCLES: 0;/'
mutant fa_clear_ignored stlb_protocol \
  -e '/^  case OP_FA_CLEAR:$/,/op.result := RSP_DONE;/{/fa_entry/d}'
mutant issue_token_ignored stlb_protocol \
  -e 's/if !granted & !token\[p\] & request/if !granted \& request/'
mutant parked_miss_above_fill stlb_protocol \
  -e '/^  -- fill$/i\
  for k: Bank do\
    if !free_entry_exists() & retry[k].count > 0 & !token[retry[k].slot[0].port] then\
      pipe[k].kind := OP_LOOKUP;\
      pipe[k].request := retry[k].slot[0];\
      retry[k].count := 0;\
      undefine retry[k].slot[0];\
      busy[k] := true;\
      token[pipe[k].request.port] := true;\
    end;\
  end;\
'

mutant rmw_not_blocked stlb_bank_rmw \
  -e 's/^  RMW_BLOCK: 3;/  RMW_BLOCK: 0;/'
mutant write_slot_not_reserved stlb_bank_rmw \
  -e 's/^  RMW_BLOCK: 3;/  RMW_BLOCK: 2;/'
mutant invalidation_not_blocked stlb_bank_rmw \
  -e 's/^  INV_BLOCK: 4;/  INV_BLOCK: 0;/'
mutant two_port_sram_not_blocked stlb_bank_rmw \
  -e 's/^  RMW_BLOCK: 3;/  RMW_BLOCK: 0;/' \
  -e 's/    if written then/    if false then/'
mutant stale_write_unchecked stlb_bank_rmw \
  -e 's/^  RMW_BLOCK: 3;/  RMW_BLOCK: 0;/' \
  -e 's/^  INV_BLOCK: 4;/  INV_BLOCK: 0;/' \
  -e 's/    if written then/    if false then/' \
  -e 's/^  if op.stale then/  if false then/'
mutant parity_way_kept stlb_bank_rmw \
  -e '/^    if parity_error(op.read\[w\], op.cluster) then$/,/^    end;$/{/clear_way/d}'
mutant fill_keeps_other_pages stlb_bank_rmw \
  -e 's/if op.pages\[p\] & next\[w\].pages\[p\] then/if false then/'

exit $failed
