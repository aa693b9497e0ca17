#!/bin/sh
# Run a command and append its wall time to a file
file="$1"
name="$2"
shift 2
start=$(date +%s)
echo "timed: $name started at $(date -u +%H:%M:%S)"
"$@"
status=$?
end=$(date +%s)
echo "$name $((end - start)) s exit $status" >> "$file"
echo "timed: $name took $((end - start)) s, exit $status"
exit $status
