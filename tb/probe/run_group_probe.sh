#!/bin/bash
# Release latency of aggregated groups at line rate, on a copy of the bench
# with the cases of ide_rx_group_cases.svh. Usage: tb/probe/run_group_probe.sh [SEEDS [RTL_FOLDER [OUT]]]
set -e
rtl=${2:-rtl}
out=${3:-build/group_probe}
seeds=${1:-"1 2 3 4 5 6 7 8"}
mkdir -p $out
python3 - $out <<'PY'
import re
import sys
text = open('tb/ide_rx_tb.sv').read()
# The test name joins the bench's list of names, which ends in '": ;'
text, count = re.subn(r'("sequence"[^;]*?)": ;', r'\1", "groups": ;', text, count=1)
if count != 1:
    sys.exit("run_group_probe: the bench's list of test names was not found")
head, _, tail = text.rpartition('endmodule')
open(sys.argv[1] + '/ide_rx_tb.sv', 'w').write(head + '`include "tb/probe/ide_rx_group_cases.svh"\n\nendmodule' + tail)
PY
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(['$rtl/' + f.split('/')[-1] for f in d['files']] + d['bench']['files'][:-1]))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --Mdir $out/obj --top-module ide_rx_tb -o bench -j 3 -I. \
  tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $files $out/ide_rx_tb.sv > $out/build.log 2>&1
for seed in $seeds; do
  $out/obj/bench +test=groups +seed=$seed +period_ns=1 > $out/seed$seed.log 2>&1 || true
  echo "seed $seed: $(grep -c '^BENCH PASS' $out/seed$seed.log) pass"
  grep '^PROBE\|^ERROR\|BENCH FAIL' $out/seed$seed.log | sed 's/^/  /'
done
