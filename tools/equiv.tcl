# Equivalence of a netlist with the RTL

# Read the options, then the RTL sources
array set option {-threads 8 -budget 3600 -hints "" -clocks "" -constants "" -remove ""}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {[string match -* $word]} {
        set option($word) [lindex $argv [incr i]]
    } else {
        lappend sources [file normalize $word]
    }
}
foreach name {-top -netlist -work} {
    if {![info exists option($name)]} {
        puts stderr "equivalence: $name is missing"
        exit 5
    }
}
set top $option(-top)
set netlist [file normalize $option(-netlist)]

# Resolve the working folder, since the checker refuses a path through a link
file mkdir $option(-work)
set work [exec realpath $option(-work)]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs
puts "equivalence: $netlist against [llength $sources] RTL files in $work"

# Name the slow-corner libraries of every cell that the netlist may hold
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT RVT} {
    lappend libraries $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
set macros {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    lappend macros $kit/$macro.lib
}

# Write the reference without the scan outputs, which only the layout drives
set words [list gatesyn ref --top $top -o $inputs/reference.v --findings $inputs/reference.findings]
foreach library [concat $libraries $macros] {
    lappend words --lib $library
}
foreach port $option(-remove) {
    lappend words --remove-port $port
}
puts "equivalence: writing the reference"
if {[catch {exec {*}$words {*}$sources 2>@stderr} message]} {
    puts stderr "equivalence: the reference could not be written: $message"
    exit 5
}
set findings [string trim [exec cat $inputs/reference.findings]]
set loose [regexp -all -line {^(x|undriven|full_case|parallel_case)\s} $findings]
puts "equivalence: [llength [split $findings \n]] findings on the reference, $loose of them values left open"

# Copy the netlist with the scan outputs turned into plain wires
set text [exec cat $netlist]
foreach port $option(-remove) {
    set text [regsub -all -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2}]
    regexp "module\\s+$top\\s*\\((\[^;\]*)\\);" $text header ports
    set kept [lsearch -all -inline -not -regexp [lmap name [split $ports ,] {string trim $name}] "^$port\$"]
    set text [string map [list $header "module $top ([join $kept {, }]);"] $text]
}
set copy [open $inputs/netlist.v w]
puts -nonewline $copy $text
close $copy

# Write the job
set clocks [lmap clock $option(-clocks) {format '%s' $clock}]
set constants [lmap pair $option(-constants) {string map {= ": "} $pair}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library [concat $libraries $macros] {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$loose ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {[llength $constants]} {
    puts $job "constants: {[join $constants {, }]}"
}
if {$option(-hints) ne ""} {
    file copy [file normalize $option(-hints)] $inputs/hints
    puts $job "hints: \['in/hints'\]"
}
puts $job "report_json: report.json"
puts $job "log_file: check.log"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-budget)"
close $job

# Run the check, where only exit 0 passes
cd $work
puts "equivalence: running the check"
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
    set code [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 5}]
}
puts "equivalence: [expr {$code == 0 ? {PASS} : "FAIL (exit $code)"}]"
exit $code
