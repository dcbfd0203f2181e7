#!/usr/bin/env bash
# ============================================================================
# stage_hash.sh  Stage input digest, rewritten only when it changes
# ============================================================================
set -euo pipefail

target=$1
settings=$2
shift 2

digest=$( { printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$target" ] && [ "$(cat "$target")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$target")"
printf '%s\n' "$digest" > "$target"
