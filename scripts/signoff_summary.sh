#!/bin/sh
# Runs each sign-off target in turn, keeps its log, and writes one line a
# target to build/signoff-summary.txt. Exits 1 if any target failed.
logs=build/signoff-logs
summary=build/signoff-summary.txt
mkdir -p $logs
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain 2>/dev/null | grep -q . && echo " with local changes")
printf "sign-off summary of commit %s%s, %s\n\n" "$commit" "$dirty" "$(date -u '+%Y-%m-%d %H:%M UTC')" > $summary
printf "%-28s %-8s %8s  %s\n" target status minutes "verdict or first error" >> $summary
failed=0
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > $logs/$target.log 2>&1; then
    status=pass
  else
    status=FAIL
    failed=1
  fi
  minutes=$(( ($(date +%s) - start + 59) / 60 ))
  verdict=$(grep -h -o -E "SIGNOFF (PASS|PARTIAL|FAIL|ERROR)" $logs/$target.log | tail -1)
  if [ -z "$verdict" ]; then
    verdict=$(grep -h -m1 -E "^FIGURE|ERROR|Error|error:" $logs/$target.log | cut -c1-90)
  fi
  printf "%-28s %-8s %8s  %s\n" "$target" $status $minutes "$verdict" | tee -a $summary
done
printf "\nlogs in %s\n" $logs >> $summary
exit $failed
