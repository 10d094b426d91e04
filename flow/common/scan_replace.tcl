# Scan flip-flop replacement

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" } {
  utl::error FLW 930 "The design has no connected scan_en port."
}
set scan_enable [$scan_enable getNet]

# Pick the flip-flops to replace
set candidates {}
set kept {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [[$inst getMaster] getName] -> q_only size] } {
    continue
  }
  set clock [scan_clock_of [$inst findITerm CLK]]
  if { $clock ni $::scan_clocks } {
    dict incr kept [expr { $clock eq "" ? "no clock port found" : "clock $clock" }]
  } elseif { [scan_is_sync_stage $inst] } {
    dict incr kept "synchronizer first stage"
  } else {
    lappend candidates $inst sg13g2_sdfrbp${q_only}_$size
  }
}

# Swap each one for its scan twin under the same name
# The masters differ in their pins, so the instance is created anew with
# its old connections, place and status. SCD stays open until stitching.
set replaced 0
foreach { inst scan_master } $candidates {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { $status ne "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr replaced
}

utl::info FLW 931 "Replaced $replaced flip-flops by scan flip-flops."
dict for { reason count } $kept {
  utl::info FLW 932 "Kept $count flip-flops without scan: $reason."
}
