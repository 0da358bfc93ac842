# Buffer trees on reset nets

# Split located pins into groups of at most size, cutting the longer side
# of each set in turn so that every group stays compact.
proc split_groups {pins size} {
  set count [llength $pins]
  if {$count <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $pins]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(ceil(double($count) * ($groups / 2) / $groups))}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

# Build the tree from the leaves up: each group of set and reset pins gets a
# buffer at its centre, and the buffers' inputs are the loads of the next
# level. The other loads (partition reset pins, gates that make another
# reset, plain logic) wait for the root, a buffer beside the driver, so
# that a second tree behind such a gate does not start from a leaf of this
# one. The tree is kept from repair, which would otherwise trade its
# buffers down for area.
proc build_buffer_tree {net_name driver_x driver_y fanout} {
  set loads {}
  set urgent {}
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set load [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]] $pin]
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend loads $load
    } else {
      lappend urgent $load
    }
  }
  if {[llength $urgent] >= $fanout} {
    set loads [concat $loads $urgent]
    set urgent {}
  }
  set levels 0
  set buffers {}
  while {1} {
    set root [expr {[llength $loads] + [llength $urgent] <= $fanout}]
    if {$root} {
      set groups [list [concat $loads $urgent]]
    } else {
      set groups [split_groups $loads $fanout]
    }
    set next {}
    foreach group $groups {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$root} {
        set x $driver_x
        set y $driver_y
      } else {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      }
      if {$span > 600} {
        set cell sg13g2_buf_16
      } elseif {$span > 150} {
        set cell sg13g2_buf_8
      } else {
        set cell sg13g2_buf_4
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 2}] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
      lappend buffers $buffer
      lappend next [list $x $y [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    set loads $next
    incr levels
    if {$root} break
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  puts "FLOW: reset net $net_name gets [llength $buffers] buffers in $levels levels"
}

# A reset net is one whose loads are mostly asynchronous set and reset
# pins. Those with more loads than two levels of fanout get a tree. Tie
# cells that hold the resets of flops without one are left to repair.
proc build_reset_trees {fanout} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $fanout * $fanout} continue
    set resets 0
    set driver ""
    set driver_cell ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
        set driver_cell [[[$iterm getInst] getMaster] getName]
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
    foreach port [$net getBTerms] {
      set driver [$port getBBox]
    }
    if {2 * $resets <= [llength $iterms] || $driver eq "" || [string match sg13g2_tie* $driver_cell]} continue
    build_buffer_tree [$net getName] [ord::dbu_to_microns [$driver xCenter]] \
      [ord::dbu_to_microns [$driver yCenter]] $fanout
  }
}
