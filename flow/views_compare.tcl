# Timing model against the final database at one corner

source $::env(FLOW_DIR)/views_setup.tcl
source $::env(FLOW_DIR)/views_liberty.tcl
set corner $::env(VIEWS_CORNER)
set model_sdc $::env(VIEWS_MODEL_SDC)
use_view_reports compare_$corner
open_view_corner $corner
read_spef [corner_spef $corner]
read_view_constraints $model_sdc

# Take out clock uncertainty, which the model leaves to the top's constraints
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Index the model's arcs by pin and kind, read at ideal transitions and the constraints' output load
set lib_file $views_dir/${design_name}_$corner.lib
set model [read_model_arcs $lib_file]
set point [dict create total_output_net_capacitance [sdc_port_load $model_sdc]]
set model_arcs {}
foreach arc [dict get $model arcs] {
  set type [dict get $arc type]
  if {$type eq "rising_edge"} {
    set type [expr {[dict get $arc early] ? "output_min" : "output_max"}]
  }
  dict lappend model_arcs "[dict get $arc pin] [dict get $arc related] $type" $arc
}

proc model_value {port clock kind} {
  set key "$port $clock [dict get {setup setup_rising hold hold_rising output_max output_max output_min output_min} $kind]"
  if {![dict exists $::model_arcs $key]} {
    return ""
  }
  set side [expr {$kind eq "output_min" ? "min" : "max"}]
  set values [lmap arc [dict get $::model_arcs $key] { arc_value $::model $arc $::point $side }]
  return [tcl::mathfunc::$side {*}$values]
}

# Time the same arc on the database: the setup and hold that an input needs at the pin, against the clock edge at
# the clock pin, or the arrival at an output. Only paths within the port's own clock count.
proc database_value {port clock kind} {
  set side [expr {$kind in {setup output_max} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
  switch $kind {
    setup { return [expr {[get_property [get_clocks $clock] period] - $port_arrival - $slack}] }
    hold { return [expr {$port_arrival - $slack}] }
    default { return [get_property $end arrival] }
  }
}

# Read the global cell derates of the constraints. The model carries them in its checks but not in its delays, which
# the top derates again as the delays of any cell.
set channel [open $model_sdc]
set sdc_text [read $channel]
close $channel
set derates [dict create output_max 1.0 output_min 1.0 setup 1.0 hold 1.0]
foreach {side kind} {late output_max early output_min} {
  if {[regexp -line "^set_timing_derate\\s+-$side\\s+(\\S+)\\s+-cell_delay\\s*\$" $sdc_text -> factor]} {
    dict set derates $kind $factor
  }
}

# Port groups: name, clock, kinds, ports
set groups {
  {cmp_* in} core_clk {setup hold} {cmp_data[*] cmp_link cmp_last cmp_valid}
  {isp_* in} core_clk {setup hold} {isp_data[*] isp_be[*] isp_valid}
  {csr_* in} reg_clk {setup hold} {csr_req csr_write csr_addr[*] csr_wdata[*]}
  {ppi*_hs_ready} ppi_clk {setup hold} {ppi0_hs_ready ppi1_hs_ready}
  {cmp_ready} core_clk {output_max output_min} {cmp_ready[*]}
  {isp_ready} core_clk {output_max output_min} {isp_ready}
  {fab_*} core_clk {output_max output_min} {fab_data[*] fab_be[*] fab_valid}
  {ppi*_data} ppi_clk {output_max output_min} {ppi0_data[*] ppi1_data[*]}
  {csr_rdata} reg_clk {output_max output_min} {csr_rdata[*]}
  {csr_ack} reg_clk {output_max output_min} {csr_ack}
}

# Find the worst arc of each group in the model and on the database, and hold them to 1% or 1 ps of each other
set tolerance_share 0.01
set tolerance_ps 1.0
set faults {}
set table_file $views_dir/compare_$corner.txt
set channel [open $table_file.new w]
set header [format "%-14s %-10s %8s %8s %8s %6s  %-16s %-16s" group arc model derated database diff "model port" \
  "database port"]
puts $channel "[string toupper $corner] corner, ps"
puts $channel $header
set missing 0
foreach {group clock kinds patterns} $groups {
  set ports [lsort [lmap port [get_ports $patterns] { get_full_name $port }]]
  foreach kind $kinds {
    set worst [dict create model {} database {}]
    foreach port $ports {
      foreach source {model database} {
        set value [${source}_value $port $clock $kind]
        if {$value eq ""} {
          continue
        }
        lassign [dict get $worst $source] best
        if {$best eq "" || ($kind eq "output_min" ? $value < $best : $value > $best)} {
          dict set worst $source [list $value $port]
        }
      }
    }
    lassign [dict get $worst model] model_time model_port
    lassign [dict get $worst database] database_time database_port
    if {$model_time eq "" || $database_time eq ""} {
      incr missing
      puts $channel [format "%-14s %-10s %8s %8s %8s" $group $kind [expr {$model_time eq "" ? "none" : "found"}] "" \
        [expr {$database_time eq "" ? "none" : "found"}]]
      continue
    }
    set derated [expr {$model_time * [dict get $derates $kind]}]
    set difference [string map {-0.0 0.0} [format %.1f [expr {$derated - $database_time}]]]
    if {abs($derated - $database_time) > max($tolerance_ps, $tolerance_share * abs($database_time))} {
      lappend faults "$group $kind: model $difference ps off the database"
    }
    puts $channel [format "%-14s %-10s %8.1f %8.1f %8.1f %6s  %-16s %-16s" $group $kind $model_time $derated \
      $database_time $difference $model_port $database_port]
  }
}
close $channel
set channel [open $table_file.new]
puts -nonewline [read $channel]
close $channel
if {$missing > 0} {
  error "views: $missing arcs are missing from the model or the database at $corner"
}
if {[llength $faults] > 0} {
  puts [join [lmap fault $faults { string cat "MISS " $fault }] \n]
  error "views: the $corner model strays from the database in [llength $faults] arcs"
}
file rename -force $table_file.new $table_file
puts "views: the $corner model agrees with the database within 1% or 1 ps in every group"
