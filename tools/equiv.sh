#!/bin/sh
# ==============================================================
# equiv.sh
# Equivalence of a layout netlist against the RTL
# ==============================================================
# tools/equiv.sh NETLIST RTL_DIR WORK_DIR
#
# The scan outputs come off both designs and scan_en is held at 0,
# so the chains stitched in layout stay out of the comparison. The
# reference leaves some values x (reads past an array's end), which
# the netlist may fill as it likes: golden_x is dont_care. Both
# resets are held for 8 core cycles, the specification's minimum.

set -e
netlist=$1
rtl=$2
work=$(realpath -m "$3")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# libraries, unpacked, LVT and SLVT at the slow corner
libs=""
for vt in LVT SLVT; do
    for group in SEQ_${vt}_SS_nldm_220123 INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
        file=$lib_dir/asap7sc7p5t_$group.lib
        if [ -f "$file.gz" ]; then gzip -dc "$file.gz" > "$work/in/$group.lib"; else cp "$file" "$work/in/$group.lib"; fi
        libs="$libs, 'in/$group.lib'"
    done
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
    cp "$lib_dir/$macro.lib" "$work/in/$macro.lib"
    libs="$libs, 'in/$macro.lib'"
done
libs=${libs#, }

# the clock gate is a library cell; the SRAMs are compared at their pins
gatesyn ref --top fru --remove-port scan_out --lib "$work/in/SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$work/in/fakeram_256x64.lib" --lib "$work/in/fakeram_256x128.lib" --lib "$work/in/fakeram7_256x32.lib" \
    -o "$work/in/ref.v" "$rtl"/*.v > "$work/ref.log" 2>&1
python3 tools/drop_ports.py "$netlist" scan_out > "$work/in/net.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fru'
verilog_design2_top: 'fru'
liberty_files: [$libs]
coarse_cells: true
mode: replace
golden_x: dont_care
clock: ['clk', 'clk_axi']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, rst_axi_n: 0}
reset_cycles: 8
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'FILLER_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_L', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_SL', 'DECAPx1_ASAP7_75t_L', 'DECAPx2_ASAP7_75t_L', 'DECAPx4_ASAP7_75t_L', 'DECAPx6_ASAP7_75t_L', 'DECAPx10_ASAP7_75t_L', 'DECAPx1_ASAP7_75t_SL', 'DECAPx2_ASAP7_75t_SL', 'DECAPx4_ASAP7_75t_SL', 'DECAPx6_ASAP7_75t_SL', 'DECAPx10_ASAP7_75t_SL']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 || { status=$?; tail -20 equiv.log; exit $status; }
tail -5 equiv.log
