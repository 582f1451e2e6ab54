# Second timing ECO pass on the routed level
#
# The same round as the first pass (eco.tcl, sourced below), except that the
# nets listed in ECO_UNREAD_NETS lose their wires before the global router
# opens. On a routed database the router builds its routes from the detailed
# wires (it routes nothing and reports nothing), and the repair estimates
# each net that it changes from those routes. On u_cmpl of run 14 the wires
# of net _21631_, which the first pass had routed, gave a route to 1 of its
# 4 loads. The likely cause: its driver's pin centre lies just above a
# global-route cell boundary (y 33,075 against 33,060 in database units),
# and the message names the cell below it. The repair stopped there
# (RSZ-0074), also with rebuffering and pin swaps left out and with the
# saved guides cleared, and again when the wires were taken out after it had
# stopped. Taking every signal net's wires out first cures it, but then the
# repair estimates every net from placement and no longer sees the extracted
# slack (+17.7 ps against -20.8 ps). A listed net is routed again by the
# global router and estimated from placement; every signal net is routed again
# after the repair in either pass. The first pass starts from the base
# route, whose wires the router read without fault. Where the repair stops
# at another net, this script names it for the list.
rename global_route eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args && [info exists ::env(ECO_UNREAD_NETS)]} {
    foreach name $::env(ECO_UNREAD_NETS) {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 934 "ECO_UNREAD_NETS names $name, which has no wires in the database."
      }
      odb::dbWire_destroy [$net getWire]
      puts "ECO second pass: wires of $name taken out before the router opens"
    }
  }
  uplevel 1 [list eco_global_route {*}$args]
}
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {![catch {uplevel 1 [list eco_repair_timing {*}$args]} message]} {
    return
  }
  if {$message eq "RSZ-0074"} {
    set file [open $::env(LOG_DIR)/6_eco.log]
    set name ""
    foreach line [split [read $file] \n] {
      regexp {\[ERROR RSZ-0074\] .* net '([^']+)'} $line -> name
    }
    close $file
    utl::error FLW 935 "The repair stopped at net '$name' (RSZ-0074): add it to the level's ECO_UNREAD_NETS."
  }
  error $message
}
source [file join [file dirname $::env(ECO_SCRIPT)] eco.tcl]
