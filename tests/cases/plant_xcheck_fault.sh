#!/usr/bin/env bash
# RTL copy with an unreset FEC symbol register
# Writes a copy of rtl/ into the folder given, in which fec_symbol keeps no reset
# value, so that the four-state reset check must fail on it.
set -euo pipefail
cd "$(dirname "$0")/../.."
target=$1
rm -rf "$target"
mkdir -p "$target"
cp rtl/*.sv "$target"/
sed -i "s/            fec_symbol <= '0;//" "$target/qdm_fec_port.sv"
if cmp -s rtl/qdm_fec_port.sv "$target/qdm_fec_port.sv"; then
    echo "plant: the reset line of fec_symbol was not found"
    exit 1
fi
echo "plant: fec_symbol has no reset in $target"
