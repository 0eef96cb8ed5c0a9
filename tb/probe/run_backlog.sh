#!/bin/bash
# Builds a copy of the bench that also accepts +test=backlog, with the key load probe bound in, and
# runs it from the repository root. RTL names another folder of RTL sources, for a comparison.
# Plusargs: +key_set=0 or 1 puts the reads on slot 2 or 3, +load_slot=N loads slot N (3 if not
# given), +writes makes every fifth TLP a one-DW configuration write, +count=N sends N TLPs, +seed=N,
# +list prints the first late TLPs.
# Usage: [RTL=folder] tb/probe/run_backlog.sh [PLUSARGS...]
set -e
rtl=${RTL:-rtl}
out=build/backlog/$(echo "$rtl" | tr '/' '_')
mkdir -p $out
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join('$rtl/' + f.split('/')[-1] for f in d['files']) + ' ' + ' '.join(d['bench']['files'][:-1]))")
sed -E 's/("sequence"[^;]*)": ;/\1", "backlog": ;/' tb/ide_rx_tb.sv > $out/ide_rx_tb.sv
grep -q '"backlog": ;' $out/ide_rx_tb.sv
if [ ! -x $out/obj/bench ] || [ -n "$(find $rtl tb -newer $out/obj/bench -name '*.sv')" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --Mdir $out/obj --top-module ide_rx_tb -o bench -j 3 \
    tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $files $out/ide_rx_tb.sv \
    tb/probe/ide_rx_backlog_probe.sv > $out/build.log 2>&1
fi
$out/obj/bench +test=backlog +period_ns=1 "$@"
