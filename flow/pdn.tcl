# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The met5 straps lie on the chip's strap tracks, centred on every 45 um of the block's height with
# VDD first, so they continue the chip's straps across the block and are its supply pins. The SRAM
# supply rings are sealed on met3 and met4 and are reached only by via4 from these straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width 3.2
set strap_pitch 90.0
set rail_strap_width 1.6

# offsets run from the core edge to the first VDD strap's centre line, on an odd multiple of 45 um
set met5_offset [expr {(ceil(($core_ly + $strap_width / 2 - $strap_pitch / 2) / $strap_pitch) + 0.5) * $strap_pitch - $core_ly}]
set met4_offset [expr {(ceil(($core_lx + $rail_strap_width / 2 - $strap_pitch / 2) / $strap_pitch) + 0.5) * $strap_pitch - $core_lx}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $rail_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $rail_strap_width}] -offset $met4_offset -starts_with POWER
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $met5_offset -starts_with POWER \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram rings
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary -halo {2.0 2.0 2.0 2.0} \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}
