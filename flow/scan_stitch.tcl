set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# a port buffer placed at the core edge nearest the pin
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net that a chain input port feeds, past port buffers; the port buffers of the flow are
# placed before the chains exist, so an input that fed nothing gets a buffer of its own here
proc scan_source {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} {
    set bit [string trim $port {scan_in[]}]
    set buffer [port_buffer $bterm scan_in_buffer_$bit]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block scan_in_buffered_$bit]
    [$buffer findITerm Y] connect $output
    return $output
  }
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# the buffer input that drives a chain output port, past port buffers; a port that a tie cell
# drives gets a buffer of its own first
proc scan_sink {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set sink ""
  while {1} {
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
    } elseif {$sink ne ""} {
      return $sink
    } else {
      set bit [string trim $port {scan_out[]}]
      set buffer [port_buffer $bterm scan_out_buffer_$bit]
      $bterm disconnect
      set output [odb::dbNet_create $block scan_out_buffered_$bit]
      $bterm connect $output
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      return [$buffer findITerm A]
    }
  }
}

# scan flip-flops are cut into bands by height, one chain a band from the south, and each band
# runs out along its upper half and back along its lower half, so that both chain ends lie on
# the side of the scan ports
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set placed [lmap inst $flops {
  lassign [$inst getLocation] x y
  list $inst $x $y
}]
set placed [lsort -integer -index 2 $placed]
set size [expr {double([llength $placed]) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $placed [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
  set middle [expr {[llength $band] / 2}]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
  set order [concat $upper $lower]

  set port [expr {$first_port + $chain}]
  set previous [scan_source "scan_in\[$port\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set sink [scan_sink "scan_out\[$port\]"]
  if {$sink eq ""} {
    utl::error FLW 920 "scan_out\[$port\] is not driven through a buffer"
  }
  set tie [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
  utl::info FLW 921 "chain $port: [llength $order] flip-flops"
}

# supplies of the new port buffers
global_connect
