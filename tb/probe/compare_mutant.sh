#!/bin/bash
# Builds the bench on the RTL and on a copy with one change, both with the RTL's own assertions and
# the keystream probes, then runs the twelve bench runs and the sequences of a file on both and
# prints every difference. Usage: tb/probe/compare_mutant.sh FILE SED_EXPRESSION [SEQUENCES]
set -e
file=$1
change=$2
sequences=${3:-}
out=build/compare
rm -rf $out/rtl_mutant
mkdir -p $out/rtl_mutant
cp rtl/*.sv $out/rtl_mutant/
sed -i "$change" $out/rtl_mutant/$file
if cmp -s rtl/$file $out/rtl_mutant/$file; then
  echo "the change does not apply to rtl/$file"
  exit 1
fi
diff rtl/$file $out/rtl_mutant/$file || true

names=$(python3 -c "import json; print(' '.join(f.split('/')[-1] for f in json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
for copy in rtl rtl_mutant; do
  source=rtl
  [ $copy = rtl_mutant ] && source=$out/rtl_mutant
  # the RTL build is kept while no source is newer
  if [ $copy = rtl ] && [ -x $out/rtl/bench ] && [ -z "$(find rtl tb -newer $out/rtl/bench -name '*.sv')" ]; then
    continue
  fi
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --Mdir $out/$copy --top-module ide_rx_tb -o bench -j 3 tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
    $(for f in $names; do echo $source/$f; done) $bench tb/probe/ide_rx_keystream_probe.sv > $out/$copy.build.log 2>&1
done

# Assertions are counted, not fatal, so that a run goes on to its end.
summary() {
  echo "$(grep -c '^BENCH PASS' $1) pass, $(grep -c 'Assertion failed' $1) assertions," \
    "$(grep '^timing ' $1 | md5sum | cut -c1-8) timing," \
    "$(grep 'PROBE keystream FIFO' $1 | grep -o '[0-9]*$') deepest FIFO," \
    "$(grep 'PROBE block 0' $1 | grep -o '[0-9]* times')"
}
compare() {
  for copy in rtl rtl_mutant; do
    $out/$copy/bench "$@" +period_ns=1 +verilator+error+limit+1000000 > $out/$copy.log 2>&1 || true
  done
  # results, fabric order and timing, without the assertion messages and run times
  if ! diff -q <(grep '^timing\|^sequence TLP\|^BENCH\|^ERROR\|^FIGURE' $out/rtl.log) \
               <(grep '^timing\|^sequence TLP\|^BENCH\|^ERROR\|^FIGURE' $out/rtl_mutant.log) > /dev/null; then
    echo "DIFFERENT $*"
  fi
  echo "  rtl:    $(summary $out/rtl.log)"
  echo "  mutant: $(summary $out/rtl_mutant.log)"
  grep -h 'Assertion failed' $out/rtl_mutant.log | sed 's/^\[[0-9]*\] //; s/ in ide_rx_tb.*: / /' | sort | uniq -c | sed 's/^/  /'
}

python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | while read -r args; do
  echo "$args"
  compare $args
done
if [ -n "$sequences" ]; then
  count=0
  while read -r line; do
    [ -z "$line" ] && continue
    count=$((count + 1))
    echo "sequence $count: $line"
    compare +test=sequence "+sequence=$line"
  done < "$sequences"
fi
