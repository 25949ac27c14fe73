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
