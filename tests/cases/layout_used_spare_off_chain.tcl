# Layout check fault: a used spare flop taken off its scan chain

set block [ord::get_db_block]

# Find the first used spare flop of the list
set flop NULL
foreach name [lsort [dict keys $used_spares]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] == $spare_flop_master} {
    set flop $inst
    break
  }
}
if {$flop == "NULL"} {
  error "case: no used spare flop, so SPARES_USED must name one"
}

# Find the scan input that its output feeds, through repeaters
set scan_net [[$flop findITerm SI] getNet]
set nets [list [[$flop findITerm QN] getNet]]
set next NULL
while {$next == "NULL" && [llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] == "SI"} {
      set next $iterm
      break
    }
    if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$next == "NULL"} {
  error "case: [$flop getName] feeds no scan input"
}

# Join the next flop to the chain ahead of the spare, and tie the spare's scan input low again
regexp "^(${spare_prefix}\[0-9\]+_\[0-9\]+)_" [$flop getName] -> group
set low [$block findNet ${group}_low]
if {$low == "NULL"} {
  error "case: no net ${group}_low"
}
$next disconnect
$next connect $scan_net
[$flop findITerm SI] disconnect
$low setDoNotTouch 0
[$flop findITerm SI] connect $low
$low setDoNotTouch 1
puts "case: [[$next getInst] getName] now shifts from [$scan_net getName], [$flop getName] is off its chain"
