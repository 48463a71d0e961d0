# rows under the channel-end blockages
# Rows are split at each hard placement blockage, so that no tap or filler is placed inside it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
            || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        lassign [$row getOrigin] origin_x origin_y
        set spacing [$row getSpacing]
        set site [$row getSite]
        set orient [$row getOrient]
        set name [$row getName]
        set sites [$row getSiteCount]
        set west_sites [expr {max(0, ([$box xMin] - $origin_x) / $spacing)}]
        set east_start [expr {min($sites, ([$box xMax] - $origin_x + $spacing - 1) / $spacing)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_start < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $east_start}] $spacing
        }
    }
}

# rows and taps
# Rows are cut within a halo of 5 um round every macro, so a driver placed at an SRAM input pin is
# a few microns from it.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
