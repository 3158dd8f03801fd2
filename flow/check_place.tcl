source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MPR_ROOT)/flow/layer_rc.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# The flow reads the SDC as written once at synthesis and keeps the tool's
# copy after that, so names are judged in the synthesis log and again here,
# on the placed netlist, from the committed files.
set unmatched {not found|matched nothing|no (ports|pins|cells|nets|clocks) match|does not match}
set logs [glob -nocomplain $::env(LOG_DIR)/1_synth.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]
if {[llength $logs] < 7} {
  fail "flow logs missing in $::env(LOG_DIR)"
}
foreach log $logs {
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {(WARNING|ERROR) STA-} $line] && [regexp -nocase $unmatched $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $handle
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} error]
set setup [string trim [sta::redirect_string_end]]

# The spare flip-flops and clock gates have their clock pins tied low, so
# they are the only unclocked register pins allowed.
set kept {}
set spare_pins 0
set listed -1
foreach line [split $setup "\n"] {
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> listed]} {
    set unclocked {}
    continue
  }
  if {$listed >= 0 && [regexp {^\s+(\S+)$} $line -> pin] && [llength $unclocked] < $listed} {
    lappend unclocked $pin
    if {[llength $unclocked] == $listed} {
      set others [lsearch -all -inline -not -regexp $unclocked {^spare_[0-9]+_(flop_[0-9]+|gate)/CLK$}]
      if {[llength $others] > 0} {
        lappend kept "$listed unclocked register/latch pins: $others"
      } else {
        set spare_pins $listed
      }
      set listed -1
    }
    continue
  }
  lappend kept $line
}
if {$listed >= 0} {
  lappend kept "unclocked pin list cut short"
}
set setup [string trim [join $kept "\n"]]
if {$status != 0 || $setup ne ""} {
  fail "check_setup: $setup $error"
}
puts "check_setup: $spare_pins spare clock pins tied low, no other unclocked register pin"

# MACROS
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set clearance [expr {round(14.0 * $dbu)}]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach {label value} [list x [$box xMin] y [$box yMin]] {
    if {$value % $grid != 0} {
      fail "$name $label [expr {$value / double($dbu)}] is off the manufacturing grid"
    }
  }
  foreach {label distance} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                                 south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
    if {$distance > 0 && $distance < $clearance} {
      fail "$name is [expr {$distance / double($dbu)}] um from the $label core edge, neither flush nor 14 um"
    }
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[string compare [$other getName] $name] > 0 && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# STANDARD CELLS
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_place_legality.rpt} error]} {
  fail "check_placement: $error"
}

# SUPPLIES
foreach instance [$block getInsts] {
  foreach term [$instance getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "[$instance getName]/[[$term getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set status [catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/check_place_$net.rpt} error]
  set grid_report [string trim [sta::redirect_string_end]]
  puts $grid_report
  if {$status != 0 || [regexp -nocase {unconnected|not connected} $grid_report]} {
    fail "check_power_grid $net: $error"
  }
}

# COMMITTED CONSTRAINTS
# Read last, since each file changes the session's constraints. The
# functional mode comes first, then the scan shift mode.
foreach sdc {mpr.sdc mpr_func_case.sdc mpr_shift.sdc} {
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(MPR_ROOT)/constraints/$sdc} error]
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {(WARNING|ERROR) STA-} $line]} {
      fail "$sdc: $line"
    }
  }
  if {$status != 0} {
    fail "$sdc: $error"
  }
}

if {$failures > 0} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: pass"
