#!/bin/sh
# the installed platform copied into folder $1, with empty lib and gds folders in place of
# the Liberty and cell GDS, for the platform script's bad inputs
set -eu
source=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$1"
mkdir -p "$1/lib" "$1/gds"
for path in "$source"/*; do
  case ${path##*/} in
    lib|gds) ;;
    *) cp -r "$path" "$1/" ;;
  esac
done
