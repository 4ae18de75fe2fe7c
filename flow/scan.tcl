# The synchronizer flops (u_sync_*) stay plain DFFHQN, and the reset synchronizers keep their asynchronous
# reset, which no scan flop has. The register port flops on cfg_clk come first in the chain order, so exactly one
# chain passes from cfg_clk to core_clk, through a lockup latch.

set scan_chains 16
# band height of the serpentine, about twenty rows: consecutive flops stay a few microns apart
set scan_band 5.4
set scan_lockup_master DLLx1_ASAP7_75t_L

proc scan_excluded {name} {
  string match {*u_sync_*} $name
}

# swaps each DFFHQN for its SDFH, with SE on scan_en and SI on its own D until the chains are stitched,
# so that placement sees the scan flop's size and load
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm SI] connect $data
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm QN] connect $output
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"
}

# the clock port behind a register's clock net, through clock gates, buffers and inverters
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# serpentine order: bands from south to north, west to east in even bands and back in odd ones
proc scan_serpentine {insts} {
  global scan_band
  set block [ord::get_db_block]
  set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # Tcl's lsort is stable, so the second sort keeps the order along each band
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

# scan flops on cfg_clk and on core_clk
proc scan_flops_by_clock {} {
  set cfg_flops {}
  set core_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
      cfg_clk {lappend cfg_flops $inst}
      core_clk {lappend core_flops $inst}
      default {fail "scan flop [$inst getName] has no clock port behind it"}
    }
  }
  return [list $cfg_flops $core_flops]
}

# stitches the chains; each chain starts at scan_in[k] and ends at scan_out[k]
proc scan_stitch {} {
  global scan_chains scan_lockup_master
  set block [ord::get_db_block]
  lassign [scan_flops_by_clock] cfg_flops core_flops
  set order [concat [scan_serpentine $cfg_flops] [scan_serpentine $core_flops]]
  set total [llength $order]
  set base [expr {$total / $scan_chains}]
  set extra [expr {$total % $scan_chains}]
  set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
  set first 0
  set lockups 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set flops [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set feed [$scan_in getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $feed
    }
    set previous {}
    foreach flop $flops {
      # a lockup latch, open while the launching clock is low, holds the last cfg_clk flop's bit for
      # half a period, so the first core_clk flop takes it on the next edge whatever the skew
      if {$previous ne {} && [lsearch -exact $cfg_flops $previous] >= 0 && [lsearch -exact $cfg_flops $flop] < 0} {
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $feed
        set feed [scan_output_net $latch Q]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      set scan_pin [$flop findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $feed
      set feed [scan_output_net $flop QN]
      set previous $flop
    }
    # scan_out[k] leaves the tie cell that the RTL's constant gave it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $feed
    puts "scan: chain $chain, $length flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
  puts "scan: $total flops in $scan_chains chains ([llength $cfg_flops] on cfg_clk), $lockups lockup latches"
}
