# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 keeps the partitions' pitch and offset: 1246.08 um is sixteen
# pitches, so the strip's straps continue the partitions' own supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.20 -pitch 30.24 -offset 8.85
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 77.88 -offset 19.47 -extend_to_boundary
# The rows under and between the partitions reach the grid only through a
# TopMetal1 pair in each channel.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 2.00 -pitch 1246.08 -offset 1237.90 \
    -number_of_straps 3 -extend_to_boundary
# The grid repair joins the TopMetal1 stubs under the partitions with TopMetal2
# pieces 0.25 to 3.75 um above the die edge, and the first strap keeps the 5.0
# um from them that TM2.bR wants (at an offset of 15.12 it was 4.37 um).
add_pdn_stripe -grid core -layer TopMetal2 -width 14.00 -pitch 75.60 -offset 16.38 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS AND SRAMS
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -failed_via_report $build_dir/reports/grid_failed_vias.rpt

# The grid also pins its lower layers where they meet the die edge. The top's
# supply pins are on TopMetal2 only, so those shapes go.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

check_power_grid -net VDD -error_file $build_dir/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/grid_vss.rpt
