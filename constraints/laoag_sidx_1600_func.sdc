# Laoag-SIDX functional mode of the 1.6 GHz grade, in ps and fF

# Every constraint but the core period is the 1.45 GHz grade's, so we read that file with its
# period line replaced and the two grades cannot drift apart. Timing tools read an SDC line by
# line, where info script does not name this file, so the path counts from the checkout.
set grade_file constraints/laoag_sidx_func.sdc
set grade_channel [open $grade_file]
set grade_text [read $grade_channel]
close $grade_channel
if {[regsub -line {^set core_period 689\.6$} $grade_text {set core_period 625.0} grade_text] != 1} {
  error "$grade_file has no core period line to replace"
}
eval $grade_text
