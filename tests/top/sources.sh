#!/usr/bin/env bash
# usage: tests/top/sources.sh
# the C++ sources of the system testbench, every sequence under tests/top/sequences included
set -euo pipefail
top=$(cd "$(dirname "$0")" && pwd)
for file in bench sequence reset_ports system_test sdram_model usb_fifo_device host_driver; do
  echo "$top/$file.cpp"
done
find "$top/sequences" -maxdepth 1 -name '*.cpp' | sort
