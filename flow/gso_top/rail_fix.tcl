# The top's core fills its die, so the first row's VSS rails lie on the die's
# lower edge, and pdngen joins them to no strap: the first row's cells and
# fill are cut off from VSS. Each such rail segment gets the M1 to M2 via
# array of the other rails of its length, and the M2 to M5 via stack of the
# other VSS rails wherever a VSS M5 strap crosses it. The signal
# nets that the router's checker then finds in conflict along that edge are
# listed in a report that eco.tcl routes again.
set rf_block [ord::get_db_block]
set rf_net [$rf_block findNet VSS]
set rf_stack {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set rf_vias {}
foreach name $rf_stack {
  set via [$rf_block findVia $name]
  if {$via eq "NULL"} {
    error "rail fix: via $name not found"
  }
  lappend rf_vias $via
}
set rf_rails {}
set rf_straps {}
foreach swire [$rf_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M2" && [$box yMin] < 0} {
      lappend rf_rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {$layer eq "M5" && [$box yMin] <= 0} {
      lappend rf_straps [list [$box xMin] [$box xMax]]
    }
  }
}
set rf_swire [lindex [$rf_net getSWires] 0]
# vias already on the lower edge, so that a second round adds only what is
# missing
set rf_have [dict create]
foreach swire [$rf_net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box yMin] < 1000} {
      set via [$box getBlockVia]
      if {$via ne "NULL"} {
        dict set rf_have [list [$via getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]] 1
      }
    }
  }
}
set rf_count 0
set rf_rail_vias 0
foreach rail $rf_rails {
  lassign $rail x0 x1 y
  # the M1 rail under it joins it by the M1 to M2 via array that pdngen gives
  # a rail segment of that length elsewhere
  set length [expr {$x1 - $x0}]
  set rail_via ""
  foreach via [$rf_block getVias] {
    if {[string match "via1_2_${length}_18_*" [$via getName]]} {
      set rail_via $via
    }
  }
  if {$rail_via eq ""} {
    error "rail fix: no M1 to M2 via array of [expr {$length / 1000.0}] um in the block"
  }
  set x [expr {($x0 + $x1) / 2}]
  if {![dict exists $rf_have [list [$rail_via getName] $x $y]]} {
    odb::dbSBox_create $rf_swire $rail_via $x $y STRIPE
    incr rf_rail_vias
  }
  set on_rail 0
  foreach strap $rf_straps {
    lassign $strap s0 s1
    if {$s0 >= $x0 && $s1 <= $x1} {
      set x [expr {($s0 + $s1) / 2}]
      foreach via $rf_vias {
        if {![dict exists $rf_have [list [$via getName] $x $y]]} {
          odb::dbSBox_create $rf_swire $via $x $y STRIPE
          incr rf_count
        }
      }
      incr on_rail
    }
  }
  puts [format "rail fix: rail %.3f to %.3f um, %d straps cross it" [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] $on_rail]
  if {$on_rail == 0} {
    error "rail fix: a VSS rail segment on the lower edge meets no strap"
  }
}
puts "rail fix: [llength $rf_rails] VSS rail segments on the lower edge, $rf_rail_vias M1 to M2 via arrays and $rf_count vias to M5 added"
set rf_report $::env(REPORTS_DIR)/6_eco_rail_drc.rpt
set rf_dbu [$rf_block getDbUnitsPerMicron]
drt::check_drc -box [list 0 [expr {-1 * $rf_dbu}] [[$rf_block getDieArea] xMax] [expr {2 * $rf_dbu}]] \
  -output_file $rf_report
lappend ::eco_drc_reports $rf_report
