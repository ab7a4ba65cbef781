# Wire edits on a routed round for the violations that its detailed route
# left (its violation report), by flow/common/route_fix.py: a net whose M3
# riser to a block pin stands on the last M3 track before the block, with its
# M2 landing within the spacing of the block's edge, gets its riser on the
# nearest free track. No cell moves and no other wire changes. A round with
# no violation is written unchanged; a violation of any other form stops the
# stage.
#
# ROUTE_FIX_SOURCE_DIR  the routed round whose 6_1_fill.odb is read
# ROUTE_FIX_REPORT      that round's detailed-route violation report
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ROUTE_FIX_SOURCE_DIR)/6_1_fill.odb
set rf_block [ord::get_db_block]
set rf_tech [[ord::get_db] getTech]

# one net's wire written again from its DEF statements: {layer {points} via}
proc route_fix_wire {name statements} {
  set net [$::rf_block findNet $name]
  if {$net eq "NULL"} {
    error "route fix: net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach statement $statements {
    lassign $statement layer_name points via_name
    set layer [$::rf_tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "route fix: layer $layer_name not found"
    }
    $encoder newPath $layer ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    if {$via_name ne ""} {
      set via [$::rf_tech findVia $via_name]
      if {$via eq "NULL"} {
        error "route fix: via $via_name not found"
      }
      $encoder addTechVia $via
    }
  }
  $encoder end
}

set rf_def $::env(RESULTS_DIR)/6_route_fix_source.def
set rf_edits $::env(RESULTS_DIR)/6_route_fix_edits.tcl
write_def $rf_def
puts [exec python3 $::env(ROUTE_FIX_SCRIPT) $::env(ROUTE_FIX_REPORT) $rf_def $::env(TECH_LEF) $rf_edits]
source $rf_edits
file delete $rf_def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
