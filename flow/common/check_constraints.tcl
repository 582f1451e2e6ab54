# Constraint checks

# Read the constraints again, stopping at any query that matches nothing.
# OpenSTA reports such a query only as a warning.
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  sta::sta_warn_only $id $message
}
read_sdc $::env(SDC_FILE)
rename sta::sta_warn {}
rename sta::sta_warn_only sta::sta_warn

# Stop on unconstrained endpoints, unclocked registers and loops
puts "Checking the constraints of $::env(DESIGN_NAME)"
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic in $::env(DESIGN_NAME)"
}
