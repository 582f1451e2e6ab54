# Global routing layers of the completion partition

# The common layers, adjustments and shift-hop margin first
source $::env(ROUTE_LAYERS_TCL)

# The tree builder gives the root net of every tree a double-spacing rule,
# the trees behind clock gates too: 566 of u_cmpl's 624 such nets belong to
# the gated trees of the per-flow slot registers and the FIFO entries, each
# feeding a few registers beside its gate, under 564 rules of their own. The
# router's first pass left 22,919 violations and took 5.1 h of processor
# time with them (run 14). Keep the rule on the main tree, whose nets are
# named after the clock port, and take it off the gated trees.
proc ::clear_gated_tree_rules {} {
  set block [ord::get_db_block]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set kept 0
  set cleared 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq ""} {
      continue
    }
    set name [$net getName]
    set main 0
    foreach source $sources {
      if {$name eq $source || [string match "clknet_*_$source" $name] || [string match "delaynet_*_$source" $name]} {
        set main 1
      }
    }
    if {$main} {
      incr kept
    } else {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "route_prepare: non-default rule kept on $kept nets of the main tree, cleared on $cleared gated-tree nets"
}
::clear_gated_tree_rules

# M3 carries 52.7% of its derated tracks at global route and M5 28.9%
# (run 13). M3 keeps more of its tracks free, so that vertical wiring that
# it cannot take at the pins goes up to M5, and M4 to M6 keep less.
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.2
