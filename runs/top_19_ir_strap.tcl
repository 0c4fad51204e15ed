# Drop at the west quadrant column's edge with and without one more M5 strap pair
# (run top_19_ir_strap). Reads a routed top, copies the lattice pair at x = 60.24/60.43 um
# with all its vias to x = 64.56/64.75 um when IR_ADD_STRAP is 1, and reports the static
# drop of both supplies at TT.
#   IR_TOP: results folder of the top's ECO variant, IR_QUAD_LIB: the quadrant's typical view
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [concat [glob $nldm/asap7sc7p5t_*_TT_nldm_*.lib*] \
    [list $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib $::env(IR_QUAD_LIB)]] {
  read_liberty $path
}
read_db $::env(IR_TOP)/6_final.odb
read_spef $::env(IR_TOP)/6_final.spef
read_sdc constraints/aff_top.func.sdc
set_propagated_clock [all_clocks]

# Added pair
set block [ord::get_db_block]
if { $::env(IR_ADD_STRAP) } {
  set m5 [[ord::get_db_tech] findLayer M5]
  foreach { net_name old_x new_x } { VSS 60240 64560 VDD 60432 64752 } {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set vias {}
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
        if { $x == $old_x } {
          lappend vias [list [$box getBlockVia] [$box getTechVia] $y]
        }
      } elseif { [[$box getTechLayer] getName] eq "M5" && [$box xMin] == $old_x - 60 && [$box getDY] > 300000 } {
        set span [list [$box yMin] [$box yMax]]
      }
    }
    odb::dbSBox_create $swire $m5 [expr { $new_x - 60 }] [lindex $span 0] [expr { $new_x + 60 }] [lindex $span 1] STRIPE
    foreach via $vias {
      lassign $via block_via tech_via y
      odb::dbSBox_create $swire [expr { $block_via ne "NULL" ? $block_via : $tech_via }] $new_x $y STRIPE
    }
    puts "$net_name strap at [ord::dbu_to_microns $new_x] um with [llength $vias] vias"
  }
}

# Static drop
# The platform gives M8 and M9 no resistance, which stops the analysis.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net_name { VSS VDD } {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)_$net_name.csv
}
