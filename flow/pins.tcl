# Pin placement, by port name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc bits {bus from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Track coordinates of a layer across one edge, in um
proc tracks {layer axis from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set inside {}
  foreach c $coordinates {
    set c [expr {$c / double($dbu)}]
    if {$c >= $from && $c <= $to} {
      lappend inside $c
    }
  }
  return $inside
}

# Spread pins evenly over the tracks of one edge segment, at least two tracks apart
proc place_row {names layer side from to} {
  global die_x1 die_y1
  set axis [expr {$side in {north south} ? "x" : "y"}]
  set slots [tracks $layer $axis $from $to]
  set count [llength $names]
  if {2 * $count > [llength $slots] + 1} {
    error "$count pins do not fit on $layer between $from and $to on the $side edge"
  }
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set step [expr {$count > 1 ? ([llength $slots] - 1) / double($count - 1) : 0}]
  set offset [expr {$count > 1 ? 0 : [llength $slots] / 2}]
  set i 0
  foreach name $names {
    set c [lindex $slots [expr {$offset + int(round($i * $step))}]]
    switch $side {
      north {set location [list $c $die_y1]; set size [list $width 0.24]}
      south {set location [list $c 0]; set size [list $width 0.24]}
      west {set location [list 0 $c]; set size [list 0.24 $width]}
      east {set location [list $die_x1 $c]; set size [list 0.24 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc macro_span {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e9
  set x1 -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    }
  }
  return [list $x0 $x1]
}

set vertical [lindex $pin_layers_vertical 0]
set horizontal [lindex $pin_layers_horizontal 0]

# North, scheduler
lassign [macro_span fakeram_256x128] data_x0 data_x1
lassign [macro_span fakeram_256x64] word_x0 word_x1
set data_middle [expr {($data_x0 + $data_x1) / 2}]
place_row [bits sch_wr_data 0 255] $vertical north $data_x0 $data_middle
place_row [bits sch_wr_data 256 511] $vertical north $data_middle $data_x1
place_row [concat sch_cmd_valid sch_cmd_ready [ports {sch_cmd\[*}] sch_wr_valid sch_wr_ready [ports sch_wr_mask*]] \
  $vertical north $word_x0 $word_x1
place_row {mc_clk rst_mc_n} $vertical north $word_x1 [expr {$word_x1 + 4}]
set return_pins [concat sch_rd_valid sch_rd_error [ports sch_rd_tag*] sch_wr_done_valid [ports sch_wr_done_tag*] \
  [ports sch_rd_data*]]
place_row $return_pins $vertical north [expr {$word_x1 + 6}] [expr {$die_x1 - 4}]

# South, PHY
lassign [macro_span fakeregfile_64x64] fifo_x0 fifo_x1
set fifo_middle [expr {($fifo_x0 + $fifo_x1) / 2}]
set transmit [concat [ports tx_data*] tx_valid tx_start tx_retrain]
set receive [concat [ports rx_data*] rx_valid rx_start rx_trained]
set half [expr {$die_x1 / 2}]
place_row $transmit $vertical south 8 [expr {$half - 8}]
place_row {phy_tx_clk rst_phy_tx_n} $vertical south 3 6
place_row $receive $vertical south [expr {$half + 8}] [expr {$die_x1 - 8}]
place_row {phy_rx_clk rst_phy_rx_n} $vertical south [expr {$die_x1 - 6}] [expr {$die_x1 - 3}]

# Pass-through band, the same tracks on both edges
set band_y0 20.0
set band_y1 [expr {$band_y0 + 0.096 * [llength [ports pass_in*]] + 0.1}]
place_row [ports pass_in*] $horizontal west $band_y0 $band_y1
place_row [ports pass_out*] $horizontal east $band_y0 $band_y1
place_row {noc_clk rst_noc_n} $horizontal west [expr {$band_y0 - 3}] [expr {$band_y0 - 1}]

# West, AXI4-Lite and configuration clock
set axi [concat cfg_clk rst_cfg_n [ports axi_aw*] [ports axi_w*] [ports axi_b*] [ports axi_ar*] [ports axi_r*] cfg_irq]
place_row $axi $horizontal west [expr {$band_y1 + 12}] [expr {$band_y1 + 12 + 0.192 * [llength $axi]}]

# Scan
place_row [concat scan_clk scan_mode scan_en [ports scan_in*]] $horizontal west 4 [expr {$band_y0 - 5}]
place_row [ports scan_out*] $horizontal east 4 [expr {$band_y0 - 5}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "ports without a place: $unplaced"
}
