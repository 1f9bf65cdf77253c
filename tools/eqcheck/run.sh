#!/bin/sh
# Equivalence of the stitched layout netlist with the RTL, by eqcheck
# run.sh WORK_DIR TOP FILE_LIST "LIBS" STAGE_DB STAGES_DIR
set -e
work=$1 top=$2 list=$3 libs=$4 database=$5 stages=$6
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# reference from the RTL, without the scan outputs that the netlist drives only after stitching
echo "eqcheck: writing the reference"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -f "$list" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
grep -vE '^(wire|box|module|file|memory) ' "$work/in/findings.txt" || true

# the layout's netlist, without the scan outputs
echo "eqcheck: writing the netlist of $database"
EQ_DATABASE="$database" EQ_NETLIST="$work/in/net.v" laypnr -exit "$here/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

# job
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$liberty|" "$here/job.yaml" > "$work/job.yaml"

echo "eqcheck: proving, scan_en held at 0"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
end=$(date +%s)
tail -5 eqcheck.log
echo "eqcheck: exit $status after $((end - start)) s"
exit $status
