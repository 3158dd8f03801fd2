set block [ord::get_db_block]
source $::env(MPR_ROOT)/flow/scan_common.tcl

# CHAIN PLAN
# The pclk registers form chain 0 and the clk registers chains 1 to 9.
set chain_plan [dict create pclk {0} clk {1 2 3 4 5 6 7 8 9}]

# Return the input port at the root of a clock pin, through buffers and
# clock gates; anything else on a clock path stops the stitching.
proc ::scan_clock_root { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    if { $net == "NULL" } {
      error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return [$bterm getName]
        }
      }
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKBUF)} $master_name] } {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master_name [$driver_inst getName]"
    }
  }
}

# Return the scan flip-flops whose D a net reaches through buffers and
# inverters.
proc ::scan_data_loads { net } {
  set flops {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    if { $current == "NULL" } {
      continue
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV)} $master_name] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D" } {
        lappend flops [$inst getName]
      }
    }
  }
  return $flops
}


# SCAN FLIP-FLOPS BY CLOCK
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    error "scan_stitch: [$inst getName] is a $master_name, not a scan flip-flop"
  }
  if { ![string match SDFH* $master_name] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if { ![dict exists $chain_plan $clock] } {
    error "scan_stitch: [$inst getName] is clocked from $clock, which has no chain"
  }
  set flop_clock([$inst getName]) $clock
  incr flop_count
}
if { $flop_count == 0 } {
  error "scan_stitch: no scan flip-flops; run the scan swap first"
}

# SYNCHRONISER PAIRS
# A first stage must feed its second stage and nothing else, so each
# first stage is followed in its chain by the flip-flop that its QN reaches
# at D. Synthesis may name that second stage after the output port.
set first_stage {(^|[/.])stage1(\\\[[0-9]+\\\])?(\$|$)}
set pairs 0
foreach name [lsort [array names flop_clock]] {
  if { ![regexp $first_stage $name] } {
    continue
  }
  set seconds [scan_data_loads [[[$block findInst $name] findITerm QN] getNet]]
  if { [llength $seconds] != 1 } {
    error "scan_stitch: synchroniser stage $name feeds [llength $seconds] flip-flops, not one second stage"
  }
  set second [lindex $seconds 0]
  if { $flop_clock($second) ne $flop_clock($name) } {
    error "scan_stitch: $name and $second are on different clocks"
  }
  set follower($name) $second
  set followed($second) $name
  incr pairs
}
if { $pairs == 0 } {
  error "scan_stitch: no synchroniser first stages (stage1) found"
}

# UNITS
# A unit is a flip-flop, or a synchroniser pair, placed by its first flop.
foreach name [lsort [array names flop_clock]] {
  if { [info exists followed($name)] } {
    continue
  }
  set members [list $name]
  if { [info exists follower($name)] } {
    lappend members $follower($name)
  }
  set box [[$block findInst $name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend units($flop_clock($name)) [list $x $y $members]
}

# ORDER BY LOCATION
# Each clock's units are cut into bands of equal size from north to south,
# and each band is walked in a serpentine of stripes whose height suits the
# band's flip-flop density.
set chains [dict create]
foreach clock [dict keys $chain_plan] {
  if { ![info exists units($clock)] } {
    error "scan_stitch: no flip-flops on $clock"
  }
  set chain_indices [dict get $chain_plan $clock]
  set band_count [llength $chain_indices]
  set sorted [lsort -integer -decreasing -index 1 $units($clock)]
  set size 0
  foreach unit $sorted {
    incr size [llength [lindex $unit 2]]
  }

  set band 0
  set taken 0
  set band_units {}
  foreach unit $sorted {
    lappend band_units $unit
    incr taken [llength [lindex $unit 2]]
    if { $taken >= ($band + 1) * double($size) / $band_count && $band < $band_count - 1 } {
      dict set chains [lindex $chain_indices $band] units $band_units
      set band_units {}
      incr band
    }
  }
  dict set chains [lindex $chain_indices $band] units $band_units
  foreach index $chain_indices {
    dict set chains $index clock $clock
  }
}

dict for {index chain} $chains {
  set band_units [dict get $chain units]
  if { [llength $band_units] == 0 } {
    error "scan_stitch: chain $index has no flip-flops"
  }
  set xs [lsort -integer [lmap unit $band_units { lindex $unit 0 }]]
  set ys [lsort -integer [lmap unit $band_units { lindex $unit 1 }]]
  set width [expr { max([lindex $xs end] - [lindex $xs 0], 1) }]
  set height [expr { max([lindex $ys end] - [lindex $ys 0], 1) }]
  set stripe [expr { max(sqrt(3.0 * $width * $height / [llength $band_units]), 1.0) }]
  set top [lindex $ys end]

  set stripes [dict create]
  foreach unit $band_units {
    set row [expr { int(($top - [lindex $unit 1]) / $stripe) }]
    dict lappend stripes $row $unit
  }
  set order {}
  set direction -increasing
  foreach row [lsort -integer [dict keys $stripes]] {
    foreach unit [lsort -integer $direction -index 0 [dict get $stripes $row]] {
      lappend order {*}[lindex $unit 2]
    }
    set direction [expr { $direction eq "-increasing" ? "-decreasing" : "-increasing" }]
  }
  if { [regexp $first_stage [lindex $order end]] } {
    error "scan_stitch: chain $index ends on synchroniser stage [lindex $order end]"
  }
  dict set chains $index flops $order
}

# STITCH
dict for {index chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan_stitch: no scan_in\[$index\] or scan_out\[$index\] port"
  }
  # The chain starts behind the input buffer that the floorplan stage
  # placed at the pin.
  set port_buffer [$block findInst "input_buffer_scan_in_$index"]
  if { $port_buffer == "NULL" } {
    error "scan_stitch: scan_in\[$index\] has no input buffer"
  }
  set previous_net [[$port_buffer findITerm Y] getNet]
  if { [$previous_net getITermCount] > 1 } {
    error "scan_stitch: the buffer of scan_in\[$index\] already drives [expr {[$previous_net getITermCount] - 1}] pins"
  }

  set position 0
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous_net
    }
    incr position
  }

  # scan_out was tied low in the RTL: drop the tie and take the last QN.
  # That QN also feeds logic, so the port gets a buffer of its own, placed
  # at the pin so that the wire to the die is short.
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  if { $tied_net != "NULL" } {
    scan_remove_dead_drivers $tied_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_driver_$index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr { min([$pin yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setPlacementStatus PLACED
}
global_connect

# CHAIN DESCRIPTION AND REPORT
scan_write_chains $block $chains [file join $::env(RESULTS_DIR) chains.json]
scan_report_chains $block $chains
puts "scan_stitch: $flop_count flip-flops in [dict size $chains] chains, $pairs synchroniser pairs kept together"
