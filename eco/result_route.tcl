# RESULT register ECO: route the changed nets

# The router moves neighbouring wires and clock trunks to make way, even fixed ones. In this scratch session every
# unchanged net is made special, with its shapes as special wires, so that only the changed nets are routed and
# nothing else can move. Their routes are then spliced into the patched layout.

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the patched layout from its DEF, since the database of the placement step is not read back here
set clock_tree_built 1
read_views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/7_1_place.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read the changed nets
set list_file [open $build_dir/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed $name 1
}
close $list_file

# Hold every other net as special wiring
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set point [$shape getViaXY]
        if {[llength $point] == 2} {
          lassign $point x y
        } else {
          set x [$point getX]
          set y [$point getY]
        }
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        set layer [$shape getTechLayer]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {($x1 - $x0) % 2 == 1 && ($y1 - $y0) % 2 == 1} {
          # Cover a patch that is odd in both directions with three overlapping boxes, each even in one, which the
          # router reads as special wires
          odb::dbSBox_create $special $layer $x0 $y0 $x1 [expr {$y1 - 1}] NONE
          odb::dbSBox_create $special $layer $x0 [expr {$y0 + 1}] [expr {$x1 - 1}] $y1 NONE
          odb::dbSBox_create $special $layer [expr {$x0 + 1}] [expr {$y0 + 1}] $x1 $y1 NONE
        } else {
          odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
        }
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
progress "$held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# Route the changed nets with the flow's layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -verbose]
tee -variable route_log [list detailed_route -output_drc $build_dir/reports/7_2_route.violations -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "eco route: the router reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  error "eco route: $violations violations left, see $build_dir/reports/7_2_route.violations"
}
progress "eco route: changed nets routed without violations"

# Write the routes of the changed nets
write_def $build_dir/7_2_route.def
