# Power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and the M9 mesh
# Each strap sits on a via stack at every rail it crosses, and the stack's
# pads on M3, M5 and M7 take the vertical tracks under the strap. With 1 um
# straps, F2's global routing overflowed in the gcells along every strap and
# had not converged after eight extra iterations; on the same clock-tree
# database, 0.5 um straps cleared in five (scratch runs in the F3 record).
# The pitch stays 8 um, so that the 8.36 um wide register files lie under
# straps of both nets.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.5 -pitch 8.0 -offset 2.0

# Join the rails to M9 by via stacks
# The default via arrays above M6 break the deck's cut spacing, so every
# connection above the rails gets a cut pitch of 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Join the SRAM pins to the mesh
# Every SRAM stands upright, so its M4 supply bars run east to west under the
# M9 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
