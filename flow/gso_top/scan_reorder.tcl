# Scan links ordered by clock leaf, once the tree stands. The stitching after
# global placement follows the rows, so about half of its links joined flops
# on different leaves, and 4,126 of release 1.0's 6,879 hold buffers sat on
# those links (runs/gso_top_hold_recovery.rst). Each run of one clock keeps
# its members, its first flop (the chain head that the port budgets and the
# ECO's head move read) and its last (never a synchronizer's first stage);
# between them the flops go leaf by leaf, the latest leaf first, so that a
# link that changes leaf goes from a later clock to an earlier one, and
# within a leaf to the nearest flop.
proc reorder_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL"} {
    error "scan reorder: no clock pin on [$inst getName]"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "scan reorder: no fast-corner clock arrival at [$inst getName]/CLK"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# the scan load on a net, through the buffers that repair put on the link
proc reorder_next {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set through ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list latch $inst]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set through $inst
      }
    }
    if {$through eq ""} {
      break
    }
    set net [[$through findITerm Y] getNet]
  }
  error "scan reorder: net [$net getName] feeds no scan flop or lockup latch"
}

# buffers left driving nothing once their link has moved
proc reorder_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [$out getBTermCount] == 0)} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc reorder_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# interior flops in leaf order, latest leaf first, nearest neighbour within
proc reorder_run {run} {
  if {[llength $run] < 4} {
    return $run
  }
  set head [lindex $run 0]
  set tail [lindex $run end]
  set leaves [dict create]
  foreach inst [lrange $run 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    lappend ranked [list [reorder_arrival [lindex $members 0]] $leaf]
  }
  set order [list $head]
  set previous $head
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set left [dict get $leaves [lindex $entry 1]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      for {set position 0} {$position < [llength $left]} {incr position} {
        set distance [reorder_distance $previous [lindex $left $position]]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set previous [lindex $left $best]
      lappend order $previous
      set left [lreplace $left $best $best]
    }
  }
  lappend order $tail
  return $order
}

set reorder_block [ord::get_db_block]
estimate_parasitics -placement
find_timing
set reorder_links 0
set reorder_changed 0
set reorder_leaf_links_before 0
set reorder_leaf_links_after 0
for {set index 0} {$index < 64} {incr index} {
  set net [$reorder_block findNet "scan_in_buffered_$index"]
  if {$net eq "NULL"} {
    error "scan reorder: scan_in_buffered_$index not found"
  }
  set runs {}
  set run {}
  while 1 {
    lassign [reorder_next $net] kind inst
    if {$kind eq "latch"} {
      lappend runs $run
      set run {}
      if {[string match *_lane [$inst getName]]} {
        break
      }
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }

  foreach run $runs {
    if {[llength $run] == 0} {
      continue
    }
    set order [reorder_run $run]
    for {set position 1} {$position < [llength $run]} {incr position} {
      foreach {list counter} [list $run reorder_leaf_links_before $order reorder_leaf_links_after] {
        set from [lindex $list [expr {$position - 1}]]
        set to [lindex $list $position]
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
          incr $counter
        }
      }
    }
    # links again in the new order; the run's first SI and last QN keep their nets
    set previous [[lindex $order 0] findITerm QN]
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      set net [$previous getNet]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr reorder_changed
      }
      incr reorder_links
      set previous [$inst findITerm QN]
    }
  }
}
set reorder_swept [reorder_sweep $reorder_block]
puts "scan reorder: $reorder_swept buffers left without a load removed"
puts "scan reorder: $reorder_links links, $reorder_changed reconnected; links between leaves $reorder_leaf_links_before before, $reorder_leaf_links_after after"
