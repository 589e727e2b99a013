#!/bin/sh
key=$1
shift
mkdir -p "$(dirname "$key")"
sha256sum "$@" > "$key.$$" || { rm -f "$key.$$"; exit 1; }
if cmp -s "$key.$$" "$key"; then
  rm -f "$key.$$"
else
  mv "$key.$$" "$key"
fi
