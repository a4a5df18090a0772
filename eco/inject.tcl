# Link error injection ECO on release 1.1's final database
#
# The patched RTL adds 19 registers and changes the next state of seven (see
# the specification, Link error injection). Each edit below builds the new
# logic from the registers that release 1.1 already has, and names the new
# flops as synthesis names the patched RTL's registers, so that sign-off's
# equiv can match them. SDFHx1 has only QN, so most terms are built from the
# inverted outputs.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set build $::env(ECO_BUILD)
set stage inject
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/libraries.tcl
source $flow_dir/ungated_liberty.tcl
set corners {SS TT FF}
read_ungated_libraries $corners $build/liberty
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $build/logs $build/reports
set block [ord::get_db_block]
set db [ord::get_db]

# Hold slack that the repair leaves at every corner on the paths that the
# ECO adds or changes, as margin for the difference between this extraction
# and sign-off's
set hold_target 5.0
# Setup slack that an endpoint must keep after its delay cell
set setup_floor 40.0
set hold_rounds 4

# Parasitics
# The routed input is extracted in a session of its own, because the
# extractor rewrites the wires that it reads (flow/extract.tcl)
set ::env(EXTRACT_DB) $::env(ECO_START)
set ::env(EXTRACT_SPEF) $build/${stage}_before.spef
exec openroad -no_init -exit $flow_dir/extract.tcl > $build/logs/${stage}_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_before.spef
}
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
foreach corner $corners {
  read_spef -corner $corner $build/${stage}_before.spef
}

# Netlist helpers
set added {}
set changed_nets {}
set touched_pins {}

# The database keeps the netlist's escaped brackets in names, while the
# script and the timer write them plain
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [plain_name $name]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc inst {name} {
  set found [$::block findInst [db_name $name]]
  if {$found eq "NULL"} {
    error "Inject ECO: no instance $name in the start database"
  }
  return $found
}

proc pin_net {name pin} {
  set iterm [[inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "Inject ECO: $name/$pin is not connected"
  }
  return $net
}

proc master {cell} {
  set found [$::db findMaster ${cell}_ASAP7_75t_R]
  if {$found eq "NULL"} {
    error "Inject ECO: no master ${cell}_ASAP7_75t_R"
  }
  return $found
}

proc new_net {name} {
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    error "Inject ECO: net $name exists already"
  }
  return [odb::dbNet_create $::block [db_name $name]]
}

# A gate on new nets: inputs as {pin net ...}, the output on a new net
proc gate {name cell inputs {output Y}} {
  set cell_inst [odb::dbInst_create $::block [master $cell] [db_name $name]]
  lappend ::added $name
  foreach {pin net} $inputs {
    [$cell_inst findITerm $pin] connect $net
    lappend ::changed_nets [$net getName]
  }
  set net [new_net ${name}_y]
  [$cell_inst findITerm $output] connect $net
  lappend ::changed_nets [$net getName]
  return $net
}

# The inverted output of a register of the start
proc qn {name} {
  return [pin_net $name QN]
}

# A register's value: the output of an inverter already on its QN net, or a
# new one
proc value {name} {
  set net [qn $name]
  foreach iterm [$net getITerms] {
    set cell_inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$cell_inst getMaster] getName]]} {
      return [[$cell_inst findITerm Y] getNet]
    }
  }
  set base [string map {. _ [ _ ] _} [string range $name 0 end-4]]
  return [gate inject_value_$base INVx1 [list A $net]]
}

# An input port's net inside its port buffer
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "Inject ECO: port $name has no single input buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Moves a pin of the start onto a new net and returns the net it leaves
proc rewire {name pin net} {
  set iterm [[inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::changed_nets [$old getName] [$net getName]
  lappend ::touched_pins $name/$pin
  return $old
}

# Clock branches
# A new flop takes the clock net of a register of the start. The branch is
# traced to the clock's root, and must pass exactly the clock gates named.
proc clock_gates_above {net} {
  set gates {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $gates
    }
    set cell_inst [$driver getInst]
    set cell [[$cell_inst getMaster] getName]
    if {[string match ICG* $cell]} {
      lappend gates [$cell_inst getName]
      set input [$cell_inst findITerm CLK]
    } elseif {[string match BUF* $cell] || [string match CKINV* $cell] || [string match INV* $cell]} {
      set input [$cell_inst findITerm A]
    } else {
      # The root's clock mux or the cfg_clk divider
      return $gates
    }
    set net [$input getNet]
  }
}

proc leaf_of {name gate_pattern} {
  set net [pin_net $name CLK]
  set gates [clock_gates_above $net]
  if {$gate_pattern eq ""} {
    if {[llength $gates]} {
      error "Inject ECO: the clock of $name passes $gates, and the new flop must be ungated"
    }
  } elseif {[llength $gates] != 1 || ![string match $gate_pattern [lindex $gates 0]]} {
    error "Inject ECO: the clock of $name passes {$gates}, not one gate $gate_pattern"
  }
  puts "Inject ECO: clock net [$net getName] of $name, gates above: [expr {[llength $gates] ? $gates : {none}}]"
  return $net
}

# A new scan flop on a clock net, with the scan enable of a register beside
# it. The scan input is connected when the chain is stitched.
proc flop {name clock_net data_net enable_from} {
  set cell_inst [odb::dbInst_create $::block [master SDFHx1] [db_name $name]]
  lappend ::added $name
  lappend ::new_flops $name
  [$cell_inst findITerm CLK] connect $clock_net
  set enable_net [pin_net $enable_from SE]
  [$cell_inst findITerm SE] connect $enable_net
  set net [new_net [string range $name 0 end-4]_n]
  [$cell_inst findITerm QN] connect $net
  lappend ::changed_nets [$clock_net getName] [$enable_net getName] [$net getName]
  if {$data_net ne ""} {
    connect_data $name $data_net
  }
  return $net
}

# The data input of a new flop whose logic reads the flop itself
proc connect_data {name data_net} {
  [[inst $name] findITerm D] connect $data_net
  lappend ::changed_nets [$data_net getName]
}

# New flops go into the chain after a register of the start whose scan
# output feeds the next flop of the same chain directly, so the chain gains
# no domain change and needs no lock-up latch
proc stitch {flops after} {
  set from [qn $after]
  set next {}
  foreach iterm [$from getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "Inject ECO: $after does not feed exactly one scan input directly"
  }
  set next [lindex $next 0]
  set next_name [plain_name [[$next getInst] getName]]
  foreach name $flops {
    [[inst $name] findITerm SI] connect $from
    lappend ::changed_nets [$from getName]
    set from [qn $name]
  }
  rewire $next_name SI $from
  puts "Inject ECO: chain $after -> [join $flops { -> }] -> $next_name"
}

set new_flops {}

# Paths before the edit
# Worst setup and hold slack over the three corners at the endpoints of the
# start whose logic the ECO changes
set start_endpoints {
  u_tx_fifo.g_sram[3].u_sram.u_macro/wdata_in[32]
  u_rx_checker.crc_received[0]_reg/D
  u_csr_axi.address_free_reg/D
  u_csr_axi.data_free_reg/D
  u_csr_axi.axi_rdata[1]_reg/D
  u_csr_axi.axi_rdata[4]_reg/D
  u_csr_axi.axi_rdata[5]_reg/D
}

proc worst_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}

proc slack_text {slack} {
  return [expr {abs($slack) > 1e20 ? "no path" : [format %.1f $slack]}]
}

set report [open $build/reports/${stage}_paths_before.txt w]
puts $report "Endpoints that the ECO changes, before the edit, worst over SS, TT and FF (ps)"
puts $report [format "%-52s %8s %8s" endpoint setup hold]
foreach name $start_endpoints {
  set pin [get_pins $name]
  puts $report [format "%-52s %8s %8s" $name [slack_text [worst_slack $pin max]] [slack_text [worst_slack $pin min]]]
}
close $report

# Layer adjustments of the routing stage, then the edit inside an
# incremental global route with the filler out
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set start_insts [dict create]
foreach start_inst [$block getInsts] {
  dict set start_insts [$start_inst getName] [$start_inst getPlacementStatus]
}
global_route -start_incremental

# cfg_clk registers
# The four new registers share the clock net of address_free, an ungated
# cfg_clk branch
set cfg_clock [leaf_of u_csr_axi.address_free_reg ""]
set cfg_reset_n [qn u_cfg_reset.second_stage_reg]
set mc_reset_n [qn u_mc_reset.second_stage_reg]

# mc_clk reset status, 1 after the cfg_clk reset
set signal(mc_reset_seen_d) [gate inject_mc_reset_seen_d NAND2xp5 [list A $cfg_reset_n B $mc_reset_n]]
set signal(mc_reset_seen_n) [flop u_csr_axi.mc_reset_seen_reg $cfg_clock $signal(mc_reset_seen_d) u_csr_axi.address_free_reg]

# The write channel's readies are loaded with 0 while the mc_clk logic is in
# reset, as seen at either of the last two cfg_clk edges
foreach register {address_free data_free} {
  set old [pin_net u_csr_axi.${register}_reg D]
  set gated [gate inject_${register}_d AND3x1 [list A $old B $mc_reset_n C $signal(mc_reset_seen_n)]]
  rewire u_csr_axi.${register}_reg D $gated
}

# The cfg_clk reset a cycle late: toggle changes are ignored while it is high
set signal(inject_reset_n) [flop u_csr_axi.inject_reset_reg $cfg_clock [value u_cfg_reset.second_stage_reg] u_csr_axi.address_free_reg]

# A CONTROL write (address 0x08, byte 0 enabled) being carried out
set decode [gate inject_control_address AND5x1 [list A [qn u_csr_axi.write_address[5]_reg] B [qn u_csr_axi.write_address[4]_reg] \
  C [qn u_csr_axi.write_address[3]_reg] D [qn u_csr_axi.write_address[2]_reg] E [qn u_csr_axi.write_address[0]_reg]]]
set held [gate inject_control_held NOR3xp33 [list A [qn u_csr_axi.address_held_reg] B [qn u_csr_axi.data_held_reg] \
  C [qn u_csr_axi.write_address[1]_reg]]]
set write_now_n [gate inject_control_now NAND3xp33 [list A $decode B $held C [qn u_csr_axi.axi_bvalid_reg]]]
set control_n [gate inject_control_write OR2x2 [list A $write_now_n B [qn u_csr_axi.write_strobe[0]_reg]]]

# Command toggles: each CONTROL write with bit 1 (TX) or 2 (RX) inverts one
foreach {direction bit} {tx 1 rx 2} {
  set toggle u_csr_axi.inject_${direction}_toggle_reg
  set signal(${direction}_toggle_n) [flop $toggle $cfg_clock "" u_csr_axi.address_free_reg]
  set command [gate inject_${direction}_command NOR2xp33 [list A $control_n B [qn u_csr_axi.write_data[$bit]_reg]]]
  set next [gate inject_${direction}_toggle_next XNOR2xp5 [list A $signal(${direction}_toggle_n) B $command]]
  connect_data $toggle [gate inject_${direction}_toggle_d AND2x2 [list A $cfg_reset_n B $next]]
}

# mc_clk registers of the transmit injection
# The state flags are ungated, so a command is seen while the link is idle.
# crc_inject shares the CRC stage's gated branch, so that its short path into
# the transmit FIFO's write data keeps the SRAM's clock lead.
set tx_clock [leaf_of u_tx_framer.crc_last_reg ""]
set position_clock [leaf_of u_tx_fifo.write_pointer[0]_reg ""]
set crc_clock [leaf_of u_tx_framer.crc_beat[224]_reg u_tx_framer.u_crc_clock_gate.u_icg]
set signal(tx_seen_n) [flop u_tx_framer.inject_seen_reg $tx_clock [value u_csr_axi.inject_tx_toggle_reg] u_tx_framer.crc_last_reg]
foreach name {armed taken queued sent} {
  set signal(tx_${name}_n) [flop u_tx_framer.inject_${name}_reg $tx_clock "" u_tx_framer.crc_last_reg]
}
set signal(crc_inject_n) [flop u_tx_framer.crc_inject_reg $crc_clock "" u_tx_framer.crc_beat[224]_reg]
for {set bit 0} {$bit < 7} {incr bit} {
  set signal(position_n_$bit) [flop u_tx_framer.inject_position[$bit]_reg $position_clock "" u_tx_fifo.write_pointer[0]_reg]
}

# A toggle change, unless the cfg_clk reset made it
set change [gate inject_tx_change XOR2xp5 [list A $signal(tx_toggle_n) B $signal(tx_seen_n)]]
set tx_command [gate inject_tx_arm AND2x2 [list A $change B $signal(inject_reset_n)]]

# A READ or WRITE frame's first beat enters the CRC stage. The frame type is
# still in header_q, whose bits 3 and 2 are always 0, so SYNC is 3. It takes
# the injection when nothing is taken, queued or sent,
set armed [value u_tx_framer.inject_armed_reg]
set read_or_write [gate inject_tx_frame OR2x2 [list A [qn u_tx_framer.header_q[1]_reg] B [qn u_tx_framer.header_q[0]_reg]]]
# and only while the link is up, since a frame that starts once the link has
# stopped may reach a DIMM that ignores everything until the SYNC
set live [gate inject_tx_live AND2x2 [list A [value u_recovery_sequencer.link_state[2]_reg] B [qn u_recovery_sequencer.link_state[1]_reg]]]
set open [gate inject_tx_open AND2x2 [list A $signal(tx_sent_n) B $live]]
set ready [gate inject_tx_ready AND5x1 [list A $read_or_write B $armed C $signal(tx_taken_n) D $signal(tx_queued_n) E $open]]
set first_beat [value u_tx_framer.beat_active[0]_reg]
set take [gate inject_tx_take AND2x2 [list A $first_beat B $ready]]
set take_n [gate inject_tx_take_n NAND2xp5 [list A $first_beat B $ready]]
connect_data u_tx_framer.crc_inject_reg [gate inject_crc_inject_d AO22x1 [list A1 $first_beat A2 $ready \
  B1 [qn u_tx_framer.beat_active[0]_reg] B2 [value u_tx_framer.crc_inject_reg]]]

# The injected frame's last beat at the FIFO input
set crc_last [value u_tx_framer.crc_last_reg]
set written [gate inject_tx_written AND2x2 [list A $crc_last B [value u_tx_framer.crc_inject_reg]]]
set written_n [gate inject_tx_written_n NAND2xp5 [list A $crc_last B [value u_tx_framer.crc_inject_reg]]]

# CRC bit 0 of the last beat, F[736], into the last SRAM's bit 32
set sram_pin_net [pin_net u_tx_fifo.g_sram[3].u_sram.u_macro wdata_in[32]]
rewire u_tx_fifo.g_sram[3].u_sram.u_macro wdata_in[32] [gate inject_crc_bit XOR2xp5 [list A $sram_pin_net B $written]]

# Last beat's FIFO address
for {set bit 0} {$bit < 7} {incr bit} {
  connect_data u_tx_framer.inject_position[$bit]_reg [gate inject_position_d_$bit AOI22xp5 [list A1 $written \
    A2 [qn u_tx_fifo.write_pointer[${bit}]_reg] B1 $written_n B2 $signal(position_n_$bit)]]
}

# Read out once read_pointer_seen has passed it: bit 6 of
# read_pointer_seen - inject_position - 1 is 0. The carry out of the low six
# bits is read_pointer_seen[5:0] > inject_position[5:0].
set carry [gate inject_left_carry_1 AND2x2 [list A [value u_tx_fifo.read_pointer_seen[0]_reg] B $signal(position_n_0)]]
for {set bit 1} {$bit < 6} {incr bit} {
  set carry [gate inject_left_carry_[expr {$bit + 1}] MAJx2 [list A [value u_tx_fifo.read_pointer_seen[${bit}]_reg] \
    B $signal(position_n_$bit) C $carry]]
}
set top [gate inject_left_top XOR2xp5 [list A [qn u_tx_fifo.read_pointer_seen[6]_reg] B $signal(position_n_6)]]
set left_n [gate inject_left_n XNOR2xp5 [list A $top B $carry]]
set left [gate inject_left XOR2xp5 [list A $top B $carry]]

# Flags
set clear [value u_tx_fifo.u_write_clear.clear_reg]
set clear_n [qn u_tx_fifo.u_write_clear.clear_reg]
set busy [gate inject_tx_busy NAND2xp5 [list A $signal(tx_taken_n) B $signal(tx_queued_n)]]
set lost [gate inject_tx_lost AND2x2 [list A $busy B $clear]]
set keep [gate inject_tx_keep AND2x2 [list A $armed B $take_n]]
connect_data u_tx_framer.inject_armed_reg [gate inject_tx_armed_d AND2x2 [list A $mc_reset_n \
  B [gate inject_tx_armed_next OR3x1 [list A $keep B $tx_command C $lost]]]]
connect_data u_tx_framer.inject_taken_reg [gate inject_tx_taken_d AND2x2 [list A $mc_reset_n \
  B [gate inject_tx_taken_next AO31x2 [list A1 [value u_tx_framer.inject_taken_reg] A2 $written_n A3 $clear_n B $take]]]]
connect_data u_tx_framer.inject_queued_reg [gate inject_tx_queued_d AND3x1 [list A $mc_reset_n B $clear_n \
  C [gate inject_tx_queued_next AO22x1 [list A1 [value u_tx_framer.inject_queued_reg] A2 $left_n \
  B1 [value u_tx_framer.inject_taken_reg] B2 $written]]]]
# Once the injected frame has left, no injection is taken until the link
# stops, because the DIMM ignores every frame after the bad one until the SYNC
set departed [gate inject_tx_departed AND3x1 [list A [value u_tx_framer.inject_queued_reg] B $left C $clear_n]]
connect_data u_tx_framer.inject_sent_reg [gate inject_tx_sent_d AND2x2 [list A $mc_reset_n \
  B [gate inject_tx_sent_next AO21x1 [list A1 [value u_tx_framer.inject_sent_reg] A2 $live B $departed]]]]
set tx_pending [gate inject_tx_pending NAND3xp33 [list A $signal(tx_armed_n) B $signal(tx_taken_n) C $signal(tx_queued_n)]]

# mc_clk registers of the receive injection, on the beat stage's ungated branch
set rx_clock [leaf_of u_rx_checker.beat_valid_reg ""]
set signal(rx_seen_n) [flop u_rx_checker.inject_seen_reg $rx_clock [value u_csr_axi.inject_rx_toggle_reg] u_rx_checker.beat_valid_reg]
set signal(rx_armed_n) [flop u_rx_checker.inject_armed_reg $rx_clock "" u_rx_checker.beat_valid_reg]
set change [gate inject_rx_change XOR2xp5 [list A $signal(rx_toggle_n) B $signal(rx_seen_n)]]
set rx_command [gate inject_rx_arm AND2x2 [list A $change B $signal(inject_reset_n)]]

# A RESP frame's last beat in the beat stage, in REPLAY (4) or NORMAL (5)
set low [gate inject_rx_low AND4x1 [list A [qn u_rx_checker.beat_start_reg] B [qn u_rx_checker.beat_position[0]_reg] \
  C [qn u_rx_checker.head_type[2]_reg] D [qn u_rx_checker.head_type[1]_reg]]]
set state_low [gate inject_rx_state_low AND2x2 [list A [qn u_rx_checker.head_type[0]_reg] B [qn u_recovery_sequencer.link_state[1]_reg]]]
set high [gate inject_rx_high NOR4xp25 [list A $signal(rx_armed_n) B [qn u_rx_checker.beat_valid_reg] \
  C [qn u_rx_checker.beat_position[1]_reg] D [qn u_rx_checker.head_valid_reg]]]
set state_high [gate inject_rx_state_high NOR2xp33 [list A [qn u_rx_checker.head_type[3]_reg] B [qn u_recovery_sequencer.link_state[2]_reg]]]
set rx_take [gate inject_rx_take AND4x1 [list A $low B $state_low C $high D $state_high]]
set rx_take_n [gate inject_rx_take_n NAND4xp25 [list A $low B $state_low C $high D $state_high]]
set rx_armed [value u_rx_checker.inject_armed_reg]
connect_data u_rx_checker.inject_armed_reg [gate inject_rx_armed_d AND2x2 [list A $mc_reset_n \
  B [gate inject_rx_armed_next AO21x1 [list A1 $rx_armed A2 $rx_take_n B $rx_command]]]]

# Received CRC bit 0 of the frame that takes it
set received [pin_net u_rx_checker.crc_received[0]_reg D]
rewire u_rx_checker.crc_received[0]_reg D [gate inject_crc_received XOR2xp5 [list A $received B $rx_take]]

# ID and STATUS reads
# A read accepted with address 0x00 also sets data bit 1 (ID 0xB15E0102),
# and with address 0x0C bits 4 and 5 (the pending injections). The old read
# value has 0 in each of them.
set read_now [gate inject_read_now AND3x1 [list A [port_input axi_arvalid] B [value u_csr_axi.read_free_reg] C $cfg_reset_n]]
set upper_zero [gate inject_read_upper NOR4xp25 [list A [port_input axi_araddr[7]] B [port_input axi_araddr[6]] \
  C [port_input axi_araddr[5]] D [port_input axi_araddr[4]]]]
set read_id [gate inject_read_id AND3x1 [list A $read_now B $upper_zero \
  C [gate inject_read_id_low NOR2xp33 [list A [port_input axi_araddr[3]] B [port_input axi_araddr[2]]]]]]
set read_status [gate inject_read_status AND4x1 [list A $read_now B $upper_zero C [port_input axi_araddr[3]] D [port_input axi_araddr[2]]]]
foreach {bit term} [list 1 $read_id 4 [list $read_status $tx_pending] 5 [list $read_status $rx_armed]] {
  set old [pin_net u_csr_axi.axi_rdata[$bit]_reg D]
  if {[llength $term] == 1} {
    set next [gate inject_rdata_$bit OR2x2 [list A $old B $term]]
  } else {
    set next [gate inject_rdata_$bit AO21x1 [list A1 [lindex $term 0] A2 [lindex $term 1] B $old]]
  }
  rewire u_csr_axi.axi_rdata[$bit]_reg D $next
}
puts "Inject ECO: [llength $new_flops] flops and [expr {[llength $added] - [llength $new_flops]}] gates added"

# Scan chains
# Each group goes in after a register on its own clock net whose scan output
# feeds the next flop of the chain on that net too
proc chain_anchor {clock_net} {
  set names {}
  foreach iterm [$clock_net getITerms] {
    set name [plain_name [[$iterm getInst] getName]]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && $name ni $::new_flops} {
      lappend names $name
    }
  }
  foreach name [lsort $names] {
    set qn_iterm [[inst $name] findITerm QN]
    if {$qn_iterm eq "NULL"} {
      continue
    }
    set scan_loads {}
    foreach iterm [[$qn_iterm getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_loads [$iterm getInst]
      }
    }
    if {[llength $scan_loads] == 1 && [[[lindex $scan_loads 0] findITerm CLK] getNet] eq $clock_net} {
      return $name
    }
  }
  error "Inject ECO: no chain link between two flops of [$clock_net getName]"
}

stitch {u_csr_axi.mc_reset_seen_reg u_csr_axi.inject_reset_reg u_csr_axi.inject_tx_toggle_reg u_csr_axi.inject_rx_toggle_reg} \
  [chain_anchor $cfg_clock]
stitch {u_tx_framer.inject_seen_reg u_tx_framer.inject_armed_reg u_tx_framer.inject_taken_reg u_tx_framer.inject_queued_reg \
  u_tx_framer.inject_sent_reg} \
  [chain_anchor $tx_clock]
stitch {u_tx_framer.crc_inject_reg} [chain_anchor $crc_clock]
stitch [lmap bit {0 1 2 3 4 5 6} {string cat u_tx_framer.inject_position\[$bit\]_reg}] [chain_anchor $position_clock]
stitch {u_rx_checker.inject_seen_reg u_rx_checker.inject_armed_reg} [chain_anchor $rx_clock]

# First places
# Each new cell starts at the mean place of the cells of the start that it
# connects to through nets of at most 40 pins, or of the new cells placed
# before it, and is then legalized into a free site
proc neighbours_centre {name placed_only} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq [inst $name] || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {$placed_only && [plain_name [$other_inst getName]] in $::added} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

# A new flop starts at the mean place of the flops on its clock net, so
# that the clock net and its scan neighbours stay short
proc clock_sinks_centre {name} {
  set clock_net [[[inst $name] findITerm CLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$clock_net getITerms] {
    set other_inst [$iterm getInst]
    if {[$other_inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$other_inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A gate whose output feeds new flops alone is their data logic, and starts
# at their mean place. Placed by its start neighbours alone, such a gate
# (the armed flag's reset gating) went to the reset buffer that it reads,
# 140 um from its flop, and the way there and back left the armed flag's
# path 9.5 ps short of setup at SS in a routed trial.
proc new_flop_loads_centre {name} {
  set out NULL
  foreach iterm [[inst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$out eq "NULL"} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[plain_name [$load getName]] ni $::new_flops} {
      return {}
    }
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

set held_places $new_flops
foreach name $new_flops {
  [inst $name] setLocation {*}[clock_sinks_centre $name]
  [inst $name] setPlacementStatus PLACED
}
foreach name $added {
  set centre [new_flop_loads_centre $name]
  if {[llength $centre]} {
    [inst $name] setLocation {*}$centre
    [inst $name] setPlacementStatus PLACED
    lappend held_places $name
  }
}
foreach placed_only {1 0} {
  foreach name $added {
    set cell_inst [inst $name]
    if {[$cell_inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set centre [neighbours_centre $name $placed_only]
    if {[llength $centre]} {
      $cell_inst setLocation {*}$centre
      $cell_inst setPlacementStatus PLACED
    }
  }
}
foreach name $added {
  if {[[inst $name] getPlacementStatus] eq "NONE"} {
    error "Inject ECO: $name has no placed neighbour"
  }
}
# The other new gates then move, in a few sweeps, to the mean place of every
# placed cell that they share a net with, new cells included, so that a
# chain of new gates lies along its way rather than at its start neighbours
for {set sweep 0} {$sweep < 8} {incr sweep} {
  foreach name $added {
    if {$name in $held_places} {
      continue
    }
    set centre [neighbours_centre $name 0]
    if {[llength $centre]} {
      [inst $name] setLocation {*}$centre
    }
  }
}

# Hold
# The new and changed paths are read before routing, first with the start's
# parasitics on the nets that the ECO keeps and none on its new nets, which
# errs early, and again after the slew repair below on the placement's
# estimate. Each round puts a delay cell ahead of every endpoint pin still
# under the target at some corner, on that pin's branch alone.
set hold_endpoints $touched_pins
foreach name $new_flops {
  lappend hold_endpoints $name/D $name/SI
}
set hold_endpoints [lsort -unique $hold_endpoints]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_cells {}
set hold_report [open $build/reports/${stage}_hold.txt w]
puts $hold_report "Written by eco/inject.tcl"
puts $hold_report "pass  round  endpoint  hold slack before (ps)  setup slack before (ps)  cell"

proc repair_hold {pass} {
  global hold_endpoints hold_target hold_rounds setup_floor delay_cells hold_cells hold_report added changed_nets
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    set rows {}
    foreach name $hold_endpoints {
      set pin [get_pins $name]
      set slack [worst_slack $pin min]
      if {$slack < $hold_target} {
        lappend rows [list $name $slack [worst_slack $pin max]]
      }
    }
    puts "Inject ECO: hold, $pass, round $round, [llength $rows] of [llength $hold_endpoints] endpoints under $hold_target ps"
    if {![llength $rows]} {
      return
    }
    foreach row $rows {
      lassign $row name slack setup
      set need [expr {$hold_target - $slack}]
      if {$setup < $setup_floor + $need} {
        puts $hold_report [format "%s  %d  %s  %.1f  %.1f  none: setup too short" $pass $round $name $slack $setup]
        continue
      }
      # HB1 to HB4 give about 13, 22, 32 and 42 ps at FF
      set index [expr {min(3, max(0, int(ceil($need / 10.0)) - 1))}]
      set cell [lindex $delay_cells $index]
      set pin [get_pins $name]
      set load [sta::sta_to_db_pin $pin]
      set origin [[$load getInst] getLocation]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]] \
        -buffer_name inject_hold -net_name inject_hold_net
      set buffer inject_hold_[llength $hold_cells]
      set hold_net [$load getNet]
      foreach iterm [$hold_net getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getInst] rename $buffer
          lappend changed_nets [[[[$iterm getInst] findITerm A] getNet] getName]
        }
      }
      $hold_net rename ${buffer}_net
      lappend changed_nets ${buffer}_net
      lappend hold_cells $buffer
      lappend added $buffer
      puts $hold_report [format "%s  %d  %s  %.1f  %.1f  %s %s" $pass $round $name $slack $setup $buffer $cell]
    }
  }
}
repair_hold extracted
puts "Inject ECO: [llength $hold_cells] delay cells"

# Placement
# Every cell of the start keeps its place: they are locked while the new
# cells are legalized into free sites beside them
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus LOCKED
}
# Two sites of room on each side of a new cell, so that the router reaches
# the pins of new cells placed side by side (end-of-line misses on M2
# between two new cells that no reroute could clear, in a trial without
# room and in one with a single site)
set_placement_padding -instances $added -left 2 -right 2
detailed_placement
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus $status
}
# Slew and load
# The ECO's nets cross the die (a toggle from the west edge to the framer, a
# pending flag back), and a first routed trial left 21 pins over the slew
# limit at SS, all on them. New loads of a start net far from its driver go
# behind a buffer of their own, so that the start's loads keep their wire.
# Then every net of the ECO is repaired alone on the placement's estimate
# (rsz::repair_net_cmd, 10% of slew and load margin). Nets driven by a cell
# of the start are left out, so no start cell is resized.
proc far_new_loads {net} {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[plain_name [[$iterm getInst] getName]] in $::added} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [plain_name [$driver getName]] in $::added || ![llength $loads]} {
    return {}
  }
  lassign [$driver getLocation] x0 y0
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  if {[ord::dbu_to_microns $far] < 20.0} {
    return {}
  }
  return [list $driver $loads]
}

set isolated 0
foreach name [lsort -unique $changed_nets] {
  set changed_net [$block findNet $name]
  if {$changed_net eq "NULL" || [$changed_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[string match *scan_en* $name] || [llength [$changed_net getITerms]] > 40} {
    continue
  }
  set found [far_new_loads $changed_net]
  if {![llength $found]} {
    continue
  }
  lassign $found driver loads
  lassign [$driver getLocation] x y
  set pins [lmap iterm $loads {get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name inject_branch -net_name inject_branch_net
  set buffer inject_branch_$isolated
  set branch_net [[[lindex $loads 0] getNet] getName]
  foreach iterm [[$block findNet $branch_net] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] rename $buffer
    }
  }
  [$block findNet $branch_net] rename ${buffer}_net
  lappend changed_nets ${buffer}_net
  lappend added $buffer
  incr isolated
}
puts "Inject ECO: $isolated start nets give their far new loads a buffer"

estimate_parasitics -placement
set repair_before [dict create]
foreach cell_inst [$block getInsts] {
  dict set repair_before [$cell_inst getName] 1
}
foreach name [lsort -unique $changed_nets] {
  set changed_net [$block findNet $name]
  if {$changed_net eq "NULL" || [$changed_net getSigType] in {POWER GROUND CLOCK} || [string match *scan_en* $name]} {
    continue
  }
  set driven_by_start 0
  foreach iterm [$changed_net getITerms] {
    if {[$iterm isOutputSignal] && ([dict exists $start_insts [[$iterm getInst] getName]] || \
        [string match inject_hold_* [[$iterm getInst] getName]])} {
      set driven_by_start 1
    }
  }
  if {$driven_by_start} {
    continue
  }
  set sta_net [sta::find_net [plain_name $name]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "Inject ECO: the timer has no net $name"
  }
  rsz::repair_net_cmd $sta_net [rsz::find_max_wire_length] 10 10
}
set repaired {}
foreach cell_inst [$block getInsts] {
  if {![dict exists $repair_before [$cell_inst getName]]} {
    set name [plain_name [$cell_inst getName]]
    lappend repaired $name
    lappend added $name
    foreach iterm [$cell_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend changed_nets [[$iterm getNet] getName]
      }
    }
  }
}
puts "Inject ECO: [llength $repaired] buffers from the slew and load repair"

# The repair can quicken a path as well as slow it, so hold is read again,
# now on the placement's estimate for every net
repair_hold estimated

# A delay cell slows its endpoint's setup paths too, by several times its
# fast-corner delay at SS, and the first pass read setup without the new
# nets' wire. On the estimate for every net, a delay cell whose endpoint is
# under the setup floor steps down a size at a time while the endpoint's
# hold stays at the target.
proc hold_cell_endpoint {buffer} {
  set cell_inst [inst $buffer]
  while {1} {
    set loads {}
    foreach iterm [[[$cell_inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "Inject ECO: delay cell [$cell_inst getName] drives [llength $loads] pins, not one"
    }
    set load [lindex $loads 0]
    set load_name [plain_name [[$load getInst] getName]]
    if {![string match inject_hold_* $load_name]} {
      return $load_name/[[$load getMTerm] getName]
    }
    set cell_inst [$load getInst]
  }
}

puts $hold_report "pass  endpoint  cell  setup slack (ps)  hold slack (ps)  change"
foreach buffer $hold_cells {
  set cell_inst [inst $buffer]
  set endpoint [hold_cell_endpoint $buffer]
  set pin [get_pins $endpoint]
  while {1} {
    set setup [worst_slack $pin max]
    set hold [worst_slack $pin min]
    set cell [[$cell_inst getMaster] getName]
    set index [lsearch $delay_cells $cell]
    if {$setup >= $setup_floor || $index <= 0} {
      puts $hold_report [format "setup  %s  %s %s  %.1f  %.1f  none" $endpoint $buffer $cell $setup $hold]
      break
    }
    set smaller [lindex $delay_cells [expr {$index - 1}]]
    $cell_inst swapMaster [$db findMaster $smaller]
    set smaller_hold [worst_slack $pin min]
    if {$smaller_hold < $hold_target} {
      $cell_inst swapMaster [$db findMaster $cell]
      puts $hold_report [format "setup  %s  %s %s  %.1f  %.1f  none: %s leaves hold at %.1f" \
        $endpoint $buffer $cell $setup $hold $smaller $smaller_hold]
      break
    }
    puts $hold_report [format "setup  %s  %s %s  %.1f  %.1f  to %s" $endpoint $buffer $cell $setup $hold $smaller]
  }
}
close $hold_report
puts "Inject ECO: [llength $hold_cells] delay cells in all"

# The repair's buffers are legalized as the first cells were
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus LOCKED
}
set_placement_padding -instances $added -left 2 -right 2
detailed_placement
dict for {name status} $start_insts {
  [$block findInst $name] setPlacementStatus $status
}
source $flow_dir/filler.tcl

set report [open $build/reports/${stage}_changes.txt w]
puts $report "Written by eco/inject.tcl: cells added by the injection ECO, with their places (um)"
foreach name $added {
  set cell_inst [inst $name]
  lassign [$cell_inst getLocation] x y
  puts $report [format "%-44s %-26s %8.3f %8.3f" $name [[$cell_inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report ""
puts $report "Pins of the start moved to new nets"
foreach pin $touched_pins {
  puts $report "  $pin"
}
close $report

# Routing
# The new and changed nets lose their wires, the global router gives them
# guides, and the detailed router routes them alone (flow/eco_route.tcl). A
# clock net that gains a flop is among them.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set changed_net [$block findNet $name]
  if {$changed_net ne "NULL" && [$changed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed_net getWire]
  }
}
puts "Inject ECO: [llength $changed_nets] nets lose their wires"
global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
source $flow_dir/eco_route.tcl
check_antennas -report_file $build/reports/${stage}_antenna.rpt
global_connect
write_db $build/$stage.odb
