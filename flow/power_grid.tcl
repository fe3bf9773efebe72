# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins,
# and Metal5 straps across every memory's Metal4 supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows end at the halos, so the rails do too
cut_rows -halo_width_x $halo -halo_width_y $halo

# Core grid. The chip's TopMetal2 rails cross these straps every 200 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids
define_pdn_grid -name memories -macro -voltage_domains CORE -cells [join $sram_masters |]
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
