# the changed nets routed among the others' wires: in a scratch session from the patched DEF,
# every other net becomes special with its own shapes, so that the router can neither move nor
# reroute it

foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set stream [open $::env(MECO_CHANGED_NETS)]
foreach line [split [read $stream] "\n"] {
  if {$line ne ""} {
    dict set changed $line 1
  }
}
close $stream

# wires of the held nets as special shapes; a via's shape carries its own box, so its origin is
# found from the via's box about it
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 970 "$held nets held as $shapes special shapes, [dict size $changed] nets to route"

# the changed nets stay off the upper signal layers, so that those masks are kept
set_routing_layers -signal $::env(MECO_ROUTING_LAYERS)
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -bridge_antennas -or_seed 0 -output_drc $::env(MECO_OUT)/route_drc.rpt -verbose 1
set faults [check_wiring -verbose]
utl::info FLW 971 "wiring faults after the route: $faults"
write_def $::env(MECO_OUT)/routed.def
