# Port buffers

# Global placement buffers the ports before the scan chains are stitched, while
# scan_in has no load and scan_out is tied low, so the scan ports reach the tree
# without a buffer. Every port that switches needs one, so a buffer goes on each
# bare port here, and don't-touch keeps it through the later repairs.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend port_clocks [get_full_name $source]
  }
}

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_clocks} {
    continue
  }

  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 \
                            -buffer_name port_buffer -net_name port_net]
  } else {
    lappend port_buffers [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell sg13g2_buf_2 \
                            -buffer_name port_buffer -net_name port_net]
  }
  puts "port buffer on [$bterm getName]"
}

if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
