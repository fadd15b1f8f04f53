#!/usr/bin/env bash
# tools the build and tests need; the design tools themselves come with the machine
set -euo pipefail

packages="make python3 git"
missing=""
for package in $packages; do
  dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
  apt-get update -qq
  apt-get install -y -qq $missing
fi

for command in signoff verilator openroad klayout; do
  command -v "$command" >/dev/null || { echo "missing command: $command" >&2; exit 1; }
done

if [ ! -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ]; then
  echo "missing kit platform: FLOW_HOME='${FLOW_HOME:-}' has no platforms/asap7/lib/NLDM" >&2
  exit 1
fi
