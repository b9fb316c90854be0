# Layout constraints

# Leave scan enable and test mode free in layout, so that placement and repair time the shift paths and their hold as well as the functional ones.
set free_test_pins 1
source [file join [file dirname [info script]] func.sdc]
