# Floorplan: outline, tracks, macros, pins, rows, scan flops and power grid
set stage_input 1_synth.v
source flow/scripts/load.tcl

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

# Tracks
# The platform's tracks miss the cell grid. These follow it, 0.48 um across
# (the site width) and 0.42 um up (a ninth of the row). The top metals keep
# the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

# Netlist clean-up
# ABC's buffers go, since repair sizes the nets again after placement. Each
# tie cell then gets one pin, since repair leaves constant nets unbuffered.
# Every flop of the kit has a reset, so each flop without one holds its
# reset pin on a tie cell. Placement groups the pins by 8 on one tie once
# they have their places (flow/scripts/ties.tcl).
remove_buffers
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_low_cell] 0] library]]
repair_tie_fanout -separation 5.0 $tie_library/$tie_low_cell/$tie_low_pin
repair_tie_fanout -separation 5.0 $tie_library/$tie_high_cell/$tie_high_pin

# Macros and pins
if {[file exists flow/$level/macros.tcl]} {
  source flow/$level/macros.tcl
}
source flow/$level/pins.tcl

# Scan flops
# Every flop becomes its scan twin here, since scan replacement fails once the
# power grid is built. The chains are stitched after global placement.
scan_replace

# Power grid
source flow/$level/grid.tcl

write_db $out/2_floorplan.odb
report_design_area
