source [file join [file dirname [info script]] load.tcl]

# TAPS
# The rows are cut a halo's width around every macro, which keeps cells off
# the macros' edges as well.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) -offset 1.5
# M6 and M8 both run east to west, so every M6 strap lies under an M8 strap
# of the same net, centred on it, and the via stacks run along their length.
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -pitch $::env(M8_STRAP_PITCH) -offset 3
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -pitch $::env(M8_STRAP_PITCH) -offset 3
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -pitch $::env(M9_STRAP_PITCH) -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries signals only: the M6 straps reach M8 through via stacks along
# their length. The stacks are split into single columns on M7, since one
# array along the strap left M7 bars far wider than the deck's 640 nm
# (M7.W.2), and their cuts are spread to keep the deck's V6 spacing. The
# platform's wide power vias leave M7 pads 32 nm tall against the deck's
# 44 nm (M7.W.5), so they are not used here.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $::env(M6_M8_CUT_PITCH) -split_cuts [list M7 $::env(M7_SPLIT_PITCH)] \
  -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# MACRO GRID
# The macros' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
