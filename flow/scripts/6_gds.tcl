# Stream-out

source $::env(PLATFORM_FILE)
source $::env(OBJECTS)/backend_platform.tcl
set results $::env(RESULTS)

# Point the layer technology at the LEFs
# KLayout reads the LEF paths relative to the DEF's folder, so the file is written for the results.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $::env(OBJECTS)/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $results >@ stdout 2>@ stderr

# Merge the DEF with the cells' GDS
# The SRAM models ship no GDS, so their cells stay empty. The script allows that for the names
# that GDS_ALLOW_EMPTY matches, which it reads from the environment.
exec $::env(KLAYOUT_CMD) -zz -rd design_name=cabourg_cre -rd in_def=$results/6_final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$results/6_final.gds \
  -rd tech_file=$::env(OBJECTS)/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $results/6_final.gds"
