#!/bin/bash
# Four-state reset and scan flush of the placed netlists in Icarus.
set -euo pipefail
build=${BUILD:-build}
out=${NETSIM_OUT:-$build/netsim}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out

# NETLISTS
# A failure case (CASE, a Tcl file for level CASE_LEVEL) edits the database
# before its netlist is written.
for level in prx_slice prx_top; do
  case_file=
  if [ "${CASE_LEVEL:-}" = "$level" ]; then
    case_file=$CASE
  fi
  DB=$build/$level/${STAGE:-3_2_place}.odb OUT=$out/$level.v CASE=$case_file BUILD_DIR=$build/$level \
    openroad -exit -no_init flow/write_netlist.tcl > $out/$level.log 2>&1
done

# CELL MODELS
# The kit ships RVT models only; the LVT and SLVT cells have the same
# function, so run-time copies under their names are made here.
# Icarus cannot read the models' timing checks, so the copies leave out the
# specify blocks and take the pins where the checks gave delayed copies.
for file in $kit/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename $file .v)
  python3 scripts/strip_specify.py $file > $out/$name.v
  for flavor in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $out/$name.v \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" > $out/${name}_$flavor.v
  done
done

# PHYSICAL CELLS
# Fill and tap cells of a finished netlist have no function and no pins.
# The kit's empty modules cover the RVT ones, and the others get their own.
grep -ohE '^\s*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' $out/prx_slice.v $out/prx_top.v | tr -d ' \t' \
  | sort -u | grep -v -x -F -f <(grep -oE 'module [A-Za-z0-9_]+' $kit/empty.v | cut -d' ' -f2) \
  | awk '{print "module " $1 " ();\nendmodule"}' > $out/physical_cells.v || true

iverilog -g2012 -o $out/sim -s prx_netlist_tb -DFUNCTIONAL \
  $out/asap7sc7p5t_*.v $out/physical_cells.v $kit/empty.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
  $out/prx_slice.v $out/prx_top.v tests/netlist/prx_netlist_tb.sv > $out/iverilog.log 2>&1 \
  || { tail -20 $out/iverilog.log; exit 1; }
vvp -n $out/sim > $out/sim.log 2>&1 || true
cat $out/sim.log | tail -45
grep -q "^NETLIST PASS" $out/sim.log
