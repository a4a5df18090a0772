# SRAM input hold margin for the flow's hold repair (ps)

# The SRAM models are typical-only, so the repair leaves their inputs 8 ps
# more hold slack than it leaves the registers. The uncertainty on each macro
# clock pin replaces the clock's own hold uncertainty (8 ps) for the checks at
# that macro. Sign-off, the views and our reports never read this file.
set sram_hold_uncertainty 16
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set clock_ports [lsort -unique [lmap port [get_lib_pins -filter "is_clock == 1" */$macro/*] {get_name $port}]]
  foreach cell [get_cells -filter "ref_name == $macro" *] {
    foreach port $clock_ports {
      set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins [get_full_name $cell]/$port]
    }
  }
}
