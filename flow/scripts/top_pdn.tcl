# Top power grid to M7

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M7 straps run over the whole die, the quadrants included.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, below the 45 nm that the DRC deck wants, so set the pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Quadrants: their M6 supply pins meet the M7 straps
# The halo is half the rows' halo, so that the M5 straps of a strip reach past the rails
# of its first row. With both at 1 um, the VSS rail of the row above the north quadrants
# had no via and dropped 18 mV (2.58%) in run top_09_route1.
define_pdn_grid -name quadrants -macro -cells aff_quad -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid quadrants -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across their M4 rails, joined to M6 above
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Strap beside the west quadrant column
# The lattice stops 5.6 um short of the west column, whose halo cuts the next pair, so the
# rails between were fed from one side only, and a register-tree BUFx24 there dropped
# 2.55% on VSS (run top_18_make_signoff). One more pair, ending 0.25 um short of the rows'
# end, feeds them from both sides. The lattice meets the other columns within 1.7 um.
source [file join [file dirname [info script]] top_geometry.tcl]
set strap_x [expr { $west_x - [to_dbu 1.596] - [[[ord::get_db_block] getCoreArea] xMin] + [to_dbu 0.06] }]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 100 -number_of_straps 1 \
  -offset [to_um $strap_x] -starts_with GROUND
