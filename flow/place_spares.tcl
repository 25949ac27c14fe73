# Place stage of a grade with spare cells: global placement, then the spare field

source flow/place.tcl
source flow/spares.tcl
