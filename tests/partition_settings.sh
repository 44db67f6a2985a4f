#!/usr/bin/env bash
# Partition settings under a variable given to the top
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings that the partitions' stamps would record, from a dry run of the top
stamps() {
  make -n --no-print-directory LEVEL=pme_top "$@" partition-views partition-gds 2>&1 | grep -o "{ echo '.*"
}

echo "partition_settings: dry run of the top as it stands"
plain=$(stamps)
if [ -z "$plain" ]; then
  echo "partition_settings: FAIL, the dry run printed no stamp of a partition"
  exit 1
fi
echo "partition_settings: $(echo "$plain" | wc -l) stamps"

echo "partition_settings: dry run with STRAP_PITCH=1.23 given to the top"
top_only=$(stamps STRAP_PITCH=1.23)
if [ "$plain" != "$top_only" ]; then
  echo "partition_settings: FAIL, a variable given to the top changes the partitions' stamps:"
  diff <(echo "$plain") <(echo "$top_only") | grep "^>" | grep -o "STRAP_PITCH=[^ ]*" | sort | uniq -c
  exit 1
fi

echo "partition_settings: dry run with PARTITION_ARGS=STRAP_PITCH=1.23"
passed_on=$(stamps PARTITION_ARGS=STRAP_PITCH=1.23)
if [ "$plain" == "$passed_on" ]; then
  echo "partition_settings: FAIL, PARTITION_ARGS does not reach the partitions"
  exit 1
fi

echo "partition_settings: PASS, the partitions take PARTITION_ARGS and nothing else given to the top"
