# =============================================================================
# picture.tcl : cell boxes of a placed block for picture.py
# =============================================================================
# Boxes for picture.py: the die, macros, taps and cells by their first level
# of hierarchy (gen_lane[1].lane_unit becomes lane1).
proc write_picture_boxes {file {marked {}}} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set die [$block getDieArea]
  puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set group macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      set group tap
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    } elseif {[dict exists $marked $name]} {
      set group marked
    } elseif {[regexp {^([^/]+)/} $name -> unit]} {
      regsub -all {\\?\[(\d+)\\?\]} $unit {\1} group
      regsub {^gen_} $group "" group
      regsub {\..*$} $group "" group
    } else {
      set group top
    }
    set box [$inst getBBox]
    puts $channel "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $channel
}

source flow/common/setup.tcl
set stage $::env(FLOW_STAGE)
read_db [stage_db $stage]
# A list of instance names, such as an ECO's new cells, is drawn marked.
set marked [dict create]
if {[info exists ::env(FLOW_PICTURE_MARK)]} {
  foreach name [split [string trim [read [set channel [open $::env(FLOW_PICTURE_MARK)]]]] "\n"][close $channel] {
    dict set marked $name 1
  }
}
write_picture_boxes $build/$stage/cells.tsv $marked
