# =============================================================================
# routing.tcl : rls_top global routing over the slices
# =============================================================================
# The slices' abstract blocks M1 to M6, and FastRoute still put the buses
# that cross a slice on M3 and M5 inside it, so those layers lose all their
# capacity over each slice and its halo. Only M7 crosses a slice.
proc block_slice_layers {} {
  global route floorplan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $floorplan(halo_um)
  set top [[[ord::get_db_tech] findLayer $route(max_layer)] getRoutingLevel]
  set die [$block getDieArea]
  foreach slice [slice_boxes] {
    lassign $slice inst x0 y0 x1 y1
    set region [list [expr {max([$die xMin], $x0 - $halo * $dbu) / double($dbu)}] \
                     [expr {max([$die yMin], $y0 - $halo * $dbu) / double($dbu)}] \
                     [expr {min([$die xMax], $x1 + $halo * $dbu) / double($dbu)}] \
                     [expr {min([$die yMax], $y1 + $halo * $dbu) / double($dbu)}]]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= 1 && $level < $top} {
        set_global_routing_region_adjustment $region -layer [$layer getName] -adjustment 1.0
      }
    }
  }
}

# Global routes by the router that route(global) names, with the overflow
# read from its log
proc route_globally {report} {
  global route
  set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)
  if {$route(global) eq "cugr"} {
    tee -variable log {global_route -use_cugr -allow_congestion -verbose}
  } else {
    block_slice_layers
    tee -variable log [list global_route -congestion_iterations 50 -congestion_report_file $report \
                         -allow_congestion -verbose]
  }
  set overflow ""
  regexp {Total wire overflow:\s+(\d+)} $log -> overflow
  regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  if {$overflow eq ""} {
    error "route: no overflow figure in the global router's log"
  }
  return $overflow
}

