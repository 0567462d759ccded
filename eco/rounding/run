#!/usr/bin/env bash
# Lane rounding respin

set -euo pipefail
cd "$(dirname "$0")/../.."

# Read the targets from eco/eco.mk until the Makefile includes it
makefiles=(-f Makefile)
if ! grep -q '^include eco/eco.mk' Makefile; then
  makefiles+=(-f eco/eco.mk)
fi

# Take another routed base folder if one is given
base=()
if [ $# -gt 0 ]; then
  base=(ROUNDING_BASE="$(cd "$(dirname "$1")" && pwd)")
fi
exec make --no-print-directory "${makefiles[@]}" "${base[@]}" rounding-views
