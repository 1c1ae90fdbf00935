#!/bin/bash
dir=$1
shift

if [ "$1" = --summary ]; then
  passed=0
  failed=0
  touch "$dir/steps"
  echo
  while read -r name result seconds; do
    printf '%-12s %-7s %6s s\n' "$name" "$result" "$seconds"
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < "$dir/steps"
  if [ $((passed + failed)) = 0 ]; then
    failed=1
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit
fi

name=$1
minutes=$2
shift 2
log=$dir/$name.log
start=$(date +%s)

echo "step $name: $*"
timeout --kill-after=60 $((minutes * 60)) "$@" > "$log" 2>&1 < /dev/null
status=$?
seconds=$(($(date +%s) - start))

if [ $status = 0 ]; then
  result=passed
  tail -n 3 "$log" | sed 's/^/  /'
else
  result=failed
  tail -n 40 "$log" | sed 's/^/  /'
  if [ $status = 124 ] || [ $status = 137 ]; then
    echo "  stopped after $minutes minutes"
  fi
fi
echo "step $name: $result in $seconds s (log $log)"
echo "$name $result $seconds" >> "$dir/steps"
