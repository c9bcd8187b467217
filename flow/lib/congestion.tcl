# ============================================================================
# congestion.tcl : global route usage map of one level
# ============================================================================

set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]

set routed_stage [dict get {btb_bank 5_2_grt.odb btb_top 5_1_groute.odb} $level]
if {![file exists $build_dir/$routed_stage]} {
  utl::error FLW 170 "no global-routed database $build_dir/$routed_stage"
}
read_db $build_dir/$routed_stage

# The router keeps its last usage and capacity by layer in the GCell grid of
# the database. The heat map of a batch session has no block to read them
# from (GUI-0072), so the grid is read directly. Usage counts the derated and
# blocked tracks as used, as the GUI heat map does, so usage over capacity is
# overflow.
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 171 "$routed_stage holds no GCell grid, so no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {![llength $grid_x] || ![llength $grid_y]} {
  utl::error FLW 172 "$routed_stage has an empty GCell grid"
}

# ============================================================================
# Routing layers
# ============================================================================

lassign [split $signal_layers -] bottom_name top_name
set tech   [ord::get_db_tech]
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top    [[$tech findLayer $top_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level_number [$layer getRoutingLevel]
  if {$level_number >= $bottom && $level_number <= $top} {
    lappend layers $layer
  }
}

# ============================================================================
# Map
# ============================================================================

set die     [$block getDieArea]
set edges_x [concat [lrange $grid_x 1 end] [$die xMax]]
set edges_y [concat [lrange $grid_y 1 end] [$die yMax]]

set map_file $build_dir/${level}_congestion.csv
set channel [open $map_file w]
set header {column row x0 y0 x1 y1}
foreach layer $layers {
  set prefix [$layer getName]_[string tolower [$layer getDirection]]
  lappend header ${prefix}_capacity ${prefix}_usage
}
puts $channel [join $header ,]

set capacity_sum [dict create]
set usage_sum    [dict create]
foreach layer $layers {
  dict set capacity_sum [$layer getName] 0
  dict set usage_sum    [$layer getName] 0
}

for {set row 0} {$row < [llength $grid_y]} {incr row} {
  set y0 [ord::dbu_to_microns [lindex $grid_y $row]]
  set y1 [ord::dbu_to_microns [lindex $edges_y $row]]
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    set line [list $column $row [ord::dbu_to_microns [lindex $grid_x $column]] $y0 \
      [ord::dbu_to_microns [lindex $edges_x $column]] $y1]
    foreach layer $layers {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage    [expr {int([$grid getUsage $layer $column $row])}]
      lappend line $capacity $usage
      dict incr capacity_sum [$layer getName] $capacity
      dict incr usage_sum    [$layer getName] $usage
    }
    puts $channel [join $line ,]
  }
}
close $channel

# ============================================================================
# Outlines
# ============================================================================

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

set outline_file $build_dir/${level}_congestion_outline.csv
set channel [open $outline_file w]
puts $channel "kind,name,x0,y0,x1,y1"
puts $channel [join [list die $level {*}[box_microns $die]] ,]
foreach macro [macro_instances] {
  puts $channel [join [list macro [string map {\\ ""} [$macro getName]] {*}[box_microns [$macro getBBox]]] ,]
}
close $channel

# ============================================================================
# Totals
# ============================================================================

set total_capacity 0
set total_usage    0
foreach layer $layers {
  set name [$layer getName]
  set total_capacity [expr {$total_capacity + [dict get $capacity_sum $name]}]
  set total_usage    [expr {$total_usage + [dict get $usage_sum $name]}]
  utl::info FLW 173 [format "%s capacity %d usage %d" $name [dict get $capacity_sum $name] [dict get $usage_sum $name]]
}
if {$total_capacity == 0 || $total_usage == 0} {
  utl::error FLW 174 "GCell grid of $routed_stage is empty, capacity $total_capacity usage $total_usage"
}
utl::info FLW 175 "[llength $grid_x] x [llength $grid_y] GCells on [llength $layers] layers in $map_file"
