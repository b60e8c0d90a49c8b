#!/bin/bash
# Debian packages that the checks use beyond the machine's EDA tools
set -euo pipefail
needed=()
for package in make python3-numpy; do
  dpkg -s "$package" >/dev/null 2>&1 || needed+=("$package")
done
if [ "${#needed[@]}" -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${needed[@]}"
fi
