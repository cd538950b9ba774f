# Scan flop swap by odb

# Twin of a plain flop: DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, in the same
# Vt. Both pairs have the same polarity at QN, so the function is unchanged while SE is low.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[RLS]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

# The reset synchronizers stay off the chains because test_mode bypasses them. They are
# found by the register names of the synchronizer wrapper.
proc is_reset_synchronizer {inst_name} {
  return [regexp {(^|\.)stage[12]_n(\$|\[|$)} [lindex [split $inst_name .] end]]
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    fail "scan swap: no scan_en net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    if {[is_reset_synchronizer [$inst getName]]} {
      incr kept
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      fail "scan swap: no master $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops to scan twins, $kept reset synchronizer flops kept"
  return $swapped
}

# Standard-cell area once every swappable flop has its twin, in square microns.
proc scan_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name ne "" && ![is_reset_synchronizer [$inst getName]]} {
      set master [$db findMaster $twin_name]
    }
    set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $total
}
