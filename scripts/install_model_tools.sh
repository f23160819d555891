#!/bin/sh
# -----------------------------------------------------------------------------
# install_model_tools.sh
# Install the Murphi model checker from Debian
# -----------------------------------------------------------------------------
set -eu

if command -v rumur >/dev/null 2>&1; then
  rumur --version
  exit 0
fi

apt-get update
apt-get install -y rumur
rumur --version
