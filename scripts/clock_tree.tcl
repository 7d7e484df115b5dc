# Clock tree report of a layout at one corner: cells, levels, insertion,
# skew and slack per clock

foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(TREE_RC)

set corner $::env(TREE_CORNER)
set wire_factor ""
if {$::env(TREE_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(TREE_RCX)
  write_spef $::env(TREE_REPORT).spef
  set scales [expr {[info exists ::env(TREE_WIRE_SCALES)] ? $::env(TREE_WIRE_SCALES) : ""}]
  if {[llength $scales] == 0} {
    read_spef $::env(TREE_REPORT).spef
  } else {
    # Extraction is nominal, so the session's corner reads a copy with its
    # capacitance scaled as the sign-off scales its own
    source [file join [file dirname [info script]] scaled_spef.tcl]
    set factors [wire_corner_factors $scales]
    if {![dict exists $factors $corner]} {
      error "TREE_WIRE_SCALES '$scales' gives no factor for the $corner corner"
    }
    set wire_factor [dict get $factors $corner]
    write_scaled_spef $::env(TREE_REPORT).spef $::env(TREE_REPORT).$corner.spef $wire_factor
    read_spef $::env(TREE_REPORT).$corner.spef
  }
} elseif {$::env(TREE_PARASITICS) eq "spef"} {
  # The sign-off's parasitics of the same routed layout, at this corner
  if {![file readable $::env(TREE_SPEF)]} {
    error "no parasitics file $::env(TREE_SPEF)"
  }
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Kind of each master: buffer, inverter, gate, register, macro or logic
proc kind_of {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell eq ""} {
    error "no Liberty cell for master $name"
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  return $kind
}
set kinds {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tree walk from each clock port. A tree cell is a buffer, an inverter or a
# clock gate reached at its clock pin. tree: cell -> {clock level master
# kind instance}; sinks: clock pin -> {clock level kind pin gate}, with the
# nearest gate above the sink. Names are kept as the timer prints them,
# without the database's escapes.
set tree {}
set sinks {}
set others {}
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set front [list [list [[$block findBTerm $port] getNet] 0 {}]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [$inst getMaster]
        set kind [kind_of $master]
        set pin [[$iterm getMTerm] getName]
        if {$kind in {buffer inverter} || ($kind eq "gate" && $pin eq "CLK")} {
          if {[dict exists $tree $name]} {
            error "clock cell $name is reached twice"
          }
          dict set tree $name [list $clock [expr {$level + 1}] [$master getName] $kind $inst]
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$level + 1}] [expr {$kind eq "gate" ? $name : $gate}]]
          }
        } elseif {$kind in {register macro}} {
          dict set sinks $name/$pin [list $clock $level $kind $iterm $gate]
        } else {
          lappend others "$clock $name/$pin ([$master getName])"
        }
      }
    }
    set front $next
  }
}

# Place of each tree cell: trunk drives tree cells only, leaf sinks only
set places {}
dict for {name entry} $tree {
  set drives_tree 0
  set drives_sinks 0
  set net [output_net [lindex $entry 4]]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [string map {\\ {}} [[$iterm getInst] getName]]
      if {[dict exists $tree $load]} {
        set drives_tree 1
      } else {
        set drives_sinks 1
      }
    }
  }
  if {$drives_tree && $drives_sinks} {
    set place both
  } elseif {$drives_tree} {
    set place trunk
  } else {
    set place leaf
  }
  dict set places $name $place
}

# Late arrival of the rising edge at every register and macro clock pin
set arrivals {}
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} {
    lappend others "unreached $name"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]: $arrival"
  }
  dict lappend arrivals [lindex [dict get $sinks $name] 0],[lindex [dict get $sinks $name] 2] \
    [list $arrival $name]
}

# Worst slack of a path group, or nan where it has no path
proc worst {group delay} {
  set path [lindex [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq "" || [catch {format %.3f [expr {[$path slack] * 1e9}]} slack]} {
    return nan
  }
  return $slack
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $mean $high
}

set wires "[dict get {estimate estimated extract extracted spef {the sign-off's}} $::env(TREE_PARASITICS)] wires"
if {$wire_factor ne ""} {
  append wires " with capacitance times $wire_factor"
}
set out [open $::env(TREE_REPORT) w]
puts $out "clock tree of [file tail $::env(TREE_ODB)] at the $corner corner, $wires,\
  [file tail $::env(TREE_SDC)], late arrivals with the constraints' derates"

foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  puts $out ""
  puts $out "== $clock"

  # Cells by master and place
  set masters {}
  set weak {trunk 0 both 0 leaf 0}
  set count 0
  dict for {name entry} $tree {
    lassign $entry owner level master kind
    if {$owner ne $clock} {
      continue
    }
    incr count
    set place [dict get $places $name]
    dict incr masters "$kind $master $place"
    if {[string match *_1 $master] && $kind ne "gate"} {
      dict incr weak $place
    }
  }
  puts $out "tree cells: $count"
  puts $out [format "  %-9s %-18s %6s %6s %6s" kind master trunk both leaf]
  set rows {}
  dict for {key number} $masters {
    lassign $key kind master place
    dict set rows "$kind $master" $place $number
  }
  foreach key [lsort [dict keys $rows]] {
    lassign $key kind master
    set row [dict get $rows $key]
    puts $out [format "  %-9s %-18s %6d %6d %6d" $kind $master \
      [expr {[dict exists $row trunk] ? [dict get $row trunk] : 0}] \
      [expr {[dict exists $row both] ? [dict get $row both] : 0}] \
      [expr {[dict exists $row leaf] ? [dict get $row leaf] : 0}]]
  }
  puts $out "drive-1 buffers and inverters: [expr {[dict get $weak trunk] + [dict get $weak both] + [dict get $weak leaf]}]\
    (trunk [dict get $weak trunk], both [dict get $weak both], leaf [dict get $weak leaf])"

  # Levels from the port, every buffer, inverter and gate counted
  foreach kind {register macro} {
    set levels {}
    dict for {name entry} $sinks {
      lassign $entry owner level sink_kind
      if {$owner eq $clock && $sink_kind eq $kind} {
        lappend levels $level
      }
    }
    if {[llength $levels] == 0} {
      puts $out "${kind}s: none"
      continue
    }
    lassign [stats $levels] low mean high
    puts $out [format "%s levels: %d to %d, mean %.1f, over %d sinks" $kind $low $high $mean [llength $levels]]
  }

  # Deepest way to a register, cell by cell
  set deepest ""
  set depth -1
  dict for {name entry} $sinks {
    lassign $entry owner level kind iterm
    if {$owner eq $clock && $level > $depth} {
      set deepest $name
      set depth $level
      set deepest_pin $iterm
    }
  }
  set way {}
  set net [$deepest_pin getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set way [linsert $way 0 [[$driver getMaster] getName]]
    set input [$driver findITerm [expr {[kind_of [$driver getMaster]] eq "gate" ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  puts $out "deepest way ($depth cells, to $deepest): [join $way { > }]"

  # Insertion and skew
  foreach kind {register macro} {
    if {![dict exists $arrivals $clock,$kind]} {
      continue
    }
    set values [lmap item [dict get $arrivals $clock,$kind] {lindex $item 0}]
    set sorted [lsort -real -index 0 [dict get $arrivals $clock,$kind]]
    lassign [stats $values] low mean high
    puts $out [format "%s insertion: min %.3f, mean %.3f, max %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
      $kind $low $mean $high [expr {$high - $low}] [lindex $sorted 0 1] [lindex $sorted end 1]]
  }

  # Gated branches: the gate's own arrival against its registers'
  set gated {}
  foreach item [dict get $arrivals $clock,register] {
    lassign $item arrival name
    lassign [dict get $sinks $name] owner level kind iterm gate
    if {$gate ne ""} {
      dict lappend gated $gate [list $arrival $level]
    }
  }
  if {[dict size $gated] > 0} {
    puts $out [format "  %-40s %5s %8s %6s %8s %13s %8s %8s" gate level registers below arrival \
      registers "enable setup" hold]
  }
  dict for {gate items} $gated {
    set level [lindex [dict get $tree $gate] 1]
    lassign [stats [lmap item $items {lindex $item 0}]] low mean high
    set depth [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set name [string map {[ \\[ ] \\]} $gate]
    set enable {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay $delay] 0]
      if {$path eq ""} {
        lappend enable nan
      } else {
        lappend enable [format %.3f [expr {[$path slack] * 1e9}]]
      }
    }
    puts $out [format "  %-40s %5d %8d %6d %8.3f %13s %8s %8s" $gate $level [llength $items] \
      [expr {$depth - $level}] [get_property [get_pins $name/CLK] arrival_max_rise] \
      [format %.3f-%.3f $low $high] {*}$enable]
  }

  puts $out "setup WNS [worst $clock max] ns, hold WNS [worst $clock min] ns"
}

# Every register and macro clock pin: clock, kind, level, gate above it,
# the tree cell that drives it, its place and its late arrival
set table [open $::env(TREE_REPORT).sinks.tsv w]
puts $table "clock\tkind\tlevel\tgate\tdriver\tx_um\ty_um\tarrival_ns\tpin"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
dict for {key items} $arrivals {
  foreach item $items {
    lassign $item arrival name
    lassign [dict get $sinks $name] owner level kind iterm gate
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [string map {\\ {}} [[$other getInst] getName]]
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    puts $table [format "%s\t%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.4f\t%s" $owner $kind $level \
      [expr {$gate eq "" ? "-" : $gate}] $driver [expr {$x / $dbu}] [expr {$y / $dbu}] $arrival $name]
  }
}
close $table

puts $out ""
puts $out "recovery WNS [worst asynchronous max] ns, removal WNS [worst asynchronous min] ns"
if {[llength $others] > 0} {
  puts $out "clock loads that are no tree cell or sink: [llength $others]"
  foreach item [lrange $others 0 19] {
    puts $out "  $item"
  }
}
close $out
