# Slow and fast models against each other

source [file join [file dirname [info script]] views_liberty.tcl]
lassign $argv slow_file fast_file sdc_file

# Compare at the output load of the constraints that the models were written from
set port_load [sdc_port_load $sdc_file]
set point [dict create total_output_net_capacitance $port_load]

puts "views: reading $slow_file and $fast_file"
set slow [read_model_arcs $slow_file]
set fast [read_model_arcs $fast_file]
set faults {}

# Check the corners' conditions
set slow_voltage [dict get $slow attributes nom_voltage]
set fast_voltage [dict get $fast attributes nom_voltage]
if {$slow_voltage != 0.63 || [dict get $slow attributes nom_temperature] != 100.0} {
  lappend faults "slow model at $slow_voltage V and [dict get $slow attributes nom_temperature] C, not 0.63 V and 100 C"
}
if {$fast_voltage <= $slow_voltage} {
  lappend faults "fast model at $fast_voltage V, no higher than the slow one"
}

# Key the late clock-to-output arcs, and see the same arcs in both
foreach name {slow fast} {
  set outputs($name) {}
  foreach arc [dict get [set $name] arcs] {
    if {[dict get $arc type] eq "rising_edge" && ![dict get $arc early]} {
      dict set outputs($name) "[dict get $arc pin] [dict get $arc related]" $arc
    }
  }
}
if {[lsort [dict keys $outputs(slow)]] ne [lsort [dict keys $outputs(fast)]]} {
  lappend faults "the models have different clock-to-output arcs"
}
foreach name {slow fast} {
  set keys($name) [lsort [lmap arc [dict get [set $name] arcs] { dict remove $arc tables }]]
}
if {$keys(slow) ne $keys(fast)} {
  lappend faults "the models have different arcs"
}

# Compare each output's clock-to-output at the constraints' load
set worst_slow 0.0
set worst_fast 0.0
set highest_ratio 0.0
set compared 0
dict for {key arc} $outputs(slow) {
  if {![dict exists $outputs(fast) $key]} {
    continue
  }
  set slow_value [arc_value $slow $arc $point]
  set fast_value [arc_value $fast [dict get $outputs(fast) $key] $point]
  set worst_slow [expr {max($worst_slow, $slow_value)}]
  set worst_fast [expr {max($worst_fast, $fast_value)}]
  set ratio [expr {$fast_value / $slow_value}]
  set highest_ratio [expr {max($highest_ratio, $ratio)}]
  if {$ratio > 0.85} {
    lappend faults [format "%s: fast clock-to-output %.1f ps against %.1f ps at the slow corner" $key $fast_value $slow_value]
  }
  incr compared
}
if {$compared == 0} {
  lappend faults "no clock-to-output arcs to compare"
}
puts [format "views: %d clock-to-output arcs at %s fF, worst %.1f ps slow and %.1f ps fast, fast at most %.2f of slow" \
  $compared $port_load $worst_slow $worst_fast $highest_ratio]

# Compare each clock's shortest period. A fast model written beside the slow libraries took the slow period.
foreach name {slow fast} {
  set periods($name) {}
  foreach arc [dict get [set $name] arcs] {
    if {[dict get $arc type] eq "minimum_period"} {
      dict set periods($name) [dict get $arc pin] [arc_value [set $name] $arc {}]
    }
  }
}
if {[dict size $periods(slow)] == 0} {
  lappend faults "no minimum period in the slow model"
}
dict for {clock slow_period} $periods(slow) {
  if {![dict exists $periods(fast) $clock]} {
    lappend faults "$clock has no minimum period in the fast model"
    continue
  }
  set fast_period [dict get $periods(fast) $clock]
  puts [format "views: %-8s minimum period %.1f ps slow and %.1f ps fast" $clock $slow_period $fast_period]
  if {$fast_period > 0.85 * $slow_period} {
    lappend faults [format "%s: fast minimum period %.1f ps against %.1f ps at the slow corner" $clock $fast_period \
      $slow_period]
  }
}

if {[llength $faults] > 0} {
  puts [join [lmap fault [lrange $faults 0 19] { string cat "MISS " $fault }] \n]
  puts "views: the slow and fast models fail their check with [llength $faults] faults"
  exit 1
}
puts "views: slow and fast models agree in arcs and differ in delay as their corners should"
