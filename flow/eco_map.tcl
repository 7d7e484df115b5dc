# Functional ECO onto spare cells: each gate of the synthesized patch takes
# the nearest free spare of its cell to its loads, each new flop a spare flop
# beside the registers it joins, and the patch is wired to the base registers
# as the hookup file says. No cell is placed, moved or removed.

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_NAME)

# Base registers by their RTL name, without the synthesis suffix and escapes
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $plain {} plain
  dict lappend registers $plain $inst
}

proc register {name} {
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances"
  }
  lindex $found 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# A pin moves to a net. A spare leaves its tie this way, so the cell and the
# tie net lose their dont_touch first. Every net whose pins change goes to
# the router.
set changed [dict create]
proc hook {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  dict set ::changed [$net getName] 1
  $iterm connect $net
}

# Patch: ports, gates and the nets between them
set ports [dict create]
set gates [dict create]
set aliases [dict create]
set gate_list [open $::env(ECO_GATES)]
foreach line [split [read $gate_list] "\n"] {
  switch -- [lindex $line 0] {
    port {dict set ports [lindex $line 2] [lindex $line 1]}
    gate {dict set gates [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]}
    alias {dict set aliases [lindex $line 1] [lindex $line 2]}
  }
}
close $gate_list

# Nets of the patch in the database: inputs are the base's nets, the rest new
set patch_nets [dict create]
proc patch_net {name} {
  global patch_nets block prefix
  if {![dict exists $patch_nets $name]} {
    set db_name "${prefix}_[string map {[ _ ] {}} [string trim $name _]]"
    dict set patch_nets $name [odb::dbNet_create $block $db_name]
  }
  dict get $patch_nets $name
}

# Hookup: an input port takes the net on a register pin, an output port
# drives that pin, and a new flop joins the clock and reset of its model
# registers
set outputs {}
set flops {}
set taps {}
proc eco_input {port register_name pin} {
  global patch_nets
  set inst [register $register_name]
  set net [[$inst findITerm $pin] getNet]
  dict set patch_nets $port $net
  if {$pin eq "Q"} {
    lappend ::taps [list $port $inst]
  }
}
proc eco_output {port register_name pin} {
  lappend ::outputs [list $port [[register $register_name] findITerm $pin]]
}
proc eco_flop {port function models next} {
  lappend ::flops [list $port $function $models $next]
}
source $::env(ECO_HOOKUP)

# Spare cells not yet used, by cell, each with its centre
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> function]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used && ![string match tie* $function]} {
      dict lappend spares "$function [[$inst getMaster] getName]" $inst
    }
  }
}

proc take_spare {key x y} {
  global spares
  set best NULL
  set best_distance 0
  foreach inst [dict get $spares $key] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $key"
  }
  set rest [lsearch -all -inline -not -exact [dict get $spares $key] $best]
  dict set spares $key $rest
  list $best $best_distance
}

# Lowest-loaded net on a pin of the model registers. A new load must keep
# the kit's fanout limit of 8, which the sign-off holds on every pin.
proc model_net {models pin} {
  set best NULL
  foreach inst $models {
    set net [[$inst findITerm $pin] getNet]
    if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
  set loads [expr {[llength [$best getITerms]] - 1 + [llength [$best getBTerms]]}]
  if {$loads >= $::env(ECO_MAX_FANOUT)} {
    error "[$best getName] already has $loads loads, so no model register's $pin net takes another"
  }
  return $best
}

set report [open $::env(ECO_REPORT) w]
puts $report "kind\tpatch\tcell\tinstance\tx_um\ty_um\tdistance_um"
proc log_use {kind patch inst distance} {
  lassign [centre $inst] x y
  puts $::report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $kind $patch [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$distance / double($::dbu)}]]
}

# New flops, on the spare flop nearest the middle of their model registers
set flop_spares [dict create]
foreach flop $flops {
  lassign $flop port function pattern next
  set models {}
  dict for {name insts} $registers {
    if {[string match $pattern $name]} {
      lappend models {*}$insts
    }
  }
  lassign [middle [lmap model $models {centre $model}]] x y
  lassign [take_spare "$function [[[lindex $models 0] getMaster] getName]" $x $y] inst distance
  hook [$inst findITerm CLK] [model_net $models CLK]
  hook [$inst findITerm RESET_B] [model_net $models RESET_B]
  hook [$inst findITerm Q] [patch_net $port]
  dict set flop_spares $next $inst
  log_use flop $port $inst $distance
}

# Every input of the patch must be hooked up
dict for {port direction} $ports {
  if {$direction eq "input" && ![dict exists $patch_nets $port]} {
    error "patch input $port is not hooked up"
  }
}

# Loads of each patch net: gate pins and output ports
set loads [dict create]
dict for {gate item} $gates {
  lassign $item cell pins
  foreach {pin net} $pins {
    if {$pin ni {X Y}} {
      dict lappend loads $net $gate
    }
  }
}
proc output_net {gate} {
  lassign [dict get $::gates $gate] cell pins
  foreach {pin net} $pins {
    if {$pin in {X Y}} {
      return $net
    }
  }
}
proc port_of_net {net} {
  dict for {name value} $::aliases {
    if {$value eq $net} {
      return $name
    }
  }
  return $net
}

# A register output that the patch reads gets a spare buffer beside the
# register, so that the register, often of drive 1, sees one short stub and
# not the wire to every patch gate. Without them the read path of the
# register bank lost 0.36 ns of setup slack through the address flops.
foreach tap $taps {
  lassign $tap port inst
  lassign [centre $inst] x y
  lassign [take_spare "buf sg13g2_buf_1" $x $y] buffer distance
  set tapped [patch_net "${port}_tap"]
  hook [$buffer findITerm A] [dict get $patch_nets $port]
  hook [$buffer findITerm X] $tapped
  dict set patch_nets $port $tapped
  log_use tap $port $buffer $distance
}

# Gates from the outputs back: each takes the spare nearest the middle of
# its loads, which are placed by then
set placed [dict create]
set pending [dict keys $gates]
while {[llength $pending] > 0} {
  set progress 0
  foreach gate $pending {
    set net [output_net $gate]
    set points {}
    set ready 1
    foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
      if {![dict exists $placed $load]} {
        set ready 0
        break
      }
      lappend points [centre [dict get $placed $load]]
    }
    if {!$ready} {
      continue
    }
    set port [port_of_net $net]
    foreach output $outputs {
      if {[lindex $output 0] eq $port} {
        lappend points [centre [[lindex $output 1] getInst]]
      }
    }
    if {[dict exists $flop_spares $port]} {
      lappend points [centre [dict get $flop_spares $port]]
    }
    if {[llength $points] == 0} {
      error "patch gate $gate drives nothing"
    }
    lassign [dict get $gates $gate] cell pins
    set function [lindex [split [lindex [dict keys $spares "* $cell"] 0]] 0]
    lassign [take_spare "$function $cell" {*}[middle $points]] inst distance
    dict set placed $gate $inst
    log_use gate $gate $inst $distance
    set progress 1
  }
  set pending [lmap gate $pending {expr {[dict exists $placed $gate] ? [continue] : $gate}}]
  if {!$progress} {
    error "patch gates in a loop: $pending"
  }
}

# Wiring: every pin of a used spare leaves its tie for its patch net
dict for {gate inst} $placed {
  lassign [dict get $gates $gate] cell pins
  foreach {pin net} $pins {
    hook [$inst findITerm $pin] [patch_net [port_of_net $net]]
  }
}
foreach flop $flops {
  lassign $flop port function pattern next
  hook [[dict get $flop_spares $next] findITerm D] [patch_net $next]
}
foreach output $outputs {
  lassign $output port iterm
  hook $iterm [patch_net $port]
  log_use output $port [$iterm getInst] 0
}
close $report

# A tie left with no load keeps its net, without its wire
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 1 && [$net getWire] ne "NULL"} {
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
  }
}

set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join [lsort [dict keys $changed]] "\n"]
close $nets_file
write_db $::env(ECO_EDIT_ODB)
puts "ECO $prefix: [dict size $placed] gates and [llength $flops] flops on spare cells, [dict size $changed] nets to route"
