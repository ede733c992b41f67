set check "flat timing"
source scripts/own/flat_design.tcl

# LOOP REGISTERS
# Request, grant and pop: from the lanes' P registers through the arbiters
# to P, H, the queue read side, the pop flops and the arbiters' pointers.
# Accumulate: from B and the accumulators back to the accumulators and their
# written flags. Each loop ends on the enables of the clock gates of its
# registers too.
set loops {
  request_grant_pop {
    from {g_lane*.u_lane.request* g_lane*.u_lane.product_valid* g_lane*.u_lane.parity* g_lane*.u_lane.last*}
    to {g_lane*.u_lane.request* g_lane*.u_lane.product_valid* g_lane*.u_lane.product\[* g_lane*.u_lane.address*
        g_lane*.u_lane.parity* g_lane*.u_lane.last* g_lane*.u_lane.head_* g_lane*.u_lane.u_queue.read_pointer*
        g_lane*.u_lane.u_queue.count* g_lane*.u_lane.pop* g_port*.u_arbiter.above*}
  }
  accumulate {
    from {g_bank*.u_bank.accumulator* g_bank*.u_bank.written* g_bank*.u_bank.input_*}
    to {g_bank*.u_bank.accumulator* g_bank*.u_bank.written*}
  }
}

proc loop_cells {tile patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet [tile_pattern $tile $pattern]]
    if {![llength $found]} {
      fail "no cell matches $pattern in [expr {$tile eq "" ? $::level : $tile}]"
    }
    lappend cells {*}$found
  }
  return $cells
}

# Clock gates of a tile, each with the cells that its gated clock reaches
# through the tree's buffers
proc clock_gates {tile} {
  set gates {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" [tile_pattern $tile *]] {
    dict set gates $cell [clock_loads [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $gates
}

proc clock_loads {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      lappend found {*}[clock_loads [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# EXCEPTIONS
# An exception covers a loop when each of its -from and -to is absent,
# names clk, or names one of the loop's cells or their pins, and each
# -through names something inside a tile. A name given as text counts
# where it matches as a pattern.
proc names_of {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {_p_(Pin|Instance|Clock|Net|Port)$} $object -> type]} {
      set name [get_full_name $object]
      if {$type eq "Pin"} {
        set name [get_full_name [$object instance]]
      }
      lappend names $type $name
    } else {
      lappend names Name $object
    }
  }
  return $names
}

proc side_covers {objects cells} {
  if {![llength $objects]} {
    return 1
  }
  foreach {type name} [names_of $objects] {
    if {($type eq "Clock" && $name eq "clk") || ($type in {Pin Instance} && [dict exists $cells $name])} {
      return 1
    }
    if {$type eq "Name" && ([string match $name clk] || [llength [dict keys $cells $name]])} {
      return 1
    }
  }
  return 0
}

proc through_covers {throughs} {
  foreach objects $throughs {
    set inside 0
    foreach {type name} [names_of $objects] {
      if {$type ne "Port" && ($::level eq "sca_tile" || [string match g_tile*.u_tile/* $name])} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc covering_exceptions {from_cells to_cells} {
  set found {}
  foreach exception $::sdc_exceptions {
    lassign $exception command arguments site
    set from {}
    set to {}
    set throughs {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
        set objects [lindex $arguments [incr index]]
        switch $side {
          from { lappend from {*}$objects }
          to { lappend to {*}$objects }
          through { lappend throughs $objects }
        }
      }
    }
    if {[side_covers $from $from_cells] && [side_covers $to $to_cells] && [through_covers $throughs]} {
      lappend found "$command at $site"
    }
  }
  return $found
}

# LOOPS
set failed 0
foreach tile $tiles {
  set gates [clock_gates $tile]
  foreach {loop sides} $loops {
    set from [loop_cells $tile [dict get $sides from]]
    set to [loop_cells $tile [dict get $sides to]]
    set from_names [dict create {*}[join [lmap cell $from {list [get_full_name $cell] 1}]]]
    set to_names [dict create {*}[join [lmap cell $to {list [get_full_name $cell] 1}]]]
    dict for {gate loads} $gates {
      foreach load $loads {
        if {[dict exists $to_names $load]} {
          lappend to $gate
          dict set to_names [get_full_name $gate] 1
          break
        }
      }
    }
    set where [expr {$tile eq "" ? $level : $tile}]

    set covering [covering_exceptions $from_names $to_names]
    foreach exception $covering {
      puts "$where $loop: covered by $exception"
    }

    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "FAIL $where $loop: no constrained path"
      incr failed
      continue
    }
    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    set line "$where $loop: setup slack $slack ps, [llength $covering] exceptions,\
      [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
    if {[llength $covering] || [$end is_path_delay] || $slack < 0} {
      puts "FAIL $line"
      incr failed
    } else {
      puts "PASS $line"
    }
  }
}

# WHOLE DESIGN
foreach {side name} {max setup min hold} {
  set slack [ps [sta::worst_slack_cmd $side]]
  if {$slack < 0} {
    puts "FAIL $level: worst $name slack $slack ps"
    report_checks -path_delay $side -digits 1
    incr failed
  } else {
    puts "PASS $level: worst $name slack $slack ps"
  }
}

if {$failed} {
  fail "$failed items"
}
puts "PASS $check $level $corner"
