#!/bin/bash
# -----------------------------------------------------------------------------
# install_deps.sh
# Distribution packages that the build uses
# -----------------------------------------------------------------------------
set -euo pipefail

packages=(make git python3 bc)
missing=()
for package in "${packages[@]}"; do
    dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done

if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y "${missing[@]}"
fi
