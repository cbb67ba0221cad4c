#!/bin/bash
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${BUILD_DIR:-/var/cache/u3a-build}/model
time_limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out_dir" || exit 1

failed=0
for name in retry lgood_pipeline; do
  log=$out_dir/$name.log

  if ! rumur --threads 2 --pack-state off --deadlock-detection stuck \
      --output "$out_dir/$name.c" "$model_dir/$name.m" > "$log" 2>&1; then
    echo "model $name: FAIL, rumur could not generate the verifier"
    tail -n 5 "$log"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "model $name: FAIL, verifier does not compile"
    tail -n 5 "$log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$time_limit" "$out_dir/$name" >> "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

  # the verifier exits 0 only when it has explored every state and proved
  # every property, so the summary line is required as well
  if [ "$code" -eq 124 ]; then
    echo "model $name: FAIL, time-out after $time_limit s"
    failed=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "model $name: FAIL after $seconds s, see $log"
    grep -A 2 -E 'error trace for|violated' "$log" | head -n 4
    failed=1
  else
    echo "model $name: PASS, $explored in $seconds s"
  fi
done

exit $failed
