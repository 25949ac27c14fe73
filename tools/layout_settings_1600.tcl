# laypnr settings of the 1.6 GHz grade, by stage of the flow

source tools/layout_settings.tcl

# Hold repair
# Padding ends that already met the hold margin made a delay cell of the port buffer of
# scan_in[27] in the ECO round of the first 625 ps layout, 186 ps on a path that sign-off then
# failed by 33 ps. Only ends under the margin are repaired.
set ::tool_options(hold_repair) {-hold_missed_only}
