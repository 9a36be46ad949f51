# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [setting_from_env PICTURE_DEF $layout_dir/place.def]
set png_file [setting_from_env PICTURE_PNG $layout_dir/reports/layout.png]
set width [setting_from_env PICTURE_WIDTH 1200]

# Read the abstracts and the layout
puts "picture of $def_file"
if {![file readable $def_file]} { error "cannot read $def_file" }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

# Draw cells, macros and pins; leave out the power grid and tracks
set options {}
foreach {control visible} {
    "Nets/Power" false "Nets/Ground" false "Tracks/Pref" false "Tracks/Non Pref" false
    "Layers/met5" false "Layers/via4" false "Layers/met4" false "Layers/via3" false
} {
    lappend options -display_option [list $control $visible]
}
file mkdir [file dirname $png_file]
save_image -width $width {*}$options $png_file
if {![file exists $png_file] || [file size $png_file] == 0} { error "no picture written to $png_file" }
puts "wrote $png_file"
