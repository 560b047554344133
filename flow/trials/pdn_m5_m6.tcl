# Trial power grid, not in the flow: the platform's M5 and M6 straps between
# the rails and the M9 straps, so that the via stacks from the rails end on
# M5 straps of 0.12 um rather than under the 0.5 um M9 straps. Built by
# scripts/grid_trial.tcl on a clock-tree database (F4 record, "A power grid
# with M5 and M6 straps").
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 0.5 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
