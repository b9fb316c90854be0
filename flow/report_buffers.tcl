# Hold buffers by endpoint class, and cell counts

source $::env(FLOW_DIR)/report_common.tcl
set layout_name [layout_label $::env(REPORT_LAYOUT)]
set block [open_layout $::env(REPORT_LAYOUT)]
set cone_limit 5000

# The constraints take no hold check from these inputs (resets, TE and test pins), so a path from them is not a port
# path for hold. The clocks join them below.
set hold_free_ports {core_rst_n ppi_rst_n pt_rst_n reg_rst_n te0 te1 scan_en test_mode}

# Count the cells as sign-off does, leaving out fill, taps and decaps
set clocks [trace_clocks $block]
foreach {clock sinks} $clocks {
  lappend hold_free_ports $clock
}
set counts [dict create std 0 macro 0 physical 0 clock 0 hold 0 repair 0 port 0 test 0 other 0]
set std_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set kind [inst_kind $inst]
  set master [$inst getMaster]
  if {$kind in {physical macro}} {
    dict incr counts $kind
    continue
  }
  dict incr counts std
  set std_area [expr {$std_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_named_buffer $inst $hold_buffer_patterns]} {
    lappend hold_buffers $inst
  }
  if {[info exists is_clock_buffer([$inst getId])]} {
    dict incr counts clock
  } elseif {[is_named_buffer $inst $hold_buffer_patterns]} {
    dict incr counts hold
  } elseif {[is_named_buffer $inst $repair_buffer_patterns]} {
    dict incr counts repair
  } elseif {[is_named_buffer $inst $port_buffer_patterns]} {
    dict incr counts port
  } elseif {[is_test_cell $inst]} {
    dict incr counts test
  } else {
    dict incr counts other
  }
}
if {[dict get $counts std] == 0} {
  report_fail "no standard cells in $layout_name"
}
if {[llength $hold_buffers] == 0} {
  report_fail "no hold buffers ([join $hold_buffer_patterns {, }]) in $layout_name"
}

# Tell the hold buffers of the tree stage from those added with routing or the ECO, by the names in the tree stage's DEF
set tree_stage_names {}
set tree_def ""
if {[info exists ::env(REPORT_TREE_DEF)]} {
  set tree_def $::env(REPORT_TREE_DEF)
}
if {$tree_def != "" && [file exists $tree_def]} {
  set channel [open $tree_def]
  set section 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set section 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$section && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set tree_stage_names $name 1
    }
  }
  close $channel
  if {[dict size $tree_stage_names] == 0} {
    report_fail "no components in $tree_def"
  }
}

# Follow a buffer's output through repeaters, and through logic where it leads there, to the register, macro and port
# pins that it feeds. Returns a list of {class pin} with the class sram, shift, port or register, and a flag for logic.
proc endpoints {buffer} {
  set ends {}
  set through_logic 0
  set seen [dict create]
  set frontier [list [output_net $buffer]]
  set cells 0
  while {[llength $frontier] > 0 && $cells < $::cone_limit} {
    set next {}
    foreach net $frontier {
      if {$net == "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
          set class [expr {[string match scan_out* [$bterm getName]] ? "shift" : "port"}]
          lappend ends [list $class [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        switch [inst_kind $inst] {
          macro {
            set class [expr {[string match fakeram* [[$inst getMaster] getName]] ? "sram" : "register"}]
            lappend ends [list $class $pin]
          }
          register - gate {
            set class [expr {[[$iterm getMTerm] getName] == "SI" ? "shift" : "register"}]
            lappend ends [list $class $pin]
          }
          repeater - logic {
            if {[inst_kind $inst] == "logic"} {
              set through_logic 1
            }
            incr cells
            lappend next [output_net $inst]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $ends $through_logic [expr {$cells >= $::cone_limit}]]
}

# Tell whether a net's fanin cone, back to registers and ports, starts at an input port with a hold check
proc from_port {net} {
  set id [$net getId]
  if {[info exists ::from_port_memo($id)]} {
    return $::from_port_memo($id)
  }
  set ::from_port_memo($id) 0
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [$bterm getName] ni $::hold_free_ports} {
      set found 1
    }
  }
  set inst [driver_inst $net]
  if {!$found && $inst != "NULL" && [inst_kind $inst] in {repeater logic}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [from_port [$iterm getNet]]} {
        set found 1
        break
      }
    }
  }
  set ::from_port_memo($id) $found
  return $found
}
interp recursionlimit {} 20000

# Classify each hold buffer by its ends: SRAM inputs first, then scan shift, then port paths, then register to register
set classes {sram shift port register unreached}
foreach class $classes {
  foreach column {count tree later logic mixed} {
    set table($class,$column) 0
  }
  set examples($class) {}
}
set sram_pins [dict create]
foreach buffer $hold_buffers {
  lassign [endpoints $buffer] ends through_logic cut
  if {$cut} {
    report_fail "the fanout cone of [$buffer getName] passes $cone_limit cells"
  }
  set found [lsort -unique [lmap end $ends {lindex $end 0}]]
  set mixed [expr {[llength $found] > 1}]
  set input_net [[$buffer findITerm A] getNet]
  if {"port" ni $found && $input_net != "NULL" && [from_port $input_net]} {
    lappend found port
  }
  set class unreached
  foreach candidate {sram shift port register} {
    if {$candidate in $found} {
      set class $candidate
      break
    }
  }
  incr table($class,count)
  if {[dict size $tree_stage_names] > 0} {
    if {[dict exists $tree_stage_names [$buffer getName]]} {
      incr table($class,tree)
    } else {
      incr table($class,later)
    }
  }
  incr table($class,logic) $through_logic
  incr table($class,mixed) $mixed
  if {$class == "sram"} {
    foreach end $ends {
      if {[lindex $end 0] == "sram"} {
        dict incr sram_pins [lindex $end 1]
      }
    }
  }
  if {[llength $examples($class)] < 2} {
    lappend examples($class) "[$buffer getName]: [join [lmap end [lrange $ends 0 3] {lindex $end 1}] {, }]"
  }
}

# Write the tables
set labels {sram "SRAM inputs" shift "scan shift" port "port paths" register "register to register" unreached "no endpoint"}
set lines {}
lappend lines "Hold buffers and cells of $layout_name"
lappend lines ""
set split_note "by stage: no tree-stage DEF given"
if {[dict size $tree_stage_names] > 0} {
  set split_note "by stage: the tree stage's are named in [file tail $tree_def], and the others came with routing or the ECO"
} elseif {$tree_def != ""} {
  set split_note "by stage: $tree_def not found"
}
lappend lines "Hold buffers ([join $hold_buffer_patterns {, }]) by the class of their ends, $split_note"
lappend lines ""
lappend lines [format "%-22s %7s %11s %11s %13s %12s" class buffers "tree stage" "after it" "through logic" "mixed ends"]
foreach class $classes {
  set tree [expr {[dict size $tree_stage_names] > 0 ? $table($class,tree) : "-"}]
  set later [expr {[dict size $tree_stage_names] > 0 ? $table($class,later) : "-"}]
  lappend lines [format "%-22s %7d %11s %11s %13d %12d" [dict get $labels $class] $table($class,count) $tree $later \
    $table($class,logic) $table($class,mixed)]
}
lappend lines [format "%-22s %7d" total [llength $hold_buffers]]
if {[dict size $sram_pins] > 0} {
  set padded [tcl::mathop::+ {*}[dict values $sram_pins]]
  lappend lines ""
  lappend lines [format "SRAM input pins behind hold buffers: %d, with %.1f buffers each on average, %d at most" \
    [dict size $sram_pins] [expr {double($padded) / [dict size $sram_pins]}] [tcl::mathfunc::max {*}[dict values $sram_pins]]]
}
lappend lines ""
lappend lines "Cells"
lappend lines ""
lappend lines [format "%-40s %9s" kind cells]
foreach {clock sinks} $clocks {
  lappend lines [format "%-40s %9d" "clock-tree buffers, $clock" [llength $clock_buffers($clock)]]
}
lappend lines [format "%-40s %9d" "clock-tree buffers" [dict get $counts clock]]
lappend lines [format "%-40s %9d" "hold buffers" [dict get $counts hold]]
lappend lines [format "%-40s %9d" "repair buffers" [dict get $counts repair]]
lappend lines [format "%-40s %9d" "port buffers" [dict get $counts port]]
lappend lines [format "%-40s %9d" "scan enable buffers" [dict get $counts test]]
lappend lines [format "%-40s %9d" "other standard cells" [dict get $counts other]]
lappend lines [format "%-40s %9d" "placed standard cells" [dict get $counts std]]
lappend lines [format "%-40s %9d" "macros" [dict get $counts macro]]
lappend lines [format "%-40s %9d" "fill, taps and decaps (left out)" [dict get $counts physical]]
lappend lines [format "%-40s %9.1f" "standard-cell area, um2" $std_area]
lappend lines ""
lappend lines "Repair buffers are named [join $repair_buffer_patterns {, }], port buffers [join $port_buffer_patterns {, }]."
lappend lines ""
lappend lines "Examples, two of each class, with up to four ends"
foreach class $classes {
  foreach example $examples($class) {
    lappend lines "  [dict get $labels $class]: $example"
  }
}
set report [open_output $::env(REPORT_TEXT)]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "report: wrote $::env(REPORT_TEXT)"
