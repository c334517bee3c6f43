#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# build_record.sh  host and stage database checksums of a build
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/scs_chip
record=build/build_record.txt

# Two builds that differ are placed at their first differing stage and host
{
  echo "cpu      $(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | sort -u | head -1)"
  echo "cores    $(nproc)"
  echo "kernel   $(uname -r)"
  echo "libc     $(ldd --version 2> /dev/null | head -1)"
  echo "openroad $(openroad -version 2> /dev/null | head -1)"
  echo "yosys    $(yosys -V 2> /dev/null | head -1)"
  echo
  for variant in base eco; do
    for database in $(ls "$results/$variant"/*.odb 2> /dev/null | sort -V); do
      echo "$(sha1sum "$database" | cut -c1-12)  $variant/$(basename "$database")"
    done
  done
} > "$record"
cat "$record"

grep -q "  eco/6_final.odb$" "$record" || { echo "build_record: FAIL, no final database"; exit 1; }
grep -q "^cpu      ." "$record" || { echo "build_record: FAIL, no CPU model"; exit 1; }
echo "build_record: PASS, $(grep -c '\.odb$' "$record") stage databases"
