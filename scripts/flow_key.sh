#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flow_key.sh  the tools, flow scripts and kit that every stage's result
#              depends on, as text for the stage keys
# ----------------------------------------------------------------------------
#
# Usage: scripts/flow_key.sh
#   Prints, for each tool the stages run, its path, its version and a
#   checksum of its executable, then a checksum of the flow's Makefile,
#   scripts, utilities and platform, and one of the kit's cell, SRAM, pad and
#   rule files. Fails, and prints nothing useful, where a tool or folder is
#   missing, so that no stage runs on a key that leaves it out.
set -euo pipefail

fail() {
  echo "flow_key: $*" >&2
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME" ] || fail "FLOW_HOME is not a folder"
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || fail "no ihp-sg13g2 under PDK_ROOT"

# A tool may be a wrapper script that runs another executable: both count
tool() {
  local name=$1 path
  path=$(command -v "$name") || fail "$name is not on PATH"
  echo "tool $name $path"
  sha1sum "$path"
  local target
  if [ -L "$path" ]; then
    sha1sum "$(readlink -f "$path")"
  fi
  [ "$(head -c 2 "$path")" = '#!' ] || return 0
  for target in $(grep -o '/[^ "]*\.bin' "$path" | sort -u); do
    [ -f "$target" ] || fail "$name runs $target, which is missing"
    sha1sum "$(readlink -f "$target")"
  done
  return 0
}

tool openroad
openroad -version 2> /dev/null | head -1
tool yosys
yosys -V
tool yosys-abc
tool klayout
klayout -v
tool python3
python3 --version

# The flow runs its own installed copies where they exist (OPENROAD_EXE,
# YOSYS_EXE, OPENSTA_EXE): those count as well
install=$FLOW_HOME/../tools/install
for name in OpenROAD/bin/openroad OpenROAD/bin/sta OpenROAD/bin/yosys-abc yosys/bin/yosys; do
  if [ -e "$install/$name" ]; then
    tool "$(readlink -f "$install/$name")"
  else
    echo "tool $name not installed with the flow"
  fi
done

# Every file of the flow's scripts and the platform, by name and content.
# Python's byte-code caches are left out: KLayout writes them into the kit
# the first time a GDS step loads its Python modules, which changed every
# stage's key in the middle of a build and ran it again from synthesis.
tree() {
  local label=$1; shift
  local folder
  for folder in "$@"; do
    [ -e "$folder" ] || fail "$folder is missing"
  done
  echo "$label $(find "$@" -type d -name __pycache__ -prune -o -type f ! -name '*.pyc' -print |
    LC_ALL=C sort | xargs sha1sum | sha1sum | cut -d' ' -f1)"
}

tree flow "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" "$FLOW_HOME/platforms/ihp-sg13g2"
kit=$PDK_ROOT/ihp-sg13g2
tree kit "$kit/libs.ref/sg13g2_stdcell" "$kit/libs.ref/sg13g2_sram" "$kit/libs.ref/sg13g2_io" \
  "$kit/libs.tech/klayout" "$kit/libs.tech/librelane"
