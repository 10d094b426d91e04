# Placement checks

# Load the globally placed design without constraints
# The stages pass on a rewritten SDC, in which a constraint that matched
# nothing has already vanished, so this session reads the committed file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the committed constraints
utl::teeStringBegin
set sdc_status [catch { read_sdc $::env(FLOW_SDC_FILE) } sdc_error]
set sdc_log [utl::teeStringEnd]
if { $sdc_status } {
  lappend failures "constraints: $sdc_error"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line] } {
    lappend failures "constraints: $line"
  }
}

# Check for unconstrained endpoints and other setup faults
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
foreach line [split $setup_log "\n"] {
  if { [string trim $line] ne "" } {
    lappend failures "check_setup: $line"
  }
}

# Check every macro's placement
set core [$block getCoreArea]
set macros [all_macros]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if { [$macro getOrient] ni {R0 MX MY R180} } {
    lappend failures "macro $name is rotated ([$macro getOrient])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % 5 || [$box yMin] % 5 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
         [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] } {
      lappend failures "row [$row getName] runs under macro $name"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check that every supply pin is on a supply net
# Port buffers are new since the grid was built, so connect them first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Check the grid and the fixed instances on it
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -floorplanning } grid_error] } {
    lappend failures "grid [$net getName]: $grid_error"
  }
}

# Stop the flow on any failure
set report [file join $::env(REPORTS_DIR) 3_checks.rpt]
set stream [open $report w]
foreach failure $failures {
  puts $stream $failure
}
close $stream
if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  utl::error FLW 910 "[llength $failures] placement checks failed, listed in $report."
}
utl::info FLW 911 "Placement checks passed: constraints, endpoints, [llength $macros] macros, supplies."
