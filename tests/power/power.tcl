# Power of one run on a layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set saif_file $::env(POWER_SAIF)
set saif_scope $::env(POWER_SCOPE)
set output $::env(POWER_OUTPUT)
set macros {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

# Read the typical corner, since power and IR are judged there
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the routed layout and its parasitics, or a placed layout alone
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
set placed_def [expr {[info exists ::env(POWER_PLACED_DEF)] ? $::env(POWER_PLACED_DEF) : ""}]
if {$placed_def != ""} {
  read_def $placed_def
} else {
  read_def $layout_dir/6_final.def
  read_spef $layout_dir/6_final.spef
}
puts "power: layout read"

# Read the functional constraints, with the built tree on a routed layout. A placed layout has no tree yet, so its
# clocks stay ideal.
set ::clock_tree_built [expr {$placed_def == ""}]
read_sdc $::env(POWER_SDC)
puts "power: constraints read"

# Estimate the wires of a placed layout from the platform's layer values, once the clocks are known
if {$placed_def != ""} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "power: wire parasitics estimated from the placement"
}

# Annotate the ports from the simulation. The flat netlist has none of the RTL's
# hierarchy, so the SAIF reader finds only the ports under the scope.
read_saif -scope $saif_scope $saif_file

# Read the activity table of the same run
set activity [dict create]
set scopes [dict create]
set channel [open $::env(POWER_TABLE)]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] == "#"} {
    continue
  }
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
  set dot [string last . $name]
  if {$dot > 0} {
    dict set scopes [string range $name 0 [expr {$dot - 1}]] 1
  }
}
close $channel

# Put each register's activity on its flop, whose only output QN holds the complement
set flops 0
set named_flops 0
set cell_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set db_name [$inst getName]
  set name [string map {\\ {}} $db_name]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
    incr flops
    if {![dict exists $activity $register]} {
      continue
    }
    lassign [dict get $activity $register] density duty
    set_power_activity -pins [sta::find_pin $db_name/QN] -density $density -duty [expr {1.0 - $duty}]
    incr named_flops
    continue
  }

  # Clock gates and SRAMs keep their RTL paths and port names
  if {![dict exists $scopes $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $activity $name.$pin_name]} {
      continue
    }
    lassign [dict get $activity $name.$pin_name] density duty
    set_power_activity -pins [sta::find_pin $db_name/$pin_name] -density $density -duty $duty
    incr cell_pins
  }
}
puts [format "power: %d of %d flops carry an RTL register name, %d pins of clock gates and SRAMs matched" \
  $named_flops $flops $cell_pins]
if {$flops == 0 || $named_flops < 0.9 * $flops} {
  error "power: too few flops match an RTL register"
}

# Count the annotated pins
report_activity_annotation > $output.annotation.rpt
set channel [open $output.annotation.rpt]
set annotation [read $channel]
close $channel
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    continue
  }
  if {$origin == "unannotated"} {
    set unannotated $count
  } else {
    set annotated [expr {$annotated + $count}]
  }
}
set pins [expr {$annotated + $unannotated}]
puts [format "power: %d of %d pins annotated from the simulation (%.1f%%), the rest propagated" \
  $annotated $pins [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]]

# Report the design and every instance
report_power -digits 6 > $output.power.rpt
report_power -instances [get_cells *] -digits 9 > $output.instances.rpt

# Sum the standard cells and the macros from the instance table
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macro_set [dict create]
foreach name $macro_names {
  dict set macro_set $name 1
}
set cell_power 0.0
set macro_power 0.0
set rows 0
set channel [open $output.instances.rpt]
set table [open $output.instances.tsv w]
puts $table "instance\tpower_w"
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> \
      internal switching leakage total name]} {
    continue
  }
  incr rows
  puts $table "$name\t$total"
  if {[dict exists $macro_set $name]} {
    set macro_power [expr {$macro_power + $total}]
  } else {
    set cell_power [expr {$cell_power + $total}]
  }
}
close $channel
close $table
if {$rows < [llength [get_cells *]]} {
  error "power: the instance report has $rows rows for [llength [get_cells *]] instances"
}

# Write the figures for the ratio
set channel [open $output.txt w]
puts $channel [format "cell_power_mw %.4f" [expr {1000.0 * $cell_power}]]
puts $channel [format "macro_power_mw %.4f" [expr {1000.0 * $macro_power}]]
puts $channel "annotated_pins $annotated"
puts $channel "pins $pins"
close $channel
puts [format "power: standard cells %.3f mW, macros %.3f mW (%d instances)" \
  [expr {1000.0 * $cell_power}] [expr {1000.0 * $macro_power}] $rows]
