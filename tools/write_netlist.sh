#!/usr/bin/env bash
# Netlist from a layout database

set -eu
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE NETLIST" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
pnr=${PNR:-laypnr}
command -v "$pnr" > /dev/null || { echo "write_netlist: $pnr not found" >&2; exit 2; }
[ -f "$1" ] || { echo "write_netlist: $1 is missing" >&2; exit 2; }

# Write the netlist with the layout tool, four threads
mkdir -p "$(dirname "$2")"
rm -f "$2"
DB=$1 NETLIST=$2 "$pnr" -exit -no_init -threads 4 tools/write_netlist.tcl > "$2.log" 2>&1 || { tail -20 "$2.log" >&2; exit 1; }
[ -s "$2" ] || { echo "write_netlist: no netlist written" >&2; exit 1; }
