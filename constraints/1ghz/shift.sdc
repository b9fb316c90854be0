# Scan shift mode constraints, 1 GHz grade

# Shift clocks as in release 1.0, with the asynchronous bounds at the grade's core period of 1.000 ns
set core_period 1000
source [file join [file dirname [info script]] .. shift.sdc]
