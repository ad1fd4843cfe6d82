#!/usr/bin/env bash
# Scan shift simulation of the partition, or of the top with the partition in its four copies
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/scan_shift.sh WORK_FOLDER PARTITION.odb [TOP.odb]" >&2
  exit 2
fi
work=$1
partition_db=$2
top_db=${3:-}
threads=${THREADS:-2}
design=pcbf_part
if [ -n "$top_db" ]; then
  design=pcbf_top
fi
mkdir -p "$work"
rm -rf "$work"/*.chains "$work"/*.v "$work/obj" "$work/sim.log"

# Chains and netlists. A finding in the database is reported, and the simulation still runs.
database_findings=0
walk() {
  timeout 600 openroad -python -no_splash -threads 1 -exit scripts/scan_shift_chains.py "$@" \
    > "$work/chains_$(basename "$1" .odb).log" 2>&1 || database_findings=1
  grep -v "^\[WARNING ORD-0039\]" "$work/chains_$(basename "$1" .odb).log" || true
}
walk "$partition_db" "$work"
if [ -n "$top_db" ]; then
  walk "$top_db" "$work" "$work/pcbf_part.chains"
fi

# Shift mode folded into each netlist with the platform's cell functions. With scan_en held high,
# every cone that only feeds D pins is gone, which leaves the chains, the clock tree and the clock
# gates. Macros must drop out with those cones, since they are read as empty views. The Liberty gives
# the clock gate no function, so it takes the model of the reset check.
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for lib in "$platform"/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*; do
  liberty+="read_liberty -ignore_miss_func $lib; "
done
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_64x64; do
  liberty+="read_liberty -lib $platform/$macro.lib; "
done

fold() {
  local module=$1
  local views=$2
  TMPDIR=/tmp timeout 900 yosys -q -l "$work/${module}_fold.log" -p "
    logger -nowarn Latch.inferred.*ICGx2_ASAP7_75t_L
    $liberty
    $views
    read_verilog scripts/xprop_icg.v $work/$module.v
    hierarchy -top $module
    cd $module
    rename scan_en scan_en_pin
    delete -port scan_en_pin
    add -input scan_en 1
    connect -set scan_en_pin 1'b1
    cd ..
    proc
    flatten -noscopeinfo
    abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
    opt_clean -purge
    select -assert-none t:fakeram* t:fakeregfile*
    write_verilog -noattr $work/${module}_shift.v"
}
netlists=("$work/pcbf_part_shift.v")
defines=()
if [ -n "$top_db" ]; then
  fold pcbf_part "" &
  partition=$!
  fold pcbf_top "read_verilog -lib $work/pcbf_part.v"
  wait $partition
  netlists+=("$work/pcbf_top_shift.v")
  defines+=(+define+TOP)
else
  fold pcbf_part ""
fi

# Verilator, with random initial states. The folded netlist builds about twice as fast without C++
# optimization and still shifts in well under a second.
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module scan_shift_tb "${defines[@]}" -j "$threads" --Mdir "$work/obj" -o scan_shift_sim \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  scripts/scan_shift_tb.sv "${netlists[@]}" > "$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; echo "scan_shift: FAIL, the bench does not build"; exit 1; }
timeout 600 "$work/obj/scan_shift_sim" +verilator+rand+reset+2 "+chains=$work/$design.chains" \
  > "$work/sim.log" 2>&1 || true
grep -v "^- \|^\s*$" "$work/sim.log" || true

if ! grep -q "^scan_shift: PASS" "$work/sim.log"; then
  exit 1
fi
if [ "$database_findings" -ne 0 ]; then
  echo "scan_shift: FAIL, the database's chains have findings"
  exit 1
fi
