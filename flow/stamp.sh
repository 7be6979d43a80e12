#!/bin/sh
# the stamp is rewritten only when the digest of the files changes, so make follows content and not dates
set -e
stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
