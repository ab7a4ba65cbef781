# the clock port behind a register's clock pin, through clock gates and
# buffers (the top's scan stitching and its ECO's scan fix)
proc clock_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {[$net getBTermCount] == 0} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return $net
}
