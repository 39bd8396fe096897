#!/usr/bin/env bash
# usage: tools/dat_rate.sh [--rtl DIR] [--out DIR] [--delays "L ..."] [DEPTH ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/bench/dat_rate
depths=()
delays=(2 4)

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd) || exit 2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --delays) read -r -a delays <<< "$2"; shift 2 ;;
    4|8|12|16) depths+=("$1"); shift ;;
    *) echo "dat-rate: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ ${#depths[@]} -eq 0 ] && depths=(4 8 12 16)
if [ ${#delays[@]} -eq 0 ]; then
  echo "dat-rate: no link delay given" >&2
  exit 2
fi
for delay in "${delays[@]}"; do
  case $delay in
    ''|*[!0-9]*) echo "dat-rate: link delay $delay is not a cycle count" >&2; exit 2 ;;
  esac
done
limit=${SIM_SECONDS:-600}

poppy=${SIM_EXE:-poppy}
if ! command -v "$poppy" >/dev/null 2>&1; then
  echo "dat-rate: FAIL, simulator $poppy not found" >&2
  exit 1
fi

bench=("$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tb/dat_rate_tb.sv")
for file in "${bench[@]}" "$rtl/c2c_link.v"; do
  if [ ! -f "$file" ]; then
    echo "dat-rate: FAIL, missing $file" >&2
    exit 1
  fi
done

mkdir -p "$out"
list=$out/c2c_link.f
ls "$rtl"/*.v > "$list" || exit 1
printf '%s\n' "${bench[@]}" >> "$list"

status=0
for depth in "${depths[@]}"; do
  for delay in "${delays[@]}"; do
    log=$out/depth${depth}_l${delay}.log
    start=$(date +%s)
    timeout "$limit" "$poppy" sim -f "$list" --top dat_rate_tb -G HDR_DEPTH="$depth" +link_delay="$delay" \
        --seed 1 --threads 4 > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    rate=$(grep -m 1 "^DAT rate" "$log")
    if [ $rc -eq 0 ] && grep -qx "DAT RATE PASS" "$log"; then
      echo "dat-rate: PASS, ${rate#DAT rate at } (${seconds} s)"
    else
      [ $rc -eq 124 ] && echo "dat-rate: time-out after ${seconds} s at HDR_DEPTH $depth, L $delay"
      echo "dat-rate: FAIL at HDR_DEPTH $depth, L $delay (exit $rc, ${seconds} s), see $log"
      grep -m 8 -E "DAT rate|DAT RATE|ERROR|rror" "$log"
      status=1
    fi
  done
done
exit $status
