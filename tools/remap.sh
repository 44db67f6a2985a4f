#!/bin/bash
# Remap onto named cells

set -euo pipefail
top=$1
input=$2
output=$3
cells=" $4 "
shift 4

# Bar every cell of the libraries but the named ones
barred=()
for name in $(for lib in "$@"; do zcat -f "$lib" | sed -n 's/^ *cell *( *"\{0,1\}\([^") ]*\)"\{0,1\} *).*/\1/p'; done | sort -u); do
  [[ $cells == *" $name "* ]] || barred+=(--dont-use "$name")
done
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done

gatesyn --top "$top" "${libs[@]}" "${barred[@]}" -o "$output" "$input"
