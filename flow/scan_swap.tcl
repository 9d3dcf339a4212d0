set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# each flip-flop to the scan twin of its size and flavour
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orientation
  $scan setLocation $x $y
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }

  # SI stays open until the chains are stitched after global placement
  [$scan findITerm SE] connect $enable
  incr swapped
}
utl::info FLW 910 "$swapped flip-flops swapped for scan flip-flops"

# no flip-flop left without scan
set plain [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} {
  utl::error FLW 911 "[llength $plain] sequential cells have no scan twin, such as [lindex $plain 0]"
}
