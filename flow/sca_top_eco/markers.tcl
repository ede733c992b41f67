# ROUTING MARKERS OF THE RESET ROUNDS ECO
# Shared by the mend and the reroute stage, which read the detailed router's
# violation reports and route the nets in them again.

# Each violation of a report as {type nets}, supply nets included
proc marker_list {path} {
  if {![file exists $path]} {
    error "markers: no report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  set blocks [regexp -all -inline {violation type: [^\n]*\n[^\n]*} $text]
  foreach block $blocks {
    if {![regexp {violation type: ([^\n]*)\n\s*srcs:([^\n]*)} $block - type sources]} {
      error "markers: unread violation in $path: $block"
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    lappend markers [list [string trim $type] $nets]
  }
  if {[llength $blocks] != [regexp -all {violation type:} $text]} {
    error "markers: [regexp -all {violation type:} $text] violations in $path, [llength $blocks] read"
  }
  return $markers
}

# The nets that the ECO's stages made or connected: every net of a cell named
# eco_*, and the ones named in extra
proc marker_edited_nets {extra} {
  set edited [dict create]
  foreach name $extra {
    dict set edited $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set edited [$net getName] 1
      }
    }
  }
  return $edited
}

# The signal nets to route again for a report's violations. A violation
# between signal nets takes every net in it, the neighbours too, since a net
# routed again beside a neighbour's kept wires can meet them again. One with
# a supply net takes its edited nets only: the router's spacing between the
# rails and the pin stubs of the clock trunk's non-default rule is left, as
# on the frozen top. Returns {nets kept}, kept being the violations left.
proc marker_nets {markers edited} {
  set nets {}
  set kept 0
  foreach marker $markers {
    lassign $marker type names
    set signals [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
    if {[llength $signals] == 0} {
      incr kept
      continue
    }
    if {[llength $signals] < [llength $names]} {
      set take {}
      foreach name $signals {
        if {[dict exists $edited $name]} {
          lappend take $name
        }
      }
      if {[llength $take] == 0} {
        incr kept
        continue
      }
      set signals $take
    }
    foreach name $signals {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  return [list $nets $kept]
}

# The net loses its wires and guides, and gets one guide a layer, M1 to M7,
# over its pins' box grown by one gcell. The tiles' pins are on M5.
proc marker_guide {net} {
  set tech [[ord::get_db] getTech]
  set gcell 570
  if {[llength [$net getBTerms]]} {
    error "markers: [$net getName] reaches a port"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [odb::Rect]
  $box init [expr {(int([tcl::mathfunc::min {*}$xs] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::min {*}$ys] / $gcell) - 1) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$xs] / $gcell) + 2) * $gcell}] \
    [expr {(int([tcl::mathfunc::max {*}$ys] / $gcell) + 2) * $gcell}]
  foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    if {$above ne $layer} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
    }
  }
  puts "markers: guide [$net getName] over [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]"
}
