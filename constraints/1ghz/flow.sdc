# Layout constraints, 1 GHz grade

# Core clock at 1.000 ns, test pins free as in the 900 MHz layout
set core_period 1000
source [file join [file dirname [info script]] .. flow.sdc]
