# =============================================================================
# final.tcl : rls_top final database, netlist, parasitics and GDS
# =============================================================================
source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage route

set out $build/final
file mkdir $out
set slice_gds $hardened(rls_slice,gds)
if {![file exists $slice_gds]} {
  error "final: slice GDS $slice_gds is missing"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $out/$block.def
write_verilog -remove_cells [concat $kit(fill_cells) $kit(decap_cells)] $out/$block.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/$block.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$block.spef
}
report_stage final spef
tee -file $out/clock_skew.rpt -quiet {report_clock_skew -digits 1}

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The kit's layer file names its LEFs relative to the DEF, so a run-time copy
# with absolute paths is made first. The slice's own GDS is merged in under
# its cell name, and the SRAMs of both levels have no GDS.
exec $::env(FLOW_PYTHON) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit(lyt) --output $out/klayout.lyt \
  --lef-files $kit(tech_lef) {*}$kit(cell_lefs) {*}$kit(macro_lefs) \
  --reference-dir $out
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set in_files [concat $kit(cell_gds) [list [file normalize $slice_gds]]]
exec klayout -zz -rd design_name=$design(top) -rd in_def=$out/$block.def \
  -rd in_files=[join $in_files " "] -rd seal_file= \
  -rd out_file=$out/$block.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
