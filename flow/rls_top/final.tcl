# =============================================================================
# final.tcl : rls_top final database, netlist, parasitics and GDS
# =============================================================================
source flow/common/setup.tcl
source flow/$block/zones.tcl
source flow/$block/clock_groups.tcl
source flow/common/pins.tcl
source flow/$block/ports.tcl
set ::clock_tree_built 1
load_stage patch

set out $build/final
file mkdir $out
set slice_gds $hardened(rls_slice,gds)
if {![file exists $slice_gds]} {
  error "final: slice GDS $slice_gds is missing"
}

# -----------------------------------------------------------------------------
# Port names
# -----------------------------------------------------------------------------
# A net that bears a port's name but no longer holds the port is renamed.
# The netlist writer prints such a net as the port bit itself: in run t05
# the repeaters across the slices moved scan_out[2] and scan_out[4] to their
# own nets, the slices' ends kept the port names, and sign-off read a loop
# and two drivers on each port.
proc free_port_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
      continue
    }
    set index 0
    while {[$block findNet "${name}_inner$index"] ne "NULL"} {
      incr index
    }
    $net rename "${name}_inner$index"
    incr renamed
  }
  puts "final: $renamed nets that bore a port's name renamed"
  return $renamed
}
free_port_names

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
report_zones final
report_clock_corners $out
report_clock_groups $out/clock_groups.rpt
set unbuffered [unbuffered_ports]
set figures [open $out/figures.txt a]
puts $figures [format "unbuffered_ports %d" [llength $unbuffered]]
close $figures
puts "final: [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
tee -file $out/placement.rpt -quiet {check_placement -verbose}
tee -file $out/electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# -----------------------------------------------------------------------------
# Static drop of the top grid
# -----------------------------------------------------------------------------
# Each slice carries its own run's power and each SRAM the specification's,
# the rest the timer's default activity. The grid is fed over all its M7
# supply pins.
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $design(blocks)} {
    psm::set_inst_power $inst $scene [expr {$pdn(slice_mw) / 1000.0}]
  } elseif {$master in $design(macros)} {
    psm::set_inst_power $inst $scene [expr {$pdn(sram_mw) / 1000.0}]
  }
}
foreach net_name $design(supply) {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VSS" ? 0.0 : $pdn(supply_v)}]
}
foreach net_name $design(supply) {
  tee -file $out/ir_$net_name.rpt [list analyze_power_grid -net $net_name -voltage_file $out/ir_$net_name.csv]
}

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
