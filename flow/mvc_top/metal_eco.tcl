# Metal revision of mvc_top: the error clear on the base's spare cells

source flow/mvc_top/setup.tcl
source flow/mvc_top/clock.tcl
set ::clock_tree_built 1
set base $::env(FLOW_BASE)

# Each row names a spare cell, the signal it makes and the net on each of
# its pins. A net is one of:
#   NAME              a net of the revision, eco_NAME
#   port:PORT         the output of the port's input buffer
#   pin:INST/PIN      the base's net on that pin, read before any edit
#   net:NAME          a net of the base, by name
#   tiehi, tielo      the group's own tie cells
#   clock:CLOCK       the nearest leaf of the clock's tree with room for a sink
#   branch:CLOCK      the nearest net of the clock's tree one level above its
#                     leaves with room for a sink, for a local clock buffer
#   reset:INST        the nearest leaf of the reset tree behind INST's reset
#   select:NAME       a net of the base found by its function (below)
# The base's decode of word 0 (ID), 6 (STATUS) and 7 (INPUT_ERRORS), its
# read enable and its core reset synchronized to clk_apb are taken as they
# stand. The decode of word 7 is taken inverted and that of word 6 through
# a spare buffer, because their nets already drive 8 and 7 loads, against
# the kit's fanout limit of 8. flow/lib/base_nets.py finds them in
# the base's netlist by their truth tables, because their names change with
# every synthesis.
source $::env(FLOW_BASE_NETS)
set spare_uses {
  {spare_26_nor0    data_none_0             {A port:apb_pwdata[0] B port:apb_pwdata[1] Y data_none_0}}
  {spare_26_nor1    data_none_1             {A port:apb_pwdata[2] B port:apb_pwdata[3] Y data_none_1}}
  {spare_13_nor0    data_none_2             {A port:apb_pwdata[4] B port:apb_pwdata[5] Y data_none_2}}
  {spare_13_nor1    data_none_3             {A port:apb_pwdata[6] B port:apb_pwdata[7] Y data_none_3}}
  {spare_39_nor0    data_none_4             {A port:apb_pwdata[8] B port:apb_pwdata[9] Y data_none_4}}
  {spare_39_nor1    data_none_5             {A port:apb_pwdata[10] B port:apb_pwdata[11] Y data_none_5}}
  {spare_00_nor0    data_none_6             {A port:apb_pwdata[12] B port:apb_pwdata[13] Y data_none_6}}
  {spare_00_nor1    data_none_7             {A port:apb_pwdata[14] B port:apb_pwdata[15] Y data_none_7}}
  {spare_26_nand0   data_any_0              {A data_none_0 B data_none_1 Y data_any_0}}
  {spare_26_nand1   data_any_1              {A data_none_2 B data_none_3 Y data_any_1}}
  {spare_13_nand0   data_any_2              {A data_none_4 B data_none_5 Y data_any_2}}
  {spare_13_nand1   data_any_3              {A data_none_6 B data_none_7 Y data_any_3}}
  {spare_27_nor0    data_none_8             {A data_any_0 B data_any_1 Y data_none_8}}
  {spare_27_nor1    data_none_9             {A data_any_2 B data_any_3 Y data_none_9}}
  {spare_39_nand0   data_any                {A data_none_8 B data_none_9 Y data_any}}

  {spare_39_inv0    errors_select           {A select:errors_word_n Y errors_select}}
  {spare_00_buf0    status_select           {A select:status_word X status_select}}
  {spare_39_nand1   errors_write_n          {A errors_select B data_any Y errors_write_n}}
  {spare_00_nand0   status_write_n          {A status_select B port:apb_pwdata[1] Y status_write_n}}
  {spare_00_nand1   clear_select            {A errors_write_n B status_write_n Y clear_select}}
  {spare_26_and0    clear_write             {A clear_select B port:apb_pwrite X clear_write}}

  {spare_27_nand0   access_end_n            {A port:apb_penable B pin:u_regs.apb_pready$_DFF_PN0_/Q Y access_end_n}}
  {spare_27_nand1   setup_n                 {A port:apb_psel B access_end_n Y setup_n}}
  {spare_14_nor0    clear_idle              {A clear_request B clear_acknowledge_seen Y clear_idle}}
  {spare_14_nand0   clear_start_n           {A clear_write B clear_idle Y clear_start_n}}
  {spare_14_nor1    clear_start             {A setup_n B clear_start_n Y clear_start}}
  {spare_14_buf0    clear_start_root        {A clear_start X clear_start_root}}
  {spare_13_driver0 clear_start_west        {A clear_start_root X clear_start_west}}
  {spare_27_driver0 clear_start_middle      {A clear_start_root X clear_start_middle}}
  {spare_15_driver0 clear_start_east        {A clear_start_root X clear_start_east}}
  {spare_14_nand1   handshake_n             {A clear_request B clear_acknowledge_seen Y handshake_n}}
  {spare_13_and0    clear_busy              {A select:core_reset B handshake_n X clear_busy}}
  {spare_40_nand0   clear_wait_n            {A clear_write B clear_busy Y clear_wait_n}}
  {spare_39_and0    ready_next              {A pin:u_regs.apb_pready$_DFF_PN0_/D B clear_wait_n X ready_next}}

  {spare_26_or0     request_next            {A clear_start_root B clear_request X request_next}}
  {spare_00_and0    clear_rst_n             {A reset:u_regs.apb_pready$_DFF_PN0_ B select:core_reset X clear_rst_n}}
  {spare_26_driver0 clock_apb_0             {A branch:clk_apb X clock_apb_0}}
  {spare_00_driver0 clock_apb_1             {A branch:clk_apb X clock_apb_1}}
  {spare_39_driver0 clock_apb_2             {A branch:clk_apb X clock_apb_2}}
  {spare_40_driver0 clock_apb_3             {A branch:clk_apb X clock_apb_3}}
  {spare_01_buf0    clock_apb_4             {A branch:clk_apb X clock_apb_4}}
  {spare_41_driver0 clock_apb_5             {A branch:clk_apb X clock_apb_5}}
  {spare_26_flop0   clear_request           {CLK clock_apb_0 RESET_B clear_rst_n D request_next SCD tielo
                                             SCE clear_acknowledge_seen Q clear_request}}
  {spare_26_flop1   clear_acknowledge_sync1 {CLK clock_apb_0 RESET_B reset:u_regs.apb_pready$_DFF_PN0_
                                             D clear_acknowledge SCD tielo SCE tielo Q clear_acknowledge_sync1}}
  {spare_13_flop0   clear_acknowledge_seen  {CLK clock_apb_0 RESET_B reset:u_regs.apb_pready$_DFF_PN0_
                                             D clear_acknowledge_sync1 SCD tielo SCE tielo Q clear_acknowledge_seen}}

  {spare_40_nand1   id_read_n               {A select:read_access B select:id_word Y id_read_n}}
  {spare_13_inv0    id_read                 {A id_read_n Y id_read}}
  {spare_27_and0    read_next_0             {A pin:u_regs.apb_prdata[0]$_DFFE_PN0P_/D B id_read_n X read_next_0}}
  {spare_13_or0     read_next_1             {A pin:u_regs.apb_prdata[1]$_DFFE_PN0P_/D B id_read X read_next_1}}

  {spare_13_flop1   clear_status            {CLK clock_apb_0 RESET_B tiehi D clear_status SCD status_select
                                             SCE clear_start_west Q clear_status}}
  {spare_27_flop0   clear_mask_0            {CLK clock_apb_3 RESET_B tiehi D clear_mask_0 SCD port:apb_pwdata[0]
                                             SCE clear_start_middle Q clear_mask_0}}
  {spare_27_flop1   clear_mask_1            {CLK clock_apb_3 RESET_B tiehi D clear_mask_1 SCD port:apb_pwdata[1]
                                             SCE clear_start_middle Q clear_mask_1}}
  {spare_14_flop0   clear_mask_2            {CLK clock_apb_4 RESET_B tiehi D clear_mask_2 SCD port:apb_pwdata[2]
                                             SCE clear_start_middle Q clear_mask_2}}
  {spare_14_flop1   clear_mask_3            {CLK clock_apb_4 RESET_B tiehi D clear_mask_3 SCD port:apb_pwdata[3]
                                             SCE clear_start_middle Q clear_mask_3}}
  {spare_40_flop0   clear_mask_4            {CLK clock_apb_3 RESET_B tiehi D clear_mask_4 SCD port:apb_pwdata[4]
                                             SCE clear_start_middle Q clear_mask_4}}
  {spare_40_flop1   clear_mask_5            {CLK clock_apb_3 RESET_B tiehi D clear_mask_5 SCD port:apb_pwdata[5]
                                             SCE clear_start_middle Q clear_mask_5}}
  {spare_39_flop0   clear_mask_6            {CLK clock_apb_2 RESET_B tiehi D clear_mask_6 SCD port:apb_pwdata[6]
                                             SCE clear_start_west Q clear_mask_6}}
  {spare_39_flop1   clear_mask_7            {CLK clock_apb_2 RESET_B tiehi D clear_mask_7 SCD port:apb_pwdata[7]
                                             SCE clear_start_west Q clear_mask_7}}
  {spare_01_flop0   clear_mask_8            {CLK clock_apb_4 RESET_B tiehi D clear_mask_8 SCD port:apb_pwdata[8]
                                             SCE clear_start_west Q clear_mask_8}}
  {spare_01_flop1   clear_mask_9            {CLK clock_apb_4 RESET_B tiehi D clear_mask_9 SCD port:apb_pwdata[9]
                                             SCE clear_start_west Q clear_mask_9}}
  {spare_00_flop0   clear_mask_10           {CLK clock_apb_1 RESET_B tiehi D clear_mask_10 SCD port:apb_pwdata[10]
                                             SCE clear_start_west Q clear_mask_10}}
  {spare_00_flop1   clear_mask_11           {CLK clock_apb_1 RESET_B tiehi D clear_mask_11 SCD port:apb_pwdata[11]
                                             SCE clear_start_west Q clear_mask_11}}
  {spare_28_flop0   clear_mask_12           {CLK clock_apb_5 RESET_B tiehi D clear_mask_12 SCD port:apb_pwdata[12]
                                             SCE clear_start_east Q clear_mask_12}}
  {spare_28_flop1   clear_mask_13           {CLK clock_apb_5 RESET_B tiehi D clear_mask_13 SCD port:apb_pwdata[13]
                                             SCE clear_start_east Q clear_mask_13}}
  {spare_15_flop0   clear_mask_14           {CLK clock_apb_5 RESET_B tiehi D clear_mask_14 SCD port:apb_pwdata[14]
                                             SCE clear_start_east Q clear_mask_14}}
  {spare_15_flop1   clear_mask_15           {CLK clock_apb_5 RESET_B tiehi D clear_mask_15 SCD port:apb_pwdata[15]
                                             SCE clear_start_east Q clear_mask_15}}

  {spare_29_buf0    clock_core_0            {A branch:clk_core X clock_core_0}}
  {spare_42_flop0   clear_request_sync1     {CLK clock_core_0 RESET_B reset:u_regs.u_core_copy.request$_DFF_PN0_
                                             D clear_request SCD tielo SCE tielo Q clear_request_sync1}}
  {spare_42_flop1   clear_request_seen      {CLK clock_core_0 RESET_B reset:u_regs.u_core_copy.request$_DFF_PN0_
                                             D clear_request_sync1 SCD tielo SCE tielo Q clear_request_seen}}
  {spare_29_flop0   clear_acknowledge       {CLK clock_core_0 RESET_B reset:u_regs.u_core_copy.request$_DFF_PN0_
                                             D clear_request_seen SCD tielo SCE tielo Q clear_acknowledge}}
  {spare_42_inv0    request_seen_n          {A clear_request_seen Y request_seen_n}}
  {spare_42_or0     clear_now_n             {A request_seen_n B clear_acknowledge X clear_now_n}}
  {spare_42_nor0    clear_errors            {A clear_now_n B clear_status Y clear_errors}}
  {spare_42_buf0    clear_errors_root       {A clear_errors X clear_errors_root}}
  {spare_28_driver0 clear_errors_west       {A clear_errors_root X clear_errors_west}}
  {spare_42_driver0 clear_errors_middle     {A clear_errors_root X clear_errors_middle}}
  {spare_43_driver0 clear_errors_east       {A clear_errors_root X clear_errors_east}}
  {spare_42_inv1    clear_status_n          {A clear_status Y clear_status_n}}
  {spare_42_nor1    clear_axi_error         {A clear_now_n B clear_status_n Y clear_axi_error}}
  {spare_29_driver0 clear_axi_error_buffered {A clear_axi_error X clear_axi_error_buffered}}

  {spare_28_nand0   keep_error_0_n          {A clear_mask_0 B clear_errors_west Y keep_error_0_n}}
  {spare_28_and0    kept_error_0            {A pin:u_sched.input_errors[0]$_DFF_PN0_/Q B keep_error_0_n X kept_error_0}}
  {spare_28_nand1   keep_error_1_n          {A clear_mask_1 B clear_errors_west Y keep_error_1_n}}
  {spare_28_mux0    kept_error_1            {S keep_error_1_n A0 tielo A1 pin:u_sched.input_errors[1]$_DFF_PN0_/Q X kept_error_1}}
  {spare_41_nand0   keep_error_2_n          {A clear_mask_2 B clear_errors_west Y keep_error_2_n}}
  {spare_41_and0    kept_error_2            {A pin:u_sched.input_errors[2]$_DFF_PN0_/Q B keep_error_2_n X kept_error_2}}
  {spare_41_nand1   keep_error_3_n          {A clear_mask_3 B clear_errors_west Y keep_error_3_n}}
  {spare_41_mux0    kept_error_3            {S keep_error_3_n A0 tielo A1 pin:u_sched.input_errors[3]$_DFF_PN0_/Q X kept_error_3}}
  {spare_42_nand0   keep_error_4_n          {A clear_mask_4 B clear_errors_middle Y keep_error_4_n}}
  {spare_42_and0    kept_error_4            {A pin:u_sched.input_errors[4]$_DFF_PN0_/Q B keep_error_4_n X kept_error_4}}
  {spare_42_nand1   keep_error_5_n          {A clear_mask_5 B clear_errors_middle Y keep_error_5_n}}
  {spare_42_mux0    kept_error_5            {S keep_error_5_n A0 tielo A1 pin:u_sched.input_errors[5]$_DFF_PN0_/Q X kept_error_5}}
  {spare_29_nand0   keep_error_6_n          {A clear_mask_6 B clear_errors_middle Y keep_error_6_n}}
  {spare_29_and0    kept_error_6            {A pin:u_sched.input_errors[6]$_DFF_PN0_/Q B keep_error_6_n X kept_error_6}}
  {spare_29_nand1   keep_error_7_n          {A clear_mask_7 B clear_errors_middle Y keep_error_7_n}}
  {spare_29_mux0    kept_error_7            {S keep_error_7_n A0 tielo A1 pin:u_sched.input_errors[7]$_DFF_PN0_/Q X kept_error_7}}
  {spare_16_nand0   keep_error_8_n          {A clear_mask_8 B clear_errors_middle Y keep_error_8_n}}
  {spare_16_and0    kept_error_8            {A pin:u_sched.input_errors[8]$_DFF_PN0_/Q B keep_error_8_n X kept_error_8}}
  {spare_01_driver0 clear_mask_9_far        {A clear_mask_9 X clear_mask_9_far}}
  {spare_43_nand0   keep_error_9_n          {A clear_mask_9_far B clear_errors_east Y keep_error_9_n}}
  {spare_43_and0    kept_error_9            {A pin:u_sched.input_errors[9]$_DFF_PN0_/Q B keep_error_9_n X kept_error_9}}
  {spare_16_nand1   keep_error_10_n         {A clear_mask_10 B clear_errors_middle Y keep_error_10_n}}
  {spare_16_mux0    kept_error_10           {S keep_error_10_n A0 tielo A1 pin:u_sched.input_errors[10]$_DFF_PN0_/Q X kept_error_10}}
  {spare_15_nand0   keep_error_11_n         {A clear_mask_11 B clear_errors_west Y keep_error_11_n}}
  {spare_15_and0    kept_error_11           {A pin:u_sched.input_errors[11]$_DFF_PN0_/Q B keep_error_11_n X kept_error_11}}
  {spare_43_nand1   keep_error_12_n         {A clear_mask_12 B clear_errors_east Y keep_error_12_n}}
  {spare_43_mux0    kept_error_12           {S keep_error_12_n A0 tielo A1 pin:u_sched.input_errors[12]$_DFF_PN0_/Q X kept_error_12}}
  {spare_30_nand0   keep_error_13_n         {A clear_mask_13 B clear_errors_east Y keep_error_13_n}}
  {spare_30_and0    kept_error_13           {A pin:u_sched.input_errors[13]$_DFF_PN0_/Q B keep_error_13_n X kept_error_13}}
  {spare_30_nand1   keep_error_14_n         {A clear_mask_14 B clear_errors_east Y keep_error_14_n}}
  {spare_30_mux0    kept_error_14           {S keep_error_14_n A0 tielo A1 pin:u_sched.input_errors[14]$_DFF_PN0_/Q X kept_error_14}}
  {spare_17_nand0   keep_error_15_n         {A clear_mask_15 B clear_errors_east Y keep_error_15_n}}
  {spare_17_and0    kept_error_15           {A pin:u_sched.input_errors[15]$_DFF_PN0_/Q B keep_error_15_n X kept_error_15}}
  {spare_14_driver0 clear_mask_1_far        {A clear_mask_1 X clear_mask_1_far}}
  {spare_06_driver0 clear_axi_error_far     {A clear_axi_error_buffered X clear_axi_error_far}}
  {spare_06_nand0   keep_axi_error_n        {A clear_mask_1_far B clear_axi_error_far Y keep_axi_error_n}}
  {spare_06_and0    kept_axi_error          {A pin:u_axi.axi_error$_DFFE_PN0P_/Q B keep_axi_error_n X kept_axi_error}}
}

# Pins of the base logic that move to a net of the revision. A sticky
# bit's own feedback into its next-state logic goes through its clear, and
# the ready and ID read data get the new terms.
set base_rewires {
  {feedback u_sched.input_errors[0]$_DFF_PN0_ kept_error_0}
  {feedback u_sched.input_errors[1]$_DFF_PN0_ kept_error_1}
  {feedback u_sched.input_errors[2]$_DFF_PN0_ kept_error_2}
  {feedback u_sched.input_errors[3]$_DFF_PN0_ kept_error_3}
  {feedback u_sched.input_errors[4]$_DFF_PN0_ kept_error_4}
  {feedback u_sched.input_errors[5]$_DFF_PN0_ kept_error_5}
  {feedback u_sched.input_errors[6]$_DFF_PN0_ kept_error_6}
  {feedback u_sched.input_errors[7]$_DFF_PN0_ kept_error_7}
  {feedback u_sched.input_errors[8]$_DFF_PN0_ kept_error_8}
  {feedback u_sched.input_errors[9]$_DFF_PN0_ kept_error_9}
  {feedback u_sched.input_errors[10]$_DFF_PN0_ kept_error_10}
  {feedback u_sched.input_errors[11]$_DFF_PN0_ kept_error_11}
  {feedback u_sched.input_errors[12]$_DFF_PN0_ kept_error_12}
  {feedback u_sched.input_errors[13]$_DFF_PN0_ kept_error_13}
  {feedback u_sched.input_errors[14]$_DFF_PN0_ kept_error_14}
  {feedback u_sched.input_errors[15]$_DFF_PN0_ kept_error_15}
  {feedback u_axi.axi_error$_DFFE_PN0P_ kept_axi_error}
  {pin u_regs.apb_pready$_DFF_PN0_ D ready_next}
  {pin u_regs.apb_prdata[0]$_DFFE_PN0P_ D read_next_0}
  {pin u_regs.apb_prdata[1]$_DFFE_PN0P_ D read_next_1}
}

define_corners slow fast
foreach lef $lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/closure.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets of a buffer tree below a root net, each with the number of loads
# that are not buffers of the tree. With inner set, the nets that drive
# only buffers of the tree come too, with no such loads.
proc tree_leaves {root {inner 0}} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [[find_iterm $inst X] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $inner} {
      dict set leaves $net $sinks
    }
  }
  return $leaves
}

# The first net above a buffer tree
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[find_iterm [$driver getInst] A] getNet]
  }
}

proc distance {inst net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set here [$inst getBBox]
  return [expr {abs([$box xCenter] - [$here xCenter]) + abs([$box yCenter] - [$here yCenter])}]
}

# The nearest leaf with fewer than the kit's 8 loads, which then takes one
# more
array set leaf_loads {}
proc nearest_leaf {tree leaves inst} {
  set best ""
  dict for {net sinks} $leaves {
    if {![info exists ::leaf_loads($net)]} {
      set ::leaf_loads($net) [input_count $net]
    }
    if {$::leaf_loads($net) >= 8} continue
    set length [distance $inst $net]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no leaf of $tree has room for [$inst getName]"
  }
  incr ::leaf_loads($best)
  puts "FLOW: [$inst getName] on [$best getName], [ord::dbu_to_microns $best_length] um away"
  return $best
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      return [[find_iterm $inst X] getNet]
    }
  }
  error "port $port has no input buffer"
}

proc eco_net {name} {
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  return $net
}

# Trees of the clocks and of the base's resets. A spare flop's clock comes
# from one of the tree builder's leaves that clocks registers alone. The
# leaves of the partitions' clock pins arrive 3 ns early, and the closure
# stage hung single registers behind delaying buffers.
proc register_leaf {net} {
  if {![string match clknet_* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    # A leaf of clock gates arrives a gate and a subtree early
    if {![regexp {^sg13g2_(sdf|df)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
foreach clock {clk_apb clk_core} {
  set clock_leaves($clock) {}
  set clock_branches($clock) {}
  dict for {net sinks} [tree_leaves [[$block findBTerm $clock] getNet] 1] {
    if {$sinks > 0} {
      if {[register_leaf $net]} {
        dict set clock_leaves($clock) $net $sinks
      }
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[register_leaf [[find_iterm [$iterm getInst] X] getNet]]} {
        dict set clock_branches($clock) $net 0
        break
      }
    }
  }
}
# A reset can come from any net of its tree, since its leaves may all
# have their 8 loads.
proc reset_leaves {inst_name} {
  set root [tree_root [[find_iterm [find_inst $inst_name] RESET_B] getNet]]
  if {![info exists ::reset_trees($root)]} {
    set ::reset_trees($root) [tree_leaves $root 1]
  }
  return $::reset_trees($root)
}

# The base's nets on named pins, before any pin moves
set base_pins {}
foreach use $spare_uses {
  foreach {pin reference} [lindex $use 2] {
    if {[regexp {^pin:(.*)/(\w+)$} $reference -> inst_name pin_name]} {
      dict set base_pins $reference [[find_iterm [find_inst $inst_name] $pin_name] getNet]
    }
  }
}

proc resolve {reference inst} {
  set group [regsub {_[a-z]+[0-9]$} [$inst getName] ""]
  switch -regexp -matchvar match -- $reference {
    {^port:(.*)$} { return [port_net [lindex $match 1]] }
    {^pin:} { return [dict get $::base_pins $reference] }
    {^net:(.*)$} {
      set net [$::block findNet [lindex $match 1]]
      if {$net eq "NULL"} {
        error "no net [lindex $match 1] in the base"
      }
      return $net
    }
    {^select:(.*)$} {
      set net [$::block findNet [set ::[lindex $match 1]]]
      if {$net eq "NULL"} {
        error "no net [set ::[lindex $match 1]] in the base"
      }
      return $net
    }
    {^tielo$} { return [$::block findNet ${group}_tie] }
    {^tiehi$} {
      set iterm [find_iterm [find_inst ${group}_tiehi0] L_HI]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block ${group}_one]
      }
      return [$iterm getNet]
    }
    {^clock:(.*)$} {
      return [nearest_leaf [lindex $match 1] $::clock_leaves([lindex $match 1]) $inst]
    }
    {^branch:(.*)$} {
      return [nearest_leaf [lindex $match 1] $::clock_branches([lindex $match 1]) $inst]
    }
    {^reset:(.*)$} {
      return [nearest_leaf "the reset of [lindex $match 1]" [reset_leaves [lindex $match 1]] $inst]
    }
    default { return [eco_net $reference] }
  }
}

# Spares and their tie nets are kept from the optimizers, and must be
# released before their pins can move
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set touched_dont_touch {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend touched_dont_touch $net
    $net setDoNotTouch 0
  }
}

set before [net_shapes]
global_route -start_incremental

# Spares into the logic
set used {}
foreach use $spare_uses {
  lassign $use inst_name signal pins
  set inst [find_inst $inst_name]
  if {[dict exists $used $inst_name]} {
    error "$inst_name is used twice"
  }
  dict set used $inst_name $signal
  foreach {pin reference} $pins {
    set iterm [find_iterm $inst $pin]
    set net [resolve $reference $inst]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
puts "FLOW: [dict size $used] spare cells used"
foreach net [$block getNets] {
  if {[string match eco_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# Base pins onto the revision's nets
foreach rewire $base_rewires {
  switch [lindex $rewire 0] {
    feedback {
      lassign $rewire -> flop_name signal
      set flop [find_inst $flop_name]
      # Repair may have put buffers on the state and hold buffers ahead of D
      set state [dict keys [tree_leaves [[find_iterm $flop Q] getNet]]]

      # Synthesis may take the state in a gate a few levels ahead of D, so
      # the next-state cone is searched, and the state must enter it once
      set taps {}
      set seen {}
      set level [list [[[find_iterm $flop D] getNet] getFirstOutput]]
      for {set depth 0} {$depth < 4 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach driver $level {
          set inst [$driver getInst]
          if {$inst in $seen || [[$inst getMaster] isSequential]} continue
          lappend seen $inst
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getNet] in $state} {
              lappend taps $iterm
            } elseif {[set source [[$iterm getNet] getFirstOutput]] ne "NULL"} {
              lappend next $source
            }
          }
        }
        set level $next
      }
      if {[llength $taps] != 1} {
        error "the next-state logic of $flop_name takes its state [llength $taps] times"
      }
      set tap [lindex $taps 0]
      $tap disconnect
      $tap connect [eco_net $signal]
    }
    pin {
      lassign $rewire -> inst_name pin signal
      set iterm [find_iterm [find_inst $inst_name] $pin]
      $iterm disconnect
      $iterm connect [eco_net $signal]
    }
  }
}

# Every net of the revision has one driver and a load
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [input_count $net] == 0} {
    error "net [$net getName] has $drivers drivers and [input_count $net] loads"
  }
}

foreach net $touched_dont_touch {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

route_touched_nets $before $build/eco_drc.rpt

# Timing on the revision's own extraction, scaled as sign-off scales it
set_parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_corner_parasitics $build/eco.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
report_corner_slack $build/eco_slack.txt {slow fast}
set endpoints {}
foreach rewire $base_rewires {
  lappend endpoints [get_pins [lindex $rewire 1]/D]
}
foreach {inst_name signal} $used {
  if {[string match *flop* $inst_name]} {
    lappend endpoints [get_pins $inst_name/D] [get_pins $inst_name/SCD] [get_pins $inst_name/SCE]
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -scene $corner -path_delay $delay -to $endpoints -group_path_count 10 \
      -fields {slew cap fanout} -digits 3 >> $build/eco_paths.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.txt
check_antennas -report_file $build/eco_antenna.rpt
detailed_route -check_only -output_drc $build/eco_drc.rpt

write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v
