# Hand-off views read back in a fresh session, as chip integration reads them

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set top laoag_sidx

set results {}
proc report {item pass text} {
  lappend ::results $pass
  puts [format "%-6s %-10s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $text]
}

# A view that stops its reader with an error fails, and the read-back goes on with the next.
proc attempt {item script} {
  if {[catch {uplevel #0 $script} message]} {
    report $item 0 "stopped: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# Every view present
set files [list $top.gds $top.lef ${top}_slow.lib ${top}_fast.lib $top.v $top.spef \
  ${top}_func.sdc ${top}_shift.sdc ${top}_pins.csv ${top}_macros.tcl]
set missing {}
foreach name $files {
  if {![file exists $views/$name]} {
    lappend missing $name
  }
}
report files [expr {![llength $missing]}] "[expr {[llength $files] - [llength $missing]}] of [llength $files] views found[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} {
  exit 1
}

# Machine paths
# A view must not name a folder of this machine. Files are scanned in pieces, with an overlap
# so that a path across two pieces is still seen.
foreach name $files {
  set file [open $views/$name rb]
  set found ""
  set overlap ""
  while {$found eq "" && ![eof $file]} {
    set text $overlap[read $file 16777216]
    regexp {(?:^|[^\w.])(/(?:opt|work|var|tmp)/[^\s\"'\}\]\);]*)} $text -> found
    set overlap [string range $text end-255 end]
  }
  close $file
  report paths [expr {$found eq ""}] [expr {$found eq "" ? "$name names no machine path" : "$name names $found"}]
}

# LEF abstract over the kit's technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
set lef_pins {}
if {[attempt lef {read_lef $views/$top.lef}]} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} {
    report lef 0 "$top.lef defines no block $top"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
      }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    report lef 1 [format "block %s of %.3f x %.3f um with %d signal pins" $top \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $lef_pins]]
  }
}
set lef_pins [lsort $lef_pins]

# Pin order against the abstract
set file [open $views/${top}_pins.csv]
set lines [lsearch -all -inline -not [split [string trim [read $file]] \n] "#*"]
close $file
set csv_pins [lsort -unique [lmap line [lrange $lines 1 end] {lindex [split $line ,] 0}]]
set pins_pass [expr {[lindex $lines 0] eq "port,direction,edge,layer,x_um,y_um,order" && $csv_pins eq $lef_pins}]
report pins $pins_pass "[llength $csv_pins] ports in ${top}_pins.csv, [llength $lef_pins] in $top.lef[expr {$pins_pass ? ", the same" : ", not the same"}]"

# Kit libraries at both corners
foreach {corner suffix} {slow SS fast FF} {
  set libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set path $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $suffix]
      read_liberty $path
      lappend libraries($corner) $path
    }
  }
}
foreach name {fakeram_256x128 fakeram7_256x32} {
  set path $platform/lib/NLDM/$name.lib
  read_liberty $path
  lappend libraries(slow) $path
  lappend libraries(fast) $path
}

# Netlist
set linked [attempt netlist {
  read_verilog $views/$top.v
  link_design $top
}]
if {$linked} {
  report netlist 1 "$top.v: [llength [[ord::get_db_block] getInsts]] instances linked"
}

# Timing models of the block at both corners
foreach corner {slow fast} {
  set name ${top}_$corner
  if {[attempt liberty {read_liberty $views/$name.lib}]} {
    set names [lmap pin [get_lib_pins -quiet $name/$top/*] {get_name $pin}]
    set buses [lsort -unique [lmap bit [lsearch -all -inline $names {*\[*}] {string range $bit 0 [string first \[ $bit]-1}]]
    set model_pins {}
    foreach pin $names {
      if {$pin ni $buses} {
        lappend model_pins $pin
      }
    }
    set model_pins [lsort $model_pins]
    report liberty [expr {$model_pins eq $lef_pins}] \
      "$name.lib: cell $top with [llength $model_pins] pins[expr {$model_pins eq $lef_pins ? ", as in the abstract" : ", not those of the abstract"}]"
  }
}

if {!$linked} {
  puts "views_readback: the netlist did not link, so parasitics and constraints were not read"
  exit 1
}

# Parasitics
# A driver whose net has no load, such as a tie cell or an adder's unused carry, has no wire to
# extract. Every other driver must be annotated.
if {[attempt spef {read_spef -name $top $views/$top.spef}]} {
  sta::with_output_to_variable text [list report_parasitic_annotation -name $top -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    report spef 0 "unread annotation report: [string range $text 0 200]"
  } else {
    set loaded {}
    foreach line [split $text \n] {
      if {[string match " *" $line]} {
        set pin [get_pins [string trim $line]]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
        if {[llength $loads] || [llength $ports]} {
          lappend loaded [string trim $line]
        }
      }
    }
    set spef_pass [expr {$partial == 0 && ![llength $loaded]}]
    report spef $spef_pass [format "%s: %d drivers without parasitics, %d of them with loads%s, %d partly annotated" $top.spef \
      $unannotated [llength $loaded] [expr {[llength $loaded] ? " ([join [lrange $loaded 0 3] {, }])" : ""}] $partial]
  }
}

# Both modes' constraints, with every query that finds nothing counted
# An SDC view must stand alone, so a source command in it is a fault too.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach mode {func shift} {
  set ::empty_queries {}
  set ::sourced {}
  foreach command $queries {
    rename $command original_$command
    proc $command args [format {
      set found [original_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::empty_queries "%1$s $args"
      }
      return $found
    } $command]
  }
  rename source original_source
  proc source args {
    lappend ::sourced [lindex $args end]
    uplevel 1 original_source $args
  }
  set name ${top}_$mode.sdc
  set read [attempt sdc {read_sdc -mode $mode $views/$name}]
  rename source {}
  rename original_source source
  foreach command $queries {
    rename $command {}
    rename original_$command $command
  }
  if {$read} {
    set faults [concat $::empty_queries [lmap path $::sourced {string cat "source " $path}]]
    report sdc [expr {![llength $faults]}] [format "%s: %d queries that match nothing, %d files sourced%s" $name \
      [llength $::empty_queries] [llength $::sourced] [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]]
  }
}

# Scenes of both modes at both corners
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    if {[attempt scene {define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $top}]} {
      lappend scenes ${mode}_$corner
    }
  }
}
report scene [expr {[llength $scenes] == 4}] "scenes [join $scenes {, }] defined from the views"

# Macro placement script
if {[attempt macros {source $views/${top}_macros.tcl}]} {
  report macros [expr {[info commands laoag_sidx::place_macros] ne ""}] "${top}_macros.tcl defines laoag_sidx::place_macros"
}

set failed [llength [lsearch -all $results 0]]
puts "views_readback: [llength $results] items, $failed failed"
exit [expr {$failed > 0}]
