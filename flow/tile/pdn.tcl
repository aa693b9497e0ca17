# Tile power grid

source flow/common/session.tcl
source flow/tile/settings.tcl

open_checkpoint $build_dir/floorplan.odb SS
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_m6_pattern [expr {[[$block getDieArea] dy] / double($dbu)}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Turn a strap setting into options
proc strap_options {setting} {
  set options {}
  dict for {key value} $setting { lappend options -$key $value }
  return $options
}

# Build the grid
# M1 and M2 follow the rows, M5 straps run north to south, and the M6 straps
# are the tile's supply pins. The M6 pitch matches the reserved bands, so a
# strap pair never lies in a band.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 {*}[strap_options $m5_strap] -starts_with POWER
add_pdn_stripe -grid tile -layer M6 {*}[strap_options $m6_strap] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check the grid reaches every cell
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_checkpoint $build_dir/pdn.odb
