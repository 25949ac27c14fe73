# Hold repair with the delay cells
# One delay cell (HB1xp67 to HB4xp67) gives the hold delay of up to four buffers, so hold repair
# is offered them, in the RVT flavour alone, the one whose simulation models the kit ships. They
# are barred again afterwards, so that no other step picks them.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args {*}$::tool_options(hold_repair)
  set_dont_use $delay_cells
}

# Setup repair around the hold cells
# Setup repair sizes every cell, and it took the delay cells that hold repair had made of the
# lane input registers' port buffers back to fast buffers: hold there fell by 45 ps, and in one
# trial the whole repair was then taken back for the hold that it cost, 31 ps short of setup.
# The hold buffers and the cells sized to delay cells are held while setup is repaired.
proc repair_setup {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] && ([regexp {^hold[0-9]+$} [$inst getName]] ||
                                  [string match HB*xp67_* [[$inst getMaster] getName]])} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design
  repair_timing -setup {*}$args
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "repair_setup: [llength $held] hold cells held"
}
