# Netlist simulation helpers
# Sourced by the netlist simulations, which give the fail function that both procedures call.

# Write NETLIST from DATABASE, without filler, decap and tap cells
write_database_netlist() {
  local database=$1 netlist=$2 work=$3 limit=$4
  command -v openroad > /dev/null || fail "openroad is not installed"
  printf 'read_db {%s}\nwrite_verilog -remove_cells {FILLER* DECAP* TAPCELL*} {%s}\n' "$database" "$netlist" \
    > "$work/write_netlist.tcl"
  rm -f "$netlist"
  timeout "$limit" openroad -no_init -no_splash -threads 2 -exit "$work/write_netlist.tcl" \
    > "$work/write_netlist.log" 2>&1 || { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
}

# Write WORK/cells.v from the slow-corner Liberty
build_liberty_models() {
  local work=$1 flow_home=$2 limit=$3
  local liberty_dir=$flow_home/platforms/asap7/lib/NLDM
  local script="" family flavour matches
  for family in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
      matches=("$liberty_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*)
      [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] || fail "no single $family $flavour slow-corner Liberty in $liberty_dir"
      script+="read_liberty -ignore_miss_func ${matches[0]}; "
    done
  done
  timeout "$limit" yosys -q -l "$work/cells.log" -p "${script}write_verilog -noattr $work/cells.v" > /dev/null \
    || fail "yosys could not build the cell models (see $work/cells.log)"
}
