# Bound the unbuffered wire length of the top's nets
#
# repair_design chooses its own longest unbuffered wire from the platform's
# wire RC, and on the top that left repeater-to-repeater nets of about
# 210 um. The router put such nets on M2 and M3 in the strips and channels,
# where the estimate of one of them (net12808 of run 12's dev top, on the
# routed database) gave 331 ps of slew at its load and the extracted
# parasitics 576 ps, with 188.7 ps of wire delay: the estimate's error grows
# with the square of the length. Every repair of the top therefore buffers
# nets to at most TOP_MAX_WIRE_LENGTH um, where the estimate and the
# extraction agree within the flow's margins. The hooks of the placement,
# global route and ECO steps source this file before they repair.
if {[info commands flow_repair_design] eq ""} {
  rename repair_design flow_repair_design
  proc repair_design {args} {
    if {[lsearch -exact $args -max_wire_length] < 0} {
      lappend args -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
    }
    puts "repair_design $args"
    flow_repair_design {*}$args
  }
}
