#!/bin/bash
# ==============================================================
# equiv.sh
# Routed netlist against the RTL, through synthesis
# ==============================================================
# tools/equiv.sh [--change-gate FROM TO WHICH] ROUTED SYNTH RTL_DIR WORK_DIR [ENGINES]
#
# Exit: 0 both proofs pass, 1 the routed netlist differs from the
# synthesized one, 2 a proof is undecided, 3 the synthesized netlist
# differs from the RTL, 4 a file, job or tool failed.

set -u -o pipefail
change_gate=()
if [ "${1:-}" = --change-gate ]; then
    change_gate=("$2" "$3" "$4")
    shift 4
fi
if [ $# -lt 4 ]; then
    sed -n '6p' "$0"
    exit 4
fi
routed=$1
synth=$2
rtl=$3
engines=${5:-}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
registers=${EQUIV_REGISTERS:-paired}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
tools=$(cd "$(dirname "$0")" && pwd)

# Registers paired by name prove the routed netlist register by
# register; free ones (mode replace) allow copies that layout made.
case $registers in
    paired) claim="registers: paired" ;;
    free)   claim="mode: replace" ;;
    *)      echo "equiv-route: EQUIV_REGISTERS is paired or free, not $registers"; exit 4 ;;
esac

for file in "$routed" "$synth" "$rtl"; do
    test -e "$file" || { echo "equiv-route: $file is missing"; exit 4; }
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$4"
work=$(cd "$4" && pwd -P)
rm -rf "$work/synth" "$work/route" "$work/ref.log" "$work/exit"
mkdir -p "$work/synth/in" "$work/route/in"

# --------------------------------------------------------------
# Libraries: LVT and SLVT at SS, macros
# --------------------------------------------------------------

seq_libs=()
libs=()
for vt in LVT SLVT; do
    seq_libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
macro_libs=()
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
    macro_libs+=("$lib_dir/$macro.lib")
done
liberty=$(printf "'%s', " "${libs[@]}" "${macro_libs[@]}")
liberty=${liberty%, }

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

echo "equiv-route: reference from $rtl (ENGINES=${engines:-RTL default})"
gatesyn ref --top fru ${engines:+-G ENGINES=$engines} --threads "$threads" \
    $(printf -- "--lib %s " "${seq_libs[@]}" "${macro_libs[@]}") \
    --remove-port scan_out --findings "$work/synth/in/findings.txt" \
    -o "$work/synth/in/ref.v" $(ls "$rtl"/*.v | sort) > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equiv-route: FAIL, no reference"; exit 4; }

python3 "$tools/equiv/remove_ports.py" "$synth" "$work/synth/in/net.v" fru scan_out || exit 4
cp "$work/synth/in/net.v" "$work/route/in/synth.v"

# Taps, fillers and decaps connect nothing and have no library cell.
# The lockup latch feeds scan inputs alone, which scan_en = 0 leaves
# unread, and is the only register that synthesis has no twin of.
python3 "$tools/equiv/remove_unconnected.py" "$routed" "$work/route/in/connected.v" | tail -1 || exit 4
python3 "$tools/equiv/remove_ports.py" "$work/route/in/connected.v" "$work/route/in/ports.v" fru scan_out || exit 4
python3 "$tools/equiv/bypass_lockups.py" "$work/route/in/ports.v" "$work/route/in/net.v" "scan_lockup_*" || exit 4
rm "$work/route/in/connected.v" "$work/route/in/ports.v"
if [ ${#change_gate[@]} -gt 0 ]; then
    python3 "$tools/equiv/change_gate.py" "$work/route/in/net.v" "$work/route/in/net.v" "${change_gate[@]}" || exit 4
fi

# --------------------------------------------------------------
# Proofs: the synthesized netlist against the reference, then
# the routed netlist against the synthesized one
# --------------------------------------------------------------

# $1 folder, $2 job template, $3 title
prove() {
    sed -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" -e "s|@CLAIM@|$claim|" \
        "$tools/equiv/$2" > "$1/job.yaml"
    local start status
    start=$(date +%s)
    ( cd "$1" && eqcheck --config job.yaml ) > "$1/eqcheck.out" 2>&1
    status=$?
    echo $status > "$1/exit"
    echo "equiv-route: $3: exit $status after $(($(date +%s) - start)) s"
    grep -E "Verdict|diagnosis|suspect" "$1/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'
    return $status
}

prove "$work/synth" fru.yaml "synthesized netlist against the RTL"
synth_status=$?
prove "$work/route" route.yaml "routed netlist against the synthesized netlist"
route_status=$?

case $synth_status in
    0) case $route_status in
           0) status=0; echo "equiv-route: PASS, EQUIVALENT" ;;
           1) status=1; echo "equiv-route: FAIL, the routed netlist differs from the synthesized one" ;;
           2) status=2; echo "equiv-route: FAIL, no answer on the routed netlist (an undecided proof is no pass)" ;;
           *) status=4; echo "equiv-route: FAIL, the routed job or netlist was refused, or the tool could not run" ;;
       esac ;;
    1) status=3; echo "equiv-route: FAIL, the synthesized netlist differs from the RTL" ;;
    2) status=2; echo "equiv-route: FAIL, no answer on the synthesized netlist (an undecided proof is no pass)" ;;
    *) status=4; echo "equiv-route: FAIL, the synthesized job or netlist was refused, or the tool could not run" ;;
esac
echo $status > "$work/exit"
exit $status
