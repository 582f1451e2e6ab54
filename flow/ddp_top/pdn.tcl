# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows. M5 and M6 stop at the partitions,
# and the M7 straps, which are the top's supply pins, run over them.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# Start M6 so that no stripe straddles the core's north edge. At an offset of
# 0.513 the last stripe did, and its M5 to M6 vias sat 47 nm off its centre,
# where their M6 reached 24 nm below it: 17 to 22 bends (M6.AUX.3).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.576 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts need 45 nm of spacing in the rule deck against 34 nm in the LEF, so
# every M6 to M7 connection sets its cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Feed the partitions' M6 supply pins from the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ddp_slice ddp_cmpl} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
