# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and the M9 mesh
# The pitch stays 8 um, so that the 8.36 um wide register files lie under
# straps of both nets. With 1 um straps, F2's global routing overflowed in
# the gcells along every strap; 0.5 um straps cleared in five extra
# iterations (F3 record).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.5 -pitch 8.0 -offset 2.0

# Join the rails to M9 by via stacks of at most two cuts across the strap
# Each stack leaves a pad on M3 to M8 at every rail of its net. Across the
# strap's whole width, those pads took about 14 M3 tracks under every strap:
# F5's detailed routing stopped at 60 violations, 58 of them M3 signal wires
# against VDD or VSS next to a strap, and global routing needed six extra
# iterations. Stacks of two cuts take about 0.15 um; on F5's clock-tree
# database they gave 10% more M3 resource and two extra iterations, for a
# worse estimated drop (F5 record, grid trials).
# The default via arrays above M6 break the deck's cut spacing, so every
# connection above the rails gets a cut pitch of 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Join the SRAM pins to the mesh
# Every SRAM stands upright, so its M4 supply bars run east to west under the
# M9 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
