#!/bin/sh
# copy a Murphi model with some of its constants changed: resize.sh SOURCE TARGET NAME=VALUE...
set -e
source=$1
target=$2
shift 2
cp "$source" "$target.tmp"
for change in "$@"; do
  name=${change%%=*}
  value=${change#*=}
  grep -q "^  $name: .*;" "$target.tmp" || { echo "resize.sh: no constant $name in $source" >&2; rm -f "$target.tmp"; exit 1; }
  sed -i "s/^  $name: .*;/  $name: $value;/" "$target.tmp"
done
mv "$target.tmp" "$target"
