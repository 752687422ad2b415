#!/usr/bin/env bash
# time_limit.sh SECONDS COMMAND...: runs COMMAND, and fails it once it has run SECONDS
set -u

if [ $# -lt 2 ] || ! [[ "$1" =~ ^[0-9]+$ ]] || [ "$1" -eq 0 ]; then
  echo "usage: $0 SECONDS COMMAND..."
  exit 2
fi
limit=$1
shift

# timeout signals the whole process group, so a simulator started by COMMAND ends with it. A
# command that ignores the signal is killed a minute later.
timeout --kill-after=60 "$limit" "$@"
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "FAIL time limit: stopped after $limit s: $*"
  exit 124
fi
exit $status
