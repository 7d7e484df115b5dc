# Routing of a metal-only ECO: the nets whose pins changed are routed from
# what is left of their wires, every other net keeps its wires, and no cell
# is added, so antennas are mended with metal alone

read_db $::env(ECO_EDIT_ODB)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
source [file join [file dirname [info script]] layers.tcl]

set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed $net
  }
}
close $list

# Top routing level of a net's present wire
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $top
}

# New nets, and old ones whose wire stays on the low layers, keep to those
# layers. An old net with wire higher up is only extended, since a layer
# range below its wire would have it routed anew.
set low_layer [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set kept_low {}
set extended {}
foreach net $changed {
  if {[top_level $net] <= $low_layer} {
    lappend kept_low [$net getName]
  } else {
    lappend extended [$net getName]
  }
}
puts "ECO route: [llength $changed] nets, [llength $kept_low] on Metal2 to $::env(ECO_TOP_LAYER), [llength $extended] extended from wire above it"
if {[info exists ::env(ECO_LAYER_HOOK)] && $::env(ECO_LAYER_HOOK) ne ""} {
  source $::env(ECO_LAYER_HOOK)
}

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 -no_timing

# Antennas on the rerouted nets, with metal bridges only
check_antennas
repair_antennas sg13g2_antennanp -jumper_only
check_antennas
if {[llength [$block getInsts]] != $cells} {
  error "the ECO route changed the cell count from $cells to [llength [$block getInsts]]"
}

write_db $::env(ECO_ROUTED_ODB)
