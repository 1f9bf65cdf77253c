#!/bin/sh
# Equivalence of a delivered netlist with the RTL, by eqcheck
# handoff.sh WORK_DIR TOP FILE_LIST "LIBS" NETLIST STAGES_DIR THREADS
set -e
work=$1 top=$2 list=$3 libs=$4 netlist=$5 stages=$6 threads=${7:-4}
here=$(cd "$(dirname "$0")" && pwd)

for input in "$list" "$netlist" "$stages/hints.lec"; do
  [ -e "$input" ] || { echo "netlist check: FAIL $input is missing"; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# write the reference without the scan outputs
echo "netlist check: writing the reference of $top from $list"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -f "$list" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "netlist check: FAIL no reference from $list"; exit 1; }
grep -vE '^(wire|box|module|file|memory) ' "$work/in/findings.txt" || true

# copy the netlist with scan_out as a wire, and nothing else changed
echo "netlist check: copying $netlist without the scan_out port"
sed -e '/^module /,/);/{/^ *scan_out,$/d}' \
    -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' "$netlist" > "$work/in/net.v"
if grep -qE '^ *output .*scan_out;|^ *scan_out[,)]' "$work/in/net.v" || ! grep -qE '^ *wire .*scan_out;' "$work/in/net.v"; then
  echo "netlist check: FAIL scan_out is not a port of the expected form in $netlist"
  exit 1
fi
cp -r "$stages" "$work/in/stages"

# write the job with its own thread count
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$liberty|" -e "s|^threads: .*|threads: $threads|" "$here/job.yaml" > "$work/job.yaml"

# The layout copies each clock gate, and a copy's latch may power up unlike its gate's, so the
# netlist equals the RTL from the end of a reset of two rounds of both clocks, when every latch has
# followed its enable, and not from every power-up.
printf 'reset: {rst_n: 0, rst_reg_n: 0}\nreset_cycles: 2\nsettle_on: each_clock\n' >> "$work/job.yaml"

echo "netlist check: proving, scan_en held at 0, $threads threads"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > proof.log 2>&1 || status=$?
end=$(date +%s)
tail -3 proof.log

# judge by the exit status and the verdict line together
if [ $status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" proof.log; then
  echo "netlist check: PASS $netlist equals $top's RTL, proved in $((end - start)) s"
  exit 0
fi
[ $status -ne 0 ] || status=1
sed -n 's/.*Found difference for PO: \([^ ]*\).*/netlist check: differs at \1/p' proof.log | head -5
echo "netlist check: FAIL no proof, status $status after $((end - start)) s, log $work/proof.log"
exit $status
