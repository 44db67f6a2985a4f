#!/usr/bin/env bash
# Sign-off excerpts of a make signoff log
set -euo pipefail

# Write each run's printed report to runs/signoff/NAME.txt: LOG RUN DESCRIPTION
log=$1
run=$2
what=$3
for name in $(grep -oP '^signoff \S+: \K\S+(?= \(block)' "$log"); do
  {
    echo "signoff run signoff/$name.toml ($what, run $run), excerpt of its report"
    echo
    awk -v name="$name" '$0 ~ "^signoff [^ ]+: " name " \\(block" { keep = 1; next }
      keep { print } keep && $0 ~ "^SIGNOFF [A-Z]+ " name "[: ]" { exit }' "$log"
  } > "runs/signoff/$name.txt"
  echo "signoff_excerpts: runs/signoff/$name.txt, $(tail -1 "runs/signoff/$name.txt" | cut -c1-60)"
done
