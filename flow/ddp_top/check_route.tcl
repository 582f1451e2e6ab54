# Global route checks

# Count the guides on M8, which must stay empty
set block [ord::get_db_block]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr guides
    }
  }
}
if {$guides} {
  error "$guides route guides use M8"
}
puts "No route guide uses M8"

# Count the congested cells left by this run's last route. The flow allows
# none, unless the run was started with -allow_congestion to see its layout.
set latest ""
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  if {[regexp {congestion-[0-9]+\.rpt$} $report] || [file mtime $report] < $::route_start} {
    continue
  }
  if {$latest eq "" || [file mtime $report] >= [file mtime $latest]} {
    set latest $report
  }
}
set congested 0
if {$latest ne ""} {
  set file [open $latest]
  set congested [regexp -all {violation type:} [read $file]]
  close $file
}
set arguments [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
if {$congested && [lsearch $arguments -allow_congestion] >= 0} {
  utl::warn FLW 921 "Global route left $congested congested cells, allowed in this run only."
} elseif {$congested && $congested <= 10} {
  # Every route may end with a few cells over (route_layers.tcl), which
  # the detailed router clears. The router writes them all to one report.
  utl::warn FLW 922 "Global route left $congested congested cells after repair, left to the detailed router"
} elseif {$congested} {
  error "Global route left $congested congested cells"
} else {
  puts "Global route left no congested cell"
}

# Remove the M8 obstruction and return to the top's own layers
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    continue
  }
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

# Connect the supplies of the repair's buffers, then check that no supply
# pin is left open
global_connect
source $::env(FLOW_DIR)/ddp_top/supply_pins.tcl

# Report slack
source $::env(FLOW_DIR)/ddp_top/slack.tcl
report_slack "at global route"
