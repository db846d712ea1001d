# Cell models from the slow-corner Liberty
# Sourced by the netlist simulations. Writes WORK/cells.v and calls the caller's fail on any error.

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
