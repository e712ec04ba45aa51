#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
top=$2
database=$3
stages=$4
shift 4
lib=${EQ_LIB:-$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib}
clocks=${EQ_CLOCKS:-core_clk}
laypnr=${LAYPNR:-/usr/local/bin/laypnr}

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" --lib "$lib" -I rtl --remove-port 'scan_out' \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
cp -r "$stages" "$work/in/stages"
EQ_DATABASE=$database EQ_NETLIST=$work/in/net.v "$laypnr" -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1

sed -e "s|@TOP@|$top|g" -e "s|@LIB@|$lib|g" \
    -e "s|@CLOCKS@|$(printf "'%s', " $clocks | sed 's/, $//')|g" \
    -e "s|@BUDGET@|${EQ_BUDGET_S:-900}|g" -e "s|@THREADS@|${THREADS:-4}|g" \
    tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
