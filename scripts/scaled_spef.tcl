# SPEF copy at a wire corner

# The copy differs from the source only in its *C_UNIT line, which scales
# every capacitance of the file, couplings included. This is how the
# sign-off's own corner files differ from its nominal one.
proc write_scaled_spef {source target factor} {
  if {![string is double -strict $factor] || $factor <= 0} {
    error "wire corner factor '$factor' is no positive number"
  }
  set in [open $source]
  set out [open $target w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      break
    }
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    file delete $target
    error "no *C_UNIT line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
}

# Factor of each corner from a list such as {slow:1.12 fast:0.88}
proc wire_corner_factors {scales} {
  set factors {}
  foreach item $scales {
    if {![regexp {^([^:]+):(\S+)$} $item -> corner factor]} {
      error "wire corner scale '$item' is not CORNER:FACTOR"
    }
    dict set factors $corner $factor
  }
  return $factors
}
