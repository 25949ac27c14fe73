# laypnr settings of the 1.6 GHz grade, by stage of the flow

source tools/layout_settings.tcl

# Hold repair
# Padding ends that already met the hold margin made a delay cell of the port buffer of
# scan_in[27] in the ECO round of the first 625 ps layout, 186 ps on a path that sign-off then
# failed by 33 ps. Only ends under the margin are repaired.
set ::tool_options(hold_repair) {-hold_missed_only}

# Setup repair
# With the spare field, the ECO round of the first layout stopped at -6.2 ps in the router's
# timer, and sign-off failed setup at SS by 2.5 ps on hdr_ready[0] into lane 0's output buffer.
# The repair stopped because a further step cost more area than its default trade-off allows
# (RSZ-9933, with 10,700 um2 free). The outline is fixed and cell area counts for little here,
# so the repair may spend ten times the area per point of the period.
set_opt_config -area_per_period 10
