# Functional ECO steps

# List a net's pins, to tell later whether the ECO changed them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record the pins of every signal net
proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[design_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Open an incremental routing session on the flow's layers
proc start_incremental_route {} {
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top \
    -clock $::clock_layer_bottom-$::signal_layer_top
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Take the wires off the nets of the given cells and off every net whose pins differ from the snapshot, fill the
# rows, because the decap cells carry M1 obstructions that the router must see, and route those nets
proc route_touched {stage start_nets cells} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[design_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route after the $stage"

  filler_placement $::fill_cells
  global_connect
  global_route -end_incremental -congestion_report_file $::report_dir/eco_${stage}_congestion.rpt
  detailed_route -output_drc $::report_dir/eco_${stage}_drc.rpt -bottom_routing_layer $::signal_layer_bottom \
    -top_routing_layer $::signal_layer_top -droute_time_limit $::route_time_limit -verbose 1
  global_connect
}
