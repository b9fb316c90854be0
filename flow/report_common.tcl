# Layout analysis procs

source $::env(FLOW_DIR)/settings.tcl

# Stop with a failing exit status, so that make sees the fault
proc report_fail {message} {
  puts "report: error: $message"
  exit 1
}

# Read a database, or a DEF with the platform's LEF
proc open_layout {path} {
  if {![file exists $path]} {
    report_fail "no layout at $path"
  }
  if {[file extension $path] == ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [list $::bank_master $::rect_queue_master $::dcs_queue_master] {
      read_lef $lef_dir/$macro.lef
    }
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    report_fail "no block in $path"
  }
  puts "report: read $path with [llength [$block getInsts]] instances"
  return $block
}

# Name a layout by its folder and file
proc layout_label {path} {
  return [file tail [file dirname $path]]/[file tail $path]
}

proc open_output {path} {
  file mkdir [file dirname $path]
  return [open $path w]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Cell kinds by master, cached
proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::master_kinds($name)]} {
    return $::master_kinds($name)
  }
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] == "CORE_WELLTAP" || [string match DECAP* $name]} {
    set kind physical
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    set kind repeater
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "CLOCK"} {
        set kind register
      }
    }
    if {$kind == "register" && [$master findMTerm GCLK] != "NULL"} {
      set kind gate
    }
  }
  set ::master_kinds($name) $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

# Tell the clock pins: CLOCK pins of the cells, and the macros' clk
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] == "CLOCK"} {
    return 1
  }
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [$mterm getName] == "clk"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Walk a clock net down through repeaters and clock gates. Repeaters above a clock pin are the clock buffers. Returns
# the number of clock pins below the net.
proc walk_clock {net clock} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [inst_kind $inst]
    if {[is_clock_pin $iterm]} {
      incr sinks
      set ::clock_of([$inst getId]) $clock
      if {$kind == "gate" && [output_net $inst] != "NULL"} {
        incr sinks [walk_clock [output_net $inst] $clock]
      }
    } elseif {$kind == "repeater" && [output_net $inst] != "NULL"} {
      set below [walk_clock [output_net $inst] $clock]
      if {$below > 0} {
        lappend ::clock_buffers($clock) $inst
        set ::is_clock_buffer([$inst getId]) $clock
      }
      incr sinks $below
    }
  }
  return $sinks
}

# Find the clocks as the input ports whose nets reach clock pins. Sets clock_buffers(CLOCK), clock_of(INST_ID) for the
# clocked cells and is_clock_buffer(INST_ID), and returns the clocks with their clock pin counts.
proc trace_clocks {block} {
  array unset ::clock_buffers
  array unset ::clock_of
  array unset ::is_clock_buffer
  set clocks {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || $net == "NULL"} {
      continue
    }
    set name [$bterm getName]
    set ::clock_buffers($name) {}
    set sinks [walk_clock $net $name]
    if {$sinks > 0} {
      lappend clocks $name $sinks
    } else {
      unset ::clock_buffers($name)
    }
  }
  if {[llength $clocks] == 0} {
    report_fail "no input port reaches a clock pin"
  }
  return $clocks
}

# Units by instance name, and by output port for the logic that only drives ports
set unit_patterns {
  pass {u_pass_through*}
  fill {u_line_fill* u_line_banks*}
  sched {u_rect_queue* u_write_scheduler* u_tracker*}
  link0 {u_packetizer0*}
  link1 {u_packetizer1*}
  csr {u_csr_regs* u_csr_bridge*}
}
set port_units {
  fab_* pass isp_ready pass cmp_ready* fill csr_* csr ppi0_* link0_ppi ppi1_* link1_ppi
}
set hold_buffer_patterns {hold* eco_hold_*}
set repair_buffer_patterns {rebuffer* load_slew* split* wire* max_cap*}
set port_buffer_patterns {input* output*}
set test_patterns {scan_enable_*}

proc unit_by_name {inst} {
  set name [$inst getName]
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        # Split each link by the clock of its registers, the ppi_clk part being the PPI side
        if {[string match link* $unit]} {
          if {[info exists ::clock_of([$inst getId])] && $::clock_of([$inst getId]) == "ppi_clk"} {
            return ${unit}_ppi
          }
          return ${unit}_core
        }
        return $unit
      }
    }
  }
  return ""
}

# Tell whether a repeater is named by one of the patterns
proc is_named_buffer {inst patterns} {
  if {[inst_kind $inst] != "repeater"} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc is_test_cell {inst} {
  foreach pattern $::test_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Give every standard cell a unit. Named registers, gates and macros carry their unit in the name. The unnamed logic
# takes the unit of the nearest register or port that it feeds, found by a walk back from all of them at once. Scan
# pins are left out of the walk, because the chains cross the units. Buffers are drawn apart (clock, hold, repair) but
# passed through, so that the logic behind them is reached.
proc assign_units {block} {
  array unset ::unit_of
  array unset ::named_count
  set frontier {}
  foreach inst [$block getInsts] {
    set kind [inst_kind $inst]
    if {$kind == "physical"} {
      continue
    }
    set unit [unit_by_name $inst]
    if {$unit != ""} {
      incr ::named_count($unit)
    } elseif {$kind in {register gate macro} || [is_test_cell $inst]} {
      set unit other
    }
    if {$unit == ""} {
      continue
    }
    set ::unit_of([$inst getId]) $unit
    if {$unit == "other"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_pin $iterm] && [$iterm getNet] != "NULL" &&
          [[$iterm getMTerm] getName] ni {SE SI}} {
        lappend frontier [$iterm getNet] $unit
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} {
      continue
    }
    foreach {pattern unit} $::port_units {
      if {[string match $pattern [$bterm getName]]} {
        lappend frontier [$bterm getNet] $unit
        break
      }
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach {net unit} $frontier {
      set inst [driver_inst $net]
      if {$inst == "NULL" || [info exists ::unit_of([$inst getId])]} {
        continue
      }
      set ::unit_of([$inst getId]) $unit
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet] $unit
        }
      }
    }
    set frontier $next
  }
}

# The drawn class of a cell: its buffer kind first, then its unit
proc drawn_class {inst} {
  set id [$inst getId]
  if {[info exists ::is_clock_buffer($id)]} {
    return clock
  }
  if {[is_named_buffer $inst $::hold_buffer_patterns]} {
    return hold
  }
  if {[is_named_buffer $inst $::repair_buffer_patterns]} {
    return repair
  }
  if {[info exists ::unit_of($id)]} {
    return $::unit_of($id)
  }
  return other
}
