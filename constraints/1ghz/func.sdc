# Functional mode constraints, 1 GHz grade

# Core clock at 1.000 ns, every other clock, budget and exception as at 900 MHz
set core_period 1000
source [file join [file dirname [info script]] .. func.sdc]
