#!/bin/sh
# CI verdict
dir=$1
shift
passed=0
failed=0
for job in "$@"; do
    if [ -f "$dir/$job.pass" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: $job did not pass"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
