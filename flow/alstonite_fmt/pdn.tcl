# Top power grid

source $::env(FMT_FLOW)/common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/2_2_scan_swap.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Connect supplies, the slices' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the spine's M6 straps up with the slices' M6 supply pins
# The slices sit a whole number of band periods apart, so one offset serves the spine and all four.
set slice_master [[ord::get_db] findMaster fmt_slice]
set lowest ""
foreach pin [[$slice_master findMTerm VSS] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6" && ($lowest eq "" || [$box yMin] < $lowest)} {
      set lowest [$box yMin]
    }
  }
}
set slice_y ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    set y [[$inst getBBox] yMin]
    if {$slice_y eq "" || $y < $slice_y} {
      set slice_y $y
    }
  }
}
set period $::env(M6_BAND_PERIOD)
set core_bottom [[$block getCoreArea] yMin]
set m6_offset [expr {fmod(($slice_y + $lowest - $core_bottom) / double($micron), $period)}]
puts [format "M6 straps start %.3f um above the core, every %.2f um" $m6_offset $period]

# Spine rails and straps, M7 over the whole die, M8 and M9 for supply only
# The M9 straps are the top's supply pins. The cut pitches keep V6 and V8 arrays at the spacing the deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset $m6_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 8.64 -offset 2.0
# The kit caps M8 and M9 at 2 um wide, so the slices' 28 mW each reach the bumps within the 1.5% budget
# only at a pitch this fine. At 8.64 um the drop was 1.57% and at 17.28 um 2.74%.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.76 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.76 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fmt_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_3_pdn
