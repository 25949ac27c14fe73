# Floorplan and scan targets, held against the layout and the flow's settings (openroad -exit -no_init)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dir [setting LAYOUT_DIR build/layout]
set placed_def [setting TARGET_PLACED_DEF $layout_dir/detail.def]
set floorplan_def [setting TARGET_FLOORPLAN_DEF $layout_dir/taps.def]
set flow_dir [setting TARGET_FLOW_DIR flow]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

set aspect 1.5
set aspect_tolerance 0.01
set die_aspect_tolerance 0.001
set utilization 66.0
set utilization_tolerance 0.5
set halo_limit 1.0
set chains 48
set top_level 7
# A gap between macros or beside one that is narrower than this holds rows too short
# for a tap, so it must be kept clear of cells.
set channel_limit 14.0

set results {}
proc report {item pass text} {
  lappend ::results $pass
  puts [format "%-4s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}

# Each DEF goes into a database of its own
proc load_def {path} {
  if {![file readable $path]} {
    error "no DEF at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    odb::read_lef $db $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    odb::read_lef $db $::platform/lef/$macro.lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The core is where rows were laid: the rows left after the cut, and the macros that replaced them.
proc core_of {block} {
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [box_of [$row getBBox]]
  }
  foreach inst [macros_of $block] {
    if {[$inst isPlaced]} {
      lappend boxes [box_of [$inst getBBox]]
    }
  }
  if {![llength $boxes]} {
    error "no rows"
  }
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set left [expr {min($left, $x1)}]
    set bottom [expr {min($bottom, $y1)}]
    set right [expr {max($right, $x2)}]
    set top [expr {max($top, $y2)}]
  }
  return [list $left $bottom $right $top]
}

# Area of the part of a rectangle that a set of rectangles covers
proc covered_area {target boxes} {
  lassign $target left bottom right top
  set xs [list $left $right]
  set ys [list $bottom $top]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach box $clipped {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $xa && $x2 >= $xb && $y1 <= $ya && $y2 >= $yb} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Each item runs in a scope of its own, with the settings above.
proc evaluate {item script} {
  set shared {placed floorplan placed_def floorplan_def flow_dir aspect aspect_tolerance die_aspect_tolerance utilization
              utilization_tolerance halo_limit chains top_level channel_limit}
  if {[catch {apply [list {} "global [join $shared]\n$script"]} message]} {
    report $item 0 "cannot be evaluated: $message"
  }
}

# layouts
set placed ""
set floorplan ""
if {[catch {set placed [load_def $placed_def]} message]} {
  puts "placed layout: $message"
}
if {[catch {set floorplan [load_def $floorplan_def]} message]} {
  puts "first floorplan: $message"
}
proc need {block what} {
  if {$block eq ""} {
    error "the $what DEF could not be read"
  }
}

# outline
evaluate outline {
  need $placed placed
  lassign [core_of $placed] left bottom right top
  set width [microns $placed [expr {$right - $left}]]
  set height [microns $placed [expr {$top - $bottom}]]
  set ratio [expr {$height / $width}]
  report outline [expr {abs($ratio / $aspect - 1.0) <= $aspect_tolerance}] \
    [format "core %.3f x %.3f um, height %.4f times the width (%.1f within %.0f%%)" \
      $width $height $ratio $aspect [expr {100 * $aspect_tolerance}]]
}

# The die is the outline that chip integration reserves, so its own ratio is held tighter.
evaluate die {
  need $placed placed
  lassign [box_of [$placed getDieArea]] left bottom right top
  set width [microns $placed [expr {$right - $left}]]
  set height [microns $placed [expr {$top - $bottom}]]
  set ratio [expr {$height / $width}]
  report die [expr {abs($ratio / $aspect - 1.0) <= $die_aspect_tolerance}] \
    [format "die %.3f x %.3f um (%.1f um2), height %.4f times the width (%.1f within %.1f%%)" \
      $width $height [expr {$width * $height}] $ratio $aspect [expr {100 * $die_aspect_tolerance}]]
}

# utilization at the first floorplan
evaluate utilization {
  need $floorplan "first floorplan"
  lassign [core_of $floorplan] left bottom right top
  set dbu [$floorplan getDbUnitsPerMicron]
  set core [expr {double($right - $left) * ($top - $bottom) / ($dbu * $dbu)}]
  array set area {cells 0.0 taps 0.0 macros 0.0}
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind taps
    } else {
      set kind cells
    }
    set area($kind) [expr {$area($kind) + $size}]
  }
  if {$area(taps) == 0.0} {
    error "[file tail $floorplan_def] has no taps yet"
  }
  set used [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core}]
  report utilization [expr {abs($used - $utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2; %.0f%% within %.1f point)" \
      $used $area(cells) $area(taps) $area(macros) $core $utilization $utilization_tolerance]
}

# halos
evaluate halos {
  need $placed placed
  set macros [macros_of $placed]
  if {![llength $macros]} {
    error "no macros"
  }
  set largest 0.0
  set over {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    foreach side [box_of $halo] {
      set largest [expr {max($largest, [microns $placed $side])}]
    }
    if {[microns $placed [tcl::mathfunc::max {*}[box_of $halo]]] > $halo_limit + 1e-6} {
      lappend over [$inst getName]
    }
  }
  report halos [expr {![llength $over]}] [format "widest halo %.3f um on %d macros (at most %.1f)%s" \
    $largest [llength $macros] $halo_limit [expr {[llength $over] ? ", over on [lrange $over 0 3]" : ""}]]
}

# placement blockages over the macro channels
evaluate channels {
  need $placed placed
  set dbu [$placed getDbUnitsPerMicron]
  set limit [expr {round($channel_limit * $dbu)}]
  set boxes {}
  foreach inst [macros_of $placed] {
    lappend boxes [box_of [$inst getBBox]]
  }
  set keepouts {}
  foreach blockage [$placed getBlockages] {
    if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100)} {
      lappend keepouts [box_of [$blockage getBBox]]
    }
  }
  foreach inst [macros_of $placed] {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [box_of [$inst getBBox]] x1 y1 x2 y2
      lassign [box_of $halo] left bottom right top
      lappend keepouts [list [expr {$x1 - $left}] [expr {$y1 - $bottom}] [expr {$x2 + $right}] [expr {$y2 + $top}]]
    }
  }

  # Gaps between facing macro edges, and between a macro and the west or east core edge
  lassign [core_of $placed] core_left core_bottom core_right core_top
  set gaps {}
  foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $boxes {
      lassign $b bx1 by1 bx2 by2
      set low [expr {max($ay1, $by1)}]
      set high [expr {min($ay2, $by2)}]
      if {$high > $low && $bx1 > $ax2 && $bx1 - $ax2 < $limit} {
        lappend gaps [list $ax2 $low $bx1 $high]
      }
      set low [expr {max($ax1, $bx1)}]
      set high [expr {min($ax2, $bx2)}]
      if {$high > $low && $by1 > $ay2 && $by1 - $ay2 < $limit} {
        lappend gaps [list $low $ay2 $high $by1]
      }
    }
    foreach gap [list [list $core_left $ay1 $ax1 $ay2] [list $ax2 $ay1 $core_right $ay2]] {
      lassign $gap x1 y1 x2 y2
      if {$x2 > $x1 && $x2 - $x1 < $limit} {
        lappend gaps $gap
      }
    }
  }

  # A gap that another macro fills is no channel.
  set channels {}
  set open {}
  set area 0.0
  foreach gap [lsort -unique $gaps] {
    set free [expr {double([lindex $gap 2] - [lindex $gap 0]) * ([lindex $gap 3] - [lindex $gap 1])}]
    set free [expr {$free - [covered_area $gap $boxes]}]
    if {$free <= 0} {
      continue
    }
    lappend channels $gap
    set area [expr {$area + $free}]
    set bare [expr {$free - [covered_area $gap [concat $boxes $keepouts]]}]
    if {$bare > 0} {
      lappend open [format "(%.2f %.2f) %.2f um2" [microns $placed [lindex $gap 0]] [microns $placed [lindex $gap 1]] \
        [expr {$bare / ($dbu * $dbu)}]]
    }
  }
  if {![llength $channels]} {
    error "no channel narrower than $channel_limit um found beside [llength $boxes] macros"
  }
  report channels [expr {![llength $open]}] [format "%d channels of %.1f um2 under hard placement blockages or halos%s" \
    [llength $channels] [expr {$area / ($dbu * $dbu)}] [expr {[llength $open] ? ", open at [lrange $open 0 2]" : ""}]]
}

# pin sides and layers, and lane order
proc pin_place {block bterm} {
  set die [box_of [$block getDieArea]]
  lassign $die left bottom right top
  set sides {}
  set layers {}
  set centre {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x1 y1 x2 y2
      lappend layers [[$box getTechLayer] getName]
      lappend centre [expr {($y1 + $y2) / 2.0}]
      if {$x1 <= $left} { lappend sides west }
      if {$x2 >= $right} { lappend sides east }
      if {$y2 >= $top} { lappend sides north }
      if {$y1 <= $bottom} { lappend sides south }
    }
  }
  return [list [lsort -unique $sides] [lsort -unique $layers] $centre]
}

evaluate pins {
  need $placed placed
  set misses {}
  set count 0
  foreach bterm [$placed getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [pin_place $placed $bterm] sides layers
    if {[regexp {^(lkp|hdr)_} $name -> interface]} {
      set side [expr {$interface eq "lkp" ? "west" : "east"}]
      set allowed {M4 M6}
    } elseif {[regexp {^(clk|rst_n|pclk|presetn|apb_.*|scan_.*)$} $name]} {
      set side north
      set allowed {M5}
    } else {
      lappend misses "$name has no planned edge"
      continue
    }
    if {![llength $sides]} {
      lappend misses "$name is not placed on an edge"
    } elseif {$sides ne $side} {
      lappend misses "$name on [join $sides /], not $side"
    }
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend misses "$name on $layer, not [join $allowed /]"
      }
    }
  }
  report pins [expr {![llength $misses]}] [format "%d signal pins%s" $count \
    [expr {[llength $misses] ? ", [llength $misses] misplaced: [join [lrange $misses 0 3] {; }]" : " on their edges and layers"}]]
}

evaluate lanes {
  need $placed placed
  set lanes 0
  while {[$placed findBTerm "lkp_valid\[$lanes\]"] ne "NULL"} {
    incr lanes
  }
  if {$lanes < 1} {
    error "no lkp_valid port"
  }
  set misses {}
  foreach {interface width} {lkp 192 hdr 320} {
    array unset low
    array unset high
    foreach bterm [$placed getBTerms] {
      if {![regexp "^${interface}_(valid|ready|desc)\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> field bit]} {
        continue
      }
      set lane [expr {$field eq "desc" ? $bit / $width : $bit}]
      foreach y [lindex [pin_place $placed $bterm] 2] {
        set low($lane) [expr {[info exists low($lane)] ? min($low($lane), $y) : $y}]
        set high($lane) [expr {[info exists high($lane)] ? max($high($lane), $y) : $y}]
      }
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
      if {![info exists low($lane)]} {
        lappend misses "${interface} lane $lane has no placed pin"
      } elseif {$lane > 0 && [info exists low([expr {$lane - 1}])] && $low([expr {$lane - 1}]) <= $high($lane)} {
        lappend misses "${interface} lane $lane reaches above lane [expr {$lane - 1}]"
      }
    }
  }
  report lanes [expr {![llength $misses]}] [format "%d lanes on the west and east edges%s" $lanes \
    [expr {[llength $misses] ? ", [join $misses {; }]" : ", lane 0 at the north end and each lane in its own band"}]]
}

# macro orientation
evaluate macros {
  need $placed placed
  set macros [macros_of $placed]
  if {![llength $macros]} {
    error "no macros"
  }
  set misses {}
  array set orients {}
  foreach inst $macros {
    set orient [$inst getOrient]
    incr orients($orient)
    if {![$inst isPlaced]} {
      lappend misses "[$inst getName] unplaced"
    } elseif {$orient ni {R0 MX MY R180}} {
      lappend misses "[$inst getName] in $orient"
    }
  }
  set mix [join [lmap orient [lsort [array names orients]] {format "%d %s" $orients($orient) $orient}] ", "]
  report macros [expr {![llength $misses]}] [format "%d macros (%s), pin edges vertical%s" [llength $macros] $mix \
    [expr {[llength $misses] ? "; [join [lrange $misses 0 3] {; }]" : ""}]]
}

# scan chains
proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc through_cell {inst} {
  set master [$inst getMaster]
  if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
    return A
  }
  if {[regexp {^DLL} [$master getName]]} {
    return D
  }
  return ""
}

# Scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches
proc reached {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      error "net [$net getName] fans out through more than 20000 buffers"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[through_cell $inst] eq $pin} {
        if {[regexp {^DLL} [[$inst getMaster] getName]]} {
          incr ::lockups
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

evaluate chains {
  need $placed placed
  set ::lockups 0
  set lengths {}
  set misses {}
  set on_chain {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$placed findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend misses "no scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
      set next [reached $net]
      if {[llength $next] != 1} {
        lappend misses "chain $chain forks or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend misses "chain $chain ends at $target"
        }
        lappend lengths $length
        break
      }
      if {[dict exists $on_chain $target]} {
        lappend misses "chain $chain meets [$target getName] a second time"
        break
      }
      dict set on_chain $target $chain
      incr length
      set net [output_net $target]
    }
  }
  set flops 0
  set plain {}
  foreach inst [$placed getInsts] {
    if {[scan_flop $inst]} {
      incr flops
    } elseif {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
      lappend plain [$inst getName]
    }
  }
  set loose [expr {$flops - [dict size $on_chain]}]
  if {$loose} {
    lappend misses "$loose scan flops on no chain"
  }
  if {[llength $plain]} {
    lappend misses "[llength $plain] flops without scan ([lindex $plain 0] ...)"
  }
  set spread "none traced"
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread "$shortest to $longest flops"
    if {$longest - $shortest > 1} {
      lappend misses "lengths differ by [expr {$longest - $shortest}]"
    }
  }
  report chains [expr {![llength $misses]}] [format "%d of %d chains, %s, %d scan flops, %d lockup latches%s" \
    [llength $lengths] $chains $spread $flops $::lockups [expr {[llength $misses] ? "; [join [lrange $misses 0 3] {; }]" : ""}]]
}

# routing layers
proc level {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

evaluate layers {
  need $placed placed
  set tech [[$placed getDb] getTech]
  set misses {}
  set settings {}

  # The flow's settings
  set scripts [glob -nocomplain -directory $flow_dir *.tcl]
  if {![llength $scripts]} {
    error "no flow scripts in $flow_dir"
  }
  foreach script [lsort $scripts] {
    set file [open $script]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set command [lindex [split $line] 0]
      if {$command eq "set_routing_layers"} {
        foreach {option range} [lrange [split [regsub -all {\s+} $line " "]] 1 end] {
          if {$option ni {-signal -clock}} {
            continue
          }
          if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> bottom top]} {
            lappend misses "[file tail $script]: $option $range is not a range of named layers"
            continue
          }
          lappend settings "$option $range"
          if {[level $tech $top] > $top_level} {
            lappend misses "[file tail $script]: $option $range"
          }
        }
      }
      if {[regexp {\-(top_routing_layer|max_routing_layer|max_layer)\s+(\S+)} $line -> option name]} {
        lappend settings "-$option $name"
        if {![regexp {^M[0-9]+$} $name] || [level $tech $name] > $top_level} {
          lappend misses "[file tail $script]: -$option $name"
        }
      }
      if {$command in {define_pdn_grid add_pdn_stripe add_pdn_ring add_pdn_connect place_pin place_pins define_layer_range} &&
          [regexp {\mM(8|9)\M|\mPad\M} $line]} {
        lappend misses "[file tail $script]: $command names a layer above M$top_level"
      }
    }
  }
  if {![llength $settings]} {
    lappend misses "no set_routing_layers in $flow_dir"
  }

  # The layout's own shapes
  set shapes 0
  foreach bterm [$placed getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$placed getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr shapes
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend misses "[$net getName] has a shape on [$layer getName]"
          break
        }
      }
    }
  }
  set file [open $placed_def]
  set inside 0
  set via_levels {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+NETS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {(ROUTED|NEW|FIXED|COVER|RECT)\s+(\S+)} $line -> kind layer]} {
      incr shapes
      set top [level $tech $layer]
      foreach word [split $line] {
        if {![dict exists $via_levels $word]} {
          set via [$tech findVia $word]
          dict set via_levels $word [expr {$via eq "NULL" ? -1 : [[$via getTopLayer] getRoutingLevel]}]
        }
        set top [expr {max($top, [dict get $via_levels $word])}]
      }
      if {$top > $top_level} {
        lappend misses "a wire or via above M$top_level: [string trim $line]"
        break
      }
    }
  }
  close $file
  report layers [expr {![llength $misses]}] [format "flow sets %s; %d wires and supply shapes in the layout%s" \
    [expr {[llength $settings] ? [join [lsort -unique $settings] ", "] : "no routing layers"}] $shapes \
    [expr {[llength $misses] ? "; [join [lrange $misses 0 3] {; }]" : ", none above M$top_level"}]]
}

set failed [llength [lsearch -all $results 0]]
puts "check_targets: [llength $results] items, $failed failed"
exit [expr {$failed ? 1 : 0}]
