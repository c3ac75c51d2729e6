foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SDC_SPEF)

# the mode as sign-off reads it, with the budgets resolved against the routed clock tree
set ::clock_tree_built 1
if {$::env(SDC_BUDGETS) ne ""} {
    set ::port_budgets $::env(SDC_BUDGETS)
}
# budgets against the register, so that one file serves every corner
set ::budgets_at_register 1
read_sdc $::env(SDC_IN)
set out $::env(SDC_OUT)
write_sdc -digits 3 $out

# the written file has no units, so the source's own statement goes on top
set source [open $::env(SDC_IN)]
set units [lsearch -inline -regexp [split [read $source] \n] {^set_units }]
close $source
if {$units eq ""} {
    error "sdc: $::env(SDC_IN) states no units"
}
set file [open $out]
set body [read $file]
close $file
set file [open $out w]
puts $file $units
puts -nonewline $file $body
close $file
