#!/bin/bash
# Protocol models

set -euo pipefail

out=${1:-build/model}
mkdir -p "$out"
status=0

for model in model/murphi/reassembly.m model/murphi/context_loop.m; do
  name=$(basename "$model" .m)
  echo "model $name: generating verifier"
  rumur --deadlock-detection stuck "$model" --output "$out/$name.c"

  echo "model $name: compiling"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  echo "model $name: exploring"
  if ! timeout 300 "$out/$name" > "$out/$name.log" 2>&1; then
    echo "model $name: FAIL (exit code or time-out), see $out/$name.log"
    status=1
    continue
  fi
  if grep -q "No error found" "$out/$name.log"; then
    grep "states," "$out/$name.log" | sed "s/^\s*/model $name: /"
    echo "model $name: PASS"
  else
    echo "model $name: FAIL, see $out/$name.log"
    status=1
  fi
done

exit $status
