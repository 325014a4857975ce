# ======================================================================
# regions.tcl  Floorplan regions of the trainer in core coordinates
# ======================================================================

# The regions are drawn on the planned 106 um by 159 um core and stretch
# with the core, which is fixed at RTL freeze from the measured area.
set ::plan_width  106.0
set ::plan_height 159.0

# Corners x0 y0 x1 y1 in um from the core's south-west corner
set ::plan_regions {
  west_strip  {  0.0    0.0   12.0  159.0}
  history     { 12.0   44.0   22.5  115.0}
  regressor   { 22.5   55.0   32.0  105.0}
  banks_west  { 54.0   40.0   62.5  120.0}
  banks_east  { 92.0   40.0  100.5  120.0}
  east_strip  {100.5    0.0  106.0  159.0}
  registers   { 30.0  150.0   54.0  159.0}
}

# Region corners in microns of the die, stretched to the actual core
proc region_box {name} {
  set block   [ord::get_db_block]
  set micron  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core    [$block getCoreArea]
  set scale_x [expr {([$core xMax] - [$core xMin]) / $micron / $::plan_width}]
  set scale_y [expr {([$core yMax] - [$core yMin]) / $micron / $::plan_height}]
  lassign [dict get $::plan_regions $name] x0 y0 x1 y1
  return [list \
    [expr {[$core xMin] / $micron + $x0 * $scale_x}] [expr {[$core yMin] / $micron + $y0 * $scale_y}] \
    [expr {[$core xMin] / $micron + $x1 * $scale_x}] [expr {[$core yMin] / $micron + $y1 * $scale_y}]]
}
