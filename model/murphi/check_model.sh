#!/bin/bash
set -u

out=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$out"
source_file="$out/$name.m"
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "model $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

rumur --quiet --threads "${MODEL_THREADS:-4}" --output "$out/$name.c" "$source_file" || exit 1
${MODEL_CC:-gcc -std=c11 -O2 -mcx16} -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "${MODEL_TIMEOUT:-600}" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
failure=$(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

# a setting either passes or breaks the named property
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "model $name: pass ($states, ${seconds} s)"
    exit 0
  fi
  echo "model $name: FAIL (exit $status, ${seconds} s) $failure"
  echo "  trace in $out/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && echo "$failure" | grep -q "$expect"; then
  echo "model $name: breaks \"$expect\" as expected ($states, ${seconds} s)"
  exit 0
fi
echo "model $name: FAIL, expected \"$expect\" to break (exit $status) $failure"
exit 1
