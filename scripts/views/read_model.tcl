read_liberty $::env(VIEWS_LIB)
if {[llength [get_lib_cells -quiet */lens_deconv]] != 1} {
    puts "views: $::env(VIEWS_LIB) has no cell lens_deconv"
    exit 1
}
puts "views: $::env(VIEWS_LIB) reads back"
